# Flat timing across the hierarchy

source scripts/flat_design.tcl

# report the worst paths
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/umber_srr/flat"}]
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/$corner.setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/$corner.hold.txt
report_checks -path_delay max -through [get_pins u_pipe*/*] -group_path_count 5 > $reports/$corner.pipe_ports.txt

# judge setup at the slow corner and hold at both
# Setup is judged at the slow corner alone, as sign-off does.
set failures 0
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flat: %s worst hold slack %.2f ps" $corner $hold]
if {$hold < 0} {
    puts "flat: FAIL hold at $corner, see $reports/$corner.hold.txt"
    incr failures
}
if {$corner eq "SS"} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "flat: %s worst setup slack %.2f ps, total negative slack %.2f ps" $corner $setup $total]
    if {$setup < 0} {
        puts "flat: FAIL setup at $corner, see $reports/$corner.setup.txt"
        incr failures
    }
}
if {$unannotated > 0} {
    puts "flat: FAIL $unannotated loaded nets without parasitics"
    incr failures
}
set untimed [untimed_registers]
if {[llength $untimed] > 0} {
    report_untimed $untimed
    incr failures
}
if {$failures > 0} {
    exit 1
}
puts "flat: pass at $corner"
