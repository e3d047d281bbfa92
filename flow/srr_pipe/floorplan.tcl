# srr_pipe floorplan

source flow/srr_pipe/config.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl

# read the netlist
read_physical_views
read_verilog $build/synth.v
link_design $design
read_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measure the cells and banks
# Flops count with their scan twins, since they are swapped below.
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend banks $inst
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# size the core
# The core holds the cells, grown by what the clock tree and repair add, and
# the banks at the planned utilization.
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area * (1 + $growth) + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 with scan flops, banks %.1f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# place the banks
# The four banks stand in a row against the north edge, centred. Each pair is
# mirrored (MY, R0) so that both banks' M4 pins face one shared channel, and
# the pairs meet back to back. The row starts on a 0.432 um grid, common to
# the sites and the M4 and M5 tracks, and its bottom lies on the M4 pitch.
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set master [[lindex $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set row_width [expr {4 * $bank_width + 2 * $bank_channel}]
set grid 0.432
set row_x [expr {floor(($die_width - $row_width) / 2 / $grid) * $grid}]
set row_y [expr {floor(($core_margin + $core_height - $bank_height) / 0.048) * 0.048}]
set offsets [list 0 \
    [expr {$bank_width + $bank_channel}] \
    [expr {2 * $bank_width + $bank_channel}] \
    [expr {3 * $bank_width + 2 * $bank_channel}]]
foreach bank $banks offset $offsets orientation {MY R0 MY R0} {
    set bank_x [expr {$row_x + $offset}]
    place_macro -macro_name [$bank getName] -location [list $bank_x $row_y] -orientation $orientation
    puts [format "floorplan: %s at %.3f %.3f %s" [$bank getName] $bank_x $row_y $orientation]
}

# cut the rows and place the taps
# Rows stop a halo short of each bank, which keeps cells off its pins and
# leaves the channel its own rows.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

source flow/srr_pipe/pins.tcl

# swap in the scan flops
swap_scan_flops scan_en

source flow/srr_pipe/power.tcl

report_design_area
save_stage floorplan
