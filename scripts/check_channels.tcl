# Channel widths of the top

# take the layout and the pipe's abstract
set def_file $::env(CHECK_DEF)
set pipe_lef $::env(CHECK_PIPE_LEF)
set platform $::env(FLOW_HOME)/platforms/asap7

# the specification's limit, and the least channel that still takes a row
# of the fill logic and the clock branch
set channel_limit 12.0
set channel_least 2.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_lef $pipe_lef
read_def $def_file
puts "check_channels: design $def_file"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set failures 0
proc check {ok text} {
    if {$ok} {
        puts "check_channels: pass $text"
    } else {
        puts "check_channels: FAIL $text"
        incr ::failures
    }
}

# find the pipes, north to south
set pipes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "srr_pipe"} {
        set box [$inst getBBox]
        lappend pipes [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
set pipes [lsort -real -decreasing -index 2 $pipes]
check [expr {[llength $pipes] == 4}] "[llength $pipes] pipes placed"

# measure the channel above each pipe
# The channel above the northern pipe reaches the core's north edge, and every
# other one the pipe to its north. Pipes must stand in one column, so that
# each channel runs the full width of the pipe below it.
set ceiling [expr {[$core yMax] / $dbu}]
set above ""
foreach pipe $pipes {
    lassign $pipe name west south east north
    set channel [expr {$ceiling - $north}]
    check [expr {$channel >= $channel_least - 1e-6 && $channel <= $channel_limit + 1e-6}] \
        [format "channel above %s is %.3f um, within %.1f to %.1f um" $name $channel $channel_least $channel_limit]
    if {$above ne ""} {
        lassign $above above_name above_west above_south above_east
        check [expr {abs($above_west - $west) < 1e-3 && abs($above_east - $east) < 1e-3}] \
            "$name stands under $above_name"
    }
    set ceiling $south
    set above $pipe
}

if {$failures > 0} {
    puts "check_channels: $failures failures"
    exit 1
}
puts "check_channels: all channels within $channel_limit um"
