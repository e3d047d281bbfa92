# srr_pipe clock tree

source flow/srr_pipe/config.tcl
source flow/common/setup.tcl
source flow/common/clock_cells.tcl

read_db $build/place.odb
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# free the bank clock pins
set freed [free_macro_clock_pins $macros $macro_clock_pins]

# add the router's own tree options, where it has a hook file
set tree_options {}
if {[info exists ::env(TOOL_HOOKS)]} {
    source $::env(TOOL_HOOKS)
    set tree_options [tool_clock_tree_options $clock_skew_limit]
}

# build the tree
# The trunk is priced on M5, which has under half the resistance of the
# platform's clock wire figure, and the skew is bounded where the router can,
# so that the tree does not trade it for slack.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable {*}$tree_options
set_propagated_clock [all_clocks]

# hang the banks on the register tree
hang_macro_clock_pins $freed $clock_pin

# spread the clock cells
place_clock_cells $clock_pin $clock_square $clock_square_limit

# Read the constraints again once the tree stands, so that the port budgets
# count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc

# Free the scan controls, so that hold repair also covers the shift paths
# from each QN to the next SI, which sign-off times in its own mode.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# repair setup, then hold at both corners
repair_timing -setup
repair_hold $hold_margin
detailed_placement

# spread again what repair moved
place_clock_cells $clock_pin $clock_square $clock_square_limit
check_placement

# report in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
file mkdir $build/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/clock.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/clock.hold.txt
report_clock_skew > $build/reports/clock.skew.txt
report_worst_slack -max > $build/reports/clock.summary.txt
report_worst_slack -min >> $build/reports/clock.summary.txt
report_tns >> $build/reports/clock.summary.txt
report_design_area >> $build/reports/clock.summary.txt
set density [report_clock_density $clock_pin $clock_square $clock_square_limit]
set channel [open $build/reports/clock.summary.txt a]
puts $channel "fullest $clock_square um square holds $density clock buffers and inverters"
close $channel

save_stage clock
write_verilog $build/clock.v
