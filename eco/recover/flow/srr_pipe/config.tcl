# srr_pipe settings of the recovery

source eco/mbist/flow/srr_pipe/config.tcl
set start build/mbist/srr_pipe/final.odb
set build build/recover/srr_pipe
set views build/recover/views
set clock_ports {tclk}

# limits of the recovery
# A removal or swap must leave every path through it the frozen flow's hold
# margin and the release's setup target plus the ECO's setup margin, and 2 ps
# more for the wires that it reroutes.
set hold_limit [expr {$hold_margin + 2.0}]
set port_hold_allowance 0.0
set setup_limit [expr {59.2 + $eco_setup_margin}]

# share of each electrical limit that a trial must leave
# With 10%, the routed slew of one joined net came out 6% over its limit.
set electrical_guard 0.25

# the new engine's cells, and the buffer that takes their load off late nets
set engine_patterns {eco_bist_* u_pipe_bist.*}
set isolation_buffer BUFx2_ASAP7_75t_R

# The flow's extraction reads the pipe's setup at the slow corner 9.7 to
# 10.0 ps worse than sign-off on the layouts of releases 1.0 and 1.1, so the
# repair of late paths aims at the target, less that, plus the ECO's margin.
set setup_repair_margin [expr {59.2 - 9.7 + $eco_setup_margin}]

# the frozen design's netlist, whose repair buffers other than hold stay
set frozen_netlist build/srr_pipe/final.v

# rounds of repair on the routed wires
# One round left the pipe at +52.4 ps on the flow's extraction, +60.0 ps at
# sign-off, over its target.
set mend_rounds 1
