# Clock cells

# buffers and inverters of the clock networks below the given ports
# The walk goes on through them, through the clock pin of each clock gate and
# through combinational cells such as the bridge clock mux, and stops at
# registers and memories. Gates and muxes are passed but not counted.
proc clock_cells {ports} {
    set block [ord::get_db_block]
    set cells {}
    set visited {}
    set pending {}
    foreach port $ports {
        lappend pending [[$block findBTerm $port] getNet]
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend cells $inst
            } elseif {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
            } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $cells
}

# centre of an instance in microns
proc clock_cell_centre {inst} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# clock cells of other levels that count in every square but never move
# Each is {x y} in this level's coordinates. The top fills it with the pipes'
# clock cells near their edges.
set ::clock_fixed_points {}

# clock cells of the level as {x y inst}, with the fixed points as {x y {}}
proc clock_points {ports} {
    set points {}
    foreach inst [clock_cells $ports] {
        lappend points [list {*}[clock_cell_centre $inst] $inst]
    }
    foreach point $::clock_fixed_points {
        lappend points [list {*}$point {}]
    }
    return $points
}

# take a hardened block's clock cells near its edges as fixed points
# A square across a block's edge holds the block's clock cells as well as
# this level's, so those cells count in every square and this level's cells
# give way. Their centres, in the block's coordinates, come from the block's
# final layout.
proc read_block_clock_cells {instances file square} {
    set channel [open $file r]
    set cells {}
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            lappend cells $line
        }
    }
    close $channel
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set ::clock_fixed_points {}
    foreach inst $instances {
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        lassign [list [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]] x0 y0 x1 y1
        set orient [$inst getOrient]
        foreach cell $cells {
            lassign $cell x y
            switch $orient {
                R0 {set point [list [expr {$x0 + $x}] [expr {$y0 + $y}]]}
                MX {set point [list [expr {$x0 + $x}] [expr {$y1 - $y}]]}
                MY {set point [list [expr {$x1 - $x}] [expr {$y0 + $y}]]}
                R180 {set point [list [expr {$x1 - $x}] [expr {$y1 - $y}]]}
                default {error "clock cells: [$inst getName] in orientation $orient"}
            }
            lassign $point px py
            if {$px < $x0 + $square || $px > $x1 - $square || $py < $y0 + $square || $py > $y1 - $square} {
                lappend ::clock_fixed_points $point
            }
        }
    }
    puts "clock cells: [llength $::clock_fixed_points] clock cells of [llength $instances] blocks lie within $square um of their edges"
}

# the fullest square over a list of {x y inst}: count, west, south, members
# Any square can slide up and right until a member lies on its west edge and
# one on its south edge, so those corners are enough to try.
proc fullest_square {points square} {
    set points [lsort -real -index 0 $points]
    set count [llength $points]
    set worst {0 0 0 {}}
    for {set first 0} {$first < $count} {incr first} {
        set west [lindex $points $first 0]
        set column {}
        for {set index $first} {$index < $count && [lindex $points $index 0] <= $west + $square} {incr index} {
            lappend column [lindex $points $index]
        }
        if {[llength $column] <= [lindex $worst 0]} {
            continue
        }
        foreach corner $column {
            set south [lindex $corner 1]
            set inside {}
            foreach point $column {
                set y [lindex $point 1]
                if {$y >= $south && $y <= $south + $square} {
                    lappend inside $point
                }
            }
            if {[llength $inside] > [lindex $worst 0]} {
                set worst [list [llength $inside] $west $south $inside]
            }
        }
    }
    return $worst
}

