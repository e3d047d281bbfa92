umber_srr 02: floorplan, pins and supply grid against the plan
==============================================================

The placed top of run 01 was held against the plan, section Floorplan, and
four points differed from it.

.. code-block:: text

   floorplan: core 211.572 x 391.770 um, 1.85 times as tall as wide
   floorplan: u_pipe0 at 77.760 287.280
   [INFO PPL-0067] Restrict pins [ apb_paddr[0] ... ] to region 0.00u-215.89u at the TOP edge.

Cause
-----

A 12 um strip ran along the whole north edge above the channel of
``u_pipe0``, so the space above the northern pipe was 24.3 um, twice the
channel of the plan. The update, APB, clock, reset and test pins could
stand anywhere on the north edge, above the pipes as well as above the
column whose north end holds their logic. The quad pins took any M4 track
of the west and east edges beside their pipe, so the 231 inputs of each pipe
had to climb from M4 in the 2.16 um margin west of the store bank, whose
obstruction covers M1 to M4. ``tclk`` had no fixed place above the trunk.
The grid had M8 and M9 straps of 1.6 um at a pitch of 21.6 um, so a 16 um
pad covered at most one strap of its rail, and no bumps were given to
sign-off at all.

Fix
---

* ``floorplan.tcl`` puts ``u_pipe0`` one channel below the core's north
  edge and rounds every pipe up onto its 0.432 um grid, so no channel grows
  past 12 um. The APB, update and memory test logic sits at the north end
  of the column, below its pins.
* ``pins.tcl`` puts each quad input pin on M6 at the height of the pipe pin
  that it feeds, so the quads cross the store bank on M6, and each output
  pin on the pipe's own M4 track, so the 640-bit buses run straight through
  the 5 um strip of port buffers. The update, APB, pclk, reset, test and
  memory test pins are held to the column's part of the north edge, and
  ``tclk`` stands on M5 above the trunk at the middle of the column's logic.
* ``power.tcl`` widens the M8 and M9 straps to 2.0 um at a pitch of 6 um,
  since both layers carry supply alone, so every pad covers at least two
  straps of its rail.
* ``scripts/bumps.tcl`` (``make bumps``) writes the bumps as one array at a
  50 um pitch centred on the die, VDD and VSS in a checkerboard, each 16 um
  pad fed at the M9 straps of its rail beneath it, into
  ``signoff/umber_srr.bumps.toml``, which the configuration includes.

The pipe's final views (132.624 x 83.7 um, its run 07) then set the
sizes below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - This run
   * - Core (um)
     - 211.572 x 391.770
     - 213.624 x 385.020
   * - Die (um)
     - 215.892 x 396.090
     - 217.944 x 389.340
   * - Space above ``u_pipe0`` (um)
     - 24.3
     - 11.880
   * - Channels above ``u_pipe1`` to ``u_pipe3`` (um)
     - 11.826
     - 11.772
   * - East strip (um)
     - 5.4
     - 5.4
   * - M8 and M9 straps
     - 1.6 um at 21.6 um
     - 2.0 um at 6.0 um
   * - Bumps
     - none
     - 5 x 8, 20 VDD and 20 VSS, 312 feed points

``make check-channels`` measures the channels on the final layout, and
``make check-channels-case`` shows it failing a layout with a 16.5 um
channel (``tests/cases/top_channels/wide_channel.def``).

Unchecked
---------

The bump array has not been judged by sign-off's ir check yet, which needs a
whole run.
