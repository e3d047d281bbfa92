# srr_pipe views of the recovery for the top

source eco/recover/flow/srr_pipe/config.tcl
source flow/common/setup.tcl

set stage $::env(VIEW_STAGE)
set corner $::env(FLOW_CORNER)
read_db $build/$stage.odb

# Time the views without the input drivers. The timing model would count the
# clock port's driver into every arc, and the top drives its pins itself.
set channel [open $sdc r]
set text [read $channel]
close $channel
file mkdir $views
set view_sdc $build/views.sdc
set channel [open $view_sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* $line]} {
        puts $channel $line
    }
}
close $channel
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
read_sdc $view_sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# time the wires as routed, or as placed before routing
if {[grt::have_detailed_routes]} {
    read_routed_parasitics $build/views.$corner.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${design}_$corner $views/$design.$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # list the clock cells for the top's count of clock cells per square
    source flow/common/clock_cells.tcl
    set channel [open $views/$design.clock_cells.txt w]
    foreach inst [clock_cells $clock_pin] {
        puts $channel [clock_cell_centre $inst]
    }
    close $channel
}
