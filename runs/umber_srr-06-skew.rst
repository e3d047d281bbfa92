umber_srr 06: clock skew across the hierarchy
=============================================

Run 05 left the skew across the hierarchy at 124.7 ps at SS, over the
specification's 100 ps. The pipes' registers lay within a few ps of the top's
mean, so the spread came from the top's own tree. Sign-off's clocks check,
run for the first time with the whole run of run 05, also failed on it: a port
register 66.9 ps from the mean (limit 50 ps) and clock pins with a 151 ps edge
at TT (limit 60 ps).

.. code-block:: text

   flat: SS skew 124.7 ps over 28658 registers, from u_slot_broadcast.g_pipe[3].data_held[6]$_SDFF_PP0_/CLK (418.4 ps) to u_residency_store.update_pending$_SDFF_PP0_/CLK (543.1 ps)
   flat: SS top 38 registers over 50 ps early, 90 over 50 ps late
   port_skew/func/SS/tclk fail 0.066902 ns (at most 0.05), u_residency_store.update_pending$_SDFF_PP0_/CLK at 0.5431, mean 0.4762
   slew/func/TT fail 151.35 ps (at most 60), u_slot_broadcast.g_pipe[2].data_held[12]$_SDFF_PP0_/CLK; 149 of 2615 pins over

Cause
-----

The arrivals were read from sign-off's parasitics of run 05, register by
register, with the clock path of each, and the clock stage was run again on
copies of its placement to try each cause alone.

Early registers. The 38 registers behind the slot broadcast gates of pipes 2
and 3 (-57 ps) and the 19 of pipe 0 and pipe 1 (-25 and -21 ps) sat on gates
that drive their registers without a tree. Placement had put these gates
beside their enable logic in the column, up to 190 um from their registers in
the channel above the pipe. Each gate was still an ICGx1 when the register
tree was built, with an edge of 416 ps at its registers, so the tree hung it
near its root to make up for that delay. The gate was then sized up to ICGx8
and its registers came early. The placed estimate also priced the 190 um of
bare wire 74 ps above the routed one, so the stage saw those registers 17 ps
late where the routed layout had them 57 ps early, and added no delay behind
them.

Late registers. The 90 late registers, up to +67 ps, all lay behind one upper
net of the register tree, on which the stage had hung store banks 0 and 1
directly. The two clock pins put 50 fF and about 180 um of wire on that net.
On the placed database of run 05, freeing the two pins moved
``update_pending`` from 570.4 to 512.7 ps and the fill router's read gate from
508.1 to 456.7 ps. The choice of net looked at the bank's own arrival only.
The tree builder had also spent skew on slack in the register tree, since the
top's stage gave it no bound: with the bound alone the register tree kept its
66.6 ps of skew, with the gates moved and the banks buffered (below) but no
bound it fell to 32.0 ps, and with all of it to 22.7 ps.

Fix
---

``flow/umber_srr/clock.tcl``:

* A gate drives its registers alone only when they are 32 or fewer and lie
  within 20 um. Such a gate is placed in the middle of its registers before
  any tree is built, so its net is short and the register tree carries the
  clock to it. Five gates whose registers are spread (on the placement of run
  05, the two carry gates and three fill request gates) now get a tree of
  their own.
* Both tree calls take the router's bound on skew from the hook file, the
  pipe's 30 ps, as ``flow/srr_pipe/clock.tcl`` does. Without the hook file the
  script runs with no extra options.
* The gates are sized after the first register tree as before, and the
  register tree is built again whenever one was sized.
* Each store bank gets a BUFx8 of its own at its clock pin, and the buffer's
  input takes the tree net that brings the bank nearest the mean.
* With the gates moved, the clock cell spreading never ended. The common
  ``clock_spot_free`` tries no square whose west or south edge runs through
  the cell being moved, so one buffer was moved along the edge of a square
  of ten, over 44,000 times in 90 s. The top's script now defines the
  procedure with those squares included. ``flow/common/clock_cells.tcl`` is
  unchanged, since the pipe's stages read it.

The top was rebuilt with ``make final-umber_srr gds-umber_srr``. The commits
that changed ``reset_sync`` and the top's constraints had landed since run 05,
so synthesis, floorplan and placement of the top were redone too. The pipe was
not rebuilt. Sign-off ran as ``signoff run signoff/umber_srr.toml --only
slack,electrical,clocks`` into ``build/signoff/top.skew``, and the project's
checks as ``make hier-skew flat-timing FLAT_TOP=build/signoff/top.skew``,
``make check-channels`` and ``make check-clock-density-umber_srr``.

