# Scan chains of a netlist

# take the top module, the table to write, the cell models and the netlists
lassign $argv top table models netlists

# classify the library cells
proc read_models {files} {
    global direction kind
    foreach file $files {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach chunk [split [string map {endmodule \x01} $text] \x01] {
            if {![regexp {\nmodule\s+(\w+)\s*\([^)]*\);(.*)$} $chunk -> name body]} {
                continue
            }
            set inputs {}
            set outputs {}
            foreach {- dir names} [regexp -all -inline {\n\s*(input|output)\s+([^;]*);} $body] {
                foreach pin [split [string map {" " "" "\t" ""} $names] ,] {
                    set direction($name,$pin) $dir
                    lappend ${dir}s $pin
                }
            }
            set function [string range $body [string first "// Function" $body] [string first "// Timing" $body]]
            regsub {^// Function} $function {} function
            regsub {/$} $function {} function

            # A scan flop that drives the chain from QN inverts it, once per flop.
            if {"SI" in $inputs && "SE" in $inputs && [llength $outputs] == 1} {
                set kind($name) [list flop [expr {$outputs eq "QN"}] [lindex $outputs 0]]
            } elseif {"CLK" in $inputs && ("Q" in $outputs || "QN" in $outputs)} {
                set kind($name) register
            } elseif {[llength $inputs] == 1 && [regexp {^\s*buf\s*\(\s*(\w+)\s*,\s*(\w+)\s*\);\s*$} $function]} {
                set kind($name) [list gate 0 [lindex $inputs 0]]
            } elseif {[llength $inputs] == 1 && [regexp {^\s*not\s*\(\s*(\w+)\s*,\s*(\w+)\s*\);\s*$} $function]} {
                set kind($name) [list gate 1 [lindex $inputs 0]]
            } else {
                set kind($name) other
            }
        }
    }
}

# the model of a cell, whichever threshold flavour it is
proc model_of {cell} {
    regsub {_ASAP7_75t_[A-Z]+$} $cell {_ASAP7_75t_R} cell
    return $cell
}

# bits of a connection, most significant first
proc expand {module expr} {
    global range
    set bits {}
    set expr [string trim $expr]
    if {[string index $expr 0] eq "\{"} {
        set parts [split [string range $expr 1 end-1] ,]
    } else {
        set parts [list $expr]
    }
    foreach part $parts {
        set part [string trim $part]
        if {[regexp {^\\(\S+)$} $part -> escaped]} {
            lappend bits $escaped
        } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $part -> name high low]} {
            set step [expr {$high >= $low ? -1 : 1}]
            for {set bit $high} {$bit != $low + $step} {incr bit $step} {
                lappend bits "$name\[$bit\]"
            }
        } elseif {[info exists range($module,$part)]} {
            lassign $range($module,$part) high low
            set step [expr {$high >= $low ? -1 : 1}]
            for {set bit $high} {$bit != $low + $step} {incr bit $step} {
                lappend bits "$part\[$bit\]"
            }
        } else {
            lappend bits $part
        }
    }
    return $bits
}

# read the modules of the netlists
proc read_netlists {files} {
    global range direction modules instances driver alias
    foreach file $files {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach chunk [split [string map {endmodule \x01} $text] \x01] {
            if {![regexp {module\s+(\w+)\s*\(([^;]*);(.*)$} $chunk -> module - body]} {
                continue
            }
            lappend modules $module
            set instances($module) {}
            foreach statement [split [string map {"\n" " "} $body] ";"] {
                set statement [string trim $statement]
                if {[regexp {^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$} $statement -> dir high low names]} {
                    foreach name [split [string map {" " ""} $names] ,] {
                        set name [string trimleft $name \\]
                        if {$high ne ""} {
                            set range($module,$name) [list $high $low]
                        }
                        if {$dir ne "wire"} {
                            set direction($module,$name) $dir
                        }
                    }
                } elseif {[regexp {^assign\s+([^=]+)=(.+)$} $statement -> left right]} {
                    foreach bit [expand $module $left] source [expand $module $right] {
                        set alias($module,$bit) $source
                    }
                } elseif {[regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell name pins]} {
                    set name [string trimleft $name \\]
                    set connections {}
                    foreach {- pin expr} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|[^()]*)\)} $pins] {
                        dict set connections $pin $expr
                    }
                    lappend instances($module) [list $cell $name $connections]
                }
            }
        }
    }

    # find the driver of every net
    foreach module $modules {
        foreach instance $instances($module) {
            lassign $instance cell name connections
            dict for {pin expr} $connections {
                if {$cell in $modules} {
                    if {![info exists direction($cell,$pin)] || $direction($cell,$pin) ne "output"} {
                        continue
                    }
                    set width [expr {[info exists range($cell,$pin)] ? [lindex $range($cell,$pin) 0] + 1 : 0}]
                    set bit $width
                    foreach net [expand $module $expr] {
                        incr bit -1
                        set port [expr {$width ? "$pin\[$bit\]" : $pin}]
                        set driver($module,$net) [list $cell $name $port]
                    }
                } elseif {[info exists direction([model_of $cell],$pin)] && $direction([model_of $cell],$pin) eq "output"} {
                    set driver($module,[lindex [expand $module $expr] 0]) [list $cell $name $pin]
                }
            }
        }
    }
}

