Pipe run 07: whole sign-off of the routed pipe
==============================================

The layout of run 06 went through one whole sign-off run
(``signoff run signoff/srr_pipe.toml``, 9 minutes). Of 28 checks that
applied, 26 passed, and two failed: ``structure`` and ``record``.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 38 s
           fail unread_input: 56 unread inputs not listed under [[allow]] what = "unread_input":
           qin_data[0], qin_data[112], qin_data[113], qin_data[114], qin_data[115] and 51 more
   PASS  routing      6 of 6 items passed, 300 s
   PASS  drc          3 of 3 items passed, 452 s
           note: 14842 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 167 s
   PASS  slack        54 of 54 items passed, 154 s
   PASS  clocks       15 of 15 items passed, 465 s
   PASS  ir           2 of 2 items passed, 540 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for srr_pipe: run once with --record, and commit it
   SIGNOFF FAIL srr_pipe (not signed off): 26 passed; failed: structure, record

Unread inputs
-------------

The 56 inputs are bits 6:0 of u and of v in each of the four pixels. The
footprint takes a texel column as ``((u_m - 0x80) >>> 8)`` with
``u_m = u >> m`` (interface specification, section Footprint), which reads
u from bit 7 upwards, and the rows follow from v alike, so synthesis keeps no
logic on the lower bits. The pipe's sign-off configuration now lists them
under ``[[allow]]`` with that reason, and ``--only structure`` passes with
all 56 listed. The RTL is unchanged.

Record
------

``runs/signoff.csv`` has no row for the pipe. A row is written by a run with
``--record`` of the committed layout, so ``srr_pipe:record`` stands in
``signoff/pending`` until then.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Target
   * - Setup slack, func at SS
     - +34.7 ps
     - 0 or more
   * - Hold slack, func at FF
     - +8.7 ps
     - 0 or more
   * - Clock skew
     - 22.6 ps
     - 100 ps
   * - Clock slew at registers
     - 30.3 ps
     - 60 ps
   * - Static IR drop
     - 0.29% (2.0 mV)
     - 0.5%
   * - Power, virus run, 1.5 mW counted for each bank
     - 16.1 mW
     -
   * - DRC markers judged, router violations
     - 0, 0
     - 0
   * - Cells, cell area, core
     - 28,506 placed, 4,518.3 um2, 10,638.0 um2
     -

The setup and hold slack of every mode (func, shift, bist) at SS, TT and FF
is positive. Paths into and out of the banks, and the banks' power, rest on
the register file's typical-only view and are estimates. The deck ran on 36
of the die's 126 windows of 10 um. The bench reached the pipe through the
top's testbench. The mutants check passed with four survivors noted, in the
miss queue and the pipe's BIST.

The project's own checks of the same layout pass:

.. code-block:: text

   clock_density: fullest 10 um square at (9.45, 40.91) holds 8 of at most 8
   utilization: 53.04% against the target of 53.0% +- 1.5
   vt_share: SLVT 0.0% of 28506 cells, limit 35.0%

Recorded run and the pass
-------------------------

With the 56 inputs listed, a run with ``--record`` wrote the pipe's 22 main
figures to ``runs/signoff.csv`` and passed every check but ``record``, which
failed only because the pending row no longer covered anything. With the row
removed, the next whole run (7 minutes) ended in ``SIGNOFF PASS srr_pipe: 28
passed``. Its mutants caught 28 of 30 and 18 of 20, with the bench of the
fill run. The four survivors (two BIST timing mutants that change nothing on
fault-free memories, one miss-queue compare that only creates a duplicate
entry, one entry load of a free entry) are listed in the bench's records.
