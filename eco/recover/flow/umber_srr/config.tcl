# umber_srr settings of the recovery

source eco/mbist/flow/umber_srr/config.tcl
set start build/mbist/umber_srr/final.odb
set build build/recover/umber_srr
set views build/recover/views
set clock_ports {tclk pclk}

# limits of the recovery
# A removal or swap must leave every path through it the frozen flow's hold
# margin and the release's setup target plus the ECO's setup margin, and 2 ps
# more for the wires that it reroutes.
set hold_limit [expr {$hold_margin + 2.0}]

# The top's port budgets count from a reference register that the router
# picks 37.1 ps later at FF than sign-off does, so hold from an input port
# keeps that much more.
set port_hold_allowance 38.0
set setup_limit [expr {63.0 + $eco_setup_margin}]
set setup_repair_margin $setup_limit

# share of each electrical limit that a trial must leave
set electrical_guard 0.5

# the new engine's cells, and the buffer that takes their load off late nets
set engine_patterns {eco_bist_* u_residency_store.u_bist.*}
set isolation_buffer BUFx2_ASAP7_75t_R

# the frozen design's netlist, whose repair buffers other than hold stay
set frozen_netlist build/umber_srr/final.v

# rounds of repair on the routed wires
# After one round the top's bist paths into the store memories came out at
# +41.8 ps once routed, where the repair had reached +68.0 ps on estimates.
set mend_rounds 3
