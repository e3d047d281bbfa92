# Timing of the recovered level at one corner
#
# The level's script sets its configuration and sources this file, with
# FLOW_CORNER naming the corner. Every mode is timed on the extracted wires
# of the final database.

source flow/common/setup.tcl
source eco/recover/flow/modes.tcl

read_db $build/final.odb
set ::clock_tree_built 1
file mkdir $build/reports
recover_read_modes
read_routed_parasitics $build/check.$corner.spef

# report each scene and the worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/check.$corner.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/check.$corner.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/check.$corner.electrical.txt
set channel [open $build/reports/check.$corner.summary.txt w]
foreach line [recover_scene_summary] {
    puts $channel $line
    puts "recover: $line"
}
close $channel
