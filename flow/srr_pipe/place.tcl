# srr_pipe placement

source flow/srr_pipe/config.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl

read_db $build/floorplan.odb
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# place without pins, chain the scan flops by location, then place the pins
global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chains $scan_chain_limit
source flow/srr_pipe/pins.tcl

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
report_worst_slack -max > $build/reports/place.summary.txt
report_worst_slack -min >> $build/reports/place.summary.txt
report_wns >> $build/reports/place.summary.txt
report_tns >> $build/reports/place.summary.txt
report_design_area >> $build/reports/place.summary.txt
report_wns
report_tns
report_design_area

save_stage place
write_verilog $build/place.v
