# Recovery on the change's routed database
#
# The level's script sets its configuration and sources this file. The
# session holds the slow corner with every mode. The buffers that the fast
# corner let go are tried again for setup, hold and the electrical limits;
# the engine's loads come off the nets of the late paths; low-Vt cells go to
# regular Vt where setup keeps its limit. Only the touched nets are routed
# again.

source flow/common/setup.tcl
source flow/common/clock_cells.tcl
source eco/recover/flow/modes.tcl
source eco/recover/flow/recover_edit.tcl

read_db $start
set ::clock_tree_built 1
remove_fillers
set start_state [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set marked [recover_lift_dont_touch]
puts "recover: [llength $marked] cells and nets kept out of repair, lifted for the trials"
file mkdir $build/reports
recover_read_modes
read_routed_parasitics $build/recover.start.spef
set block [ord::get_db_block]
recover_read_frozen $frozen_netlist
set ::recover_joined {}
puts "recover: $corner corner at the start"
foreach line [recover_scene_summary] {
    puts "recover:   $line"
}

# slow corner: the fast corner's choice, for setup, hold and limits
set names {}
foreach line [read_lines $build/select.hold.tsv] {
    if {[lindex $line 2] eq "removed"} {
        lappend names [lindex $line 0]
    }
}
set lines [try_buffers $names {max min}]
write_lines $build/select.setup.tsv $lines
puts "recover: [llength [lsearch -all -index 2 $lines removed]] of [llength $names] buffers can go at the slow corner"
foreach line [recover_scene_summary] {
    puts "recover:   $line"
}

# engine loads on the nets of each late path, hung on a buffer by the driver,
# in rounds until the late paths show no new such net
set tried [dict create]
set lines {}
set count 0
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 8} {incr round} {
    set nets [late_engine_nets $tried]
    if {[dict size $nets] == 0} {
        break
    }
    foreach name [dict keys $nets] {
        dict set tried $name 1
        lassign [dict get $nets $name] driver engine
        lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
        set before [get_property $driver slack_max]
        set engine_before [worst_max $engine]
        set electrical [recover_electrical]
        tool_trial_begin
        insert_buffer -buffer_cell $isolation_buffer -load_pins $engine \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name recover_isolation -net_name recover_isolated
        set after [get_property $driver slack_max]
        set engine_after [worst_max $engine]
        set verdict kept
        if {$after > $before && $engine_after >= min($engine_before, $setup_limit)
                && [recover_electrical_kept $electrical [recover_electrical]]} {
            set verdict isolated
            tool_trial_keep
            incr count
        } else {
            tool_trial_undo
        }
        lappend lines [list $name [get_full_name $driver] $verdict $round [llength $engine] $before $after \
            $engine_before $engine_after {*}[lmap pin $engine {get_full_name $pin}]]
    }
    puts "recover: round $round of isolation, [dict size $nets] nets tried, worst setup slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}
write_lines $build/select.isolation.tsv $lines
puts "recover: engine loads of $count of [dict size $tried] late nets hung on buffers"
foreach line [recover_scene_summary] {
    puts "recover:   $line"
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/select.isolation.setup.txt

# mend the late paths that are left by sizes and Vt alone
set held {}
foreach inst [clock_network_cells $clock_ports] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_timing -setup -setup_margin $setup_repair_margin {*}[tool_setup_size_vt_options]
foreach inst $held {
    $inst setDoNotTouch 0
}
puts "recover: after the setup repair"
foreach line [recover_scene_summary] {
    puts "recover:   $line"
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/recover.repair.setup.txt

# low-Vt cells to regular Vt, most slack first, the clock networks aside
set clock [dict create]
foreach inst [clock_network_cells $clock_ports] {
    dict set clock [$inst getName] 1
}
set order {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(FILLER|TAPCELL|DECAP)} $base]} {
        continue
    }
    if {[dict exists $clock [$inst getName]]} {
        continue
    }
    lappend order [list [$inst getName] [cell_slack $inst] ${base}_ASAP7_75t_R]
}
set db [ord::get_db]
set lines {}
set swapped 0
foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry name before twin
    set inst [$block findInst $name]
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        error "recover: no regular-Vt twin $twin"
    }
    if {$before < $setup_limit} {
        lappend lines [list $name [[$inst getMaster] getName] kept $before $before]
        continue
    }
    set electrical [recover_electrical]
    set old [[$inst getMaster] getName]
    tool_trial_begin
    $inst swapMaster $master
    set after [cell_slack $inst]
    if {$after >= $setup_limit && [recover_electrical_kept $electrical [recover_electrical]]} {
        tool_trial_keep
        incr swapped
        lappend lines [list $name $old swapped $before $after]
    } else {
        tool_trial_undo
        lappend lines [list $name $old kept $before $after]
    }
}
write_lines $build/select.swap.tsv $lines
puts "recover: $swapped of [llength $order] low-Vt cells off the clock networks go to regular Vt"
foreach line [recover_scene_summary] {
    puts "recover:   $line"
}

