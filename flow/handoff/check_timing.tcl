# Pipe view against flat timing

lassign $argv corner flat_table block_table

# largest difference of slack at a pipe pin, in ps
# The view reads its delays and checks from tables by the slew and load at
# each pin, and stands for the net inside each pin by one capacitance, which
# costs a few ps. 5 ps leaves room for that and stays below the hold
# uncertainty of 8 ps, so a view within the bound can't hide a hold miss that
# the uncertainty does not cover.
set bound 5.0

# read a table of pin, direction, setup slack and hold slack
proc read_table {path} {
    if {![file exists $path]} {
        puts "handoff_timing: FAIL missing $path"
        exit 1
    }
    set channel [open $path]
    set rows {}
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 4} {
            puts "handoff_timing: FAIL unparsed line in $path: $line"
            exit 1
        }
        lassign $line pin direction setup hold
        dict set rows $pin [list $direction $setup $hold]
    }
    close $channel
    if {[dict size $rows] == 0} {
        puts "handoff_timing: FAIL no pins in $path"
        exit 1
    }
    return $rows
}

set flat [read_table $flat_table]
set block [read_table $block_table]
set failures 0
proc fail {text} {
    if {[incr ::failures] <= 10} {
        puts "handoff_timing: FAIL $text"
    }
}

# match the pins
foreach pin [dict keys $flat] {
    if {![dict exists $block $pin]} {
        fail "$pin timed flat but not in the view"
    }
}
foreach pin [dict keys $block] {
    if {![dict exists $flat $pin]} {
        fail "$pin in the view but not timed flat"
    }
}

# compare setup and hold slack at each data pin
# The clock pin is left out: flat, it carries every path inside the pipe.
set compared 0
set largest {setup 0.0 hold 0.0}
set worst_pin {setup - hold -}
dict for {pin row} $block {
    if {![dict exists $flat $pin] || [lindex $row 0] eq "clock"} {
        continue
    }
    foreach side {setup hold} index {1 2} {
        set view [lindex $row $index]
        set reference [lindex [dict get $flat $pin] $index]
        if {$view eq "INF" || $reference eq "INF"} {
            if {$view ne $reference} {
                fail "$pin $side slack $reference flat, $view through the view"
            }
            continue
        }
        if {![string is double -strict $view] || ![string is double -strict $reference]} {
            fail "$pin $side slack unreadable: $reference flat, $view through the view"
            continue
        }
        set difference [expr {abs($view - $reference)}]
        incr compared
        if {$difference > [dict get $largest $side]} {
            dict set largest $side $difference
            dict set worst_pin $side $pin
        }
        if {$difference > $bound} {
            fail [format "%s %s slack %.2f ps flat, %.2f ps through the view" $pin $side $reference $view]
        }
    }
}
if {$compared == 0} {
    fail "no pin slack to compare"
}

puts [format "handoff_timing: %s: %d slacks compared over %d pins, largest setup difference %.2f ps (%s), largest hold difference %.2f ps (%s), bound %.1f ps" \
    $corner $compared [dict size $block] [dict get $largest setup] [dict get $worst_pin setup] \
    [dict get $largest hold] [dict get $worst_pin hold] $bound]
if {$failures > 0} {
    puts "handoff_timing: FAIL $failures differences at $corner"
    exit 1
}
puts "handoff_timing: pass at $corner"
