# Clock-path slew check

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# take the level, corner and mode
set level [setting SLEW_LEVEL umber_srr]
set mode [setting SLEW_MODE func]
set corner $::env(FLAT_CORNER)

# take the constraints from the first folder of FLAT_CONSTRAINTS that holds
# them
set constraint_folders [split [setting FLAT_CONSTRAINTS constraints] :]
set sdc [lindex $constraint_folders 0]/$level.$mode.sdc
foreach folder $constraint_folders {
    if {[file exists $folder/$level.$mode.sdc]} {
        set sdc $folder/$level.$mode.sdc
        break
    }
}
if {![file exists $sdc]} {
    puts "clock_slew: FAIL missing $sdc"
    exit 1
}

# record the clock-path transition limits as the constraints set them
# OpenSTA has no command that reads them back, so the call beneath
# set_max_transition is wrapped before the constraints are read. A limit set
# for rise or fall alone is kept for both, and the tightest one stands.
set clock_path_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_unrecorded
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        set name [sta::get_name $clock]
        set value [sta::time_sta_ui $slew]
        if {![dict exists $::clock_path_limits $name] || $value < [dict get $::clock_path_limits $name]} {
            dict set ::clock_path_limits $name $value
        }
    }
    ::sta::set_slew_limit_clk_unrecorded $clock $rise_fall $path_type $min_max $slew
}

# read the flat top, or the pipe alone
if {$level eq "umber_srr"} {
    set ::env(FLAT_SDC) $sdc
    source scripts/flat_design.tcl
    if {$unannotated > 0} {
        puts "clock_slew: FAIL $unannotated loaded nets without parasitics"
        exit 1
    }
} else {
    proc slew_input {path} {
        if {![file exists $path]} {
            puts "clock_slew: FAIL missing $path"
            exit 1
        }
        return $path
    }
    set platform $::env(FLOW_HOME)/platforms/asap7
    set pipe_run $::env(FLAT_PIPE)
    set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    foreach vt {R L SL} {
        dict for {kind stamp} $stamps {
            set file $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_$stamp.lib
            if {![file exists $file]} {
                set file $file.gz
            }
            read_liberty [slew_input $file]
        }
    }
    read_liberty [slew_input build/views/fakeregfile_128x64.lib]
    read_verilog [slew_input $pipe_run/layout/final.v]
    link_design $level
    read_spef [slew_input $pipe_run/parasitics/$corner.spef]
    set ::clock_tree_built 1
    read_sdc $sdc
    set extra_sdc [setting FLAT_EXTRA_SDC ""]
    if {$extra_sdc ne ""} {
        read_sdc [slew_input $extra_sdc]
        puts "clock_slew: read $extra_sdc"
    }
}
puts "clock_slew: $level at $corner in $mode from $sdc"

# take every clock as propagated
# The trees are built. An ideal clock would give its pins the ideal
# transition instead of the slew that the tree drives.
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}

# find the limit of each clock
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $clock_path_limits $name]} {
        puts "clock_slew: FAIL $sdc sets no clock-path max transition for $name"
        incr failures
    } else {
        puts [format "clock_slew: %s clock-path max transition %.1f ps" $name [dict get $clock_path_limits $name]]
    }
}
if {$failures > 0} {
    exit 1
}

# cell kinds
proc is_tree_cell {cell_name} {
    regexp {^(BUF|INV|CKINV|HB)} $cell_name
}
proc is_sequential {cell_name} {
    regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)} $cell_name
}

proc leaf_loads {driver} {
    set loads {}
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {$pin ne $driver && [$pin is_leaf] && ![$pin is_top_level_port] && [$pin is_load]} {
            lappend loads $pin
        }
    }
    $pins finish
    return $loads
}

proc is_memory {instance} {
    expr {[get_property $instance is_memory] || [get_property $instance is_macro]}
}

proc outputs_of {instance} {
    get_pins -quiet -of_objects $instance -filter "direction == output"
}

# whether a driver reaches a register or memory clock pin through buffers,
# inverters, delay cells and clock gates
proc reaches_clock_pins {driver} {
    set pending [list $driver]
    set seen {}
    while {[llength $pending] > 0} {
        set driver [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $driver]} {
            continue
        }
        dict set seen $driver 1
        foreach pin [leaf_loads $driver] {
            set instance [$pin instance]
            set cell_name [get_property $instance ref_name]
            if {[is_memory $instance] || ([get_property $pin is_register_clock] && ![string match ICG* $cell_name])} {
                return 1
            }
            if {[is_tree_cell $cell_name] || ([string match ICG* $cell_name] && [$pin port_name] eq "CLK")} {
                lappend pending {*}[outputs_of $instance]
            }
        }
    }
    return 0
}

