# Cell models of the other threshold flavours

# take the file to write, the cell models and the netlists
lassign $argv output models netlists

# ports of every modelled cell
foreach file $models {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach chunk [split [string map {endmodule \x01} $text] \x01] {
        if {[regexp {\nmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*)$} $chunk -> name ports body]} {
            set declarations {}
            foreach {- dir names} [regexp -all -inline {\n\s*(input|output)\s+([^;]*);} $body] {
                lappend declarations "$dir [string trim $names];"
            }
            set model($name) [list [string map {" " "" "\t" "" "\n" ""} $ports] $declarations]
        }
    }
}

# cells that the netlists use
set used {}
foreach file $netlists {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {- cell} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_[A-Z]+)\s} $text] {
        dict set used $cell 1
    }
}

# wrap each cell that has a regular twin but no model of its own
# The kit models its regular threshold cells alone, and the other flavours
# have the same functions.
set channel [open $output w]
puts $channel "`timescale 1ns/10ps"
set count 0
foreach cell [lsort [dict keys $used]] {
    if {[info exists model($cell)]} {
        continue
    }
    regsub {_ASAP7_75t_[A-Z]+$} $cell {_ASAP7_75t_R} regular
    if {![info exists model($regular)]} {
        puts "netlist_cells: FAIL: no model for $cell"
        exit 1
    }
    lassign $model($regular) ports declarations
    set connections {}
    foreach port [split $ports ,] {
        if {$port ne ""} {
            lappend connections ".$port\($port\)"
        }
    }
    puts $channel "\nmodule $cell ([join [split $ports ,] {, }]);"
    foreach declaration $declarations {
        puts $channel "  $declaration"
    }
    puts $channel "  $regular u_cell ([join $connections {, }]);"
    puts $channel "endmodule"
    incr count
}
close $channel
puts "netlist_cells: [dict size $used] cell types used, $count of them wrapped in $output"
