umber_srr 23: the grade top's two own-check misses
==================================================

Run umber_srr-22, the closing run of commit 8232420, left the grade open on
the locked bench's ``reset_apb`` at 833 ps, and two of the grade's own
checks failing at the top: flat timing at SS read the update
port 1.9 ps (func) and 2.5 ps (bist) short of setup, and the clock-path
transition of one net in fill channel 0's gated tree was 110.7 ps at SS and
108.8 ps at FF against 100 ps. This run reads both causes on that run's
layouts and sign-off outputs, tries the fixes on the grade top in a scratch
build (the pipe of run umber_srr-22 unchanged, the top from floorplan to
GDS in about 7 minutes at 4 threads), and closes both in the flow at
commits cf38462 and 6571b0d. The pipe is not touched. It then finds the
bench's miss to be the bench's 1 ps time precision, and runs the bench at
833 ps exactly (commits 5023ac5 and eb60e89).

Readings
--------

**The update port.** Sign-off of the top reads the update registers'
setup at SS against a reference register of the top
(``g_way[0].u_bank.rdata[38]``, whose clock arrives at 461.4 ps late), and
flat timing against a pipe register (``u_pipe0/u_fill_writer.message_key[2]``,
467.5 ps): the flat die's mean clock arrival lies among the pipes'
registers, which the clock stage balances 14 ps (SS) and 18 ps (FF) after
the top's mean. At FF the flat reference is later too, so flat timing reads
the port's hold about 9 ps higher than sign-off (21.5 against 12.3 ps) and
its setup about 6 ps lower (-2.5 against +3.5 ps). The path that binds is
short: an input buffer and three or four hold buffers into an update
register, clocked 70 ps ahead of the reference at SS and 33 ps after it at
FF (5% OCV on a reference pin, with no common-path credit, costs 25 ps on
the shared trunk at SS and 13 ps at FF). A trial on sign-off's database
(``replace_cell``, read by the timer with sign-off's extraction and
constraints) gave the cost of each kind of step:

.. code-block:: text

   all 323 hold and input buffers of the port to super-low Vt:
     update port setup at SS +3.50 -> +21.23 ps, hold at FF +12.33 -> +1.39 ps

that is 1.6 ps of setup for each ps of hold, where a regular-Vt buffer
taken out or an x4 made x2 gives about 2.1: a lower Vt speeds a cell up by
a larger share at SS than at FF, which widens the port's window between
hold at FF and setup at SS.

**The clock-path transition.** The net ``clknet_1_0_0__03317_`` is the
second level of fill channel 0's gated tree: a BUFx24 at (75.0, 332.1),
just west of pipe 0, drives four BUFx12f, two in the channel south of
pipe 0 (y 287) and two in the strip north of it (y 376). The router took
198 um of wire, down to y 291, east and up over the pipe on M7, so the
northern sinks saw the whole tree's resistance: 107.3 ps in the router's
own extraction at route, 110.7 ps at sign-off. The flow's route report
listed both sinks over the limit already; the global route read 120.2 ps.
The tree builder's 50 ps slew aim reaches the register tree only.

Trials
------

Each trial rebuilt the grade top from floorplan to GDS and was read by a
sign-off run of ``parasitics``, ``slack``, ``clocks`` and ``electrical``
(``--only``, with its own ``--out``) and by the flat-timing and clock-slew
checks on it. Letters go on from run umber_srr-21.

===  ===================================================  ==================  =====================  ===============
Try  Change                                               Sign-off setup,     Flat setup at SS       Clock slew SS
                                                          hold                (func, bist)           (worst)
===  ===================================================  ==================  =====================  ===============
R    the update port's hold buffers step to L and SL      +9.34, +10.14 ps    +3.30, +3.96 ps        110.7 ps (not
     after x2; trade margin 24 ps, router hold floor                                                 mended)
     3 ps
S    R, and the fill channel net's driver moved amid      -                   -                      -
     its sinks                                            the ECO stopped: a 10 um square held 9 clock cells
S2   S on a free site only, clear of full squares         -                   -                      -
                                                          no free site: the sinks' middle lies in pipe 0
T    R, and the net split: the driver amid the northern   +7.42, +10.14 ps    +2.24, -0.15 ps        88.4 ps
     sinks, a copy of it, fed from the driver's input,
     amid the southern ones
U    T, an x4 hold buffer also taking a faster flavour    (not read)          (not read)             (not read)
     where its x2 takes too much hold
V    U with a router hold floor of 0 ps                   +11.04, +9.34 ps    +3.46, +5.86 ps        88.4 ps
W    U with a floor of 1 ps                               +11.04, +9.34 ps    +3.46, +5.86 ps        -
X    U with a floor of 2 ps (kept)                        +11.03, +9.73 ps    +3.46, +5.85 ps        88.4 ps
===  ===================================================  ==================  =====================  ===============

R alone passed flat timing, but T's split moved the tree and with it the
update port's flat reading by 3 to 4 ps: each change of the top's trees
moves the port against the flat reference, so the trade needs room. With
the faster flavours open to x4 buffers too, and the router's hold floor at
2 ps, the port keeps +3.46 ps of flat setup at the cost of 0.4 ps of hold
at sign-off under the flow's 10 ps aim (9.73 ps, at the update registers;
flat timing reads the die's hold at +10.14 ps). Floors of 0 and 1 ps gave
the same layout, so no buffer's step landed in that band. The kept trade
made 75 x4-to-x2 steps and 21 flavour steps.

