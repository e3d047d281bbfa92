umber_srr 13: IR drop on the steady virus load
==============================================

The locked limits now take power and IR drop over the virus run's steady
window alone, from ``virus_start_ns`` to ``virus_end_ns``, which the virus
run prints at the first and last cycle in which every pipe delivers a quad
(2068.5 to 5068.5 ns, 3000 cycles, of a 5577.3 ns run). Slot programming,
the preload, the warm-up and the drain no longer dilute the power.

Before the fixes
----------------

Power and IR were run on the layouts of runs srr_pipe-08 and umber_srr-07
with the new window (``--only power,ir``). The pipe's power rose from
16.1 mW over the whole run to 21.6 mW over the window. The top's run took
each pipe at that 21.6 mW as a fixed figure, since a partial run of the pipe
does not feed the top.

After the fixes
---------------

The pipe's first whole run on the closure layout failed ``ir``:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 613 s
           fail drop/VDD: 0.62686 % (at most 0.5), 4.39 mV at clkbuf_memory2753 (85.05, 80.73)
           fail drop/VSS: 0.52157 % (at most 0.5), 3.65 mV at clkbuf_memory2753 (85.05, 81)

The drop was local: the rail stub between the last core M5 strap (x 82.57)
and the halo of bank 3 (x 86.16), 3.6 um fed along the M1 and M2 rails
alone, with the bank's clock buffer at its end. The core straps stand
2.3 um from the pins of the inner banks but up to 3.6 um from those of the
outer banks. The clock-path limit of run 11 also grew the pipe's tree from
about 250 to 292 buffers. Since run 09 the clock cells are fixed once
spread, so the buffer stayed where it was inserted, at the stub's end; in
the earlier layout legalization had moved it to (82.62, 81.27), under the
strap, where it read 1.67 mV. One more M5 strap
pair now stands 2.3 um from each outer bank's pin edge (commit b535726);
the same spot then read 2.44 mV. No other strap was changed: the top's drop
stayed within its share.

.. table:: Worst static drop at the virus power, windowed

   ==============  ====================================  ====================================
   Level, rail     Before (layouts of runs 07 and 08)    After (closure layouts)
   ==============  ====================================  ====================================
   pipe, VDD       2.10 mV, 0.30%, at (55.84, 80.19),    2.47 mV, 0.35%, at (85.40, 80.73),
                   memory clock buffer beside bank 1     hold buffer beside bank 3
   pipe, VSS       2.26 mV, 0.32%, at (56.67, 80.46),    2.50 mV, 0.36%, at (56.32, 81.00),
                   beside bank 1                         memory clock buffer beside bank 1
   top, VDD        6.27 mV, 0.90%, at (144.07, 44.96),   7.86 mV, 1.12%, at (76.14, 358.83),
                   over pipe 3 (its pins)                a register-tree leaf buffer in the
                                                         column beside pipe 0
   top, VSS        6.75 mV, 0.96%, at (144.07, 142.75),  6.84 mV, 0.98%, at (144.07, 142.75),
                   over pipe 2 (its pins)                over pipe 2 (its pins)
   ==============  ====================================  ====================================

The limits are 0.5% in a pipe and 1.9% in the top at the virus power. The
store memories' pins read 2.0 to 2.5 mV in the top, well below the pipes'
7.4 to 8.5 mV. Inside the pipe the hot spots lie at the top edge of the bank
channels, beside the banks, as the plan's risks expected; the merge
comparators (east side of the pipe) are not among them.

The drops add from the bumps to a pipe cell: at most 8.54 mV at a pipe's VSS
pins in the top plus 2.50 mV inside the pipe, 11.04 mV or 1.58% of 0.7 V at
the virus power, and 1.97% at 1.25 times the power, against the 3% of the
requirements. Power is 21.9 mW in each pipe and 111.6 mW for the block.

The maps ``runs/srr_pipe-ir-before.png``, ``runs/srr_pipe-ir.png``,
``runs/umber_srr-ir-before.png`` and ``runs/umber_srr-ir.png`` show both
rails of each level at 1.25 times the power, on one scale per level (5 mV
pipe, 20 mV top), drawn by ``scripts/ir_map.py``. The sign-off IR reports
one point per macro pin, so the maps fill each pipe and memory with the drop
at its pins. Power and IR rest on the memories' typical views and on the
plan's fixed memory power, and are estimates.
