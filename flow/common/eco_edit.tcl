# Database edits of an engine change

set ::eco_nets [dict create]
set ::eco_touched [dict create]
set ::eco_new_insts {}
set ::eco_source_count 0
set ::eco_removed {}
set ::eco_isolation [dict create]
set ::eco_isolation_buffer BUFx2_ASAP7_75t_R

# an instance by its database name, which must exist
proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# a pin of an instance, bus bits by either spelling
proc eco_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm [string map {[ \\[ ] \\]} $pin]]
    }
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched [$net getName] $net
    }
}

# the net that a reference of the patch names
proc eco_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            if {![dict exists $::eco_nets $name]} {
                dict set ::eco_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $::eco_nets $name]
        }
        pin {
            set inst [eco_inst $name]
            set iterm [eco_iterm $inst $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_bist_source_[incr ::eco_source_count]"]
                $iterm connect $net
            }
            if {[lsearch -exact $::eco_new_insts $inst] >= 0} {
                return $net
            }
            return [eco_isolated $net $inst $iterm]
        }
        port {
            # an input port's own net feeds only its buffer, so take the buffer's output
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
            }
            if {$bterm eq "NULL"} {
                error "eco: no port $name"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match "BUF*" [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
    }
    error "eco: bad reference $reference"
}

# New loads on a start net whose setup slack is under eco_isolation_slack
# hang on a buffer beside its driver, so that the net's own load and wire
# stay as they were timed. A net with more slack than that takes them
# directly: a few more loads and their wire add far less delay than it has
# to spare, and the repair after the change times it again.
set ::eco_direct [dict create]
proc eco_isolated {net driver iterm} {
    set name [$net getName]
    if {[dict exists $::eco_direct $name]} {
        return $net
    }
    if {![dict exists $::eco_isolation $name]} {
        set pin [get_pins -quiet "[$driver getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] == 1} {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack >= $::eco_isolation_slack} {
                dict set ::eco_direct $name 1
                eco_touch $net
                return $net
            }
        }
        set master [[ord::get_db] findMaster $::eco_isolation_buffer]
        set buffer [odb::dbInst_create [ord::get_db_block] $master "eco_bist_isolation_[dict size $::eco_isolation]"]
        lappend ::eco_new_insts $buffer
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create [ord::get_db_block] "eco_bist_isolated_[dict size $::eco_isolation]"]
        [$buffer findITerm Y] connect $output
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        eco_touch $net
        dict set ::eco_isolation $name $output
    }
    return [dict get $::eco_isolation $name]
}

# a new cell of the engine's logic
proc eco_cell {name master pins} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    lappend ::eco_new_insts $inst
    foreach {pin reference} $pins {
        set net [eco_net $reference]
        [eco_iterm $inst $pin] connect $net
        eco_touch $net
    }
    return $inst
}

# the flop whose clock and scan enable the new flops share
proc eco_clock_from {name} {
    set ::eco_clock_reference [eco_inst $name]
    set ::eco_clock_net [[$::eco_clock_reference findITerm CLK] getNet]
    set ::eco_clock_location [$::eco_clock_reference getLocation]
}

