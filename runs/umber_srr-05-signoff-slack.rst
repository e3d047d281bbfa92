umber_srr 05: sign-off of slack and electrical, flat timing and skew
====================================================================

The top was routed on the pipe's final views (its run 07, SIGNOFF PASS) and
judged by ``signoff run signoff/umber_srr.toml --only slack,electrical``
(``build/signoff/top.slack``), then by the project's flat timing, skew and
channel checks, which read the sign-off outputs of both levels.

Clock nets named like their buffers
-----------------------------------

The first sign-off passed with a clock trunk that looked far too fast: the
trunk buffer in the middle of the column drove 4.9 fF where its 190 um of
M7 alone carry about 26 fF, and flat timing found 94 drivers without
parasitics.

.. code-block:: text

   Warning 1652: build/signoff/top.slack/parasitics/SS.spef line 2068391, pin clock_trunk_1:60 not found.

Cause: each trunk net had the name of the buffer that drives it. The
parasitics file then gives a net and an instance one name, and the timer
takes the net's nodes for pins of the instance, so the trunk was timed
without its wires. Fix: the trunk's nets are named ``tclk_*`` and its
buffers ``clock_*``. Of the 94 drivers without parasitics that remain, none
has a load: 58 are unread input ports (``upd_data[127:89]``,
``apb_pwdata[31:13]``) and 36 are unused adder outputs in the pipes.

Results
-------

.. list-table:: Sign-off, worst of every mode
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - +48.2 (bist), +63.5 (func), +400.4 (shift)
     - +28.1
   * - TT
     - +179.4
     - +18.2
   * - FF
     - +242.1
     - +12.0

Electrical passed all 19 items. The flow's final report read +66.8 ps of
setup (func, slow) and +9.7 ps of hold (fast).

.. list-table:: Own checks on the sign-off outputs
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Verdict
   * - Flat timing, setup (ps)
     - +44.3
     -
     - pass
   * - Flat timing, hold (ps)
     - +28.1
     - +8.7
     - pass
   * - Skew across the hierarchy (ps, limit 100)
     - 124.7
     - 55.1
     - FAIL at SS
   * - Pipes' registers from the top's mean (ps, limit 50)
     - -3.6 to +2.0
     - +6.2 to +10.7
     - pass
   * - Channels (um, limit 12)
     - 11.880, 11.772, 11.772, 11.772
     -
     - pass

Each check was seen to fail on a bad input: flat timing on a setup
uncertainty of 600 ps (-525.7 ps), skew on a trunk and branch to
``u_pipe3`` ten times slower (its registers +512 ps from the mean), and the
channel check on a layout with a 16.5 um channel.

Open: skew at SS
----------------

All 26,076 pipe registers lie within 55 ps of each other and within 50 ps
of the top's mean, and so do 2,454 of the top's 2,582. The skew comes from
the top's own tree: 38 registers are over 50 ps early, the earliest
``u_slot_broadcast.g_pipe[3].data_held[6]`` at -58 ps, and 90 are over 50 ps
late, the latest ``u_residency_store.update_pending`` at +67 ps. The late
group sits on the tree that the builder ends 61 ps late on purpose to spare
hold buffers, which its own bound on skew prevented but which OpenROAD's
command does not offer. The early group drives its registers from clock gates
without a tree, whose registers the placed estimate put within 30 ps of the
mean, so no delay buffer was added behind their gates. The next run moves
the gates of both groups by measured arrival on the routed wires, as the
store banks are now hung.

Unchecked
---------

Only slack and electrical were run by sign-off. The whole run, with the ir
check and its map, DRC and LVS, waits for its turn on the machine. Paths
into the store banks and the register files rest on typical-only views and
are estimates.
