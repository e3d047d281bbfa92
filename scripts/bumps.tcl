# Supply bumps of the top

# take the layout with its supply grid
set def_file $::env(BUMPS_DEF)
set pipe_lef $::env(BUMPS_PIPE_LEF)
set output $::env(BUMPS_TOML)
set platform $::env(FLOW_HOME)/platforms/asap7

# the array of the specification and the pads of the plan
set pitch 50.0
set pad 16.0
set layer M9
set rows_per_pad {-6.0 0.0 6.0}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_lef $pipe_lef
read_def $def_file
puts "bumps: design $def_file"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# collect the vertical straps of each rail on the top layer
foreach net {VDD VSS} {
    set straps($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getDX] >= [$box getDY]} {
                continue
            }
            lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    if {[llength $straps($net)] == 0} {
        error "bumps: no $layer straps on $net"
    }
}

# lay the array centred on the die
# The bumps alternate between VDD and VSS along each row and each column.
set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]
set sources(VDD) {}
set sources(VSS) {}
set counts(VDD) 0
set counts(VSS) 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {$first_x + $column * $pitch}]
        set y [expr {$first_y + $row * $pitch}]

        # feed the pad through the straps of its rail beneath it
        set fed 0
        foreach strap $straps($net) {
            lassign $strap strap_x low high
            if {abs($strap_x - $x) > $pad / 2} {
                continue
            }
            foreach offset $rows_per_pad {
                set point_y [expr {$y + $offset}]
                if {$point_y >= $low && $point_y <= $high} {
                    lappend sources($net) [format {["%s", %.3f, %.3f]} $layer $strap_x $point_y]
                    set fed 1
                }
            }
        }
        if {!$fed} {
            error [format "bumps: no %s strap under the %s pad at (%.1f, %.1f)" $layer $net $x $y]
        }
        incr counts($net)
    }
}
puts [format "bumps: %d x %d array at %.0f um from (%.3f, %.3f), %d VDD and %d VSS pads" \
    $columns $rows $pitch $first_x $first_y $counts(VDD) $counts(VSS)]

# write the sources for sign-off
set channel [open $output w]
puts $channel "# Supply bumps of the top"
puts $channel "#"
puts $channel "# Written by scripts/bumps.tcl (make bumps) from the layout's $layer straps:"
puts $channel [format "# a %d x %d array at a %.0f um pitch centred on the die, VDD and VSS" $columns $rows $pitch]
puts $channel [format "# alternating, each a %.0f um pad fed at the straps of its rail beneath it." $pad]
puts $channel ""
puts $channel "\[power.sources\]"
foreach net {VDD VSS} {
    puts $channel "$net = \["
    puts $channel "    [join $sources($net) ",\n    "],"
    puts $channel "\]"
}
close $channel
puts "bumps: [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS feed points written to $output"
