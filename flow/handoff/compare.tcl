# Slack at the pipe pins, flat or through the pipe's view

set corner $::env(FLOW_CORNER)
set handoff $::env(HANDOFF_ROOT)
set style $::env(HANDOFF_COMPARE)
set table $::env(HANDOFF_TABLE)
set pipe_view [expr {[info exists ::env(HANDOFF_PIPE_VIEW)] ? $::env(HANDOFF_PIPE_VIEW) : "$handoff/srr_pipe/srr_pipe.$corner.lib"}]
set pipes {u_pipe0 u_pipe1 u_pipe2 u_pipe3}

# stop on a missing input, since a check that can't run fails
proc compare_input {path} {
    if {![file exists $path]} {
        puts "handoff_timing: FAIL missing $path"
        exit 1
    }
    return $path
}

# read the corner's cell and memory libraries
source $::env(HANDOFF_CONFIGS)/umber_srr/config.tcl
set threads $::env(HANDOFF_THREADS)
set blocks {}
source flow/common/setup.tcl

# link the top with the pipe's netlist or with its view
if {$style eq "flat"} {
    read_verilog [compare_input $handoff/srr_pipe/srr_pipe.v]
} else {
    read_liberty -corner $corner [compare_input $pipe_view]
}
read_verilog [compare_input $handoff/umber_srr/umber_srr.v]
link_design umber_srr
read_spef [compare_input $handoff/umber_srr/umber_srr.spef]
if {$style eq "flat"} {
    foreach pipe $pipes {
        read_spef -path $pipe [compare_input $handoff/srr_pipe/srr_pipe.spef]
    }
}

# stop on loaded nets without parasitics
# Unused adder outputs drive nets without loads, which no extraction lists.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts "handoff_timing: FAIL no annotation report"
    exit 1
}
set bare 0
foreach name [lrange [split $annotation \n] 1 end] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        puts "handoff_timing: FAIL no parasitics on the loaded net of $name"
        incr bare
    }
}
if {$bare > 0} {
    exit 1
}
puts "handoff_timing: $listed drivers without parasitics, none of them loaded"

# read the top's functional constraints as its view was timed
# Flat, the register files take the derating that the pipe's own constraints
# give them, since the top's derate only the store banks.
set ::clock_tree_built 1
read_sdc [compare_input $handoff/umber_srr/umber_srr.func.$corner.sdc]
if {$style eq "flat"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
}
puts "handoff_timing: $style top linked at $corner with the pipe [expr {$style eq "flat" ? "netlist" : "view $pipe_view"}]"

# the worst setup and hold slack over pins, in ps, or INF
proc worst_slacks {pins} {
    set setup INF
    set hold INF
    foreach pin $pins {
        foreach {side property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {$slack ne "" && $slack ne "INF" && ([set $side] eq "INF" || $slack < [set $side])} {
                set $side $slack
            }
        }
    }
    return [list $setup $hold]
}

# find the leaf pins that time each pipe pin
# Flat, an input is timed at the loads inside the pipe and an output at the
# loads outside it, since every path through those loads crosses the pin.
set channel [open $table w]
set counted 0
foreach pipe $pipes {
    foreach pin [get_pins $pipe/*] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {$style ne "flat" && [get_property $pin is_clock]} {
            set direction clock
        }
        if {$style ne "flat"} {
            set loads [list $pin]
        } elseif {$direction eq "input"} {
            set inside [get_nets -quiet $name]
            set loads [expr {$inside eq "" ? {} : [get_pins -quiet -of_objects $inside -filter "direction == input"]}]
        } else {
            set loads {}
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                if {![get_property [get_cells -of_objects $load] is_hierarchical]} {
                    lappend loads $load
                }
            }
        }
        puts $channel "$name $direction [worst_slacks $loads]"
        incr counted
    }
}
close $channel
puts "handoff_timing: $style slack of $counted pipe pins at $corner written to $table"
