# Abstract pins against netlist ports

lassign $argv design lef netlist supply_netlist

foreach path [list $lef $netlist $supply_netlist] {
    if {![file exists $path]} {
        puts "handoff_pins: FAIL missing $path"
        exit 1
    }
}

# read the pins of the design's macro, with their use
set channel [open $lef]
set macro ""
set pin ""
set pins {}
while {[gets $channel line] >= 0} {
    set words [string map {\; ""} $line]
    switch -- [lindex $words 0] {
        MACRO {
            set macro [lindex $words 1]
        }
        PIN {
            if {$macro eq $design} {
                set pin [lindex $words 1]
                dict set pins $pin SIGNAL
            }
        }
        USE {
            if {$pin ne ""} {
                dict set pins $pin [lindex $words 1]
            }
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
close $channel
if {[dict size $pins] == 0} {
    puts "handoff_pins: FAIL no pins of $design in $lef"
    exit 1
}

# read the ports of the design's module, one name a bit
proc module_ports {path design} {
    set channel [open $path]
    set inside 0
    set ports {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+(\S+)} $line -> name]} {
            set inside [expr {$name eq $design}]
            continue
        }
        if {!$inside} {
            continue
        }
        # stop at the first instance or assignment, after the declarations
        if {[regexp {^\s*(endmodule|assign\s|[A-Za-z_]\w*\s+\\?\S+\s*\()} $line]} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?\\?([^\s;]+)\s*;} $line -> direction range high low name]} {
            if {$range eq ""} {
                lappend ports $name
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    lappend ports "$name\[$bit\]"
                }
            }
        }
    }
    close $channel
    if {[llength $ports] == 0} {
        puts "handoff_pins: FAIL no ports of $design in $path"
        exit 1
    }
    return $ports
}

# compare the pins with the ports, both ways
set failures 0
proc compare {pin_names ports text} {
    set missing 0
    set pin_set [dict create {*}[concat {*}[lmap name $pin_names {list $name 1}]]]
    set port_set [dict create {*}[concat {*}[lmap name $ports {list $name 1}]]]
    foreach name $pin_names {
        if {![dict exists $port_set $name]} {
            puts "handoff_pins: FAIL pin $name of the abstract is no port of the $text"
            incr missing
        }
    }
    foreach name $ports {
        if {![dict exists $pin_set $name]} {
            puts "handoff_pins: FAIL port $name of the $text is no pin of the abstract"
            incr missing
        }
    }
    incr ::failures $missing
    puts "handoff_pins: [llength $pin_names] pins and [llength $ports] ports of the $text compared, $missing unmatched"
}

set signal_pins [dict keys [dict filter $pins value SIGNAL]]
set supply_pins [dict keys [dict filter $pins script {name use} {expr {$use in {POWER GROUND}}}]]
puts "handoff_pins: $design abstract has [llength $signal_pins] signal pins and supply pins $supply_pins"
if {[llength $supply_pins] == 0} {
    puts "handoff_pins: FAIL no supply pins in the abstract"
    incr failures
}
compare $signal_pins [module_ports $netlist $design] netlist
compare [dict keys $pins] [module_ports $supply_netlist $design] "netlist with supplies"

if {$failures > 0} {
    puts "handoff_pins: FAIL $design, $failures unmatched"
    exit 1
}
puts "handoff_pins: pass $design"
