# umber_srr flow settings

set design umber_srr
set build build/umber_srr
set views build/views
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 8

# libraries
set vt_flavours {R L}
set macros {fakeram_256x128 fakeregfile_128x64}
set blocks {srr_pipe}

# timing
set sdc constraints/umber_srr.func.sdc

# floorplan
set aspect 1.8
set core_margin 2.16
set pipe_channel 12.0
set east_strip 5.0
set column_width 76.0
set north_strip 12.0
set south_strip 2.16
set macro_halo 1.0
set tap_distance 25

# pins
set north_pins {upd_* apb_* tclk pclk trst_n prst_n test_mode scan_en mbist_* scan_in* scan_out*}
set pin_layers {horizontal M4 vertical M5}

# power grid
set strap_pitch 10.8

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.5

# scan
set scan_chains 16
set scan_chain_first 128
set scan_chain_limit 300
set scan_exclude {*u_*_sync.*}
