Pipe run 05: timing on the routed wires
=======================================

The first clean route reported +65.3 ps setup and -14.6 ps hold after
extraction, with 21 hold misses at the fast corner, 18 of them into the
banks' address and data pins. The ECO stage then found no hold violation to
repair, and the final report, extracted afresh, repeated the route's
figures.

.. code-block:: text

   detailed route: srr_pipe
   router violations 0
   worst setup slack 65.29 ps
   worst hold slack -14.58 ps
   routed ECO: srr_pipe
   [INFO RSZ-0033] No hold violations found.

Cause
-----

The router's extraction checks the routed metal and keeps its result for a
parasitics file: the timer receives it only through ``write_spef`` and
``read_spef``. The stages after the route had timed the design with no wire
parasitics at all, which reads setup too good and hold too bad. Repair, which
works on its own estimates, saw no miss. In one session, an estimate made
before an extraction also stayed in force after it.

Fix
---

``read_routed_parasitics`` in ``flow/common/setup.tcl`` extracts with the
platform's rules, writes the parasitics file and reads it back. The route,
ECO and final stages and the timing views use it, and no stage mixes
estimates and extraction.

.. list-table::
   :header-rows: 1

   * - Reading
     - Setup (ps)
     - Hold (ps)
   * - Route stage, wires not annotated
     - +65.3
     - -14.6
   * - Route stage, extracted wires read back
     - +42.9
     - +8.1
   * - Sign-off, slack and electrical (``build/signoff/pipe.slack``)
     - +47.0
     - +8.0

The flow and sign-off now agree within 4 ps of setup and 0.1 ps of hold, and
all 54 slack items and 19 electrical items pass in func, shift and bist at
SS, TT and FF. With hold met at +8.1 ps (FF) and setup at +42.9 ps, the ECO
stage had nothing to mend and left the routed database unchanged. Paths that
touch the register file rest on its typical-only view and are estimates.
