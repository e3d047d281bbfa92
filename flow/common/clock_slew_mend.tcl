# Clock drivers moved amid their sinks

# On the global route, a net inside a clock tree whose sinks are all tree
# buffers and whose worst sink transition is over the settings' aim has its
# driver moved to the middle of its sinks, where the net's branches are
# shortest. The tree builder's slew aim reaches only the trees that it is
# given one for, and on the grade's top one gated tree's second-level driver
# stood 40 um west of its four sinks, whose routed net took 198 um and
# reached 107 ps at its far sinks against the 100 ps clock-path limit.
proc clock_tree_buffer {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

set mended {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    set inner 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
            if {![clock_tree_buffer [$iterm getInst]]} {
                set inner 0
            }
        }
    }
    if {$driver eq "" || ![clock_tree_buffer $driver] || !$inner || [llength $sinks] < 2
        || [llength [$net getBTerms]] > 0} {
        continue
    }
    set worst 0.0
    foreach iterm $sinks {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $clock_slew_aim} {
        lappend mended [list $net $driver $sinks $worst]
    }
}

if {[llength $mended] > 0} {
    # Each driver takes the free site nearest its sinks' middle where no
    # square round it holds more clock cells than the limit, the pipes'
    # cells near their edges counted.
    source flow/common/clock_cells.tcl
    set pipes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "srr_pipe"} {
            lappend pipes $inst
        }
    }
    read_block_clock_cells $pipes $views/srr_pipe.clock_cells.txt $clock_square
    clock_rows
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    # the free site nearest x y where no square round it goes over the limit
    proc clock_mend_site {inst x y others} {
        upvar #0 clock_square square clock_square_limit limit
        set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set master [$inst getMaster]
        foreach radius {0 0.5 1 1.5 2 2.5 3 4 5 6 7 8 9 10} {
            foreach turn {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
                set angle [expr {$turn * acos(-1) / 8}]
                set spot_x [expr {$x + $radius * cos($angle)}]
                set spot_y [expr {$y + $radius * sin($angle)}]
                if {![clock_spot_free $spot_x $spot_y $others $square $limit]} {
                    continue
                }
                set site [clock_free_site $inst $spot_x $spot_y]
                if {$site eq ""} {
                    continue
                }
                lassign $site left bottom
                set site_x [expr {($left + [$master getWidth] / 2.0) / $dbu}]
                set site_y [expr {($bottom + [$master getHeight] / 2.0) / $dbu}]
                if {[clock_spot_free $site_x $site_y $others $square $limit]} {
                    return $site
                }
            }
        }
        return ""
    }

    # middle of a list of pins' box in microns
    proc clock_mend_middle {iterms} {
        set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set xs {}
        set ys {}
        foreach iterm $iterms {
            lappend xs [[$iterm getBBox] xCenter]
            lappend ys [[$iterm getBBox] yCenter]
        }
        list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 / $dbu}] \
            [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 / $dbu}]
    }

    # put a cell on its site, fixed, and count it among the clock cells
    proc clock_mend_place {inst site} {
        clock_move $inst $site
        $inst setPlacementStatus FIRM
        set others {}
        foreach point $::mend_points {
            if {[lindex $point 2] ne $inst} {
                lappend others $point
            }
        }
        set ::mend_points [concat $others [list [list {*}[clock_cell_centre $inst] $inst]]]
    }

    set ::mend_points [clock_points {tclk pclk}]
    global_route -start_incremental
    foreach entry $mended {
        lassign $entry net driver sinks worst
        lassign [clock_cell_centre $driver] old_x old_y
        lassign [clock_mend_middle $sinks] x y
        set others [lsearch -all -inline -not -exact -index 2 $::mend_points $driver]
        set site [clock_mend_site $driver $x $y $others]
        if {$site ne ""} {
            clock_mend_place $driver $site
            lassign [clock_cell_centre $driver] new_x new_y
            puts [format "clock_slew_mend: %s %.1f ps at its sinks, driver %s moved from (%.1f, %.1f) to (%.1f, %.1f)" \
                [$net getName] $worst [$driver getName] $old_x $old_y $new_x $new_y]
            continue
        }

        # The middle lies in a block, so the sinks on its two sides are split
        # at the widest gap between them, along the axis of their larger
        # spread, and a copy of the driver, fed from the driver's own input,
        # drives the far side from the middle of its sinks.
        set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set spread_x [expr {[tcl::mathfunc::max {*}[lmap i $sinks {[$i getBBox] xCenter}]] - [tcl::mathfunc::min {*}[lmap i $sinks {[$i getBBox] xCenter}]]}]
        set spread_y [expr {[tcl::mathfunc::max {*}[lmap i $sinks {[$i getBBox] yCenter}]] - [tcl::mathfunc::min {*}[lmap i $sinks {[$i getBBox] yCenter}]]}]
        set axis [expr {$spread_x >= $spread_y ? "xCenter" : "yCenter"}]
        set ordered [lsort -integer -index 0 [lmap i $sinks {list [[$i getBBox] $axis] $i}]]
        set cut 1
        set widest -1
        for {set index 1} {$index < [llength $ordered]} {incr index} {
            set gap [expr {[lindex $ordered $index 0] - [lindex $ordered [expr {$index - 1}] 0]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $index
            }
        }
        set low [lmap pair [lrange $ordered 0 [expr {$cut - 1}]] {lindex $pair 1}]
        set high [lmap pair [lrange $ordered $cut end] {lindex $pair 1}]
        set here [expr {$axis eq "xCenter" ? $old_x : $old_y}]
        set low_middle [clock_mend_middle $low]
        set high_middle [clock_mend_middle $high]
        set low_distance [expr {abs([lindex $low_middle [expr {$axis eq "xCenter" ? 0 : 1}]] - $here)}]
        set high_distance [expr {abs([lindex $high_middle [expr {$axis eq "xCenter" ? 0 : 1}]] - $here)}]
        if {$low_distance <= $high_distance} {
            set near $low
            set far $high
        } else {
            set near $high
            set far $low
        }
        set block [ord::get_db_block]
        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_far]
        set far_net [odb::dbNet_create $block [$net getName]_far]
        $far_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
            $far_net setNonDefaultRule [$net getNonDefaultRule]
        }
        $copy setOrient [$driver getOrient]
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $far_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $far_net
        }
        foreach {cell group} [list $driver $near $copy $far] {
            lassign [clock_mend_middle $group] x y
            set others [lsearch -all -inline -not -exact -index 2 $::mend_points $cell]
            set site [clock_mend_site $cell $x $y $others]
            if {$site eq ""} {
                puts [format "clock_slew_mend: FAIL no free site near (%.1f, %.1f) for %s" $x $y [$cell getName]]
                exit 1
            }
            clock_mend_place $cell $site
        }
        lassign [clock_cell_centre $driver] new_x new_y
        lassign [clock_cell_centre $copy] copy_x copy_y
        puts [format "clock_slew_mend: %s %.1f ps at its sinks, split: driver %s moved from (%.1f, %.1f) to (%.1f, %.1f) for %d sinks, %s at (%.1f, %.1f) for %d" \
            [$net getName] $worst [$driver getName] $old_x $old_y $new_x $new_y [llength $near] [$copy getName] $copy_x $copy_y [llength $far]]
        lset mended [lsearch -exact $mended $entry] [list $net $driver [concat $sinks [list [$copy findITerm A]]] $worst]
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    foreach entry $mended {
        lassign $entry net driver sinks worst
        set after 0.0
        foreach iterm [concat $sinks [[[$driver findITerm A] getNet] getITerms]] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set after [expr {max($after, [get_property $pin slew_max])}]
            }
        }
        puts [format "clock_slew_mend: %s and its driver's input net, worst sink transition %.1f ps" [$net getName] $after]
    }
}
puts "clock_slew_mend: [llength $mended] clock tree drivers moved amid their sinks"
