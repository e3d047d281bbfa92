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

# find the banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}

# lay the frozen outline
# The core was sized once, from 53% utilization of the routed layout with 10%
# growth from the scan netlist, and is frozen with the RTL, so that a later
# netlist cannot move it.
set core_width 130.464
set core_height 81.540
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# place the banks
# The four banks stand in a row against the north edge, centred. Each pair is
# mirrored (MY, R0) so that both banks' M4 pins face one shared channel, and
# the pairs meet back to back. The row starts near a 0.432 um grid, common
# to the sites and the M4 and M5 tracks, and its bottom lies on the M4 pitch.
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set master [[lindex $banks 0] getMaster]
set bank_width [$master getWidth]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set channel [expr {round($bank_channel * $dbu)}]
set row_width [expr {4 * $bank_width / double($dbu) + 2 * $bank_channel}]
set grid 0.432
set row_x [expr {round(floor(($die_width - $row_width) / 2 / $grid) * $grid * $dbu)}]
set row_y [expr {floor(($core_margin + $core_height - $bank_height) / 0.048) * 0.048}]

# Keep each pin edge 12 nm inside the nearest M5 track beyond it. The pins
# are 24 nm squares at the edge with the M4 supply bars 48 nm in, and a track
# over the pins drew the router's vias onto the bars (over 700 violations).
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [lrange [$tracks getGridX] 0 1] track_origin track_next
set track_pitch [expr {$track_next - $track_origin}]
set clearance [expr {round(0.012 * $dbu)}]
proc pin_edge {edge side} {
    upvar track_origin origin track_pitch pitch clearance clearance
    if {$side eq "west"} {
        set steps [expr {floor(($edge - $origin - $clearance) / double($pitch))}]
        return [expr {$origin + int($steps) * $pitch + $clearance}]
    }
    set steps [expr {ceil(($edge - $origin + $clearance) / double($pitch))}]
    return [expr {$origin + int($steps) * $pitch - $clearance}]
}

# Pins face east on MY banks and west on R0 banks. The middle pair abuts,
# since a gap narrower than the M1 to M3 spacing between their obstructions
# breaks the rules, and its east pin edge then lies 20 nm short of its track.
set east_edge [pin_edge [expr {$row_x + $bank_width}] east]
set locations [list [expr {$east_edge - $bank_width}]]
set west_edge [pin_edge [expr {$east_edge + $channel}] west]
lappend locations $west_edge [expr {$west_edge + $bank_width}]
set east_edge [expr {$west_edge + 2 * $bank_width}]
lappend locations [pin_edge [expr {$east_edge + $channel}] west]
foreach bank $banks bank_x $locations orientation {MY R0 MY R0} {
    set bank_x [expr {$bank_x / double($dbu)}]
    place_macro -macro_name [$bank getName] -location [list $bank_x $row_y] -orientation $orientation
    puts [format "floorplan: %s at %.3f %.3f %s" [$bank getName] $bank_x $row_y $orientation]
}

# bar M5 over the pin strips
# The pins are reached on M4 from the channel. An M5 wire over the strip
# lands its vias on the supply bars, as the router did to join two pins of
# one net.
set strip [expr {round(0.1 * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
foreach bank $banks orientation {MY R0 MY R0} {
    set box [$bank getBBox]
    if {$orientation eq "MY"} {
        odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
    }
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
