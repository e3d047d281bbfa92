# umber_srr_1g2 memory test mode

source /opt/signoff/sdc.tcl

# clocks
create_clock -name tclk -period 833 [get_ports tclk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {tclk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {tclk pclk}]

# clock-path transition
set_max_transition -clock_path 100 [all_clocks]

# mode
# Memory test mode holds the scan controls low and the memory test control
# high, and the bridge clock mux passes pclk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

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

# port budgets
set tclk_outside [at_mean_arrival tclk]
set pclk_outside [at_mean_arrival pclk]
set quad_in [get_ports {qin*_valid qin*_data[*]}]
set update_in [get_ports {upd_valid upd_data[*]}]
set control_in [get_ports {scan_in[*]}]
set tclk_out [get_ports {qout*_valid qout*_data[*] upd_ready mbist_done mbist_fail scan_out[*]}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# quads and updates
set_input_delay {*}$tclk_outside -max 400 $quad_in
set_input_delay {*}$tclk_outside -min 0 $quad_in
set_input_delay {*}$tclk_outside -max 550 $update_in
set_input_delay {*}$tclk_outside -min 0 $update_in
set_input_delay {*}$tclk_outside -max 400 $control_in
set_input_delay {*}$tclk_outside -min 0 $control_in
set_output_delay {*}$tclk_outside -max 500 $tclk_out
set_output_delay {*}$tclk_outside -min 0 $tclk_out

# APB
set_input_delay {*}$pclk_outside -max 4000 $apb_in
set_input_delay {*}$pclk_outside -min 0 $apb_in
set_output_delay {*}$pclk_outside -max 4000 $apb_out
set_output_delay {*}$pclk_outside -min 0 $apb_out

# clock crossings
# The bridge hands each transfer over by a toggle that passes two synchronizer
# flops, while the request and response words stand still in their
# registers. These paths are bounded to one tclk period, without a hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks tclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks tclk]
set_false_path -hold -from [get_clocks tclk] -to [get_clocks pclk]
# The read data leave from tclk registers that hold them from before the
# acknowledge toggle until the next transfer. They get the APB budget of 4 ns
# outside and one tclk period inside.
set_max_delay 4833 -ignore_clock_latency -from [get_clocks tclk] -to [get_ports {apb_prdata[*]}]

# scan inputs and outputs
# The chains carry data only while scan_en is high, which the shift mode times
# at 10 ns. In this mode no flop takes its scan input, and nothing reads the
# scan outputs, whose paths from the southern pipes cross the whole die.
set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks tclk]
set_false_path -to [get_ports {scan_out[*]}]
# The last chain holds the bridge's pclk flops. Its scan input is timed against
# tclk, so it crosses into pclk: it keeps a bound of one pclk period, which a
# static input meets, and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[143]}] -to [get_clocks pclk]
set_false_path -hold -from [get_ports {scan_in[143]}] -to [get_clocks pclk]

# resets
# trst_n and prst_n are asserted asynchronously and released through the reset
# synchronizers, so their paths to the synchronizers' clear and preset pins
# are bounded to one tclk period, without a hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {trst_n prst_n}] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {trst_n prst_n}]
