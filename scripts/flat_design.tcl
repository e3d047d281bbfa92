# Flat design of the top and its pipes

# take the sign-off outputs of both levels and the corner
set platform $::env(FLOW_HOME)/platforms/asap7
set top_run $::env(FLAT_TOP)
set pipe_run $::env(FLAT_PIPE)
set corner $::env(FLAT_CORNER)
set flat_mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set extra_sdc [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]
set pipes {u_pipe0 u_pipe1 u_pipe2 u_pipe3}

# stop on a missing input, since a check that can't run fails
proc flat_input {path} {
    if {![file exists $path]} {
        puts "flat: FAIL missing $path"
        exit 1
    }
    return $path
}

# take the mode's constraints from the first folder of FLAT_CONSTRAINTS that
# holds them, unless FLAT_SDC names the file
# A speed grade keeps its own constraints of some modes in a folder of its
# own and shares the others.
set constraint_folders [split [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints"}] :]
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
} else {
    set sdc [lindex $constraint_folders 0]/umber_srr.$flat_mode.sdc
    foreach folder $constraint_folders {
        if {[file exists $folder/umber_srr.$flat_mode.sdc]} {
            set sdc $folder/umber_srr.$flat_mode.sdc
            break
        }
    }
}

# read the libraries of the corner
set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {R L SL} {
    dict for {kind stamp} $stamps {
        set file $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_$stamp.lib
        if {![file exists $file]} {
            set file $file.gz
        }
        read_liberty [flat_input $file]
    }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty [flat_input build/views/$macro.lib]
}

# link the levels
read_verilog [flat_input $pipe_run/layout/final.v]
read_verilog [flat_input $top_run/layout/final.v]
link_design umber_srr
puts "flat: linked umber_srr with [llength $pipes] pipes at $corner"

# read the parasitics of each level, each pipe copy under its path
read_spef [flat_input $top_run/parasitics/$corner.spef]
foreach pipe $pipes {
    read_spef -path $pipe [flat_input $pipe_run/parasitics/$corner.spef]
}
# count the drivers of loaded nets that lack parasitics
# Unread inputs and unused adder outputs drive nets with no load, which no
# extraction lists.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts "flat: FAIL no annotation report"
    exit 1
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        incr unannotated
        puts "flat: no parasitics on the loaded net of $name"
    }
}
puts "flat: $listed drivers without parasitics, $unannotated of them on loaded nets"

# read the constraints once the trees stand
# The pipe's register files have one typical view, so the pipe's own
# constraints derate them by 10% either way, as the top's do its store banks.
set ::clock_tree_built 1
read_sdc [flat_input $sdc]
puts "flat: constraints $sdc"
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
if {$extra_sdc ne ""} {
    read_sdc [flat_input $extra_sdc]
    puts "flat: read $extra_sdc"
}

# leave scan_en free in shift
# The shift constants hold every clock gate's SE high, and the timer then
# passes no rising edge through the gates. With scan_en free, as the flow's
# hold repair times shift, every register takes its clock, and the mode's
# paths are timed together with the capture paths at the shift period.
# FLAT_FREE_SCAN_ENABLE=0 keeps the constant.
if {$flat_mode eq "shift" && (![info exists ::env(FLAT_FREE_SCAN_ENABLE)] || $::env(FLAT_FREE_SCAN_ENABLE))} {
    unset_case_analysis [get_ports scan_en]
    puts "flat: scan_en left free in shift"
}

# list the register clock pins that a clock reaches without an arrival of
# the edge that they take
# Under a mode's case analysis the timer can pass only the falling edge of
# tclk through a clock gate whose SE input is held high, and the registers
# behind that gate are then timed by no path. A register that the mode's
# constants keep from every clock is not listed.
proc untimed_registers {} {
    set untimed {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach {edge property} {rise arrival_max_rise fall arrival_max_fall} {
            foreach pin [all_registers -edge_triggered -${edge}_clock $clock -clock_pins] {
                if {$name ni [lmap reached [get_property $pin clocks] { get_name $reached }]} {
                    continue
                }
                set arrival [get_property $pin $property]
                if {[catch {expr {abs($arrival) > 1e20}} infinite] || $infinite} {
                    lappend untimed [get_full_name $pin]
                }
            }
        }
    }
    return [lsort -unique $untimed]
}

proc report_untimed {untimed} {
    puts "flat: FAIL [llength $untimed] register clock pins take no arrival of their clock's edge, such as"
    foreach name [lrange $untimed 0 4] {
        puts "flat:   $name"
    }
}
