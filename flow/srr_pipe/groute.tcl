# srr_pipe global route

source flow/srr_pipe/config.tcl
source flow/common/setup.tcl

read_db $build/clock.odb
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $build/reports

# route on the gcell grid
# The router writes its congestion report only where gcells overflow.
set congestion $build/reports/groute.congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
estimate_parasitics -global_routing

# repair on the routed wires
# The scan controls are freed as after the tree, so that hold repair keeps
# the shift paths.
unset_case_analysis [get_ports {scan_en test_mode}]
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $hold_margin
detailed_placement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
check_placement

# report in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/groute.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/groute.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/groute.electrical.txt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set overflow 0
if {[file exists $congestion] && [file size $congestion] > 0} {
    set channel [open $congestion r]
    set overflow [llength [regexp -all -inline -line {^\S.*$} [read $channel]]]
    close $channel
}
set channel [open $build/reports/groute.summary.txt w]
puts $channel [format "worst setup slack %.2f ps" [sta::time_sta_ui $setup]]
puts $channel [format "worst hold slack %.2f ps" [sta::time_sta_ui $hold]]
puts $channel "total negative setup slack [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $channel "overflowing gcells in the congestion report: $overflow"
close $channel
report_design_area

save_stage groute

# judge the route
# Detailed routing starts only from a route without overflow whose timing is
# near closure, since the ECO stage mends only the last few paths.
if {$overflow > 0} {
    puts "groute: FAIL overflow, see $congestion"
    exit 1
}
if {[sta::time_sta_ui $setup] < $groute_setup_floor || [sta::time_sta_ui $hold] < $groute_hold_floor} {
    puts "groute: FAIL timing too far from closure"
    exit 1
}
