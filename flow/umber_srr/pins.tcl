# umber_srr pins

# take the pins of an earlier layout, where the settings name them
if {[info exists fixed_pins]} {
    source flow/common/fixed_pins.tcl
    return
}


set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the track of a layer nearest a coordinate, in microns
proc nearest_track {layer_name along coordinate} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$along eq "y"} {
        lassign [$grid getGridPatternY 0] offset count step
    } else {
        lassign [$grid getGridPatternX 0] offset count step
    }
    set position [expr {round($coordinate * $dbu)}]
    return [expr {($offset + round(double($position - $offset) / $step) * $step) / double($dbu)}]
}

# find the pipes and the column between the store banks and the pipes
set pipes {}
set column_west [expr {[$die xMin] / double($dbu)}]
set column_east [expr {[$die xMax] / double($dbu)}]
set logic_west $column_west
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "srr_pipe"} {
        lappend pipes $inst
        set column_east [expr {min($column_east, [$box xMin] / double($dbu))}]
    } elseif {[[$inst getMaster] isBlock]} {
        set logic_west [expr {max($logic_west, [$box xMax] / double($dbu))}]
    }
}

# place the quad pins level with the pipe pins
# Each quad input pin stands on the west edge at the height of the pipe pin
# that it feeds, on M6, which crosses the store bank. Each output pin stands
# on the east edge at the height of the pipe pin that drives it, on the
# pipe's own M4 track, so the buses run straight through the port buffers.
foreach pipe $pipes {
    regexp {(\d+)$} [$pipe getName] -> index
    set taken {}
    foreach iterm [$pipe getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(qin|qout)_(.*)$} $name -> bus rest]} {
            continue
        }
        set box [$iterm getBBox]
        set height [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$bus eq "qin"} {
            set layer $quad_in_layer
            set x [expr {[$die xMin] / double($dbu)}]
        } else {
            set layer $quad_out_layer
            set x [expr {[$die xMax] / double($dbu)}]
        }
        set y [nearest_track $layer y $height]
        while {[dict exists $taken $layer,$y]} {
            set y [nearest_track $layer y [expr {$y + 0.05}]]
        }
        dict set taken $layer,$y 1
        place_pin -pin_name ${bus}${index}_$rest -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

# place the clock pin above the trunk
# tclk enters at the middle of the column's logic, where the trunk runs south.
set trunk_x [nearest_track $clock_pin_layer x [expr {($logic_west + $column_east) / 2.0}]]
place_pin -pin_name tclk -layer $clock_pin_layer -location [list $trunk_x [expr {[$die yMax] / double($dbu)}]] \
    -force_to_die_boundary

# constrain the other pins to the north edge
# The update port, APB, pclk, resets, test and memory test controls stand
# above the column. The scan pins may use the whole edge, since most of them
# join pipe pins on the pipes' north edges.
set_io_pin_constraint -pin_names $column_pins -region top:[format %.3f-%.3f $column_west $column_east]
set_io_pin_constraint -pin_names $scan_pins -region top:*
place_pins -hor_layers [dict get $pin_layers horizontal] -ver_layers [dict get $pin_layers vertical]
