# umber_srr fill and final database

source flow/umber_srr/config.tcl
source flow/common/setup.tcl
source flow/umber_srr/modes.tcl
source flow/common/clock_cells.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
file mkdir $build/reports

# fill the rows
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_verilog $build/final.v

# report every mode at each corner on extracted wires
# The settings may ask for the modes first, so that the memory test and scan
# shift scenes get the extracted wires too. Releases up to 1.2 read the
# wires first, and their layouts stay as released.
if {[info exists modes_before_parasitics]} {
    read_modes
    read_routed_parasitics $build/final.spef
} else {
    read_routed_parasitics $build/final.spef
    read_modes
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/final.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/final.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final.electrical.txt
report_clock_skew > $build/reports/final.skew.txt
set pipes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "srr_pipe"} {
        lappend pipes $inst
    }
}
read_block_clock_cells $pipes $views/srr_pipe.clock_cells.txt $clock_square
set channel [open $build/reports/final.summary.txt w]
puts $channel [join [scene_summary] \n]
puts $channel "fullest $clock_square um square holds [report_clock_density {tclk pclk} $clock_square $clock_square_limit] clock buffers and inverters"
close $channel
report_design_area
