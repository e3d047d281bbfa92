# umber_srr detailed route

source flow/umber_srr/config.tcl
source flow/common/setup.tcl
source flow/umber_srr/modes.tcl

read_db $build/groute.odb
set ::clock_tree_built 1
read_modes
file mkdir $build/reports

# route on the tracks
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/route.drc.rpt
set violations [drt::detailed_route_num_drvs]

save_stage route

# time the extracted wires in every mode
read_routed_parasitics $build/route.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/route.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/route.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route.electrical.txt
set channel [open $build/reports/route.summary.txt w]
puts $channel [join [scene_summary] \n]
puts $channel "router violations $violations"
close $channel