On X's layout every other own check of the top that this run read passes:
skew across the hierarchy 67.5 ps at SS and 43.6 ps at FF in func, bist and
shift; clock-path transition 88.4 ps at SS (``clock_memory_0/A``) and
61.4 ps at FF in every mode; flat hold +10.14 ps at FF; flat timing in
shift, with scan_en free, +738.67 ps of setup and +10.14 ps of hold; clock
cells 8 in the fullest square of the ECO's count. The netlist checks, the
IR map, the channels and the Vt shares were left to the closing run.

What changed in the flow
------------------------

- ``flow/common/clock_slew_mend.tcl``, sourced by the top's global route
  where the settings give ``clock_slew_aim`` (the grade: 90 ps): a net
  inside a clock tree whose sinks are all tree buffers and whose worst sink
  transition on the global route is over the aim has its driver moved to
  the nearest free site amid its sinks, clear of squares that already hold
  the limit of clock cells. Where no such site lies within 10 um, as
  inside a pipe, the sinks are split at the widest gap along their larger
  spread, and a copy of the driver, fed from the driver's input, drives the
  far side. On the grade: ``clknet_1_0_0__03317_`` split, the driver moved
  from (75.8, 332.2) to (118.2, 377.6) for the two northern sinks and
  ``clkbuf_1_0_0__03317__far`` at (112.6, 287.4) for the southern two;
  76.0 ps at the global route (was 120.2).
- ``flow/common/hold_trade.tcl``: a hold buffer ahead of the settings'
  pins steps from x4 to x2 and, where the settings list flavours
  (``hold_trade_flavours``: R L SL), from one flavour to the next, whichever
  keeps the router's hold over the floor, until the pin reaches the trade's
  own margin (``hold_trade_margin``: 24 ps, 6 above the ECO's, for the flat
  die's later reference). Without those two settings the trade is the
  earlier one; only the grade top sets it.
- The grade top's stage digests include the hooks that its stages source
  (regions, clock gate copies, clock cells, the slew mend and the hold
  trade). Before, an edit of ``regions.tcl``, ``clock_gate_clones.tcl`` or
  ``hold_trade.tcl`` did not redo the stage that sources it.

Releases 1.0 to 1.2 set none of these settings, so their layouts stay as
released; the closing run checks that by checksum.

The bench at 833 ps
-------------------

The locked bench sets ``timescale 1ns/1ps``. At ``+period_ns=0.833`` its
half period, ``#(0.4165)``, rounds to 417 ps, so tclk ran at 834 ps, and in
``reset_apb`` one ``trst_n`` fall landed on the tclk edge at 18,243,750 ps
where the bench samples ``upd_ready`` (cycle 21875). Sign-off's design file
format gives the bench a ``timescale``; the grade's design files now set
``1ns/100fs``, at which the half period is 416.5 ps and tclk runs at
833 ps exactly. A sign-off run of ``umber_srr_1g2`` with ``--only
design,bench`` then passed every bench item and stopped only on the pending
row, since nothing failed under it any more. The own bench takes the same
time scale from the design file (the simulator's ``--timescale-override``,
through ``NETLIST_TIMESCALE`` in ``tools/netlist_sim.sh``) and runs at
0.833 ns: the eleven tests pass on the RTL. Run at 1 ps with the same
files, ``reset_apb`` fails exactly as before:

.. code-block:: text

   BENCH FAIL: cycle 21875: upd_ready is high while tclk is in reset or in BIST
   BENCH FAIL: 1 errors

The bench's virus window moved from 1,784.3 to 4,286.3 ns to 1,783 to
4,282 ns, as tclk went from 834 to 833 ps. The nine rows of the grade left
``signoff/pending``, which is empty; ``misses.tsv`` lists no test.

Sign-off with the figures recorded
----------------------------------

Whole sign-off runs of both grade configurations on these layouts (the pipe
of run umber_srr-22, the top of commit 6571b0d) and design files, with
``--record``, which writes the figures of ``runs/signoff.csv`` and cannot
be combined with the release bars:

.. code-block:: text

   SIGNOFF PASS srr_pipe_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS umber_srr_1g2: 30 passed; not applicable: antenna, rebuilt, faults, record

At the pipe, bench, gatesim, coverage (100% of 581 lines and 155 branches)
and mutants (30 of 30; control 19 of 20, survivor 91 as in release 1.2)
pass at 833 ps; its other figures equal run umber_srr-22's, power aside
(26.96 mW against 26.94, from the virus window's 833 ps cycles).

At the top: setup +11.03 ps at SS and hold +9.73 ps at FF (both at the
update port), power 136.19 mW on the virus window (136.15 before), leakage
0.572 mW at TT (0.582), cell area 2,937.4 um2 (2,955.5), IR drop 1.343% at
virus power against 1.8% (1.336%), coverage 99.79% of lines and 99.65% of
branches, mutants 26 of 30 (control 18 of 20), as release 1.2's top at
1.0 ns. Both levels signed off in these runs without a pending row; the
release bars are judged by the closing run.
