# Clock cell density check

# stop on a missing input, since a check that can't run fails
proc check_input {path} {
    if {![file exists $path]} {
        puts "clock_density: FAIL missing $path"
        exit 1
    }
    return $path
}

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# take the layouts and their views
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file [check_input $::env(CHECK_DEF)]
set pipe_def [setting CHECK_PIPE_DEF ""]
set clock_ports [setting CHECK_CLOCKS tclk]
set extra_lefs [setting CHECK_LEFS ""]
set pipe_lefs [setting CHECK_PIPE_LEFS ""]
set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# the specification's limit
set square 10.0
set limit 8

# read the level
foreach lef [concat $cell_lefs $extra_lefs] {
    read_lef [check_input $lef]
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "clock_density: design [$block getName] from $def_file"

# read the pipe into a database of its own
# One database holds one block per chip, so the pipe's layout goes into a
# second database with its own copy of the views.
set pipe_name ""
set placements {}
if {$pipe_def ne ""} {
    set pipe_db [odb::dbDatabase_create]
    foreach lef [concat $cell_lefs $pipe_lefs] {
        odb::read_lef $pipe_db [check_input $lef]
    }
    set pipe_block [[odb::read_def [$pipe_db getTech] [check_input $pipe_def]] getBlock]
    set pipe_name [$pipe_block getName]
    set pipe_dbu [expr {double([$pipe_block getDbUnitsPerMicron])}]
    set die [$pipe_block getDieArea]
    set pipe_width [expr {([$die xMax] - [$die xMin]) / $pipe_dbu}]
    set pipe_height [expr {([$die yMax] - [$die yMin]) / $pipe_dbu}]
    puts [format "clock_density: pipe %s from %s, %.3f x %.3f um" $pipe_name $pipe_def $pipe_width $pipe_height]

    # place each copy of the pipe by its box and orientation in the level
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pipe_name} {
            continue
        }
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set west [expr {[$box xMin] / $dbu}]
        set south [expr {[$box yMin] / $dbu}]
        set size [list [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
        set expected [expr {$orient in {R90 R270 MXR90 MYR90} ? [list $pipe_height $pipe_width] : [list $pipe_width $pipe_height]}]
        foreach have $size want $expected {
            if {abs($have - $want) > 0.001} {
                puts "clock_density: FAIL [$inst getName] is [join $size { x }] um in the level, the pipe's layout is $pipe_width x $pipe_height um"
                exit 1
            }
        }
        dict set placements [$inst getName] [list $west $south $orient]
        puts [format "clock_density: %s placed %s at (%.3f, %.3f)" [$inst getName] $orient $west $south]
    }
    if {[dict size $placements] == 0} {
        puts "clock_density: FAIL no instance of $pipe_name in $def_file"
        exit 1
    }
}

# a point of the pipe's layout in the level's coordinates
proc to_level {copy x y} {
    if {$copy eq ""} {
        return [list $x $y]
    }
    lassign [dict get $::placements $copy] west south orient
    set die [$::pipe_block getDieArea]
    set x [expr {$x - [$die xMin] / $::pipe_dbu}]
    set y [expr {$y - [$die yMin] / $::pipe_dbu}]
    set width $::pipe_width
    set height $::pipe_height
    switch $orient {
        R0 { set point [list $x $y] }
        MX { set point [list $x [expr {$height - $y}]] }
        MY { set point [list [expr {$width - $x}] $y] }
        R180 { set point [list [expr {$width - $x}] [expr {$height - $y}]] }
        R90 { set point [list [expr {$height - $y}] $x] }
        R270 { set point [list $y [expr {$width - $x}]] }
        MXR90 { set point [list $y $x] }
        MYR90 { set point [list [expr {$height - $y}] [expr {$width - $x}]] }
    }
    list [expr {$west + [lindex $point 0]}] [expr {$south + [lindex $point 1]}]
}

proc box_centre {box dbu} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# confirm the placement against the pipe pins seen in the level
# The pin of each copy, placed from the abstract, must land where the pin of
# the pipe's layout lands through the orientation, or every pipe cell is off.
dict for {copy placement} $placements {
    set inst [$block findInst $copy]
    foreach iterm [$inst getITerms] {
        set bterm [$pipe_block findBTerm [[$iterm getMTerm] getName]]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0 || [[$iterm getMTerm] getMPins] eq ""} {
            continue
        }
        lassign [box_centre [$iterm getBBox] $dbu] seen_x seen_y
        lassign [to_level $copy {*}[box_centre [$bterm getBBox] $pipe_dbu]] mapped_x mapped_y
        if {abs($seen_x - $mapped_x) > 0.01 || abs($seen_y - $mapped_y) > 0.01} {
            puts [format "clock_density: FAIL pin %s of %s is at (%.3f, %.3f) in the level and at (%.3f, %.3f) through the orientation" \
                [$bterm getName] $copy $seen_x $seen_y $mapped_x $mapped_y]
            exit 1
        }
    }
}

