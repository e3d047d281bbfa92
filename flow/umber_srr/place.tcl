# umber_srr placement

source flow/umber_srr/config.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/umber_srr/modes.tcl

read_db $build/floorplan.odb
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# place without pins, chain the scan flops by location, then place the pins
global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chains $scan_chain_limit $scan_chain_first
source flow/umber_srr/pins.tcl

# keep the settings' cells in their regions
if {[info exists regions]} {
    source flow/common/regions.tcl
}

# place for timing
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# buffer the ports and repair slew and load
buffer_ports -inputs -outputs
repair_design
detailed_placement

# repair setup
repair_timing -setup
detailed_placement
check_placement

# write the reports
file mkdir $build/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/place.setup.txt
report_checks -path_delay min -group_path_count 5 > $build/reports/place.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place.electrical.txt
set channel [open $build/reports/place.summary.txt w]
puts $channel [join [scene_summary] \n]
close $channel
report_design_area
report_design_area >> $build/reports/place.summary.txt

save_stage place
write_verilog $build/place.v