proc is_clock_mux {instance} {
    if {[is_sequential [get_property $instance ref_name]]} {
        return 0
    }
    foreach output [outputs_of $instance] {
        if {[reaches_clock_pins $output]} {
            return 1
        }
    }
    return 0
}

# walk the clock networks from their sources
# The pins read are the inputs and outputs of every buffer, inverter, delay
# cell, clock gate (from its clock pin) and clock mux, and the register and
# memory clock pins where the walk stops. A clock mux is any other
# combinational cell on a clock net whose output reaches a register or memory
# clock pin.
set pending {}
foreach clock [all_clocks] {
    lappend pending {*}[get_property $clock sources]
}
set visited {}
set walked {}
set read {}
set data_pins 0
while {[llength $pending] > 0} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited $driver]} {
        continue
    }
    dict set visited $driver 1
    foreach pin [leaf_loads $driver] {
        set instance [$pin instance]
        if {[$instance liberty_cell] eq "NULL"} {
            puts "clock_slew: FAIL [get_full_name $instance] has no timing view"
            exit 1
        }
        set cell_name [get_property $instance ref_name]
        if {[is_memory $instance]} {
            dict set read $pin memory
            continue
        }
        if {[string match ICG* $cell_name] && [$pin port_name] eq "CLK"} {
            set kind gate
        } elseif {[get_property $pin is_register_clock]} {
            dict set read $pin register
            continue
        } elseif {[is_tree_cell $cell_name]} {
            set kind tree
        } elseif {[is_clock_mux $instance]} {
            set kind mux
        } else {
            incr data_pins
            continue
        }
        dict set read $pin $kind
        if {![dict exists $walked $instance]} {
            dict set walked $instance 1
            foreach output [outputs_of $instance] {
                dict set read $output $kind
                lappend pending $output
            }
        }
    }
}

# confirm the parasitics of the clock nets
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    puts "clock_slew: FAIL no annotation report"
    exit 1
}
set unannotated {}
foreach line [split $annotation \n] {
    dict set unannotated [string trim $line] 1
}
set bare 0
foreach driver [dict keys $visited] {
    if {[dict exists $unannotated [get_full_name $driver]]} {
        puts "clock_slew: no parasitics on the clock net of [get_full_name $driver]"
        incr bare
    }
}
puts "clock_slew: [dict size $visited] clock nets, $bare of them without parasitics"
if {$bare > 0} {
    puts "clock_slew: FAIL $bare clock nets without parasitics"
    exit 1
}

# read the slew at every pin against its clocks' limit
# A pin that carries no clock in this mode, such as the unselected side of a
# mux, is held to the tightest limit of all.
set tightest [tcl::mathfunc::min {*}[dict values $clock_path_limits]]
set worst {}
set over {}
set counts {}
dict for {pin kind} $read {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts "clock_slew: FAIL no slew at $name"
        exit 1
    }
    set limit $tightest
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] > 0} {
        set limit [tcl::mathfunc::min {*}[lmap clock $clocks { dict get $clock_path_limits $clock }]]
    }
    dict incr counts $kind
    foreach group [list $kind all] {
        if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $slew $name $limit]
        }
    }
    if {$slew > $limit} {
        lappend over [list $slew $name $limit]
    }
}
if {![dict exists $worst all] || ![dict exists $counts register]} {
    puts "clock_slew: FAIL the walk reached no register clock pin"
    exit 1
}

# report the worst pin of each kind
set labels {tree "buffer, inverter and delay cell pins" gate "clock gate pins" mux "clock mux pins" \
    register "register clock pins" memory "memory clock pins"}
dict for {kind label} $labels {
    if {[dict exists $counts $kind]} {
        lassign [dict get $worst $kind] slew name
        puts [format "clock_slew: %s %s %s: %d %s, worst %.1f ps at %s" $level $corner $mode \
            [dict get $counts $kind] $label $slew $name]
    }
}
if {$data_pins > 0} {
    puts "clock_slew: $data_pins data pins on clock nets, not read"
}
lassign [dict get $worst all] slew name limit
puts [format "clock_slew: %s %s %s worst %.1f ps at %s, limit %.1f ps, %d pins read" $level $corner $mode \
    $slew $name $limit [dict size $read]]
if {[llength $over] > 0} {
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        puts [format "clock_slew: %.1f ps at %s, over %.1f ps" {*}$entry]
    }
    puts "clock_slew: FAIL [llength $over] clock pins over the clock-path max transition at $corner in $mode"
    exit 1
}
puts "clock_slew: pass at $corner in $mode"
