# Clock skew across the hierarchy

source scripts/flat_design.tcl

# the specification's limits
set skew_limit 100.0
set balance_limit 50.0

# take the clock arrival at every rising-edge register of tclk
# Each arrival is the middle of its early and late reading, so that the
# derates do not count as skew. A register without one is counted apart and
# fails the check.
set arrivals {}
set untimed {}
foreach pin [all_registers -edge_triggered -rise_clock tclk -clock_pins] {
    set name [get_full_name $pin]
    if {"tclk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        puts "flat: FAIL no clock arrival at $name"
        exit 1
    }
    if {[catch {expr {abs($early) > 1e20 || abs($late) > 1e20}} infinite] || $infinite} {
        lappend untimed $name
        continue
    }
    set level top
    regexp {^(u_pipe\d+)/} $name -> level
    dict lappend arrivals $level [list [expr {($early + $late) / 2.0}] $name]
}
if {![dict exists $arrivals top] || [dict size $arrivals] != 1 + [llength $pipes]} {
    puts "flat: FAIL registers of the top and of every pipe are needed, found [dict keys $arrivals]"
    exit 1
}

# report the spread and each level's mean
set failures 0
set all {}
dict for {level entries} $arrivals {
    lappend all {*}$entries
}
set all [lsort -real -index 0 $all]
lassign [lindex $all 0] earliest earliest_pin
lassign [lindex $all end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "flat: %s skew %.1f ps over %d registers, from %s (%.1f ps) to %s (%.1f ps)" \
    $corner $skew [llength $all] $earliest_pin $earliest $latest_pin $latest]
if {$skew > $skew_limit} {
    puts [format "flat: FAIL skew over %.0f ps" $skew_limit]
    incr failures
}
proc mean {entries} {
    set total 0.0
    foreach entry $entries {
        set total [expr {$total + [lindex $entry 0]}]
    }
    return [expr {$total / [llength $entries]}]
}
dict for {level entries} $arrivals {
    set sorted [lsort -real -index 0 $entries]
    puts [format "flat: %s %s from %.1f ps (%s) to %.1f ps (%s)" $corner $level \
        {*}[lindex $sorted 0] {*}[lindex $sorted end]]
}
set top_mean [mean [dict get $arrivals top]]
puts [format "flat: %s top's own %d registers, mean %.1f ps" $corner [llength [dict get $arrivals top]] $top_mean]

# count the registers far from the top's mean, by level
dict for {level entries} $arrivals {
    set early 0
    set late 0
    foreach entry $entries {
        set offset [expr {[lindex $entry 0] - $top_mean}]
        if {$offset < -$balance_limit} {
            incr early
        } elseif {$offset > $balance_limit} {
            incr late
        }
    }
    puts [format "flat: %s %s %d registers over %.0f ps early, %d over %.0f ps late" \
        $corner $level $early $balance_limit $late $balance_limit]
}
foreach pipe $pipes {
    set entries [dict get $arrivals $pipe]
    set offset [expr {[mean $entries] - $top_mean}]
    puts [format "flat: %s %s %d registers, mean %+.1f ps from the top's" $corner $pipe [llength $entries] $offset]
    if {abs($offset) > $balance_limit} {
        puts [format "flat: FAIL %s over %.0f ps from the top's mean" $pipe $balance_limit]
        incr failures
    }
}
if {$unannotated > 0} {
    puts "flat: FAIL $unannotated loaded nets without parasitics"
    incr failures
}
if {[llength $untimed] > 0} {
    report_untimed $untimed
    incr failures
}
if {$failures > 0} {
    exit 1
}
puts "flat: skew pass at $corner"
