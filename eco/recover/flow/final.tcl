# Fill and final database of the recovered level

source flow/common/setup.tcl

read_db $build/mend.odb
set ::clock_tree_built 1
read_timing

# fill the rows
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_verilog $build/final.v
