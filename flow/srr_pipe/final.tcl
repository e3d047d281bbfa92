# srr_pipe fill and final database

source flow/srr_pipe/config.tcl
source flow/common/setup.tcl
source flow/common/clock_cells.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
read_timing
file mkdir $build/reports

# fill the rows
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_verilog $build/final.v

# report at each corner on extracted wires
read_routed_parasitics $build/final.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/final.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/final.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final.electrical.txt
report_clock_skew > $build/reports/final.skew.txt
set channel [open $build/reports/final.summary.txt w]
foreach corner [sta::scenes] {
    set name [$corner name]
    puts $channel [format "%s: worst setup slack %.2f ps, worst hold slack %.2f ps, total negative setup slack %.2f ps" $name \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
}
puts $channel "fullest $clock_square um square holds [report_clock_density $clock_pin $clock_square $clock_square_limit] clock buffers and inverters"
close $channel
report_design_area
