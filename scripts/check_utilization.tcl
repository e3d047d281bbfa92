# Partition utilization check

# take the routed layout and its views
set def_file $::env(CHECK_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set extra_lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]

# the specification's target, and the band that the layout must land in
set target 53.0
set tolerance 1.5

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $extra_lefs {
    read_lef $lef
}
read_def $def_file
puts "utilization: design $def_file"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# add up standard cells and macros
# Fill, decap and taps are left out. The kit marks fill and decap cells as
# spacers and taps as well taps.
set cell_area 0.0
set macro_area 0.0
set cells 0
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr left_out
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %d cells of %.1f um2 and macros of %.1f um2 over a core of %.1f um2 (%d fill, decap and tap cells left out)" \
    $cells $cell_area $macro_area $core_area $left_out]
puts [format "utilization: %.2f%% against the target of %.1f%% +- %.1f" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
    puts "utilization: FAIL off the target"
    exit 1
}
puts "utilization: pass"
