# Choice of the recovery's buffer removals at the fast corner
#
# Each repair buffer is taken out on trial, those with most hold slack
# first, and stays out where every path through it keeps the hold limit in
# every mode. The recovery's own stage, at the slow corner, takes the list.

source flow/common/setup.tcl
source flow/common/clock_cells.tcl
source eco/recover/flow/modes.tcl
source eco/recover/flow/recover_edit.tcl

read_db $start
set ::clock_tree_built 1
remove_fillers
set marked [recover_lift_dont_touch]
puts "recover: [llength $marked] cells and nets kept out of repair, lifted for the trials"
file mkdir $build/reports
recover_read_modes
read_routed_parasitics $build/select.spef
set block [ord::get_db_block]
recover_read_frozen $frozen_netlist
set ::recover_joined {}
puts "recover: $corner corner at the start"
foreach line [recover_scene_summary] {
    puts "recover:   $line"
}
set channel [open $build/select.start.txt w]
puts $channel [recover_worst min]
close $channel

# hold of every repair buffer, those with most slack first
set candidates [recover_candidates $clock_ports]
set order {}
foreach name $candidates {
    lassign [buffer_terms $name] through
    lappend order [list $name [recover_slack $through min]]
}
set names [lmap pair [lsort -real -decreasing -index 1 $order] {lindex $pair 0}]
puts "recover: [llength $names] repair buffers to try at the fast corner"
set lines [try_buffers $names min]
write_lines $build/select.hold.tsv $lines
puts "recover: [llength [lsearch -all -index 2 $lines removed]] buffers can go at the fast corner"
foreach line [recover_scene_summary] {
    puts "recover:   $line"
}
