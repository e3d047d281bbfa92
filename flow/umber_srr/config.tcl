# umber_srr flow settings

set design umber_srr
set build build/umber_srr
set views build/views
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 4

# libraries
set vt_flavours {R L}
set macros {fakeram_256x128 fakeregfile_128x64}
set blocks {srr_pipe}

# timing
set sdc constraints/umber_srr.func.sdc
set mode_sdcs {
    func constraints/umber_srr.func.sdc
    bist constraints/umber_srr.bist.sdc
    shift constraints/umber_srr.shift.sdc
}

# floorplan
set aspect 1.8
set core_margin 2.16
set pipe_channel 12.0
set east_strip 5.0
set column_width 76.0
set south_strip 2.16
set macro_halo 1.0
set tap_distance 25

# pins
set column_pins {upd_* apb_* pclk trst_n prst_n test_mode scan_en mbist_*}
set scan_pins {scan_in* scan_out*}
set quad_in_layer M6
set quad_out_layer M4
set clock_pin_layer M5
set pin_layers {horizontal M4 vertical M5}

# power grid
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 10.8
set top_strap_width 2.0
set top_strap_spacing 1.0
set top_strap_pitch 6.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.35

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_branch_buffer BUFx12f_ASAP7_75t_R
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 64
set clock_cluster_diameter 40
set register_tree_slew 50
set clock_balance_limit 20
set clock_delay_step 35.0
set clock_gate_fanout 32
set clock_gate_slew 45.0
set clock_gate_lead 30.0
set clock_memory_reach 100.0
set clock_square 10.0
set clock_square_limit 8
set hold_margin 10

# scan
set scan_chains 16
set scan_chain_first 128
set scan_chain_limit 300
set scan_exclude {*u_*_sync.*}

# global route
set route_adjustment 0.05
set groute_setup_floor -20
set groute_hold_floor -5

# ECO on the routed database
set eco_setup_margin 5
set eco_hold_margin 5

# fill, with plain fillers alone, since decap cells added after routing can
# break spacing to the wires, in both flavours of the rows' cells
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# a speed grade's settings over these
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source $::env(FLOW_GRADE)/$design/config.tcl
}
