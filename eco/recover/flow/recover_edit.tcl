# Database edits of the recovery

# the router's trials and repair options
source tools/recover_hooks.tcl

# the timer's pin of a database pin or port
proc recover_pin {term} {
    if {[string match *dbBTerm* $term]} {
        set pin [get_ports -quiet [$term getName]]
    } else {
        set pin [sta::db_to_sta_pin $term]
    }
    if {$pin eq "" || $pin eq "NULL"} {
        error "recover: no timing pin for [$term getName]"
    }
    return $pin
}

# worst slack over the pins, in ps; a pin that is not timed counts as met
proc recover_slack {terms min_max} {
    set worst 1e9
    foreach term $terms {
        set slack [get_property [recover_pin $term] slack_$min_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# the load pins and ports of a net, but the given pin
proc recover_loads {net {except NULL}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $except && [$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

# the repair buffers of the frozen netlist, by name
proc recover_read_frozen {frozen_netlist} {
    set ::recover_frozen [dict create]
    set channel [open $frozen_netlist r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*\S+\s+((hold|rebuffer|load_slew|max_length)[0-9]+)\s*\(} $line -> name]} {
            dict set ::recover_frozen $name 1
        }
    }
    close $channel
    if {[dict size $::recover_frozen] == 0} {
        error "recover: no repair buffer in $frozen_netlist"
    }
}

# repair buffers off the clock networks, in database order: the hold
# buffers of both flows and every repair buffer that the memory test change
# added (names not in the frozen netlist)
proc recover_candidates {clock_ports} {
    set frozen $::recover_frozen
    set clock [dict create]
    foreach inst [clock_network_cells $clock_ports] {
        dict set clock [$inst getName] 1
    }
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^(hold|rebuffer|load_slew|max_length)[0-9]+$} $name -> prefix]} {
            continue
        }
        if {$prefix ne "hold" && [dict exists $frozen $name]} {
            continue
        }
        if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $clock $name]} {
            continue
        }
        lappend names $name
    }
    return $names
}

# the kind of repair that put a buffer in
proc recover_kind {name} {
    regexp {^([a-z_]+)[0-9]+$} $name -> prefix
    return [dict get {hold hold rebuffer setup load_slew design max_length design} $prefix]
}

# take a buffer out and join its nets, keeping the net of a port
# Returns the joined net, or NULL for a buffer between two ports.
proc recover_unbuffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "recover: no buffer $name"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set keep $out_net
    set drop $in_net
    if {[llength [$in_net getBTerms]] > 0} {
        if {[llength [$out_net getBTerms]] > 0} {
            return NULL
        }
        set keep $in_net
        set drop $out_net
    }
    odb::dbInst_destroy $inst
    foreach iterm [$drop getITerms] {
        $iterm disconnect
        $iterm connect $keep
    }
    odb::dbNet_destroy $drop
    return $keep
}

# electrical limits as the worst share of a limit left, over the design
proc recover_electrical {} {
    return [list [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit] \
        [sta::max_fanout_check_slack_limit]]
}

# A change keeps the limits if each share stays at the level's guard or as
# it was. The trials time a joined net on estimated wires, which come out
# short of the routed ones.
proc recover_electrical_kept {before after} {
    foreach old $before new $after {
        if {$new < min($old, $::electrical_guard)} {
            return 0
        }
    }
    return 1
}

# Lift the marks that keep cells and nets out of repairs, which also bar
# the joins, and return them so that they can be set again.
proc recover_lift_dont_touch {} {
    set marked {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend marked [list inst [$inst getName]]
            $inst setDoNotTouch 0
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend marked [list net [$net getName]]
            $net setDoNotTouch 0
        }
    }
    return $marked
}

# set the marks again on what is left of them
proc recover_restore_dont_touch {marked} {
    set block [ord::get_db_block]
    set restored 0
    foreach entry $marked {
        lassign $entry kind name
        set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
        if {$object ne "NULL"} {
            $object setDoNotTouch 1
            incr restored
        }
    }
    return $restored
}

# the paths through a buffer and those of its driver's other loads
proc buffer_terms {name} {
    set inst [[ord::get_db_block] findInst $name]
    set input [$inst findITerm A]
    set through [recover_loads [[$inst findITerm Y] getNet]]
    set others [recover_loads [$input getNet] $input]
    return [list $through $others]
}