# cell kinds
proc is_counted {master} {
    regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}
proc is_gate {master} {
    string match ICG* [$master getName]
}
proc is_sequential {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# whether a net reaches a register or memory clock pin through buffers,
# inverters, delay cells and clock gates
proc reaches_clock_pins {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set mterm [$iterm getMTerm]
            if {[$master isBlock] || ([$mterm getSigType] eq "CLOCK" && ![is_gate $master])} {
                return 1
            }
            if {[is_counted $master] || ([is_gate $master] && [$mterm getSigType] eq "CLOCK")} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc is_clock_mux {inst} {
    if {[is_sequential [$inst getMaster]]} {
        return 0
    }
    foreach net [output_nets $inst] {
        if {[reaches_clock_pins $net]} {
            return 1
        }
    }
    return 0
}

# walk the clock networks
# Each entry is a net and the pipe copy it lies in, empty for the level.
# Buffers, inverters and delay cells are counted. Clock gates (through their
# clock pin) and clock muxes are walked through and listed, but are not
# counted as buffers or inverters. A clock mux is any other combinational cell
# on a clock net whose output reaches a register or memory clock pin. The walk
# stops at register and memory clock pins, and enters a pipe at its pin.
set pending {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "clock_density: FAIL clock port $port missing or without a net"
        exit 1
    }
    lappend pending [list "" [$bterm getNet]]
}
set visited {}
set done {}
set points {}
set gates {}
set muxes {}
set registers 0
set memories {}
set data_pins {}
set nets 0
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] copy net
    set pending [lrange $pending 1 end]
    if {[dict exists $visited $copy $net]} {
        continue
    }
    dict set visited $copy $net 1
    incr nets
    set prefix [expr {$copy eq "" ? "" : "$copy/"}]

    # leave a pipe's layout by its output pins
    if {$copy ne ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                set outside [[[$block findInst $copy] findITerm [$bterm getName]] getNet]
                if {$outside ne "NULL"} {
                    lappend pending [list "" $outside]
                }
            }
        }
    }

    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set mterm [$iterm getMTerm]
        set name $prefix[$inst getName]
        set pin $name/[$mterm getName]

        # enter a pipe at its pin
        if {$copy eq "" && [$master getName] eq $pipe_name} {
            set inside [$pipe_block findBTerm [$mterm getName]]
            if {$inside eq "NULL" || [$inside getNet] eq "NULL"} {
                puts "clock_density: FAIL pipe pin [$mterm getName] of [$inst getName] has no net in $pipe_def"
                exit 1
            }
            lappend pending [list [$inst getName] [$inside getNet]]
            continue
        }

        # stop at memories and registers
        if {[$master isBlock]} {
            dict incr memories [$master getName]
            continue
        }
        if {[is_gate $master] && [$mterm getSigType] eq "CLOCK"} {
            dict set gates $name [$master getName]
        } elseif {[$mterm getSigType] eq "CLOCK"} {
            incr registers
            continue
        } elseif {[is_counted $master]} {
            if {![dict exists $done $name]} {
                lappend points [list {*}[to_level $copy {*}[box_centre [$inst getBBox] [expr {$copy eq "" ? $dbu : $pipe_dbu}]]] $name]
            }
        } elseif {[is_clock_mux $inst]} {
            dict set muxes $name [$master getName]
        } else {
            lappend data_pins $pin
            continue
        }

        # go on through the cell
        if {[dict exists $done $name]} {
            continue
        }
        dict set done $name 1
        foreach output [output_nets $inst] {
            lappend pending [list $copy $output]
        }
    }
}

