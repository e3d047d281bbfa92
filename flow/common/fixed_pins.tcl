# Pins from a list

# place each pin as the list gives it, once
# The list holds one pin a line: name, layer, box in database units and the
# placement status of the layout that it was taken from.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set channel [open $fixed_pins r]
set placed 0
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    lassign $line name layer_name x1 y1 x2 y2 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "fixed_pins: the design has no port $name"
    }
    if {[llength [$bterm getBPins]] > 0} {
        continue
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr placed
}
close $channel

# check that every signal port has its pin
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "fixed_pins: port [$bterm getName] is not in $fixed_pins"
    }
}
puts "fixed_pins: $placed pins placed from $fixed_pins"