# a new flop of the engine, clocked beside the old ones
set ::eco_new_flops {}
proc eco_flop {name master pins} {
    set inst [eco_cell $name $master $pins]
    lappend ::eco_new_flops $inst
    foreach pin {CLK SE} {
        set net [[$::eco_clock_reference findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
}

# the net at the head of the buffers that drive a clock net (a clock gate's
# or mux's output, or a port's net), and the number of buffers between them
proc eco_clock_root {net} {
    set depth 0
    while {$depth < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return [list $net $depth]
        }
        set inst [$driver getInst]
        if {![string match "BUF*" [[$inst getMaster] getName]]} {
            return [list $net $depth]
        }
        set net [[$inst findITerm A] getNet]
        incr depth
    }
    error "eco: no root found above a clock net"
}

# Each new flop takes its clock from the nearest leaf of the reference
# flop's clock tree: a buffer's net that clocks only flops, under the same
# root and as many buffers deep as the reference flop's own leaf, so that
# its clock arrives with the reference's. A net that also feeds clock gates
# or buffers lies higher in the tree and is no leaf. Each leaf takes at most
# $gain new flops, so that no leaf's load and wire grow far beyond what the
# clock tree was built with, and no clock buffer is added.
proc eco_clock_leaves {gain} {
    lassign [eco_clock_root $::eco_clock_net] root depth
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {![string match "BUF*" [[$inst getMaster] getName]]} {
            continue
        }
        set flops 0
        set others 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "CLK" && ![string match "ICG*" [$master getName]]} {
                incr flops
            } else {
                incr others
            }
        }
        if {$flops == 0 || $others > 0} {
            continue
        }
        if {[eco_clock_root $net] eq [list $root $depth]} {
            lassign [$inst getLocation] x y
            lappend leaves [list $net $x $y]
        }
    }
    if {[llength $leaves] == 0} {
        puts "eco: the reference flop's clock has no leaf buffer; the new flops stay on its net"
        return
    }
    set taken [dict create]
    foreach flop $::eco_new_flops {
        lassign [$flop getLocation] fx fy
        set ranked [lsort -real -index 0 [lmap leaf $leaves {
            lassign $leaf net x y
            list [expr {abs($x - $fx) + abs($y - $fy)}] $net
        }]]
        foreach candidate $ranked {
            set net [lindex $candidate 1]
            set name [$net getName]
            if {![dict exists $taken $name]} {
                dict set taken $name 0
            }
            if {[dict get $taken $name] < $gain} {
                dict incr taken $name
                set iterm [$flop findITerm CLK]
                eco_touch [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
                eco_touch $net
                break
            }
        }
    }
    set used 0
    foreach {name count} $taken {
        if {$count > 0} {
            incr used
        }
    }
    puts "eco: [llength $::eco_new_flops] new flops clocked from $used leaves of [llength $leaves] that lie $depth buffers under [$root getName], at most $gain each"
}

# drive an old pin from the new logic
proc eco_join {target reference} {
    eco_join_net $target [eco_net $reference]
}

proc eco_join_net {target net} {
    lassign $target kind name pin
    if {$kind eq "port"} {
        set bterm [[ord::get_db_block] findBTerm $name]
        eco_touch [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
    } else {
        set iterm [eco_iterm [eco_inst $name] $pin]
        eco_touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    eco_touch $net
}

# put the new flops into a chain where removed ones stood, from the pin or
# port that drove the first of them
proc eco_scan {from chain successors} {
    lassign $from kind name pin
    if {$kind eq "port"} {
        set net [[[ord::get_db_block] findBTerm $pin] getNet]
    } else {
        set net [[eco_iterm [eco_inst $name] $pin] getNet]
    }
    foreach flop $chain {
        set inst [eco_inst $flop]
        [$inst findITerm SI] connect $net
        eco_touch $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }
    foreach successor $successors {
        eco_join_net $successor $net
    }
}

# take out an old cell
proc eco_remove {name} {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
    lappend ::eco_removed $name
    odb::dbInst_destroy $inst
}

# drop nets that no pin is left on
proc eco_drop_empty_nets {} {
    set dropped 0
    foreach name [dict keys $::eco_touched] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            dict unset ::eco_touched $name
            incr dropped
        }
    }
    return $dropped
}

# place each new cell at the mean of the placed pins on its nets
proc eco_seed_placement {insts} {
    set placed [dict create]
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $insts {
            if {[$inst isPlaced]} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[$neighbour isPlaced] || [dict exists $placed $neighbour]} {
                        lassign [$neighbour getLocation] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs] > 0} {
                set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
                set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
                $inst setLocation $x $y
                dict set placed $inst 1
            }
        }
    }
    foreach inst $insts {
        if {[$inst isPlaced]} {
            continue
        }
        if {![dict exists $placed $inst]} {
            lassign $::eco_clock_location x y
            $inst setLocation $x $y
        }
        $inst setPlacementStatus PLACED
    }
}

# hold every placed start cell where it stands, and let it go again
proc eco_hold {start_state} {
    set ::eco_held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_state [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend ::eco_held $inst
        }
    }
}

proc eco_release {} {
    foreach inst $::eco_held {
        $inst setPlacementStatus PLACED
    }
    set ::eco_held {}
}
