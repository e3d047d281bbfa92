umber_srr 07: whole sign-off of the top
=======================================

The first whole run of the top (after run 05) failed eight checks:
``structure`` (58 unread inputs), ``crossings`` (161 unlisted crossings and
the raw trst_n at 1,174 registers), ``constrained`` (no bound on the pclk scan
chain's input), ``clocks`` (skew and slew, fixed in run 06), ``lvs`` and
``drc`` (28,032 shapes of the top's grid missing from the GDS, and as many V6
markers), ``levels`` and ``record``.

Causes and fixes:

- The unread inputs are APB write data above bit 12 and update bits 127:89,
  which the specification leaves unused. They are listed with that reason.
- Synthesis built the reset synchronizer's test bypass mux with a consensus
  term, so trst_n kept a structural path around the flops in functional
  mode. The bypass is now an OR of the second flop with test_mode and the raw
  reset (commit e58aacb), the same function.
- The scan paths and the held read data to ``apb_prdata`` are listed as
  crossings, and the pclk chain's scan input keeps a bound of one pclk period.
- The pipe and the top each define a via ``VIA45_1_2_58_58`` of another shape,
  and the GDS merge let the pipe's replace the top's. A block's via cells now
  carry its name (commit 6f5c0b0), which cleared ``lvs``.

The second whole run (``--record``, 12.5 minutes) passed 28 checks and
failed one:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 62 s
   PASS  slack        66 of 66 items passed, 254 s
   PASS  clocks       21 of 21 items passed, 511 s
   PASS  lvs          7 of 7 items passed, 396 s
   PASS  ir           2 of 2 items passed, 694 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  drc          3 of 4 items passed, 741 s
           fail rule/V6.S.1-2-3: 28661 of 'Min. spacing between V6 : 45nm' at (25.43, 194.67) in umber_srr ...
   SIGNOFF FAIL umber_srr (not signed off): 28 passed; failed: drc

The V6 markers lie in the via stacks from the M2 rails to the M7 straps of
the top's own grid, in the column, where the connection has no cut pitch;
the landing of M7 on the pipes and the store banks has one of 0.078 um and no
marker. The fix is the same cut pitch on that connection and a rebuild of
the top from its floorplan, which was not run in this session. The row
stands in ``signoff/pending``.

.. table:: Main figures of the second run

   ======================================  ===============================
   Figure                                  Value
   ======================================  ===============================
   Setup slack, worst mode at SS           +37.1 ps (bist)
   Hold slack, worst at FF                 +12.5 ps
   Skew across the hierarchy, SS / FF      63.6 / 43.4 ps (own script)
   Static IR drop, VDD / VSS               0.67% / 0.72% (limit 1.9%)
   Power on the virus run                  86.3 mW (each pipe 16.1 mW)
   Top's own cells at synthesis            7,360
   Mutants caught                          26 of 30, 16 of 20 in control
   ======================================  ===============================

The IR drop adds to the pipe's 0.29%, so the virus run drops at most 1.01%,
and 1.26% at 1.25 times its power, within the 3% of the requirements. The grid
was not changed for IR, so the maps in ``runs/srr_pipe-ir.png`` and
``runs/umber_srr-ir.png`` are the only ones. Power and IR figures rest on the
typical-only SRAM views and are estimates.

A first try at the fix
----------------------

After the run, the connection from the M2 rails to the M7 straps took a cut
pitch of 0.078 um and the top was rebuilt from its floorplan (2 minutes).
``signoff run --only drc`` on that layout found no V6 marker and nothing else
outside the stock rules. The same rebuild, however, left five 10 um squares
with nine clock buffers or inverters against the limit of eight
(``check_clock_density``: fullest square at (33.05, 198.59) um, among the
slot-broadcast and register-tree leaf buffers), so the change was not kept.
The next run takes the cut pitch together with a look at the clock-cell
spreading step that the top and the pipe share.
