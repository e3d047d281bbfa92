# umber_srr ECO on the routed database

source flow/umber_srr/config.tcl
source flow/common/setup.tcl
source flow/umber_srr/modes.tcl

read_db $build/route.odb
set ::clock_tree_built 1
file mkdir $build/reports

# time the extracted wires in every mode
# The settings may ask for the modes first, so that the memory test and scan
# shift scenes get the extracted wires too. Releases up to 1.2 read the
# wires first, and their layouts stay as released.
if {[info exists modes_before_parasitics]} {
    read_modes
    read_routed_parasitics $build/eco.spef
} else {
    read_routed_parasitics $build/eco.spef
    read_modes
}
set before [scene_summary]
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "eco: before, worst setup slack %.2f ps, worst hold slack %.2f ps" $setup $hold]

# mend the last misses
# Cells are sized and buffers added under an incremental route, and only the
# touched nets are routed again.
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
    global_route -start_incremental
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_hold $eco_hold_margin
    if {[info exists hold_trade_pins]} {
        source flow/common/hold_trade.tcl
    }
    detailed_placement
    global_route -end_incremental
}

# Route once more before saving, since extraction drops the router's patches.
detailed_route {*}$route_args -output_drc $build/reports/eco.drc.rpt
set violations [drt::detailed_route_num_drvs]
save_stage eco

# report every mode on extracted wires
read_routed_parasitics $build/eco.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/eco.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/eco.hold.txt
set channel [open $build/reports/eco.summary.txt w]
puts $channel "before:\n  [join $before "\n  "]"
puts $channel [join [scene_summary] \n]
puts $channel "router violations $violations"
close $channel

# count the clock cells once the last ECO has placed its cells
source flow/common/clock_cells.tcl
set pipes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "srr_pipe"} {
        lappend pipes $inst
    }
}
read_block_clock_cells $pipes $views/srr_pipe.clock_cells.txt $clock_square
set density [report_clock_density {tclk pclk} $clock_square $clock_square_limit]
set channel [open $build/reports/eco.summary.txt a]
puts $channel "fullest $clock_square um square holds $density clock buffers and inverters"
close $channel
if {$density > $clock_square_limit} {
    puts "eco: FAIL a $clock_square um square holds $density clock buffers and inverters"
    exit 1
}
