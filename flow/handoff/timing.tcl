# Hand-off timing views and constraints

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(FLOW_CORNER)
set handoff $::env(HANDOFF_ROOT)
set folder $handoff/$design
source $::env(HANDOFF_CONFIGS)/$design/config.tcl

# read the corner's libraries, with the blocks' hand-off views
# The blocks' views carry power, which the top's view then includes.
set threads $::env(HANDOFF_THREADS)
set block_names $blocks
set blocks {}
source flow/common/setup.tcl
foreach block $block_names {
    read_liberty -corner $corner $handoff/$block/$block.$corner.lib
}
read_db $build/final.odb
read_spef $folder/$design.spef

# read the mode's constraints without their input drivers
# A timing model counts the clock port's driver into every arc, and the
# parent drives the pins itself. The constraints are read after the
# parasitics, so that the register of the mean clock arrival is picked on the
# routed tree.
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
set mode_sdc $::env(HANDOFF_SCRATCH)/$design.$mode.$corner.sdc
file mkdir [file dirname $mode_sdc]
set channel [open $mode_sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* $line]} {
        puts $channel $line
    }
}
close $channel
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
write_sdc $folder/$design.$mode.$corner.sdc
puts "handoff: $design $mode constraints at $corner written"
if {$mode ne "func"} {
    exit
}

# write the timing model
set library $folder/$design.$corner.lib
write_timing_model -corner $corner -library_name ${design}_$corner $library

# add up the memories' power
# Their run-time views hold no internal power, so the design plan's figures
# (section SRAM power) stand for each memory at every corner. A speed grade
# gives its own, because a memory's power follows its access rate.
set memory_power {fakeregfile_128x64 1.5e-3 fakeram_256x128 4.0e-3}
if {[info exists ::env(HANDOFF_MEMORY_POWER)]} {
    set memory_power $::env(HANDOFF_MEMORY_POWER)
}
set memories 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $memory_power $master]} {
        set memories [expr {$memories + [dict get $memory_power $master]}]
    }
}

# take the design's power at an input activity of 0.1 a cycle
set_power_activity -input -activity 0.1
with_output_to_variable report {report_power -digits 6}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
    puts "handoff: FAIL no total in the power report"
    exit 1
}
set period [sta::time_sta_ui [[lindex [get_clocks tclk] 0] period]]
set energy [expr {($internal + $switching + $memories) * $period * 1e3}]
puts [format "handoff: %s power estimate at %s: internal %.3f mW, switching %.3f mW, memories %.3f mW, leakage %.4f mW" \
    $design $corner [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$memories * 1e3}] [expr {$leakage * 1e3}]]

# add leakage, the energy of a tclk cycle and the die area to the model
# The energy is in fJ and the leakage in pW, the units of the model. The
# whole energy of a cycle goes to the rising edge of tclk, so that the
# parent's power analysis counts it once a cycle. The model's own area counts
# the cells alone, and a placed block takes its die area.
set channel [open $library]
set text [read $channel]
close $channel
if {![regexp {capacitive_load_unit \(1,fF\);} $text] || ![regexp {voltage_unit : "1V";} $text] \
    || ![regexp {leakage_power_unit : 1pW;} $text]} {
    puts "handoff: FAIL the model of $design has other units than fF, V and pW"
    exit 1
}
set die [[ord::get_db_block] getDieArea]
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set area [expr {[$die dx] * [$die dy] / $dbu / $dbu}]
set cell_lines [format "    area : %.3f;\n    cell_leakage_power : %.1f;" $area [expr {$leakage * 1e12}]]
set clock_lines [format "      internal_power() {\n        rise_power(scalar) {\n          values(\"%.1f\");\n        }\n        fall_power(scalar) {\n          values(\"0\");\n        }\n      }" $energy]
set changes [regsub {\n    area : [^;]*;} $text "\n$cell_lines" text]
incr changes [regsub {(\n    pin\("tclk"\) \{\n[^\n]*\n[^\n]*\n)} $text "\\1$clock_lines\n" text]
if {$changes != 2} {
    puts "handoff: FAIL the model of $design has no area or no tclk pin to take the power"
    exit 1
}
set channel [open $library w]
puts -nonewline $channel $text
close $channel
puts [format "handoff: %s model at %s written, %.0f fJ a tclk cycle, %.1f uW leakage" \
    $design $corner $energy [expr {$leakage * 1e6}]]
