# umber_srr settings of the 1.2 GHz grade

set build build/1g2/umber_srr
set views build/1g2/views
set sdc grade/1g2/constraints/umber_srr.func.sdc
set mode_sdcs {
    func grade/1g2/constraints/umber_srr.func.sdc
    bist grade/1g2/constraints/umber_srr.bist.sdc
    shift constraints/umber_srr.shift.sdc
}

# libraries
set vt_flavours {R L SL}
set fill_cells {}
foreach vt $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# pins of release 1.2
set fixed_pins grade/1g2/pins/umber_srr.pins

# clock tree
# The tree builder took super-low Vt buffers behind the clock gates, whose
# registers then came 20 ps early at SS and 30 ps late at FF against the
# rest. It takes regular Vt cells alone.
set clock_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL INV*_ASAP7_75t_L INV*_ASAP7_75t_SL}

# clock gates
# The gates of the DC family need 60 to 107 ps of enable setup at SS, the
# others 34 to 61 ps, and the update port reaches its gate's enable within
# the 550 ps budget.
set dont_use_cells {ICGx*DC_ASAP7_75t_*}

# placement regions
# The update port's registers and their clock gate stand under the update
# pins at the north end of the column, so that the port's 283 ps inside the
# block carry no long wire, and the gate's registers lie close together.
set regions {
    update_port {20.0 374.0 46.0 381.0} {u_residency_store.update_* u_residency_store.u_update_gate.*}
}

# clock gate copies
# The update port's gate clocks 89 registers. Behind a tree of their own it
# was clocked 178 ps ahead of the top's registers at SS, so its enable missed
# the port's budget. Three copies drive about 30 registers each, alone.
set clock_gate_clones {u_residency_store.u_update_gate.u_gate 3}

# routed timing
# The ECO and final reports read the modes before the extracted wires, so
# that the memory test and scan shift scenes are timed with wires. Read the
# other way round, the ECO missed a memory test path that sign-off failed by
# 59 ps.
set modes_before_parasitics 1

# ECO margins
# On release 1.2's routed top the router read input-port paths up to 12 ps
# better than sign-off at SS (run umber_srr-20), and on the grade's top the
# update port read 12.2 ps better, so the ECO keeps 18 ps of setup. A hold
# margin of 10 ps took 3,124 buffers and left the update port's registers
# short of both setup and hold, so hold keeps the top's 5 ps.
set eco_setup_margin 18

# global route
# With 5% of the tracks held back, the grade's route left two edges beside
# a slot gate east of the column over their single track. With none held
# back every edge stays within its tracks.
set route_adjustment 0.0

# hold traded for setup at the update port
# Sign-off read the update port's worst registers 1.8 ps short of setup at
# SS with 21 to 22 ps of hold at FF, behind three BUFx4 hold buffers. The
# ECO speeds up such buffers while the router reads at least 2 ps of hold
# in every mode. On these registers the router read hold 7.9 to 8.8 ps
# lower than sign-off did at FF in every mode; with floors of 0, 1 and 2 ps
# sign-off read 9.34, 9.34 and 9.73 ps of hold there. With 3 ps, in a trial
# whose x4 buffers could not yet take a faster flavour, flat timing read
# the update port 0.15 ps short (bist). Flat timing reads their hold about 9 ps
# higher than sign-off, since the flat die's port reference, a pipe
# register, comes later at FF too (run umber_srr-22: 21.5 ps flat against
# 12.3 ps at sign-off).
set hold_trade_pins {u_residency_store.update_*/D u_residency_store.u_update_gate.u_gate*/ENA}
set hold_trade_floor 2
# That reference comes about 6 ps later at SS too, so flat timing read the
# update port 1.9 to 2.5 ps short where sign-off read +3.5 ps (run
# umber_srr-22). The trade aims 6 ps above the ECO's setup margin, and
# besides the x2 step it takes low and then super-low Vt buffers, which give
# more setup at SS for the hold that they take at FF.
set hold_trade_margin 24
set hold_trade_flavours {R L SL}

# clock trees
# The tree builder's slew aim reaches the register tree alone. On the global
# route, a tree net over 90 ps at its sinks has its driver moved amid them,
# or, where their middle lies in a pipe, a copy of the driver takes the far
# side (one gated tree's net in fill channel 0 ran round pipe 0 and routed
# at 107 ps against the 100 ps clock-path limit, in run umber_srr-22).
set clock_slew_aim 90
