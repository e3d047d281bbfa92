umber_srr 16: release 1.1, the memory test change closed and signed off
=======================================================================

Release 1.1 replaces both memory test engines (interface specification,
section Memory BIST) by an engineering change on the routed layouts of
release 1.0, commit 263b797 (run 15 describes the change stage). The first
whole sign-off runs of 1.1 and the own checks found four faults in the
stage, each mended below. The closing run then rebuilt everything from a
clean checkout of commit 0b2da28 into an empty ``build/``.

What the whole runs found
-------------------------

.. table:: Faults found by the whole sign-off runs, and the mend

   ==========================  ============================================  ============================================
   Check, level                Cause                                         Mend, and what it gave
   ==========================  ============================================  ============================================
   ``equiv`` and ``rtl``,      A cut point joined a new net of one read-     Equal signatures only nominate a cut; z3
   pipe: ``u_pipe_bist.fail``  data bit (``g_bank[0].u_bank.rd_word[47]``)  proves each one and a refused one is copied
   differs from the netlist    to an old net that also reads a 24-bit tag    (commit 2dbb111). Pipe: 169 of 170 nominees
   and the RTL                 compare. The compare is almost never equal    proved, this one refused; top: 379 of 379.
                               on random words, so the 16,384-bit            ``equiv``, ``rtl`` and ``frozen`` then pass
                               signatures of the two nets were equal.        at both levels.
   utilization, pipe:          Every start net that fed the new logic had    A start net with 60 ps of setup slack or
   54.55% against              a buffer of its own (486 in the pipe, 780     more on wires estimated from placement takes
   53.0 +- 1.5%                in the top).                                  its few new loads directly (commit 5e7179e):
                                                                             3 buffers left in the pipe and 1 in the top;
                                                                             utilization 54.29%.
   ``clocks``, top: clock      All 14 new store-engine flops took the clock  Each new flop takes the nearest leaf buffer
   slew 69.9 ps at TT          net of the old engine's first flop, a leaf    under the same root, at most two to a leaf,
   against 60 on 11 new        that went from 24 to 36 sinks.                with no clock buffer added (commit 406b7f1).
   flops                                                                     ``clocks`` then passed (21 of 21 items).
   ``make hier-skew``, flat:   Three new flops had gone to nets nine         A leaf must clock only flops and lie as deep
   141.4 ps at SS against 100  buffers under ``tclk`` that also feed clock   as the reference flop's own leaf (commit
                               gates, whose clock arrives about 80 ps        0b2da28): the top's 14 flops went to 7
                               before the leaves'.                           leaves 11 buffers deep, the pipe's to 7
                                                                             leaves 5 deep (unchanged); skew 64.0 ps at
                                                                             SS, 43.7 ps at FF.
   ==========================  ============================================  ============================================

The solver's refusal of the pipe's nominee above is the cut proof seen to
fail on a bad input. The pipe's utilization row left ``signoff/pending``,
which is empty again.

Size of the change
------------------

As sign-off's ``frozen`` check prints them, and from the patch summary
(``build/LEVEL/bist_patch.json``):

.. table:: The change at each level

   ======================================  ============  ============
   Figure                                  srr_pipe      umber_srr
   ======================================  ============  ============
   endpoints reaching the engine           1,146         595
   endpoints given new logic               872           553
   engine registers kept, added, removed   18, 14, 12    19, 14, 3
   cut points on the old logic, proved     169           379
   cells of the engine change              1,034         1,396
   of them buffers on start nets           3             1
   cells added (``frozen``)                1,539         4,005
   cells removed (``frozen``)              888           1,526
   cells resized, moved (``frozen``)       0, 0          0, 0
   nets rerouted (``frozen``)              3,459         8,224
   new flops, leaves that clock them       14, 7         14, 7
   ======================================  ============  ============

The cells added beyond the engine change are the repair's: at the top
mostly hold buffers that pad endpoints which meet hold too narrowly for
coupling and variation. Every start cell kept its master and place; the
removed cells are the generated exceptions of ``signoff/LEVEL.frozen.toml``.

Figures of 1.0 and 1.1
----------------------

1.0 from its closing run (run 14, commit 263b797); 1.1 from the closing
run below (commit 0b2da28). ``runs/signoff.csv`` holds the figures of whole
runs with ``--record`` on the build of commit 406b7f1, one step before the
last clock fix; the pipe came out identical, and the closing run's
``record`` check found every figure of both levels within its 2% (top
setup slack +77.0 ps against +72.6 ps recorded).

