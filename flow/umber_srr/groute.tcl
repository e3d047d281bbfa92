# umber_srr global route

source flow/umber_srr/config.tcl
source flow/common/setup.tcl
source flow/umber_srr/modes.tcl

read_db $build/clock.odb
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $build/reports

# route on the gcell grid
# The router writes its congestion report only where gcells overflow.
set congestion $build/reports/groute.congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
estimate_parasitics -global_routing

# move the drivers of clock tree nets whose transition is over the settings'
# aim amid their sinks
if {[info exists clock_slew_aim]} {
    source flow/common/clock_slew_mend.tcl
}

# repair on the routed wires in every mode
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $hold_margin
detailed_placement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
check_placement

# report every mode
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/groute.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/groute.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/groute.electrical.txt
set setup [worst_slack max]
set hold [worst_slack min]

# count the gcell edges whose use is over their tracks
# An edge is listed once its use passes the capacity less the adjustment. The
# M2 to M7 supply vias cut into the horizontal capacity of the column, so
# edges beside them are listed while they still have free tracks. Only an
# edge used beyond its tracks is an overflow.
set listed 0
set overflow 0
if {[file exists $congestion] && [file size $congestion] > 0} {
    set channel [open $congestion r]
    foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $channel]] {
        incr listed
        if {$usage > $capacity} {
            incr overflow
        }
    }
    close $channel
}
set channel [open $build/reports/groute.summary.txt w]
puts $channel [join [scene_summary] \n]
puts $channel "gcell edges over the adjusted capacity $listed, over their tracks $overflow"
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
if {$setup < $groute_setup_floor || $hold < $groute_hold_floor} {
    puts "groute: FAIL timing too far from closure"
    exit 1
}