# whether a cell at x y leaves every square round it within the limit
# The squares tried include those whose west or south edge runs through the
# cell itself. Without them the spreading can move one buffer along such a
# square's edge without end.
proc clock_spot_free {x y others square limit} {
    set near {}
    foreach point $others {
        lassign $point px py
        if {abs($px - $x) <= $square && abs($py - $y) <= $square} {
            lappend near $point
        }
    }
    if {[llength $near] < $limit} {
        return 1
    }
    set wests [list [expr {$x - $square}] $x]
    set souths [list [expr {$y - $square}] $y]
    foreach point $near {
        lassign $point px py
        if {$px >= $x - $square && $px <= $x} {
            lappend wests $px
        }
        if {$py >= $y - $square && $py <= $y} {
            lappend souths $py
        }
    }
    foreach west $wests {
        foreach south $souths {
            set inside 0
            foreach point $near {
                lassign $point px py
                if {$px >= $west && $px <= $west + $square && $py >= $south && $py <= $south + $square} {
                    incr inside
                }
            }
            if {$inside >= $limit} {
                return 0
            }
        }
    }
    return 1
}

# the rows and what occupies them, for moves to free sites
# Each row is keyed by its bottom edge, with its extents and orientation, and
# holds the x intervals of the cells and blocks placed across it.
proc clock_rows {} {
    set block [ord::get_db_block]
    set ::clock_row_extents {}
    set ::clock_row_used {}
    set height 0
    set base ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::clock_row_extents [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$base eq "" || [$box yMin] < $base} {
            set base [$box yMin]
        }
    }
    set ::clock_row_height $height
    set ::clock_row_base $base
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        foreach y [clock_rows_across [$box yMin] [$box yMax]] {
            dict lappend ::clock_row_used $y [list [$box xMin] [$box xMax]]
        }
    }
}

# bottom edges of the rows that a span from y0 to y1 crosses
proc clock_rows_across {y0 y1} {
    set first [expr {$::clock_row_base + int(floor(double($y0 - $::clock_row_base) / $::clock_row_height)) * $::clock_row_height}]
    set rows {}
    for {set y $first} {$y < $y1} {incr y $::clock_row_height} {
        if {$y + $::clock_row_height > $y0} {
            lappend rows $y
        }
    }
    return $rows
}

# a free legal place for a cell centred near x y in microns, or nothing
proc clock_free_site {inst x y} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set site [[$inst getMaster] getSite]
    set site_width [$site getWidth]
    set width [[$inst getMaster] getWidth]
    set row_y [expr {$::clock_row_base + int(floor(($y * $dbu - $::clock_row_base) / $::clock_row_height)) * $::clock_row_height}]
    if {![dict exists $::clock_row_extents $row_y]} {
        return ""
    }
    foreach extent [dict get $::clock_row_extents $row_y] {
        lassign $extent row_x0 row_x1 orient
        set left [expr {$row_x0 + int(round(($x * $dbu - $width / 2.0 - $row_x0) / $site_width)) * $site_width}]
        if {$left < $row_x0 || $left + $width > $row_x1} {
            continue
        }
        set clear 1
        if {[dict exists $::clock_row_used $row_y]} {
            foreach span [dict get $::clock_row_used $row_y] {
                lassign $span used_x0 used_x1
                if {$left < $used_x1 && $left + $width > $used_x0} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            return [list $left $row_y $orient]
        }
    }
    return ""
}

# move a cell to a free site and keep the rows' record
proc clock_move {inst site} {
    lassign $site left bottom orient
    set box [$inst getBBox]
    foreach y [clock_rows_across [$box yMin] [$box yMax]] {
        set spans [dict get $::clock_row_used $y]
        set index [lsearch -exact $spans [list [$box xMin] [$box xMax]]]
        if {$index >= 0} {
            dict set ::clock_row_used $y [lreplace $spans $index $index]
        }
    }
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $left $bottom
    set box [$inst getBBox]
    foreach y [clock_rows_across [$box yMin] [$box yMax]] {
        dict lappend ::clock_row_used $y [list [$box xMin] [$box xMax]]
    }
}

