# Hold slack of listed endpoints

# a pin or port by the name that the endpoint list gives
# The brackets of an instance name are escaped, and those of a bus pin are
# tried both ways, as the two timers spell them differently.
proc endpoint_object {name} {
    if {[string first / $name] < 0} {
        return [get_ports -quiet $name]
    }
    set cut [string last / $name]
    set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]
    set pin [string range $name [expr {$cut + 1}] end]
    set object [get_pins -quiet $instance/$pin]
    if {[llength $object] == 0} {
        set object [get_pins -quiet $instance/[string map {[ \\[ ] \\]} $pin]]
    }
    return $object
}

# worst hold slack of the paths through a pin in one scene, in ps, or "none"
# where no path is timed
proc endpoint_hold_slack {object scene} {
    sta::redirect_string_begin
    report_checks -path_delay min -through $object -scenes $scene -format end -digits 4
    set text [sta::redirect_string_end]
    set worst none
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# time the hold buffers' endpoints whose fan-in the change left alone, from
# the endpoint file of the repair buffers' count
proc write_hold_slacks {endpoints scenes file} {
    set channel [open $endpoints r]
    gets $channel
    set names {}
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] kind class name fanin
        if {$kind eq "hold" && $fanin eq "unchanged"} {
            lappend names [list $class $name]
        }
    }
    close $channel
    set out [open $file w]
    puts $out "class\tendpoint\t[join $scenes \t]"
    set missing 0
    foreach entry $names {
        lassign $entry class name
        set object [endpoint_object $name]
        if {[llength $object] != 1} {
            puts "causes: FAIL no pin $name"
            incr missing
            continue
        }
        set row [list $class $name]
        foreach scene $scenes {
            lappend row [endpoint_hold_slack $object $scene]
        }
        puts $out [join $row \t]
    }
    close $out
    if {$missing > 0} {
        exit 1
    }
    puts "causes: hold slack of [llength $names] endpoints in [llength $scenes] scenes written to $file"
}

# the session's scenes by name
# The router hands scenes out as objects, OpenSTA by name.
proc scene_names {} {
    return [lmap scene [sta::scenes] {
        expr {[catch {$scene name} name] ? $scene : $name}
    }]
}
