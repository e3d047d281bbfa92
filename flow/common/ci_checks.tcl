# Placed design checks

set design $::env(CHECK_DESIGN)
source flow/$design/config.tcl
source flow/common/setup.tcl
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
read_db $build/$::env(CHECK_STAGE).odb

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "ci_checks: FAIL $text"
}

# constraints that match nothing
# Every query of the SDC is repeated for each of its patterns while the file
# is read, and a pattern that finds no object is a constraint that matches
# nothing.
set unmatched {}
proc ci_query {query args} {
    set found [::ci_real_$query {*}$args]
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {[llength $patterns] == 0 && [llength $found] == 0} {
        lappend ::unmatched "$query $args"
    }
    foreach pattern $patterns {
        if {[llength [::ci_real_$query {*}$options [list $pattern]]] == 0} {
            lappend ::unmatched "$query $pattern"
        }
    }
    return $found
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::ci_real_$query
    interp alias {} $query {} ci_query $query
}
read_timing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    interp alias {} $query {}
    rename ::ci_real_$query $query
}
foreach query $unmatched {
    fail "constraint matches nothing: $query"
}
puts "ci_checks: [llength $unmatched] constraints that match nothing in $sdc"

# unconstrained endpoints
# Endpoints are register and macro inputs and output ports. An unloaded cell
# output, such as the unused sum of a full adder, ends no path that matters.
set open 0
foreach pin [sta::endpoints] {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e20} {
        incr open
        if {$open <= 10} {
            fail "unconstrained endpoint [get_full_name $pin]"
        }
    }
}
puts "ci_checks: $open unconstrained endpoints"
if {$open > 10} {
    fail "[expr {$open - 10}] more unconstrained endpoints"
}

# macros
# Each macro is placed and fixed, lies inside the core, overlaps no other and
# stands in an orientation that its LEF allows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    set orientation [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryX]} {
        lappend allowed MX
    }
    if {[$master getSymmetryY]} {
        lappend allowed MY
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
        lappend allowed R180
    }
    if {[$master getSymmetryR90]} {
        lappend allowed R90 R270 MXR90 MYR90
    }
    if {$orientation ni $allowed} {
        fail "macro $name in orientation $orientation, which its LEF does not allow"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps $other"
        }
    }
    lappend boxes $name $box
}
puts "ci_checks: [expr {[llength $boxes] / 2}] macros checked"

# supplies
# Every supply pin of every instance is on a power or ground net.
set loose 0
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
puts "ci_checks: $loose of $supply_pins supply pins off their nets"
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || [llength [$supply getSWires]] == 0} {
        fail "supply net $net has no grid"
    } elseif {[llength [$supply getBTerms]] == 0} {
        fail "supply net $net has no pin"
    }
}

if {[llength $failures] > 0} {
    puts "ci_checks: [llength $failures] failures"
    exit 1
}
puts "ci_checks: pass"
