# Clock insertion delay of the top

source scripts/flat_design.tcl

# take the arrival and the edge at every rising-edge register of each clock
# Each arrival is the middle of its early and late reading, as the port
# budgets count it, so that the derates do not count as insertion delay.
foreach clock {tclk pclk} {
    set arrivals {}
    set worst_slew 0.0
    set worst_slew_pin ""
    foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        if {$early eq "" || $late eq "" || $slew eq ""} {
            puts "insertion: FAIL no arrival or edge at $name"
            exit 1
        }
        set level top
        regexp {^(u_pipe\d+)/} $name -> level
        dict lappend arrivals $level [expr {($early + $late) / 2.0}]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin $name
        }
    }
    if {[dict size $arrivals] == 0} {
        puts "insertion: FAIL no register on $clock"
        exit 1
    }

    # report each level and the whole block
    set all {}
    dict for {level values} $arrivals {
        lappend all {*}$values
        set values [lsort -real $values]
        puts [format "insertion: %s %s %s %d registers, min %.1f mean %.1f max %.1f ps" $corner $clock $level \
            [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
    }
    set all [lsort -real $all]
    puts [format "insertion: %s %s block %d registers, min %.1f mean %.1f max %.1f ps, spread %.1f ps" $corner $clock \
        [llength $all] [lindex $all 0] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [lindex $all end] \
        [expr {[lindex $all end] - [lindex $all 0]}]]
    puts [format "insertion: %s %s slowest clock edge at a register %.1f ps (%s)" $corner $clock $worst_slew $worst_slew_pin]
}
