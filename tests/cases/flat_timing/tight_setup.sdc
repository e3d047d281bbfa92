# Flat timing case: setup uncertainty that no path meets
set_clock_uncertainty -setup 600 [get_clocks tclk]
