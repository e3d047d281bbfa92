# srr_pipe ECO on the routed database

source flow/srr_pipe/config.tcl
source flow/common/setup.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_timing
file mkdir $build/reports

# time the extracted wires, shift paths included
read_routed_parasitics $build/eco.spef
unset_case_analysis [get_ports {scan_en test_mode}]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before, worst setup slack %.2f ps, worst hold slack %.2f ps" $setup $hold]

# mend the last misses
# Cells are sized and buffers added under an incremental route, and only the
# touched nets are routed again.
set violations 0
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
    global_route -start_incremental
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_hold $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/eco.drc.rpt
    set violations [drt::detailed_route_num_drvs]
    read_routed_parasitics $build/eco.spef
}
save_stage eco

# report in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/eco.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/eco.hold.txt
set channel [open $build/reports/eco.summary.txt w]
puts $channel [format "before: worst setup slack %.2f ps, worst hold slack %.2f ps" $setup $hold]
puts $channel [format "worst setup slack %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "worst hold slack %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $channel "total negative setup slack [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $channel "router violations $violations"
close $channel

# count the clock cells once the last ECO has placed its cells
source flow/common/clock_cells.tcl
set density [report_clock_density $clock_pin $clock_square $clock_square_limit]
set channel [open $build/reports/eco.summary.txt a]
puts $channel "fullest $clock_square um square holds $density clock buffers and inverters"
close $channel
if {$density > $clock_square_limit} {
    puts "eco: FAIL a $clock_square um square holds $density clock buffers and inverters"
    exit 1
}
