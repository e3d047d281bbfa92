# Faults for the hand-off checks

# take the fault, the view to copy and the faulty copy
lassign $argv fault input output

set channel [open $input]
set lines [split [read $channel] \n]
close $channel

set changed 0
switch $fault {
    late_clock {
        # delay every clock-to-output arc of a timing view by 20 ps, as a view
        # written with a clock insertion that the layout does not have would
        set edge 0
        set table 0
        set result {}
        foreach line $lines {
            if {[regexp {^\s*timing\(\)} $line]} {
                set edge 0
            } elseif {[regexp {timing_type : rising_edge;} $line]} {
                set edge 1
            } elseif {$edge && [regexp {^\s*cell_(rise|fall)\(} $line]} {
                set table 1
            } elseif {$table && [regexp {^\s*\}} $line]} {
                set table 0
            } elseif {$table} {
                set line [regsub -all {[-0-9.]+(?=[,"])} $line {[format %.2f [expr {&+20.0}]]}]
                set line [subst -nobackslashes -novariables $line]
                incr changed
            }
            lappend result $line
        }
        set lines $result
    }
    pin_renamed {
        # rename one pin of an abstract, as a stale abstract would show it
        set lines [lmap line $lines {
            if {[regsub {^(  (PIN|END) )qin_valid$} $line {\1qin_valid_stale} line]} {
                incr changed
            }
            set line
        }]
    }
    pin_moved {
        # move one pin of an abstract 0.144 um north, as a layout whose pin
        # left its place would show it
        set inside 0
        set lines [lmap line $lines {
            if {[regexp {^  PIN qin_valid$} $line]} {
                set inside 1
            } elseif {[regexp {^  END qin_valid$} $line]} {
                set inside 0
            } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head left bottom right top tail]} {
                set bottom [format %.3f [expr {$bottom + 0.144}]]
                set top [format %.3f [expr {$top + 0.144}]]
                set line "$head$left $bottom $right $top$tail"
                incr changed
            }
            set line
        }]
    }
    default {
        puts "handoff_fault: unknown fault $fault"
        exit 1
    }
}

if {$changed == 0} {
    puts "handoff_fault: $fault found nothing to change in $input"
    exit 1
}
file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "handoff_fault: $fault in $changed lines of $output"
