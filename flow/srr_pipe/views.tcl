# srr_pipe views for the top

source flow/srr_pipe/config.tcl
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
read_sdc $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${design}_$corner $views/$design.$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
