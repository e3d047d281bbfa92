# srr_pipe scan shift mode

source /opt/signoff/sdc.tcl

# tclk
create_clock -name tclk -period 10000 [get_ports tclk]
set_clock_uncertainty -setup 30 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

# clock-path transition
set_max_transition -clock_path 100 [all_clocks]

# mode
# Shift mode holds test mode and scan enable high, which opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file has a typical view only, so its arcs take 10% either way
# and its setup and hold times grow by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, 40% of the period in and 50% out
set outside [at_mean_arrival tclk]
set inputs [delete_from_list [all_inputs] [get_ports {tclk test_mode scan_en mbist_mode}]]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
