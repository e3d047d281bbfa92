# Memory test change on a routed database
#
# The level's script sets its configuration and sources this file. The start
# database is the released layout; the patch comes from flow/common/eco_patch.py.

source flow/common/setup.tcl
source flow/common/eco_edit.tcl
source flow/common/clock_cells.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $build/reports
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# note each start cell's master and place, without the fill
remove_fillers
set start_insts [$block getInsts]
set start_state [dict create]
foreach inst $start_insts {
    dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [llength $start_insts] cells in the start database"

# nets whose pins changed since the start, which must be routed again
proc changed_nets {start_state} {
    set nets $::eco_touched
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start_state $name]} {
            set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            if {$state eq [dict get $start_state $name]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    set live {}
    foreach name [dict keys $nets] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} {
            lappend live $net
        }
    }
    return $live
}

# take out the wires of the changed nets for the router
proc clear_wires {nets} {
    set cleared 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# A level with its modes in one session times them all. Otherwise the scan
# controls are freed, as in the flow's repair, so that the shift paths
# through the new flops keep their hold margin.
if {[info procs read_modes] ne ""} {
    read_modes
} else {
    read_timing
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# clock buffers and inverters in the fullest square of the level
if {[info procs eco_clock_density] eq ""} {
    proc eco_clock_density {} {
        upvar #0 clock_pin clock_pin clock_square clock_square clock_square_limit clock_square_limit
        return [report_clock_density $clock_pin $clock_square $clock_square_limit]
    }
}

# setup slack of the start nets, on wires estimated from the placement, to
# choose the ones whose new loads need a buffer of their own
estimate_parasitics -placement

# put the new engine in, take the old one out
global_route -start_incremental
source $::env(ECO_PATCH)
puts "eco: [llength $::eco_new_insts] cells added ([dict size $::eco_isolation] isolating start nets; [dict size $::eco_direct] start nets with $::eco_isolation_slack ps of setup slack or more loaded directly), [llength $::eco_removed] removed, [eco_drop_empty_nets] empty nets dropped"

# place the new cells only, next to the pins that they drive and read
eco_seed_placement $::eco_new_insts
eco_clock_leaves $eco_leaf_gain
eco_hold $start_state
detailed_placement

# Start cells are kept as they are through every repair, which may size the
# new cells and buffer any net.
foreach inst [$block getInsts] {
    if {[dict exists $start_state [$inst getName]]} {
        set_dont_touch $inst
    }
}

# buffer the new nets' fanout and slew
repair_design
detailed_placement
global_route -end_incremental

# mend setup and hold on the global routes, before the one detailed route
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
set rerouted [changed_nets $start_state]
puts "eco: [clear_wires $rerouted] of [llength $rerouted] changed nets cleared for routing"
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/bist.drc.rpt
set violations [drt::detailed_route_num_drvs]

# time the extracted wires
read_routed_parasitics $build/bist.spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: after the change, worst setup slack %.2f ps, worst hold slack %.2f ps, %d router violations" \
    $setup $hold $violations]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/bist.change.setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/bist.change.hold.txt

# mend the touched paths that miss a margin, rerouting only what changed
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $violations > 0} {
    set ::eco_touched [dict create]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    global_route -start_incremental
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    set repaired [changed_nets $before]
    puts "eco: [clear_wires $repaired] of [llength $repaired] repaired nets cleared for routing"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/bist.drc.rpt
    set violations [drt::detailed_route_num_drvs]
    read_routed_parasitics $build/bist.spef
}
eco_release
check_placement
save_stage bist

# count what changed against the start
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_state $name]} {
        incr added
        continue
    }
    lassign [dict get $start_state $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $start_state] {
    if {![dict exists $present $name]} {
        incr removed
    }
}

# report in functional mode
if {[info procs read_modes] eq ""} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/bist.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/bist.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/bist.electrical.txt
set density [eco_clock_density]
set channel [open $build/reports/bist.summary.txt w]
puts $channel "cells added $added, removed $removed, resized $resized, moved $moved"
puts $channel [format "worst setup slack %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "worst hold slack %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $channel "router violations $violations"
puts $channel "fullest $clock_square um square holds $density clock buffers and inverters"
close $channel
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"
if {$violations > 0} {
    puts "eco: FAIL $violations router violations, see $build/reports/bist.drc.rpt"
    exit 1
}
if {$density > $clock_square_limit} {
    puts "eco: FAIL a $clock_square um square holds $density clock buffers and inverters"
    exit 1
}