.. table:: Main figures before and after the change

   ====================================  ==========================  ==========================
   Figure                                1.0                         1.1
   ====================================  ==========================  ==========================
   Setup slack, pipe (SS)                +59.2 ps                    +39.9 ps
   Setup slack, top (SS, worst mode)     +63.0 ps (bist)             +77.0 ps (bist)
   Setup slack, flat (SS)                +59.2 ps                    +40.0 ps
   Hold slack, pipe (FF)                 +10.2 ps                    +9.8 ps
   Hold slack, top (FF)                  +12.4 ps                    +12.4 ps
   Hold slack, flat (FF)                 +11.6 ps                    +11.3 ps
   Skew across the hierarchy, SS / FF    61.6 ps / 42.4 ps           64.0 ps / 43.7 ps
   Clock-path slew, flat top SS / FF     78.5 ps / 60.1 ps           83.0 ps / 61.6 ps
   Clock-path slew, pipe SS              75.8 ps                     75.8 ps
   Clock slew at TT, pipe and top        (not recorded)              35.4 ps, 31.4 ps (``clocks``)
   Clock cells, fullest 10 um square     8                           8 (flat die and pipe)
   Static IR drop, pipe / top            0.36% / 1.12%               0.34% / 1.12%
   Bump to pipe cell, 1.25 x power       1.97% as recorded (1.67%)   1.59% (estimate)
   Power on the virus window, pipe/all   21.9 mW / 111.6 mW          22.0 mW / 112.4 mW
   Pipe utilization                      53.54%                      54.29%
   Cells at synthesis, pipe / top        24,152 / 7,360              24,281 / 8,002
   BIST time to ``mbist_done``           2,568 cycles                11,528 cycles
   Mutants caught, pipe                  29 / 30, 19 / 20            30 / 30, 19 / 20
   Mutants caught, top                   26 / 30, 16 / 20            26 / 30, 18 / 20
   ====================================  ==========================  ==========================

The pipe's setup slack fell by 19 ps. Its worst path is a bank's read
register to the tag compare (``g_bank[0].u_bank.rd_word[52]`` to
``u_tag_compare.level[4]``, +39.9 ps), and that register's output now also
drives a new XNOR of the engine's compare directly: its slack on wires
estimated from placement was over the 60 ps at which a start net takes its
new loads through a buffer. This is the price of closing the utilization
miss; the slack stays positive at every corner. The top's power rose by
0.8 mW.

Closing run
-----------

The closing run took commit 0b2da28 into an empty folder by ``git clone``,
with ``build/`` linked to an empty folder under /var/cache, and ran ``make
signoff``, then ``make handoff handoff-cases``, then ``signoff run
signoff/LEVEL.toml --release`` at both levels, one after the other. Release
1.0's layouts were built there too, by ``make release-1.0`` in its
worktree, as the change's start. The pipe's change came out as in the
working build (the same cells, slack and ``frozen`` figures), so the stage
repeats at its pinned thread count.

make signoff
~~~~~~~~~~~~

The run took 3141 s (52 minutes) and ended ``signoff: 13 passed, 0 failed``.

.. table:: Steps of make signoff

   ======================  ==========  ===========================================================
   Step                    Time        Result
   ======================  ==========  ===========================================================
   layout-srr_pipe         289 s       release 1.0 rebuilt in its worktree, the pipe's change,
                                       fill, GDS
   own-checks-srr_pipe     12 s        clock cells 8 in the fullest square, utilization 54.29%,
                                       SLVT 0%, each own check failing its bad input
   signoff-srr_pipe        493 s       SIGNOFF PASS, 30 checks (``frozen``, ``equiv``, ``rtl``
                                       and ``record`` among them)
   ir-map-srr_pipe         3 s         ``runs/srr_pipe-ir.png``
   layout-umber_srr        115 s       the top's change on the new pipe views, GDS with the pipe
   own-checks-umber_srr    38 s        channels 11.77 to 11.88 um, clock cells 8 in the fullest
                                       square of the flat die, SLVT 0%
   netlist-checks          171 s       scan through all 32 pipe and 144 top chains (pipe chains
                                       of 191 to 206 flops), four-state reset at both levels,
                                       BIST clean in 11,528 cycles and failing, as it must, on a
                                       neighbour-word fault in pipe 1 bank 2 and in-word faults in
                                       pipe 2 bank 1 and store way 1; each with its failing case
   signoff-umber_srr       910 s       SIGNOFF PASS, 31 checks
   ir-map-umber_srr        7 s         ``runs/umber_srr-ir.png``
   flat-timing             393 s       setup +39.96 ps at SS, hold +31.87 ps at SS and +11.29 ps
                                       at FF, and the tight case failing
   hierarchy-skew          313 s       64.0 ps at SS, 43.7 ps at FF, and the late case failing
   clock-slew              382 s       flat top 83.0 ps at SS and 61.6 ps at FF, pipe 75.8 and
                                       51.1 ps, in every mode, and the tight case failing
   pictures                15 s        ``runs/srr_pipe.png``, ``runs/umber_srr.png``
   ======================  ==========  ===========================================================