# move clock cells out of crowded squares
# The cell of the fullest square that lies furthest from the crowd moves to
# the nearest free site, away from it, where no square round it is over the
# limit. Legalizing a cell dropped onto other cells could push it back into
# the crowd, so only free sites are taken.
proc spread_clock_cells {ports square limit} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set bounds [list [expr {[$core xMin] / $dbu + 1}] [expr {[$core yMin] / $dbu + 1}] \
        [expr {[$core xMax] / $dbu - 1}] [expr {[$core yMax] / $dbu - 1}]]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] / $dbu - 2}] [expr {[$box yMin] / $dbu - 2}] \
                [expr {[$box xMax] / $dbu + 2}] [expr {[$box yMax] / $dbu + 2}]]
        }
    }

    clock_rows
    set points [clock_points $ports]
    set moved 0
    while {1} {
        lassign [fullest_square $points $square] worst west south inside
        if {$worst <= $limit} {
            break
        }
        if {$moved > 2 * [llength $points]} {
            error "clock cells: spreading made $moved moves without clearing ($west, $south)"
        }

        # try the members furthest from the crowd's middle first
        set middle_x 0.0
        set middle_y 0.0
        foreach point $inside {
            set middle_x [expr {$middle_x + [lindex $point 0] / $worst}]
            set middle_y [expr {$middle_y + [lindex $point 1] / $worst}]
        }
        set order {}
        foreach point $inside {
            lappend order [list [expr {hypot([lindex $point 0] - $middle_x, [lindex $point 1] - $middle_y)}] $point]
        }
        set found ""
        foreach entry [lsort -real -decreasing -index 0 $order] {
            set point [lindex $entry 1]
            lassign $point x y inst
            if {$inst eq ""} {
                continue
            }
            set others [lsearch -all -inline -not -exact $points $point]
            set away [expr {atan2($y - $middle_y, $x - $middle_x)}]
            foreach radius {0.5 1 1.5 2 2.5 3 4 5 6 7 8 9 10 12 14 16 18 20} {
                foreach turn {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8} {
                    set angle [expr {$away + $turn * acos(-1) / 8}]
                    set spot_x [expr {$x + $radius * cos($angle)}]
                    set spot_y [expr {$y + $radius * sin($angle)}]
                    lassign $bounds low_x low_y high_x high_y
                    if {$spot_x < $low_x || $spot_x > $high_x || $spot_y < $low_y || $spot_y > $high_y} {
                        continue
                    }
                    set blocked 0
                    foreach box $keepouts {
                        lassign $box box_x0 box_y0 box_x1 box_y1
                        if {$spot_x > $box_x0 && $spot_x < $box_x1 && $spot_y > $box_y0 && $spot_y < $box_y1} {
                            set blocked 1
                        }
                    }
                    if {$blocked || ![clock_spot_free $spot_x $spot_y $others $square $limit]} {
                        continue
                    }
                    set site [clock_free_site $inst $spot_x $spot_y]
                    if {$site eq ""} {
                        continue
                    }

                    # count again at the site's own centre
                    lassign $site left bottom
                    set master [$inst getMaster]
                    set site_x [expr {($left + [$master getWidth] / 2.0) / $dbu}]
                    set site_y [expr {($bottom + [$master getHeight] / 2.0) / $dbu}]
                    if {[clock_spot_free $site_x $site_y $others $square $limit]} {
                        set found [list $point $site $others]
                        break
                    }
                }
                if {$found ne ""} {
                    break
                }
            }
            if {$found ne ""} {
                break
            }
        }
        if {$found eq ""} {
            puts "clock cells: no free spot near ($west, $south), $worst cells left there"
            break
        }

        # move the cell to its site
        lassign $found point site others
        set inst [lindex $point 2]
        clock_move $inst $site
        set points [concat $others [list [list {*}[clock_cell_centre $inst] $inst]]]
        incr moved
    }
    puts "clock cells: $moved moved out of crowded squares"
    return $moved
}

# spread and legalize until legalizing leaves no square over the limit, then
# fix the clock cells and gates
# Legalizing after a spread can push a cell back into a crowded square, so
# the count is taken again on the legal placement. Fixed, the cells stay
# where they are through every later legalization, repair and ECO.
proc place_clock_cells {ports square limit {rounds 8}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        if {[spread_clock_cells $ports $square $limit] > 0} {
            detailed_placement
        }
        if {[report_clock_density $ports $square $limit] <= $limit} {
            fix_clock_cells $ports
            return
        }
    }
    error "clock cells: squares over the limit remain after $rounds rounds"
}