# report the walk
set levels {}
foreach point $points {
    set name [lindex $point 2]
    set level [$block getName]
    if {[string first / $name] > 0 && [dict exists $placements [lindex [split $name /] 0]]} {
        set level [lindex [split $name /] 0]
    }
    dict incr levels $level
}
puts "clock_density: walked $nets clock nets from [join $clock_ports {, }]"
puts "clock_density: [llength $points] buffers, inverters and delay cells counted ([join [lmap {level count} $levels { string cat "$level $count" }] {, }])"
puts "clock_density: [dict size $gates] clock gates and [dict size $muxes] clock muxes walked through, not counted as buffers or inverters"
dict for {name master} $muxes {
    puts "clock_density: clock mux $name ($master)"
}
set memory_pins [tcl::mathop::+ 0 {*}[dict values $memories]]
puts "clock_density: stops at $registers register clock pins and $memory_pins memory clock pins[expr {$memory_pins > 0 ? " ([join [lmap {master count} $memories { string cat "$master $count" }] {, }])" : ""}]"
if {[llength $data_pins] > 0} {
    puts "clock_density: [llength $data_pins] data pins on clock nets, not walked: [join [lrange $data_pins 0 9] { }][expr {[llength $data_pins] > 10 ? { ...} : {}}]"
}

# find the fullest square and the crowded ones
# Any square can slide up and right until a member lies on its west edge and
# one on its south edge, so those corners are enough to try. Squares are told
# apart by their members.
set points [lsort -real -index 0 $points]
set count [llength $points]
set worst 0
set worst_corner {0 0}
set worst_members {}
set crowded {}
for {set first 0} {$first < $count} {incr first} {
    set west [lindex $points $first 0]
    set column {}
    for {set index $first} {$index < $count && [lindex $points $index 0] <= $west + $square} {incr index} {
        lappend column [lindex $points $index]
    }
    if {[llength $column] <= $limit && [llength $column] <= $worst} {
        continue
    }
    foreach corner $column {
        set south [lindex $corner 1]
        set inside {}
        foreach point $column {
            set y [lindex $point 1]
            if {$y >= $south && $y <= $south + $square} {
                lappend inside $point
            }
        }
        if {[llength $inside] > $limit} {
            dict set crowded [lsort [lmap point $inside { lindex $point 2 }]] 1
        }
        if {[llength $inside] > $worst} {
            set worst [llength $inside]
            set worst_corner [list $west $south]
            set worst_members $inside
        }
    }
}

puts [format "clock_density: fullest %g um square at (%.2f, %.2f) holds %d of at most %d" \
    $square {*}$worst_corner $worst $limit]
foreach point [lsort -real -index 1 $worst_members] {
    puts [format "clock_density:   %s at (%.2f, %.2f)" [lindex $point 2] [lindex $point 0] [lindex $point 1]]
}
puts "clock_density: [dict size $crowded] squares over the limit of $limit"
if {$worst > $limit} {
    puts "clock_density: FAIL [dict size $crowded] squares hold more than $limit clock buffers or inverters"
    exit 1
}
puts "clock_density: pass"
