# srr_pipe detailed route

source flow/srr_pipe/config.tcl
source flow/common/setup.tcl

read_db $build/groute.odb
set ::clock_tree_built 1
read_timing
file mkdir $build/reports

# route on the tracks
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/route.drc.rpt
set violations [drt::detailed_route_num_drvs]

save_stage route
set channel [open $build/reports/route.summary.txt w]
puts $channel "router violations $violations"
close $channel
if {$violations > 0} {
    puts "route: FAIL $violations violations, see $build/reports/route.drc.rpt"
    exit 1
}

# time the extracted wires
read_routed_parasitics $build/route.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/route.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/route.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route.electrical.txt
set channel [open $build/reports/route.summary.txt a]
puts $channel [format "worst setup slack %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "worst hold slack %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $channel "total negative setup slack [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
close $channel