# unfix the clock cells before a repair that may resize them
proc free_clock_cells {ports} {
    foreach inst [clock_network_cells $ports] {
        $inst setPlacementStatus PLACED
    }
}

# fix the buffers, inverters, gates and muxes of the clock networks
proc fix_clock_cells {ports} {
    set cells [clock_network_cells $ports]
    foreach inst $cells {
        $inst setPlacementStatus FIRM
    }
    puts "clock cells: [llength $cells] clock cells fixed in place"
}

# every cell that the clock walk passes: buffers, inverters, gates and muxes
proc clock_network_cells {ports} {
    set block [ord::get_db_block]
    set cells {}
    set visited {}
    set pending {}
    foreach port $ports {
        lappend pending [[$block findBTerm $port] getNet]
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
            } elseif {[$master isBlock] || [$master isSequential]} {
                continue
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [lsort -unique $cells]
}

# report the fullest square and return its count
proc report_clock_density {ports square limit} {
    set points [clock_points $ports]
    lassign [fullest_square $points $square] worst west south
    puts [format "clock cells: %d buffers and inverters, the fullest %g um square at (%.1f, %.1f) holds %d (limit %d)" \
        [llength $points] $square $west $south $worst $limit]
    return $worst
}

# take the clock pins of the given macros off their nets
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers. Freed before the tree is built, they are hung on
# the register tree afterwards.
proc free_macro_clock_pins {masters pins} {
    set block [ord::get_db_block]
    set freed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend freed [list $iterm [[$iterm getNet] getName]]
                $iterm disconnect
            }
        }
    }
    puts "clock cells: [llength $freed] memory clock pins freed"
    return $freed
}

# hang freed clock pins beside the nearest ungated leaf of the tree
# A leaf is a net that a clock buffer drives and that reaches register clock
# pins. Gated leaves are left out, since the memories run on the free clock.
# Each memory gets a buffer of its own, like the leaf's and fed from the same
# net, so that its clock pins arrive with the leaf's registers and load no
# leaf.
proc hang_macro_clock_pins {freed ports} {
    set block [ord::get_db_block]
    set leaves {}
    set pending {}
    foreach port $ports {
        lappend pending [[$block findBTerm $port] getNet]
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
                incr registers
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$registers > 0 && $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
            lappend leaves [list $driver {*}[clock_cell_centre $driver]]
        }
    }
    if {[llength $leaves] == 0} {
        error "clock cells: no ungated leaf of the tree found"
    }

    # group the pins by memory
    set memories {}
    foreach entry $freed {
        set iterm [lindex $entry 0]
        dict lappend memories [[$iterm getInst] getName] $iterm
    }

    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    dict for {name iterms} $memories {
        set x 0.0
        set y 0.0
        foreach iterm $iterms {
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $iterms]}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $iterms]}]
        }
        set nearest ""
        set distance 1e9
        foreach leaf $leaves {
            lassign $leaf driver leaf_x leaf_y
            set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$length < $distance} {
                set nearest $driver
                set distance $length
            }
        }

        # buffer the pins from the leaf's own input net
        set feed [[$nearest findITerm A] getNet]
        set pins {}
        foreach iterm $iterms {
            $iterm connect $feed
            lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
        }
        set memory [$block findInst $name]
        set box [$memory getBBox]
        set side [expr {$x < ([$box xMin] + [$box xMax]) / 2.0 / $dbu ? -2.0 : 2.0}]
        set master [[$nearest getMaster] getName]
        if {[info exists ::memory_clock_buffer]} {
            set master $::memory_clock_buffer
        }
        set buffer [insert_buffer -buffer_cell $master -load_pins $pins \
            -location [list [expr {$x + $side}] $y] -buffer_name clkbuf_memory -net_name clknet_memory]
        puts [format "clock cells: %s clocked beside %s, %.1f um away" $name [$nearest getName] $distance]
    }
}
