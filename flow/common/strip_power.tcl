# Liberty copy without internal power

lassign $argv source copy

set channel [open $source r]
set text [read $channel]
close $channel

# cut each internal_power group from its name to its closing brace
# Sign-off counts a fixed power for each memory instance, so the copy drops
# the view's own internal power and keeps all else.
set kept ""
set groups 0
set position 0
while {[regexp -indices -start $position {internal_power\s*\([^)]*\)\s*\{} $text match]} {
    lassign $match start open
    set depth 1
    set index [expr {$open + 1}]
    while {$depth > 0} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
            "" { error "$source: internal_power group at $start is not closed" }
        }
        incr index
    }
    append kept [string range $text $position [expr {$start - 1}]]
    set position $index
    incr groups
}
append kept [string range $text $position end]

if {$groups == 0} {
    error "$source: no internal_power group found"
}

file mkdir [file dirname $copy]
set channel [open $copy.part w]
puts -nonewline $channel $kept
close $channel
file rename -force $copy.part $copy
puts "strip_power: [file tail $copy] without $groups internal_power groups"
