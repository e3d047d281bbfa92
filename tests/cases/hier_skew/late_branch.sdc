# Skew case: the trunk and branch to the southern pipe ten times slower
set_timing_derate -early -cell_delay 10.0 [get_cells {clock_trunk_3 clock_branch_3}]
set_timing_derate -late -cell_delay 10.0 [get_cells {clock_trunk_3 clock_branch_3}]
