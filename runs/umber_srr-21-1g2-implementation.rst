umber_srr 21: the 1.2 GHz grade laid out
========================================

The grade is release 1.2's design laid out anew at a tclk period of 833 ps,
from synthesis to GDS, in release 1.2's outlines and with its pins, the
pipe first and the top on the grade pipe's views (``make
grade-1g2-layouts``, settings in ``grade/1g2/``). This record gives the
attempts at each level, what closed each class of path from run
umber_srr-20, and the sign-off of the grade's final layouts, pipe D and top N (commit
24d1ddc). A build of attempt C and J from a clean clone gave the same final
DEFs by checksum, in 309 s.

The pipe
--------

The pipe's core is fixed, and release 1.2 fills 53.74% of it, so the band's
54.5% leaves 81 um2 of cell area.

.. table:: Attempts at the pipe (router's timer; utilization by ``make check-utilization``)

   ===  ==============================================  ============  ===========  ============
   Try  Settings                                        Setup (ps)    Hold (ps)    Utilization
   ===  ==============================================  ============  ===========  ============
   A    R, L and SL cells; hold repair with BUFx2       +4.8          +11.4        54.71%
   B    A, and regular-Vt flops alone                   -14.9 (GR)    +10.4 (GR)   overflow
   C    A, and hold repair with the HB delay cells      +6.8          +11.4        54.24%
   D    C, and BUFx12f on the register files' clocks    +4.5          +11.8        54.24%
   ===  ==============================================  ============  ===========  ============

Synthesis with the three flavours gave 24,504 cells, 2,006 of them SLVT, and
the placed pipe met 833 ps with +51.9 ps before the tree. Attempt A closed
timing but took 2,706 hold buffers, against the 1,563 that release 1.2
keeps, which is the 103 um2 over release 1.2. A one-corner FF session
inserted as many as the flow's two-corner session (1,478 against 1,494 at
the tree), so the corners were not the cause. The worst hold ends before
repair were the fill and scan inputs, which are timed from the budgets'
reference register and land 25 ps later at FF. Low-Vt flops took a share
(attempt B cut the tree stage's hold buffers from 1,667 to 1,494) but cost
the quad ports setup and overflowed a gcell. HB delay cells (attempt C)
give a buffer's delay in 0.058 to 0.102 um2, and on the same tree 1,047 of
them did the work of 1,478 BUFx2. The own checks then read the clock-path
transition of the four buffers that carry the register files' clocks at
107.9 ps at SS, against the 100 ps limit. The flow gives each the size of
the nearest leaf of the tree, BUFx8 in attempt C (release 1.2's pipe got
BUFx12f), and attempt D takes BUFx12f (``memory_clock_buffer``). Sign-off of
attempt C:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   figures: ... cell_area_um2=4646.3 ... power_mw=27.005 period_ns=0.833 setup_slack_ns=0.00589 hold_slack_ns=0.011212

The top
-------

.. table:: Attempts at the top (router's timer, worst over func and bist; sign-off where run)

   ===  ==============================================================  ==========================================
   Try  Change                                                          Result
   ===  ==============================================================  ==========================================
   A    release 1.2's settings with R, L and SL cells                   global route setup -12.5 ps, hold -8.2 ps
                                                                        at the update port's registers
   B    tree buffers without SL                                         setup -20.4 ps
   C    tree buffers of regular Vt, DC clock gates barred               the update gate's enable -20.6 ps
   D    C, and the update registers in a region under their pins        enable -6.9 ps, registers +7.4 ps
   E    D, and three copies of the update gate                          setup +0.0 ps, hold -75.9 ps: the
                                                                        56 x 16 um region packed the rows
   F    E with a 26 x 7 um region against the core's edge               one gcell over its tracks
   G    F moved 5 um south                                              routed; sign-off setup -59.3 ps (bist),
                                                                        -0.2 ps (func)
   H    G with the modes read before the extracted wires in the ECO     sign-off setup -1.4 ps (func)
   I    H with ECO margins of 13 ps setup and 10 ps hold                3,124 hold buffers, worse
   J    H with 13 ps of ECO setup margin, 5 ps of hold                  sign-off setup +1.6 ps, hold +7.7 ps
   K    J on pipe D's views                                             two gcell edges over their track
   L    K routed with no tracks held back                               sign-off setup -1.8 ps at the update
                                                                        port, hold +10.1 ps
   M    L with 18 ps of ECO setup margin                                no change: the hold buffers bind
   N    M, and the update port's BUFx4 hold buffers downsized where     sign-off setup +3.5 ps, hold +10.1 ps
        the router keeps 3 ps of hold
   ===  ==============================================================  ==========================================

The update port binds the top. Its 550 ps budget leaves 253 ps inside the
block, and the update registers sat 40 to 100 um south of their pins. Their
clock gate drove 89 registers through a tree of its own, so it was clocked
about 180 ps ahead of the other registers, and its enable, one gate behind
``upd_valid``, missed. Three things closed it: the registers and the gate
in a region under the update pins (``regions``), three copies of the gate
that drive about 30 registers each alone and are clocked with the rest
(``clock_gate_clones``), and no DC gates, whose enable setup is 60 to
107 ps at SS against 34 to 61 ps for the others. Regular-Vt tree buffers
keep the gated branches balanced across corners: with SL buffers behind a
gate, the update registers came 20 ps early at SS and 30 ps late at FF,
which closed their window of setup and hold.

Attempt G showed a flow fault that releases 1.0 to 1.2 share: the routed
ECO read the extracted wires before it defined the memory test and shift
scenes, which then had no wires. Its hold repair padded the memory test
engine's writes into the far store memory (``background[0]`` to
``g_way[3]...wd_in[84]``, five hold buffers) and sign-off read -59.3 ps.
With the modes read first (``modes_before_parasitics``, grade only, so that
the earlier releases keep their layouts), the ECO sees those scenes. The
router reads the top's input ports up to 12.2 ps too well (run
umber_srr-20), and the ECO's 13 ps of setup margin closed the last port
path. A 10 ps hold margin in the ECO (attempt I) took 3,124 buffers and
left the update registers short of both setup and hold, so hold keeps the
top's 5 ps.

