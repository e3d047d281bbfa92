# umber_srr scan shift mode

source /opt/signoff/sdc.tcl

# clocks
# In test mode the bridge clock mux passes tclk, so every chain shifts on tclk
# and pclk reaches no register.
create_clock -name tclk -period 10000 [get_ports tclk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {tclk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {tclk pclk}]

# clock-path transition
set_max_transition -clock_path 100 [all_clocks]

# mode
# Shift mode holds test mode and scan enable high, which opens every clock
# gate, selects the scan inputs and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The store banks have a typical view only, so their arcs take 10% either way
# and their setup and hold times grow by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, 40% of the period in and 50% out, all on tclk
set outside [at_mean_arrival tclk]
set inputs [delete_from_list [all_inputs] [get_ports {tclk pclk test_mode scan_en mbist_mode}]]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
