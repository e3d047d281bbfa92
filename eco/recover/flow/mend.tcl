# Hold mend of the recovered level at the fast corner
#
# The level's script sets its configuration and sources this file. The
# recovery's late-path repairs run at the slow corner, where hold is not
# seen at its worst, so the routed database is timed at the fast corner in
# every mode. Where hold is under the margin and under what the change's
# layout had, the ends that miss are repaired and their nets routed again.

source flow/common/setup.tcl
source flow/common/clock_cells.tcl
source eco/recover/flow/modes.tcl
source eco/recover/flow/recover_edit.tcl

read_db $build/recover.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set marked [recover_lift_dont_touch]
file mkdir $build/reports
recover_read_modes
read_routed_parasitics $build/mend.start.spef

# the margin: the frozen flow's, or what the start had where that is less
set channel [open $build/select.start.txt r]
set start_hold [string trim [read $channel]]
close $channel
set margin [expr {min($hold_margin, $start_hold)}]
set worst [recover_worst min]
puts [format "recover: worst hold slack %.2f ps at the fast corner, %.2f ps on the change's layout" $worst $start_hold]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set violations 0
if {$worst < $margin - 0.1} {
    foreach inst [clock_network_cells $clock_ports] {
        $inst setDoNotTouch 1
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $margin {*}[tool_hold_missed_only_options]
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
    check_placement

    # route the nets of the new, moved and resized cells again
    set mended [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] old_master location orient
            if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient && [[$inst getMaster] getName] eq $old_master} {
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
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    lassign [split $signal_layers -] bottom_layer top_layer
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/mend.drc.rpt
    set violations [drt::detailed_route_num_drvs]
    read_routed_parasitics $build/mend.spef
}
puts "recover: [recover_restore_dont_touch $marked] marks set again"
check_placement
save_stage mend

# what the mend changed
set channel [open $build/mend.changes.tsv w]
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        puts $channel [join [list added $name $master] \t]
        continue
    }
    lassign [dict get $before $name] old_master location orient
    if {$master ne $old_master} {
        puts $channel [join [list resized $name $old_master $master] \t]
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts $channel [join [list moved $name $master] \t]
    }
}
foreach name [dict keys $before] {
    if {![dict exists $present $name]} {
        puts $channel [join [list removed $name [lindex [dict get $before $name] 0]] \t]
    }
}
close $channel

set summary [open $build/reports/mend.summary.txt w]
puts $summary [format "hold margin %.2f ps, router violations %d" $margin $violations]
foreach line [recover_scene_summary] {
    puts $summary $line
}
close $summary
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/mend.hold.txt
if {$violations > 0} {
    puts "recover: FAIL $violations router violations, see $build/reports/mend.drc.rpt"
    exit 1
}
