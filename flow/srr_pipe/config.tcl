# srr_pipe flow settings

set design srr_pipe
set build build/srr_pipe
set views build/views
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 8

# libraries
set vt_flavours {R L}
set macros {fakeregfile_128x64}
set blocks {}

# timing
set sdc constraints/srr_pipe.func.sdc

# floorplan
set core_margin 1.08
set bank_channel 12.0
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
set channel_strap_distance 2.3

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.62

# scan
set scan_chains 32
set scan_chain_limit 300

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_skew_limit 30
set hold_margin 10
set macro_clock_pins {rclk wclk}

# clock cell density, the specification's limit
set clock_square 10.0
set clock_square_limit 8

# global route
set route_adjustment 0.25
set groute_setup_floor -20
set groute_hold_floor -5

# ECO on the routed database
# Sign-off read FF hold 3 ps worse than the flow's extraction, and flat
# timing reads a block's hold a few ps worse again, so the ECO keeps 10 ps.
set eco_setup_margin 5
set eco_hold_margin 10

# fill
# Plain fillers alone, of each flavour in use, since decap cells added after
# routing can break spacing to the wires.
set fill_cells {}
foreach vt $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# a speed grade's settings over these
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source $::env(FLOW_GRADE)/$design/config.tcl
}