# try each buffer of the list without it, in the order given
# Returns the lines of the record: name, kind, verdict, how it was judged,
# for each check the worst slack through it with and without it, and what a
# kept buffer would have broken.
proc try_buffers {names checks} {
    upvar #0 setup_limit setup_limit
    set lines {}
    foreach name $names {
        lassign [buffer_terms $name] through others
        set before [dict create]
        foreach check $checks {
            dict set before $check [list [recover_slack $through $check] [recover_slack $others $check]]
        }
        # Hold from an input port counts from the port budget's reference
        # register, which the router picks later than sign-off does at the
        # top, so such paths keep the level's allowance on top of the limit.
        set hold_limit $::hold_limit
        if {"min" in $checks && $::port_hold_allowance > 0} {
            set inst [[ord::get_db_block] findInst $name]
            set path [lindex [find_timing_paths -path_delay min -through [recover_pin [$inst findITerm A]] \
                -group_path_count 1] 0]
            if {$path ne "" && [get_property [get_property $path startpoint] is_port]} {
                set hold_limit [expr {$::hold_limit + $::port_hold_allowance}]
            }
        }

        # A buffer whose own delay is more than the hold slack through it
        # can spare stays without a trial, since undoing a trial times the
        # design anew.
        if {"min" in $checks} {
            set inst [[ord::get_db_block] findInst $name]
            set output [get_property [recover_pin [$inst findITerm Y]] arrival_min]
            set input [get_property [recover_pin [$inst findITerm A]] arrival_min]
            lassign [dict get $before min] through_before
            set estimate $through_before
            if {[string is double -strict $output] && [string is double -strict $input]
                    && abs($output) < 1e6 && abs($input) < 1e6} {
                set estimate [expr {$through_before - ($output - $input)}]
            }
            if {$estimate < min($through_before, $hold_limit)} {
                lappend lines [list $name [recover_kind $name] kept estimate {*}[dict get $before min] $estimate]
                continue
            }
        }
        set electrical [recover_electrical]
        tool_trial_begin
        set joined [recover_unbuffer $name]
        if {$joined eq "NULL"} {
            tool_trial_undo
            lappend lines [list $name [recover_kind $name] kept ports]
            continue
        }
        set verdict removed
        set reasons {}
        set worst {}
        foreach check $checks {
            set limit [expr {$check eq "min" ? $hold_limit : $setup_limit}]
            lassign [dict get $before $check] through_before others_before
            set through_after [recover_slack $through $check]
            set others_after [recover_slack $others $check]
            lappend worst $through_before $through_after
            if {$through_after < min($through_before, $limit) || $others_after < min($others_before, $limit)} {
                set verdict kept
                lappend reasons [expr {$check eq "min" ? "hold" : "setup"}]
            }
        }
        if {![recover_electrical_kept $electrical [recover_electrical]]} {
            set verdict kept
            lappend reasons limits
        }
        if {$verdict eq "removed"} {
            tool_trial_keep
            lappend ::recover_joined [$joined getName]
        } else {
            tool_trial_undo
        }
        lappend lines [list $name [recover_kind $name] $verdict trial {*}$worst [join $reasons ,]]
    }
    return $lines
}

proc write_lines {path lines} {
    set channel [open $path w]
    foreach line $lines {
        puts $channel [join $line \t]
    }
    close $channel
}

proc read_lines {path} {
    set channel [open $path r]
    set lines [lmap line [split [string trim [read $channel]] \n] {split $line \t}]
    close $channel
    return $lines
}

# an engine cell, or a buffer of the change's repair that feeds engine
# cells alone, but none of the change's own isolating buffers
proc engine_cell {inst} {
    set name [$inst getName]
    if {[regexp {^(hold|rebuffer|load_slew|max_length)[0-9]+$} $name] && ![dict exists $::recover_frozen $name]} {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![engine_cell [$iterm getInst]]} {
                return 0
            }
        }
        return 1
    }
    return [engine_own_cell $inst]
}

proc engine_own_cell {inst} {
    upvar #0 engine_patterns engine_patterns
    set name [$inst getName]
    if {[string match eco_bist_isolation_* $name]} {
        return 0
    }
    foreach pattern $engine_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# An isolation stays where the functional net gains and the engine's side
# keeps the limit or what it had.
proc worst_max {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# the functional nets of the late paths that drive engine cells, not tried yet
proc late_engine_nets {tried} {
    upvar #0 setup_limit setup_limit
    set nets [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_limit] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set driver [sta::sta_to_db_pin $pin]
            set net [$driver getNet]
            if {$net eq "NULL" || [dict exists $tried [$net getName]] || [dict exists $nets [$net getName]]
                    || [engine_cell [$driver getInst]]} {
                continue
            }
            set engine {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [engine_cell [$iterm getInst]]} {
                    lappend engine [sta::db_to_sta_pin $iterm]
                }
            }
            if {[llength $engine] > 0} {
                dict set nets [$net getName] [list $pin $engine]
            }
        }
    }
    return $nets
}

# the worst setup slack through a cell's pins
proc cell_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
            if {[string is double -strict $slack]} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}
