# Clock cell density check

# take the layout and its views
set def_file $::env(CHECK_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set clock_ports [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "tclk"}]
set extra_lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]

# the specification's limit
set square 10.0
set limit 8

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $extra_lefs {
    read_lef $lef
}
read_def $def_file
puts "clock_density: design $def_file"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# walk the clock networks
# Buffers, inverters and delay cells on a clock net are counted. The walk goes
# on through them and through the clock pin of each clock gate, and stops at
# registers and memories.
set counted {}
set gates 0
set visited {}
set pending {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "clock_density: FAIL clock port $port has no net"
        exit 1
    }
    lappend pending [$bterm getNet]
}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend counted $inst
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            incr gates
        } else {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "clock_density: [llength $counted] clock buffers and inverters, $gates clock gates on [dict size $visited] clock nets"

# centre of each counted cell
set points {}
foreach inst $counted {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$inst getName]]
}
set points [lsort -real -index 0 $points]

# find the fullest square
# Any square can slide up and right until a counted cell lies on its west
# edge and one on its south edge, so those corners are enough to try.
set worst 0
set worst_corner {0 0}
set worst_cells {}
set crowded 0
set count [llength $points]
for {set first 0} {$first < $count} {incr first} {
    set west [lindex $points $first 0]
    set column {}
    for {set index $first} {$index < $count && [lindex $points $index 0] <= $west + $square} {incr index} {
        lappend column [lindex $points $index]
    }
    foreach corner $column {
        set south [lindex $corner 1]
        set inside {}
        foreach point $column {
            set y [lindex $point 1]
            if {$y >= $south && $y <= $south + $square} {
                lappend inside [lindex $point 2]
            }
        }
        if {[llength $inside] > $limit} {
            incr crowded
        }
        if {[llength $inside] > $worst} {
            set worst [llength $inside]
            set worst_corner [list $west $south]
            set worst_cells $inside
        }
    }
}

puts [format "clock_density: fullest %g um square at (%.2f, %.2f) holds %d of at most %d" \
    $square {*}$worst_corner $worst $limit]
if {$worst > $limit} {
    puts "clock_density: cells there: [join $worst_cells { }]"
    puts "clock_density: FAIL $crowded squares hold more than $limit clock buffers or inverters"
    exit 1
}
puts "clock_density: pass"
