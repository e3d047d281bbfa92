# Floorplan and scan check of the placed pipe

# take the placed DEF and the flow settings
set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
source $config_file

# targets of the specification and the plan
set die_width_frozen 132.624
set die_height_frozen 83.700
set die_area_limit 11101
set target_utilization 0.53
set utilization_low 0.40
set target_aspect 1.6
set aspect_tolerance 0.15
set channel_limit 12.0
set chain_limit 300
set chain_count 32
set top_layer M6
set supply_layer M6
set halo_least 0.5

set failures 0
proc check {ok text} {
    if {$ok} {
        puts "check_floorplan: pass $text"
    } else {
        puts "check_floorplan: FAIL $text"
        incr ::failures
    }
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "no metal layer: $name"
    }
    return $number
}

# settings
puts "check_floorplan: settings of $config_file"
check [expr {$bank_channel <= $channel_limit}] "planned bank channel $bank_channel um within $channel_limit um"
check [expr {$macro_halo >= $halo_least}] "planned keep-out $macro_halo um round the banks"
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    check [expr {[layer_number $high] <= [layer_number $top_layer]}] "routing layers $range end at $top_layer or below"
}
check [expr {$supply_pin_layer eq $supply_layer}] "supply pins on $supply_pin_layer"
check [expr {$scan_chains == $chain_count}] "$scan_chains scan chains planned"
check [expr {$scan_chain_limit <= $chain_limit}] "scan chain limit $scan_chain_limit within $chain_limit"

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file
puts "check_floorplan: design $def_file"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
check [expr {abs($core_width / $core_height - $target_aspect) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height [expr {$core_width / $core_height}]]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
check [expr {abs($die_width - $die_width_frozen) < 0.001 && abs($die_height - $die_height_frozen) < 0.001}] \
    [format "die %.3f x %.3f um is the frozen outline" $die_width $die_height]
check [expr {$die_width * $die_height <= $die_area_limit}] \
    [format "die area %.0f um2 within %d um2" [expr {$die_width * $die_height}] $die_area_limit]

# utilization
# Standard cells and macros over the core, without taps, fill and decap. The
# placed design must leave room for the growth that the plan allows.
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend banks $inst
    } elseif {[$master getType] ne "CORE"} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set placed [expr {$cell_area / ($core_width * $core_height)}]
check [expr {$placed <= $target_utilization && $placed >= $utilization_low}] \
    [format "placed utilization %.1f%% between %.0f%% and %.0f%%" [expr {100 * $placed}] [expr {100 * $utilization_low}] [expr {100 * $target_utilization}]]

# banks
# Four banks in a row against the north edge of the core, mirrored in pairs
# (MY, R0) from west to east, so that each pair's pins face one channel.
check [expr {[llength $banks] == 4}] "[llength $banks] banks"
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set row_height 0.27
foreach bank $banks orientation {MY R0 MY R0} {
    set box [$bank getBBox]
    set name [$bank getName]
    check [expr {[$bank getOrient] eq $orientation}] "$name in [$bank getOrient], planned $orientation"
    check [expr {([$core yMax] - [$box yMax]) / $dbu < $row_height}] "$name against the north edge"
    check [expr {[$bank getPlacementStatus] in {FIRM LOCKED}}] "$name fixed"
}
if {[llength $banks] == 4} {
    set west [[lindex $banks 0] getBBox]
    set east [[lindex $banks 3] getBBox]
    set middle [expr {([$west xMin] + [$east xMax]) / 2.0}]
    set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
    check [expr {abs($middle - $centre) / $dbu <= $core_width / 6}] "bank row in the middle of the north edge"
    foreach {left right} {0 1 2 3} {
        set gap [expr {([[[lindex $banks $right] getBBox] xMin] - [[[lindex $banks $left] getBBox] xMax]) / $dbu}]
        check [expr {$gap > 0 && $gap <= $channel_limit}] [format "channel between banks %d and %d %.2f um" $left $right $gap]
    }
}

# keep-outs
# No standard cell lies within the planned halo of a bank.
set intruders 0
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach bank $banks {
        set keep [$bank getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells inside the keep-outs of the banks"

# pins
# Quads in on the west edge, out on the east edge, all else on the north edge.
set misplaced 0
set high_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    incr high_pins
                }
            }
        }
        continue
    }
    set expected north
    if {[string match $west_pins $name]} {
        set expected west
    } elseif {[string match $east_pins $name]} {
        set expected east
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set side ""
        if {[$box xMin] <= [$die xMin]} {
            set side west
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
        } elseif {[$box yMax] >= [$die yMax]} {
            set side north
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
        }
        if {$side ne $expected} {
            incr misplaced
            if {$misplaced <= 10} {
                puts "check_floorplan: $name on the [expr {$side eq {} ? {inside} : $side}] side, planned $expected"
            }
        }
        foreach box [$bpin getBoxes] {
            if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} {
                incr high_pins
            }
        }
    }
}
check [expr {$misplaced == 0}] "$misplaced signal pins off their planned edge"
check [expr {$high_pins == 0}] "$high_pins pin shapes above $top_layer or supply pins off $supply_layer"

# scan chains
# Each chain runs from scan_in[n] through SI and QN of its flops to
# scan_out[n], through port and repair buffers on the way.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}

# the next scan flop or port behind a net, through buffers and inverters
proc chain_step {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend further [[$inst getFirstOutput] getNet]
                }
            }
        }
        set nets $further
    }
    return {}
}

set chains 0
set longest 0
set broken 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    set steps 0
    while {$net ne "NULL" && [incr steps] < 100 * $chain_limit} {
        lassign [chain_step $net] kind object
        if {$kind eq "flop"} {
            if {[dict get $scan_flops [$object getName]]} {
                break
            }
            dict set scan_flops [$object getName] 1
            incr length
            set net [[$object findITerm QN] getNet]
        } else {
            set end $object
            break
        }
    }
    if {$end ne "scan_out\[$index\]"} {
        incr broken
        puts "check_floorplan: chain $index ends at [expr {$end eq {} ? {no port} : $end}] after $length flops"
    }
    incr chains
    set longest [expr {max($longest, $length)}]
}
set left_out [llength [lsearch -all [dict values $scan_flops] 0]]
check [expr {$chains == $chain_count && $broken == 0}] "$chains scan chains from scan_in to scan_out, $broken broken"
check [expr {$longest <= $chain_limit}] "longest scan chain $longest flops, limit $chain_limit"
check [expr {$left_out == 0}] "$left_out of [dict size $scan_flops] scan flops outside the chains"

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