# the net on a pin of an instance
proc pin_net {module name pin} {
    global instance_pins
    return [dict get $instance_pins($module,$name) $pin]
}

# trace the chain that ends on a net back to its scan input
proc trace {module net} {
    global driver alias kind direction instance_pins chain_of on_chain
    set flops 0
    set inversions 0
    while 1 {
        if {[info exists alias($module,$net)]} {
            set net $alias($module,$net)
            continue
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $net -> port bit] && $port eq "scan_in"
                && [info exists direction($module,$port)] && $direction($module,$port) eq "input"} {
            return [list $bit $flops $inversions]
        }
        if {![info exists driver($module,$net)]} {
            error "no driver on net $net in $module after $flops flops"
        }
        lassign $driver($module,$net) cell name pin
        if {[info exists chain_of($cell,$pin)]} {
            lassign $chain_of($cell,$pin) start length inverted
            incr flops $length
            incr inversions $inverted
            set net [lindex [pin_net $module $name "scan_in\[$start\]"] 0]
            continue
        }
        set model [model_of $cell]
        if {![info exists kind($model)] || $kind($model) eq "other"} {
            error "net $net in $module is driven by $cell $name ($pin), which is no buffer, inverter or scan flop"
        }
        lassign $kind($model) type inverting input
        incr inversions $inverting
        if {$type eq "flop"} {
            if {[info exists on_chain($module,$name)]} {
                error "scan flop $name in $module is on two chains"
            }
            set on_chain($module,$name) 1
            incr flops
            set input SI
        }
        set net [lindex [pin_net $module $name $input] 0]
    }
}

# chains of a module, its own instances' chains first
proc module_chains {module} {
    global instances modules range instance_pins chain_of kind alias
    foreach instance $instances($module) {
        lassign $instance cell name connections
        set pins {}
        set width {}
        dict for {pin expr} $connections {
            if {$cell in $modules && [info exists range($cell,$pin)]} {
                set bit [expr {[lindex $range($cell,$pin) 0] + 1}]
                foreach net [expand $module $expr] {
                    dict set pins "$pin\[[incr bit -1]\]" [list $net]
                }
            } else {
                dict set pins $pin [list [lindex [expand $module $expr] 0]]
            }
        }
        set instance_pins($module,$name) $pins
        if {$cell in $modules && ![info exists chain_of($cell,done)]} {
            module_chains $cell
        }
    }

    set high [lindex $range($module,scan_out) 0]
    puts "scan_chains: tracing [expr {$high + 1}] chains of $module"
    set result {}
    for {set index 0} {$index <= $high} {incr index} {
        lassign [trace $module "scan_out\[$index\]"] start flops inversions
        set chain_of($module,scan_out\[$index\]) [list $start $flops [expr {$inversions % 2}]]
        lappend result [list $index $start $flops [expr {$inversions % 2}]]
    }
    set chain_of($module,done) 1
    return $result
}

read_models $models
puts "scan_chains: [array size kind] cell models read"
read_netlists $netlists
puts "scan_chains: modules [join $modules {, }] read"

if {[catch {module_chains $top} chains]} {
    puts "scan_chains: FAIL: $chains"
    exit 1
}

# write the table and check the chain order
set failed 0
set channel [open $table w]
set lengths {}
set inverting 0
foreach chain $chains {
    lassign $chain index start flops inverted
    if {$start != $index} {
        puts "scan_chains: FAIL: scan_out\[$index\] is reached from scan_in\[$start\]"
        set failed 1
    }
    if {$flops == 0} {
        puts "scan_chains: FAIL: chain $index holds no flop"
        set failed 1
    }
    puts $channel "$index $flops $inverted"
    lappend lengths $flops
    incr inverting $inverted
}
close $channel

# count scan flops left off the chains and flops without scan, by module
foreach module $modules {
    set total 0
    set left 0
    set plain {}
    foreach instance $instances($module) {
        lassign $instance cell name
        set model [model_of $cell]
        if {![info exists kind($model)]} {
            continue
        }
        if {[lindex $kind($model) 0] eq "flop"} {
            incr total
            if {![info exists on_chain($module,$name)]} {
                incr left
            }
        } elseif {$kind($model) eq "register"} {
            lappend plain $name
        }
    }
    puts "scan_chains: $module has $total scan flops, $left of them off the chains"
    if {[llength $plain] > 0} {
        puts "scan_chains: $module has [llength $plain] flops without scan: [join [lrange [lsort $plain] 0 11] {, }]"
    }
}

set lengths [lsort -integer $lengths]
puts "scan_chains: [llength $chains] chains of [lindex $lengths 0] to [lindex $lengths end] flops, $inverting inverting, table in $table"
exit $failed
