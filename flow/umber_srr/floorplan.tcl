# umber_srr floorplan

source flow/umber_srr/config.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl

read_physical_views
read_verilog $build/synth.v
link_design $design
read_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the pipes and the store banks
set pipes {}
set store_banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        srr_pipe { lappend pipes $inst }
        fakeram_256x128 { lappend store_banks $inst }
    }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set pipes [lsort -command $by_name $pipes]
set store_banks [lsort -command $by_name $store_banks]
set pipe_master [[lindex $pipes 0] getMaster]
set pipe_width [expr {[$pipe_master getWidth] / double($dbu)}]
set pipe_height [expr {[$pipe_master getHeight] / double($dbu)}]
set bank_master [[lindex $store_banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# lay the frozen outline
# The pipes stack north to south with a channel above each, the northern one
# against the core's north edge, their east edges one buffer strip short of
# the core's east edge. The top's own logic and the store banks fill a column
# on the west, whose north end holds the update, APB and memory test logic
# below their pins. A narrow strip along the south edge leaves room for the
# last store bank, which is a little taller than a pipe. The outline was sized
# so once and is frozen with the RTL.
set core_width 213.624
set core_height 385.020
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# stop on a pipe that no longer fits the frozen column and stack
set pitch [expr {$pipe_height + $pipe_channel}]
if {4 * $pitch + $south_strip > $core_height + 0.001 || $column_width + $pipe_width + $east_strip > $core_width + 0.001} {
    error "floorplan: the pipes do not fit the frozen core"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# place the pipes north to south, on the 0.432 um grid of their own floorplan
# Each pipe is rounded up onto the grid, so that no channel grows past its
# width.
set grid 0.432
set ceiling [expr {$core_margin + $core_height}]
set pipe_x [expr {floor(($core_margin + $core_width - $east_strip - $pipe_width) / $grid) * $grid}]
set index 0
foreach pipe $pipes {
    set pipe_y [expr {ceil(($ceiling - $pipe_channel - $pipe_height) / $grid) * $grid}]
    place_macro -macro_name [$pipe getName] -location [list $pipe_x $pipe_y] -orientation R0
    dict set pipe_rows $index [list $pipe_y [expr {$pipe_y + $pipe_height}]]
    puts [format "floorplan: %s at %.3f %.3f, channel above %.3f um" [$pipe getName] $pipe_x $pipe_y \
        [expr {$ceiling - $pipe_y - $pipe_height}]]
    set ceiling $pipe_y
    incr index
}

# place the store banks
# Each bank stands at the column's west side beside one pipe, mirrored so that
# its pins face east into the store and fill logic.
set index 0
foreach bank $store_banks {
    lassign [dict get $pipe_rows $index] low high
    set bank_y [expr {floor((($low + $high) / 2 - $bank_height / 2) / 0.048) * 0.048}]
    set bank_x [expr {ceil($core_margin / $grid) * $grid}]
    place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation MY
    puts [format "floorplan: %s at %.3f %.3f MY" [$bank getName] $bank_x $bank_y]
    incr index
}

# cut the rows and place the taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

source flow/umber_srr/pins.tcl

# swap in the scan flops, leaving out the synchronizers
swap_scan_flops scan_en $scan_exclude

source flow/umber_srr/power.tcl

report_design_area
save_stage floorplan
