# umber_srr settings of the memory test change

source flow/umber_srr/config.tcl
set build build/mbist/umber_srr
set views build/mbist/views

# ECO on the released layout
# A start net with less setup slack than this feeds new loads through a
# buffer; the few loads of a changed cone add some tens of ps at most to a
# weak driver at SS.
set eco_isolation_slack 60
# new flops that one leaf of the engine's clock tree may take
set eco_leaf_gain 2