Pipe D's views moved the top's placement (K), and global routing, with 5% of
the tracks held back, left two edges beside a slot gate east of the column
over their single track. With none held back it routed within the tracks
(L, ``route_adjustment 0``). Sign-off then read six update registers up to
1.8 ps short, each behind three BUFx4 hold buffers, with 18 to 22 ps of hold
at FF in every mode, where the router read 7.9 to 8.8 ps less. A larger ECO
margin changed nothing (M), since hold bound the repair. The ECO now
downsizes such hold buffers to BUFx2 while the router keeps 3 ps of hold
(``hold_trade``, 26 buffers), and sign-off reads +3.5 ps of setup and
+10.1 ps of hold (N).

Trials after the closing commit
-------------------------------

The grade's own checks on the layouts of commit 8232420 found two misses at
the top that sign-off does not judge: flat timing at SS reads the update
port 1.9 ps (func) and 2.5 ps (bist) short, and the clock-path transition at
the cells of one fill channel's gated tree is 110.7 ps at SS and 108.8 ps at
FF, against the 100 ps limit. Flat timing counts the port budgets from a
pipe register about 6 ps later than the top's own reference on the pipes'
views. The transition is on a net inside the gated tree
(``clknet_1_0_0__03317_`` into ``clkbuf_2_3_0__03317_``), since the tree
builder is given a slew aim for the register tree alone. Trials in a scratch
build, from the closing commit's placement, none of them kept:

===  =================================================  =====================  =====================  ===================
Try  Change                                             Sign-off (top)         Flat setup at SS       Clock-path slew SS
===  =================================================  =====================  =====================  ===================
O    every gate with a tree of its own moved amid its   -                      router -1.2 ps at      -
     tree                                                                      the update port
P    the four fill channel gates alone moved amid       setup +3.3 ps,         -6.7 ps (update port)  110.3 ps
     their trees                                        hold +7.1 ps
Q    the gated trees built with the register tree's     setup +0.6 ps,         -16.7 ps (update       79.8 ps (FF 70.0)
     50 ps slew aim                                     hold +8.9 ps           port)
===  =================================================  =====================  =====================  ===================

