# Hand-off abstract, netlists and parasitics

set design $::env(HANDOFF_DESIGN)
set folder $::env(HANDOFF_FOLDER)
source $::env(HANDOFF_CONFIGS)/$design/config.tcl
set_thread_count $::env(HANDOFF_THREADS)
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# add the top's supply pins on M9 under the bumps
# The top's grid is built without pins, and the abstract would then carry
# every shape of both supply nets. The pins are the pieces of each rail's M9
# straps under the 16 um pads of that rail, in the 50 um array that
# scripts/bumps.tcl lays out for sign-off. They stand in this session alone,
# and the final database keeps none.
if {$design eq "umber_srr"} {
    set supply_pin_layer M9
    set bump_pitch 50.0
    set bump_pad 16.0
    set layer [[ord::get_db_tech] findLayer $supply_pin_layer]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set straps($net_name) {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] >= [$box getDY]} {
                    continue
                }
                lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setIoType INOUT
        set pins($net_name) [odb::dbBPin_create $bterm]
        $pins($net_name) setPlacementStatus FIRM
    }
    set die [$block getDieArea]
    set die_width [expr {[$die dx] / $dbu}]
    set die_height [expr {[$die dy] / $dbu}]
    set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
    set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
    set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
    set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
    set half [expr {round($bump_pad / 2.0 * $dbu)}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
            set x [expr {round(($first_x + $column * $bump_pitch) * $dbu)}]
            set y [expr {round(($first_y + $row * $bump_pitch) * $dbu)}]
            set pieces 0
            foreach strap $straps($net_name) {
                lassign $strap left bottom right top
                set left [expr {max($left, $x - $half)}]
                set right [expr {min($right, $x + $half)}]
                set bottom [expr {max($bottom, $y - $half)}]
                set top [expr {min($top, $y + $half)}]
                if {$left < $right && $bottom < $top} {
                    odb::dbBox_create $pins($net_name) $layer $left $bottom $right $top
                    incr pieces
                }
            }
            if {$pieces == 0} {
                puts "handoff: FAIL no $supply_pin_layer strap of $net_name under the pad at row $row, column $column"
                exit 1
            }
        }
    }
    puts "handoff: supply pins under a $columns x $rows array of pads"
}

# check the supply pins before the abstract is written
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        puts "handoff: FAIL no $net_name pin"
        exit 1
    }
    set layers {}
    set shapes 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            incr shapes
        }
    }
    set layers [lsort -unique $layers]
    if {$layers ne $supply_pin_layer} {
        puts "handoff: FAIL $net_name pins on {$layers}, not on $supply_pin_layer"
        exit 1
    }
    puts "handoff: $net_name has $shapes pin shapes on $supply_pin_layer"
}

# write the abstract, blocking each layer in use over the die
write_abstract_lef -bloat_occupied_layers $folder/$design.lef

# write the netlist with scan, and with supplies for LVS
write_verilog $folder/$design.v
write_verilog -include_pwr_gnd $folder/$design.pg.v

# extract the routed wires
# The platform has one rules file, with one process corner, so the same
# parasitics serve every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/$design.spef
puts "handoff: $design abstract, netlists and parasitics written to $folder"
