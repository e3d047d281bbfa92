Pipe run 06: utilization of the routed pipe
===========================================

The specification sets the partition's utilization at 53%, counting
standard cells and macros over the core on the routed database without
fill, taps or decap. The first clean layout measured 51.25%.

.. code-block:: text

   utilization: 28575 cells of 4526.7 um2 and macros of 1123.6 um2 over a core of 11024.5 um2
   utilization: 51.25% against the target of 53.0% +- 1.5
   utilization: FAIL off the target

Cause
-----

The floorplan sizes the core from the scan netlist's cell area, grown by the
plan's first estimate of 15% for the clock tree and repair. The scan netlist
holds 4,103.3 um2 of cells, and the routed layout 4,526.7 um2, a growth of
10.3%. The core was thus 4% larger than the target needs.

Fix
---

The growth in ``flow/srr_pipe/config.tcl`` is now the measured 10%. The core
shrank from 133.0 x 82.9 um to 130.5 x 81.5 um, 1.6 times as wide as tall as
before, and the whole flow was run again.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um2)
     - Utilization
     - Setup, flow (ps)
     - Hold, flow (ps)
     - Setup, sign-off (ps)
     - Hold, sign-off (ps)
   * - Growth 15%
     - 11,024.5
     - 51.25%
     - +42.9
     - +8.1
     - +47.0
     - +8.0
   * - Growth 10%
     - 10,638.0
     - 53.04%
     - +32.6
     - +8.6
     - +34.7
     - +8.7

.. code-block:: text

   utilization: 28506 cells of 4518.3 um2 and macros of 1123.6 um2 over a core of 10638.0 um2
   utilization: 53.04% against the target of 53.0% +- 1.5
   vt_share: SLVT 0.0% of 28506 cells, limit 35.0%
   clock_density: fullest 10 um square at (9.45, 40.91) holds 8 of at most 8

The smaller core cost 10 ps of setup, which the slow corner still meets by
+34.7 ps at sign-off. The route closed with no violation and no global-route
overflow, and the ECO stage again had nothing to mend. The pipe uses RVT and
LVT cells only (88.1% and 11.9%), so its SLVT share is nil.
