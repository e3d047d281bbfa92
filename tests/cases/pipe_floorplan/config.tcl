# srr_pipe flow settings

set design srr_pipe
set build build/srr_pipe
set views build/views
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 8

# libraries
set vt_flavours {R L}
set macros {fakeregfile_128x64}

# timing
set sdc constraints/srr_pipe.func.sdc

# floorplan
set core_margin 1.08
set bank_channel 20.0
set macro_halo 1.0
set tap_distance 25

# pins
set west_pins {qin_*}
set east_pins {qout_*}
set clock_pin tclk
set pin_layers {horizontal M4 vertical M5}

# power grid
set supply_pin_layer M6
set strap_pitch 5.4
set bank_strap_pitch 2.16

# routing
set signal_layers M2-M7
set clock_layers M4-M6

# placement
set place_density 0.62

# scan
set scan_chains 32
set scan_chain_limit 300