Trial Q cures the transition, and each trial moves the update port in flat
timing, since the port's registers keep between hold at FF and setup at SS
a window of about 13 ps at sign-off (+3.5 ps of setup and +10.1 ps of hold
at 8232420), and each new tree moves the flat reference register. Closing
the flat reading needs a wider window at the update port, which the layout
has not given in the attempts above.

What closed each class
----------------------

==============  ==============================================================
Class           Closed by
==============  ==============================================================
register        SLVT cells from synthesis and repair: pipe 2,350 of 29,829
                cells (7.9%), top 3,756 of 24,536 (15.3%), flat die
                13,156 of 143,852 (9.1%). No sizing beyond the flow's
                repair, no RTL change.
memory input    Vt as above; at the top, the ECO's memory test scenes timed
                with wires.
engine          As memory input.
input port      The update port's region, gate copies and plain gates; the
                ECO's 18 ps setup margin and its hold buffers downsized
                where hold allows.
output port     Nothing beyond the flow: sign-off passes them.
clock arrival   Regular-Vt tree buffers at the top.
==============  ==============================================================

Sign-off
--------

The whole runs of the final layouts, with ``--record``, which writes the
figures of ``runs/signoff.csv`` and cannot be combined with the release
bars (``build/signoff/*_1g2.full``):

.. code-block:: text

   SIGNOFF OPEN srr_pipe_1g2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN umber_srr_1g2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels

Every open item is the locked bench's ``reset_apb`` at 833 ps, at both
levels (``levels`` at the top reads the pipe's open run): at the
simulator's 1 ps step the half period rounds to 417 ps, so tclk runs at
834 ps, and one ``trst_n`` fall lands exactly on the tclk edge at
18,243,750 ps where the bench samples ``upd_ready``. The design clears
``upd_ready`` in that step through the reset synchronizer's asynchronous
clear, after the sample. All other tests pass, and at 832 ps, which the step
holds exactly, all eleven pass on the RTL and on both levels' netlists
(``make grade-1g2-bench``). The items are listed in ``signoff/pending``.

.. table:: The grade against release 1.2 (sign-off figures)

   ===========================  ===============  ===============  ===============  ===============
   Figure                       Pipe, grade      Pipe, 1.2        Top, grade       Top, 1.2
   ===========================  ===============  ===============  ===============  ===============
   setup slack at SS            +5.4 ps          +60.0 ps         +3.5 ps          +75.2 ps
   hold slack at FF             +11.7 ps         +7.9 ps          +10.1 ps         +7.4 ps
   power (virus window, TT)     26.94 mW         21.89 mW         136.15 mW        111.55 mW
   leakage at TT                0.557 mW         0.523 mW         0.582 mW         0.522 mW
   cell area                    4,635.0 um2      4,592.8 um2      2,955.5 um2      2,890.8 um2
   utilization (own check)      54.13%           53.74%           -                -
   IR drop at virus power       0.45% (0.6%)     0.39%            1.34% (1.8%)     1.15%
   cells R / L / SL             21,927 / 5,552   26,586 / 2,136   18,833 / 1,947   21,936 / 866
                                / 2,350          / 0              / 3,756          / 0
   ===========================  ===============  ===============  ===============  ===============

On the flat die 13,156 of 143,852 cells are SLVT (9.1%).

The top's power is the block's, with the four pipes' views. Of the pipe's
rise of 5.0 mW, the register files' locked figures (1.8 mW each against
1.5 mW) give 1.2 mW, and the rest is the clock and logic at 1.2 times the
rate. Of the top's rise of 24.6 mW, the four pipes give 20.2 mW and the
store memories' locked figures (4.8 mW each against 4 mW) 3.2 mW.

Not run or not checked
----------------------

- The grade has no RTL patch, so no equivalence proof against release 1.2's
  design beyond sign-off's ``equiv`` and ``rtl`` was needed or run.
- Coverage and mutants were not measured at 833 ps, because the failing
  ``reset_apb`` run stops them. They ran on the same RTL at 1.0 ns in
  release 1.2's sign-off.
- The flow's hold aim of 10 ps at sign-off was reached at both levels
  (pipe +11.7 ps, top +10.1 ps).
- The top's setup margin at sign-off is 3.5 ps, on the update port.