# footprint of a master, the same for each Vt
proc footprint {master} {
    regsub {_ASAP7_75t_[RLS]+$} $master {} base
    return $base
}

# place the new cells beside where they were put, the start cells held
foreach inst [$block getInsts] {
    if {[dict exists $start_state [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# nets whose pins moved or whose cells changed footprint, and the joined nets
set rerouted [dict create]
foreach name $::recover_joined {
    dict set rerouted $name 1
}
set added 0
set resized 0
set swapped_vt 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $start_state $name]} {
        lassign [dict get $start_state $name] old_master location orient
        set same_place [expr {[$inst getLocation] eq $location && [$inst getOrient] eq $orient}]
        if {!$same_place} {
            incr moved
        }
        if {$master ne $old_master} {
            if {[footprint $master] eq [footprint $old_master]} {
                incr swapped_vt
            } else {
                incr resized
            }
        }
        if {$same_place && [footprint $master] eq [footprint $old_master]} {
            continue
        }
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] 1
        }
    }
}
set removed 0
set present [dict create]
foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
}
set removed_names {}
foreach name [dict keys $start_state] {
    if {![dict exists $present $name]} {
        lappend removed_names $name
    }
}
puts "recover: $added cells added, [llength $removed_names] removed, $resized resized, $swapped_vt to another Vt, $moved moved"

# route the touched nets again
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
lassign [split $signal_layers -] bottom_layer top_layer
global_route -start_incremental
set cleared 0
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "recover: $cleared of [dict size $rerouted] touched nets cleared for routing"
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/recover.drc.rpt
set violations [drt::detailed_route_num_drvs]

# mend the paths that the routed wires leave late or over their limits,
# rerouting only what the repair changes, for up to the level's rounds
for {set round 1} {$round <= $mend_rounds} {incr round} {
    read_routed_parasitics $build/recover.route.spef
    set late [recover_worst max]
    set electrical [recover_electrical]
    puts [format "recover: round %d, worst setup slack %.2f ps on the routed wires, %d pins over their slew limit" \
        $round $late [sta::max_slew_violation_count]]
    if {$late >= $setup_repair_margin && [lindex $electrical 0] >= 0 && [lindex $electrical 1] >= 0} {
        break
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach inst [clock_network_cells $clock_ports] {
        $inst setDoNotTouch 1
    }
    global_route -start_incremental
    if {[lindex $electrical 0] < 0 || [lindex $electrical 1] < 0} {
        repair_design
    }
    repair_timing -setup -setup_margin $setup_repair_margin
    foreach inst [clock_network_cells $clock_ports] {
        $inst setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
    set mended [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] old_master location orient
            if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient
                    && [footprint [[$inst getMaster] getName]] eq [footprint $old_master]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set mended [$net getName] 1
            }
        }
    }
    set cleared 0
    foreach name [dict keys $mended] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "recover: $cleared of [dict size $mended] mended nets cleared for routing"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/recover.drc.rpt
    set violations [drt::detailed_route_num_drvs]
}
puts "recover: [recover_restore_dont_touch $marked] marks set again"
check_placement
save_stage recover

# the record of what changed
set channel [open $build/recover.changes.tsv w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_state $name]} {
        puts $channel [join [list added $name $master] \t]
        continue
    }
    lassign [dict get $start_state $name] old_master location orient
    if {$master ne $old_master} {
        puts $channel [join [list [expr {[footprint $master] eq [footprint $old_master] ? "vt" : "resized"}] $name $old_master $master] \t]
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts $channel [join [list moved $name $master] \t]
    }
}
foreach name $removed_names {
    puts $channel [join [list removed $name [lindex [dict get $start_state $name] 0]] \t]
}
close $channel

# time the routed wires at the slow corner
read_routed_parasitics $build/recover.slow.spef
set counts [dict create added 0 removed 0 resized 0 vt 0 moved 0]
set channel [open $build/recover.changes.tsv r]
while {[gets $channel line] >= 0} {
    dict incr counts [lindex [split $line \t] 0]
}
close $channel
set summary [open $build/reports/recover.summary.txt w]
puts $summary [format "cells added %d, removed %d, resized %d, to another Vt %d, moved %d" \
    {*}[lmap kind {added removed resized vt moved} {dict get $counts $kind}]]
puts $summary "router violations $violations"
foreach line [recover_scene_summary] {
    puts $summary $line
}
close $summary
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/recover.setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/recover.electrical.txt
if {$violations > 0} {
    puts "recover: FAIL $violations router violations, see $build/reports/recover.drc.rpt"
    exit 1
}
