# srr_pipe_1g2 functional mode

source /opt/signoff/sdc.tcl

# tclk
create_clock -name tclk -period 833 [get_ports tclk]
set_clock_uncertainty -setup 30 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

# clock-path transition
set_max_transition -clock_path 100 [all_clocks]

# mode
# Functional mode holds the scan and memory test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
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

# port budgets
set outside [at_mean_arrival tclk]
set quad_in [get_ports {qin_valid qin_data[*]}]
set quad_out [get_ports {qout_valid qout_data[*]}]
set cache_in [get_ports {miss_ready fill_* slot_*}]
set cache_out [get_ports {miss_valid miss_key[*] miss_entry[*] event_*}]
set control_in [get_ports {rst_n mbist_start scan_in[*]}]
set control_out [get_ports {mbist_done mbist_fail scan_out[*]}]

# quads
set_input_delay {*}$outside -max 550 $quad_in
set_input_delay {*}$outside -min 0 $quad_in
set_output_delay {*}$outside -max 600 $quad_out
set_output_delay {*}$outside -min 0 $quad_out

# cache fill, slots and events, half a cycle each side
set_input_delay {*}$outside -max 416.5 $cache_in
set_input_delay {*}$outside -min 0 $cache_in
set_output_delay {*}$outside -max 416.5 $cache_out
set_output_delay {*}$outside -min 0 $cache_out

# reset, test and memory test
set_input_delay {*}$outside -max 416.5 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 416.5 $control_out
set_output_delay {*}$outside -min 0 $control_out