.. code-block:: text

   clock: register tree on 15 nets, 72 clock gates drive their registers alone
   [INFO CTS-0901]  Latency 271.9 - 306.8 ps, skew 35.0 ps, largest slew at a register 59.6 ps, wire 8162 um
   clock: u_residency_store.g_way\[3\].u_bank.u_ram/clk on clknet_6_0__f_tclk_registers, +44.9 ps from the mean
   flat: SS skew 63.6 ps over 28658 registers, from u_slot_broadcast.g_pipe[3].data_held[11]$_SDFF_PP0_/CLK (432.4 ps) to u_residency_store.g_way[3].u_bank.u_ram/clk (496.0 ps)
   flat: FF skew 43.4 ps over 28658 registers, from u_slot_broadcast.g_pipe[3].data_held[11]$_SDFF_PP0_/CLK (238.2 ps) to u_residency_store.g_way[3].u_bank.u_ram/clk (281.6 ps)
   PASS  clocks       21 of 21 items passed, 372 s

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - This run
   * - Skew across the hierarchy, SS / FF (ps, limit 100)
     - 124.7 / 55.1
     - 63.6 / 43.4
   * - Top's registers from the top's mean, SS (ps)
     - -57.8 to +66.9
     - -23.5 to +40.1
   * - Top's registers over 50 ps from the mean, SS
     - 38 early, 90 late
     - none
   * - Pipes' registers from the top's mean, SS / FF (ps, limit 50)
     - -3.6 to +2.0 / +6.2 to +10.7
     - -10.7 to -6.0 / +0.4 to +3.7
   * - Sign-off clock skew (ps)
     - 124.7
     - 43.7
   * - Port register skew, worst at SS (ps, limit 50)
     - 66.9, fail
     - 8.1
   * - Clock pin slew at TT (ps, limit 60)
     - 151.4, 149 pins over
     - 37.4
   * - Setup at SS, func / shift / bist (ps)
     - +63.5 / +400.4 / +48.2
     - +37.6 / +560.8 / +37.1
   * - Setup at TT, func / shift / bist (ps)
     - +179.4 / +594.0 / +180.6
     - +160.8 / +703.2 / +160.7
   * - Setup at FF, func / shift / bist (ps)
     - +242.1 / +699.6 / +242.2
     - +224.8 / +780.4 / +225.9
   * - Hold at SS / TT / FF, every mode (ps)
     - +28.1 / +18.2 / +12.0
     - +34.3 / +24.9 / +12.5
   * - Electrical
     - 19 of 19
     - 19 of 19
   * - Flat timing: setup SS, hold SS / FF (ps)
     - +44.3, +28.1 / +8.7
     - +44.3, +29.1 / +8.7
   * - Hold buffers: all, to qout ports, to pipe qin pins, to the store
     - 3,221: 157, 856, 1,167
     - 3,798: 1,710, 609, 720
   * - Clock buffers and inverters, fullest 10 um square (limit 8)
     - 196, 8
     - 239, 8
   * - Channels (um, limit 12)
     - 11.880, 11.772, 11.772, 11.772
     - 11.880, 11.772, 11.772, 11.772

The worst setup path is now ``upd_valid`` to the enable of the update gate
(+37.1 ps at SS), whose tree makes the gate's clock pin early. The hold
buffers were counted by tracing each ``hold*`` buffer forward through buffers
to the pin or port that it feeds.

Open and unchecked
------------------

* Store bank 3 is the latest register of the top (+40.1 ps at SS). No tree
  net lies within 100 um of its clock pin, and the nearest one, 95 um away,
  brings it 45 ps late in the placed estimate. It lies 3.5 ps past the latest
  pipe register, so it adds 3.5 ps to the skew.
* The routed ECO added 1,589 hold buffers, 1,553 more than before on the
  ``qout`` ports. The flow's functional fast scene reads the worst ``qout``
  output hold at 48.5 ps after the ECO, while sign-off reads 76.8 ps on the
  same layout, so the ECO's 5 ps margin buffers ports that sign-off passes by
  far. The pipes also moved about 6 ps earlier against the top's mean at FF.
  That difference between the flow and sign-off was not pursued here.
* The common ``clock_spot_free`` that the pipe uses has the same fault. The
  pipe's stages were not rebuilt.
* Only slack, electrical and clocks were run by sign-off. The flat checks
  were not run again on their bad inputs.
