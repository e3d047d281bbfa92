Power and margin recovery
=========================

This change is release 1.2. It takes out the repair buffers that sign-off
does not need, takes the memory test engine's loads off the pipe's late
functional nets, and moves low-Vt cells to regular Vt where setup has slack
to spare. The function, the outline, the pins and the clock trees stay as
release 1.1 has them. It has no RTL or test patch: the design is the memory
test change's patched copy (``make mbist-sources``).

The change starts from the routed, filled databases of the memory test
change in ``build/mbist/LEVEL/``, the pipe first and the top on the recovered
pipe's views, and writes ``build/recover/LEVEL/``. Every stage runs on four
threads, so a rebuild repeats it exactly.

Stages
------

Each level goes through these stages, one session of the router each:

==========================  ===============================================================
Stage                       What it does
==========================  ===============================================================
``select.tcl``              At the fast corner, with every mode, each repair buffer is
                            taken out on trial, those with most hold slack first. It stays
                            out where every path through it keeps the hold limit, and
                            the list goes to ``select.hold.tsv``.
``recover.tcl``             At the slow corner, with every mode, the buffers of that list
                            are tried again for setup, hold and the electrical limits
                            (``select.setup.tsv``). The engine's loads on the nets of late
                            functional paths are hung on a buffer beside the driver
                            (``select.isolation.tsv``), and the late paths that are left
                            are repaired by sizes and Vt alone. Low-Vt cells off the clock
                            networks go to regular Vt, most slack first, where every path
                            through them keeps the setup limit (``select.swap.tsv``). The
                            new cells are placed with every start cell held, the touched
                            nets are routed again, and the paths that the routed wires
                            leave late or over their limits are repaired and routed
                            again, for up to the level's rounds (pipe 1, top 3).
``mend.tcl``                At the fast corner, with every mode, the routed database is
                            timed again. The late-path repairs of the slow corner can
                            take hold slack, so where hold is under the margin and under
                            what the change's layout had, the ends that miss are repaired
                            and their nets routed again.
``final.tcl``               Fill and the final database, DEF and netlist.
``check.tcl``               Every mode on extracted wires, one session a corner.
``srr_pipe/views.tcl``      The recovered pipe's abstract and timing views, one session a
                            corner.
``classes.tcl``             The endpoint class of each repair buffer, for the record.
==========================  ===============================================================

A session holds one corner only. With both corners loaded, the top's hold at
the fast corner read 4.2 ps where sign-off reads 12.4 ps.

Limits
------

==========================  ============================  ==============================
Limit                       srr_pipe                      umber_srr
==========================  ============================  ==============================
Hold, every mode at FF      12 ps                         12 ps, 50 ps from input ports
Setup, every mode at SS     64.2 ps                       68.0 ps
Late-path repair at SS      54.5 ps                       68.0 ps
Electrical limits           25% of each limit left, or    50% of each limit left, or
                            no less than before           no less than before
==========================  ============================  ==============================

The hold limit is the frozen flow's 10 ps margin and 2 ps for the wires that
a removal reroutes. At the top, a path from an input port keeps 38 ps more:
the port budgets count from a reference register near the mean clock
arrival, which the router picks 37.1 ps later at FF than sign-off does, so
the router reads such paths that much too well. Without the allowance, the
input paths into the pipes lost their hold buffers and sign-off read 5.6 ps
of hold on them. The setup limit is the release's target, release 1.0's
slack (+59.2 ps at the pipe, +63.0 ps at the top), plus the ECO's 5 ps setup
margin. A change that leaves a path under the limit is taken back unless the
path keeps all that it had. The flow's extraction reads the pipe's setup at
SS 9.7 to 10.0 ps worse than sign-off on the layouts of releases 1.0 and 1.1,
so the pipe's late-path repair aims at the target less that, plus the margin.

The trials time a joined net on estimated wires, which come out short of the
routed ones. With 10% of each electrical limit kept, one joined net of the
pipe came out 6% over its slew limit once routed, and with 25% two pins. At
the top, 100 pins came out over with 25% and again with 50%, so the guard
alone does not hold them. The repair after routing at the slow corner mends
what is left: at the top its first round added 546 buffers and resized 307
cells, since the router's repair also buffers long wires and block edges
that no limit asks for. That round left the top's bist paths into the store
memories at +41.8 ps once routed, where it had reached +68.0 ps on
estimates, so the top gets up to three rounds.

The buffers tried are the hold buffers of both flows and every repair buffer
that the memory test change added. The frozen flow's design and setup
buffers stay: they carry release 1.0's signed-off paths. A buffer whose own
delay is more than the hold slack through it can spare stays without a
trial, since undoing a trial times the design anew.

Build
-----

=============================  ============================================================
Target                         Result
=============================  ============================================================
``make recover-gds-srr_pipe``  The recovered pipe in ``build/recover/srr_pipe``
``make recover-layouts``       Both recovered levels, the top on the recovered pipe's views
                               in ``build/recover/views``
``make recover-checks``        Both levels' timing in every mode at SS and FF
``make recover-frozen``        ``signoff/srr_pipe_recover.frozen.toml`` and
                               ``signoff/umber_srr_recover.frozen.toml``
``make recover-buffers``       The repair buffers removed and kept, by kind, origin and
                               endpoint class
``make recover-causes``        The readings of the causes (``causes/``)
=============================  ============================================================

The own checks of the recovered layouts run as those of the change, with
``make TARGETS $(make -s print-recover-checked)``.

Sign-off
--------

``signoff/srr_pipe_recover.toml`` and ``signoff/umber_srr_recover.toml`` take
the change's patched copy as design, the change's synthesized netlist, and
the recovered layout. Their ``[frozen]`` section starts from the change's
final DEF and keeps ports, pins, pin order, outline, placement, the clock
tree and the logic. Its exceptions are the cells that the recovery removed,
resized, moved or added. The goals are release 1.0's power and setup slack,
and release 1.1's cell area.