.. code-block:: text

   SIGNOFF PASS srr_pipe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr: 31 passed; not applicable: antenna, rebuilt, faults

``frozen`` printed, for the pipe: 1,539 cells added, 888 removed, 0 resized,
0 moved, 3,459 nets rerouted; for the top: 4,005 added, 1,526 removed, 0
resized, 0 moved, 8,224 nets rerouted, with ports, pins, pin order, outline
and placement unchanged at both. The worst clock-path slew of the flat top
sits at the input of a register-tree buffer, ``clkbuf_6_11__f_tclk_registers``
(83.0 ps against 78.5 ps in 1.0); it is a start cell, and the change
rerouted leaf nets below it.

The drop from bump to pipe cell adds the worst drop at a pipe's pins in the
top (VSS 6.87 mV at u_pipe2, VDD 6.39 mV at u_pipe3, read from
``ir/RAIL.voltage.csv`` of the top's run) to the pipe's own worst on that
rail (VSS 2.04 mV, VDD 2.38 mV): VSS 8.91 mV, 1.27% at the virus power and
1.59% at 1.25 times. Run 13, whose figure release 1.0 carried, added the
top's share at 1.25 times the power (8.54 mV) to the pipe's at the virus
power and scaled the sum by 1.25 again (1.97%); counted once, 1.0's figures
give 1.67%. ``scripts/bump_current.py`` on the closing runs: 200.8 mA a
rail at 1.25 times the power, 10.04 mA a bump on average, the busiest VDD
bump 20.43 mA and the busiest VSS bump 22.35 mA (estimates).

make handoff
~~~~~~~~~~~~

``make handoff handoff-cases`` took 167 s, release 1.0's views built in its
worktree included. Both levels' abstract pins matched their netlists'
ports (1,084 and 3,996), and the pipe's views matched flat timing at every
pipe pin within 1.87 ps (slow), 1.39 ps (typical) and 1.11 ps (fast)
against a bound of 5 ps. The comparison with release 1.0's views:

.. code-block:: text

   compare_release: srr_pipe abstract: outline 132.624 x 83.7 um, 1086 pins; equal to the earlier release
   compare_release: srr_pipe slow timing view: 5488 figures equal, 4305 moved (1210 of them by more
     than 1 unit of the view: ps, fF or pW), 0 gone, 0 new; 4165 tables on new index values
   compare_release: srr_pipe slow cell_leakage_power 5.96508e+08 -> 6.01589e+08
   compare_release: umber_srr abstract: outline 217.944 x 389.34 um, 3998 pins; equal to the earlier release
   compare_release: umber_srr slow timing view: 11705 figures equal, 24878 moved (13902 of them by more
     than 1 unit of the view: ps, fF or pW), 0 gone, 0 new; 16772 tables on new index values
   compare_release: umber_srr slow cell_leakage_power 2.97596e+09 -> 3.01862e+09

Both abstracts are equal to 1.0's: outline and every pin's name,
direction, use, layer and shapes. No arc or pin came or went in a timing
view. The figures that moved most in the pipe's slow view are the setup
constraints of ``rst_n`` (+77.3 ps) and ``mbist_start`` (+60.0 ps), which
now reach the new engine's flops, the clock-to-output of ``mbist_fail``
(+37.2 ps) and of ``scan_out[12]`` (+42.1 ps), the leakage (+0.85%) and
the clock pin's internal power; in the top's slow view, the
clock-to-output of ``scan_out[25]`` (+55.5 ps) and the leakage (+1.4%).
The scan outputs' paths were not traced to say which edit moved them. The
comparison counts how many figures moved by more than one unit but does
not give their spread. ``handoff-cases`` failed the renamed pin in both the pin
check and the comparison with 1.0, and the late view in the timing check,
as they must.

Release runs
~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml --release`` on the same build, with
``signoff/pending`` empty:

.. code-block:: text

   SIGNOFF PASS srr_pipe: 30 passed; not applicable: antenna, rebuilt, levels, faults     (519 s)
   SIGNOFF PASS umber_srr: 31 passed; not applicable: antenna, rebuilt, faults            (897 s)

What was not run
----------------

- No formal proof was run for the surviving mutants (pipe 91; top 8, 12,
  13, 21, 99, 107); they are argued by reading the RTL in runs 12 and 15.
- The whole sign-off runs were not recorded again after the last clock fix
  (commit 0b2da28); the closing run's ``record`` check compared them.
