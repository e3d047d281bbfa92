Umber-SRR integration notes
===========================

Umber-SRR is delivered as one hardened block, ``umber_srr``, which holds four
copies of the hardened partition ``srr_pipe``, the residency store and the
APB registers. A GPU carries 48 copies, one for each shader cluster, and each
copy is placed whole. You connect it to four quad sources and sinks, the MMU,
an APB master, the test controller, two clocks and two resets, and you feed
its supply through bumps over its whole area. The ports, formats and rules are
in the interface specification, and the budgets are derived in the design
plan.

Each figure below names the run that it comes from. Run umber_srr-16 is the
closing run of release 1.1: both levels rebuilt from a clean checkout at
commit 0b2da28 and signed off whole, with the project's own checks. Run
umber_srr-14 is that of release 1.0 (commit 263b797); its figures of the
outline, pins, bumps and channels stand for 1.1, whose change kept them
(sign-off ``frozen``).

Release 1.1.1 gives the block's copies nothing new to take. It rebuilds
release 1.0 from the repository's own frozen sources and release 1.1 as an
engineering change on it, and its netlists, DEF, GDS and every hand-off view
are equal, file for file, to those of release 1.1's closing run (run
umber_srr-17). If you already hold the views of release 1.1, keep them.

Release 1.2 is a power and margin recovery on release 1.1's layouts (run
umber_srr-19, commit ca8d264). Its function, outline, pins, supplies and
clock trees are release 1.1's.

What release 1.2 changes for the 48 copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Views to take again: the GDS, both netlists (``umber_srr.v`` and
  ``umber_srr.pg.v``), the parasitics and the Liberty views at all three
  corners. The constraints are rewritten by the same scripts from the same
  files. The LEF abstracts are unchanged: ``make handoff`` compares them
  with release 1.1's and requires the outline and every pin to be equal,
  so a floorplan built on release 1.0 or 1.1 stands.
* Power: 111.55 mW over the virus window at the typical corner, against
  112.44 mW in release 1.1 and 111.65 mW in release 1.0. That is 0.89 mW
  less a copy than release 1.1, or 42.7 mW over the 48 copies, and 0.10 mW
  (4.8 mW over 48) less than release 1.0.
* Timing at the ports: the quad outputs leave later than in release 1.1
  (up to 66 ps more clock-to-output at the slow corner, 36 ps at the typical
  one), since the hold buffers at the output ports came out and their
  drivers went to regular Vt, and the hold requirement of the quad inputs
  fell by up to 37 ps. Both stay within the port budgets of the design
  plan, section Budgets, as sign-off of the top checks; time the chip with
  the new Liberty views.
* Test time, test results, STATUS and the pins are release 1.1's.


Outline and pins
----------------

The block is a rectangle with its origin at the south-west corner of the die.

.. table:: Outline

   =========  ===========================  ================
   Figure     Value                        Source
   =========  ===========================  ================
   Die        217.944 x 389.340 um         run umber_srr-14
   Die area   84,855 um2                   run umber_srr-14
   Core       213.624 x 385.020 um         run umber_srr-14
   Pipes      four of 132.624 x 83.700 um  run umber_srr-14
   =========  ===========================  ================

Every signal pin lies on the die edge, and none on the south edge. The quad
pins of each pipe stand beside that pipe, so each quad source and sink
belongs next to its own pipe.

.. table:: Pins

   =====  =====  ============================================================  =======================
   Side   Layer  Ports                                                         Span along the edge
   =====  =====  ============================================================  =======================
   west   M6     ``qin0_valid``, ``qin0_data`` (pipe 0, north)                 y 292.4 to 374.5 um
   west   M6     ``qin1_*``                                                    y 196.9 to 279.0 um
   west   M6     ``qin2_*``                                                    y 101.5 to 183.5 um
   west   M6     ``qin3_*`` (pipe 3, south)                                    y 6.0 to 88.0 um
   east   M4     ``qout0_valid``, ``qout0_data``                               y 292.4 to 353.8 um
   east   M4     ``qout1_*``                                                   y 196.9 to 258.3 um
   east   M4     ``qout2_*``                                                   y 101.4 to 162.9 um
   east   M4     ``qout3_*``                                                   y 6.0 to 67.4 um
   north  M5     ``upd_*``, ``apb_*``, ``tclk`` (x 48.3 um), ``pclk``,         x 0.8 to 77.7 um
                 ``trst_n``, ``prst_n``, ``test_mode``, ``scan_en``,
                 ``mbist_mode``, ``mbist_done``, ``mbist_fail``
   north  M5     ``scan_in``, ``scan_out``                                     x 20.1 to 208.9 um
   =====  =====  ============================================================  =======================

The spans come from the final layout of run umber_srr-14.


Supply and bumps
----------------

The block has no supply pins on its edge. It takes VDD and VSS from an array
of bumps over its whole die, and its sign-off assumed exactly this array,
each pad held at the ideal supply. The pads sit on the block's M9 straps,
which run north to south in VDD and VSS pairs at a 6 um pitch, 2.0 um wide,
so every 16 um pad covers at least two straps of its own rail.

.. table:: Bump pattern

   ==================  ==================================================  ================
   Item                Value                                               Source
   ==================  ==================================================  ================
   Array               5 columns by 8 rows at a 50 um pitch, centred       run umber_srr-14
   First bump          centre at (8.972, 19.670) um, VDD                   run umber_srr-14
   Rails               VDD where column + row is even, VSS where odd       run umber_srr-14
   Count               20 VDD, 20 VSS                                      run umber_srr-14
   Pad                 16 um square on the M9 straps of its rail           run umber_srr-14
   Supply              0.7 V                                               run umber_srr-14
   ==================  ==================================================  ================

The specification allows a static drop of 3% per rail at 1.25 times the power
of the virus run, counted from the bumps. The drop in your bumps, package and
chip grid comes on top of the block's own.

.. table:: Supply current and drop

   ======================================  ==================  ===================  =======================================
   Figure                                  Virus power         1.25 x virus power   Source
   ======================================  ==================  ===================  =======================================
   Current per rail                        160.6 mA            200.8 mA             run umber_srr-16
   Current per bump, mean                  8.03 mA             10.04 mA             run umber_srr-16
   Current at the busiest VDD bump         16.3 mA             20.4 mA              run umber_srr-16, estimate (below)
   Current at the busiest VSS bump         17.9 mA             22.4 mA              run umber_srr-16, estimate (below)
   Drop in the top, VDD / VSS              1.12% / 1.09%       1.40% / 1.37%        run umber_srr-16
   Drop in a pipe, VDD / VSS               0.34% / 0.29%       0.43% / 0.36%        run umber_srr-16
   Drop from bump to cell, worst rail      1.27%               1.59%                run umber_srr-16, estimate (below)
   ======================================  ==================  ===================  =======================================

The busiest bumps are the VDD bump at (159.2, 69.7) um, over pipe 3, and the
VSS bump at (159.2, 319.7) um, over pipe 0. The worst drop from bump to cell
is a pipe's VSS pins in the top (6.87 mV) and the pipe's own worst on that
rail (2.04 mV), added as if they lay under one another, which overstates
it. (Release 1.0's notes gave 1.97%, with the top's share scaled by 1.25
twice; counted once, 1.0's figures give 1.67%.) Their currents are estimates,
because ``scripts/bump_current.py`` gives each cell's current to the nearest
bump of its rail, with each pipe's current spread over its own cells, whereas
the grid shares the current between neighbouring bumps.


Routing over the block
----------------------

The block uses every metal layer over its whole area, so you route nothing of
your own across it and place no cell on it.

.. table:: Layers over the block

   ==========  =========================================================  ===========================
   Layer       Use in the block                                           What you may add
   ==========  =========================================================  ===========================
   M1 to M6    Cells, signals, the pipes' and memories' grids             Nothing
   M7          Signals and vertical supply straps at 10.8 um              Nothing
   M8          Horizontal supply straps, 2.0 um at 6 um                   Nothing
   M9          Vertical supply straps, 2.0 um at 6 um                     Nothing
   Pad         None                                                       The bumps of the array above
   ==========  =========================================================  ===========================


Clocks
------

``tclk`` and ``pclk`` are independent clocks, and ``pclk`` reaches only the
APB bridge. Each enters on the north edge and the block builds its own trees
behind it. The port budgets count from the mean clock arrival at the top's
own registers, so balance your tree with the block's ``tclk`` pin taken as a
sink of that insertion delay.

.. table:: Clock insertion delay, from the clock pin to the registers

   ==================================================  ===========  ===========  ===========  ================================
   Figure                                              SS           TT           FF           Source
   ==================================================  ===========  ===========  ===========  ================================
   ``tclk`` to the top's own registers, mean           463.7 ps     333.0 ps     259.1 ps     run umber_srr-14
   ``tclk`` to every register, mean                    470.9 ps     342.1 ps     269.1 ps     run umber_srr-14
   Pipes' registers, mean, from the top's mean         +7.1 to      +9.2 to      +10.2 to     run umber_srr-14
                                                       +9.6 ps      +11.0 ps     +11.6 ps
   ``tclk`` to every register, earliest                446.4 ps     321.5 ps     245.8 ps     run umber_srr-14
   ``tclk`` to every register, latest                  508.0 ps     364.4 ps     288.2 ps     run umber_srr-14
   Skew across the hierarchy (limit 100 ps)            61.6 ps      43.0 ps      42.4 ps      run umber_srr-14
   Slowest clock edge at a register (limit 100 ps)     58.0 ps      39.5 ps      29.8 ps      run umber_srr-14
   Slowest edge at any clock-tree pin (limit 100 ps)   78.5 ps      Not read     60.1 ps      run umber_srr-14
   ``pclk`` to the bridge's registers, mean            104.8 ps     77.1 ps      61.3 ps      run umber_srr-14
   ==================================================  ===========  ===========  ===========  ================================

The figures are the flat design of both levels with their sign-off
parasitics, each arrival taken midway between its early and late reading, as
measured by ``scripts/clock_insertion.tcl``. Every mode's constraints limit
the transition on clock paths to 100 ps. The slowest edge at a register lies
at the clock pin of a pipe's register file, and the slowest at any pin of the
trees at the input of a register-tree buffer of the top, as read by
``scripts/check_clock_slew.tcl`` in every mode at SS and FF. The block was timed with each clock
driven by a ``BUFx4_ASAP7_75t_R`` at its pin, so deliver an edge no slower
than that buffer gives.


Port budgets
------------

Input and output delays count from the mean arrival of ``tclk`` at the top's
own registers (section Clocks), and every minimum delay is zero. The block was
built with each input driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded
with 5 fF. In shift mode ``tclk`` has a 10 ns period.

.. table:: Port budgets

   ===========================================  ======================  ======================
   Ports                                        func and bist           shift
   ===========================================  ======================  ======================
   ``qin{p}_valid``, ``qin{p}_data``            400 ps input delay      4 ns input delay
   ``upd_valid``, ``upd_data``                  550 ps input delay      4 ns input delay
   ``upd_ready``                                500 ps output delay     5 ns output delay
   ``qout{p}_valid``, ``qout{p}_data``          500 ps output delay     5 ns output delay
   ``mbist_done``, ``mbist_fail``               500 ps output delay     5 ns output delay
   ``scan_in``, ``scan_out``                    Not timed, static       4 ns in, 5 ns out
   ``apb_*``                                    4 ns each way on pclk   4 ns each way
   ``trst_n``, ``prst_n``                       Asynchronous            4 ns input delay
   ``test_mode``, ``mbist_mode``                Static                  Static
   ``scan_en``                                  Static low              Static high
   ===========================================  ======================  ======================

The quad budgets leave room outside the block for a register and a short
wire, not for logic, because the latency limit leaves the block no cycle to
add a register of its own. Drive ``qin{p}_*`` from a register beside the west
edge and take ``qout{p}_*`` into a register beside the east edge.


Start-up and resets
-------------------

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers inside the block.

#. Hold ``trst_n`` and ``prst_n`` low with both clocks running, and set
   ``test_mode`` and ``mbist_mode`` for the mode you want.
#. Keep both resets low for at least their minimum length (table below).
#. Release both resets, in either order.
#. Wait for ``upd_ready`` to rise, or for a read of STATUS to succeed.
#. Write the slot registers, then start updates and quads.

.. table:: Resets

   ==========  ===============================  ==============  =====================================================
   Reset       Clears                           Minimum length  After release
   ==========  ===============================  ==============  =====================================================
   ``trst_n``  The whole block                  30 ns           ``upd_ready`` rises 260 tclk edges later (258 in test mode)
   ``prst_n``  Both halves of the APB bridge    30 ns           The bridge takes a transfer whose setup phase is sampled from the 3rd pclk edge
   ==========  ===============================  ==============  =====================================================

A reset of ``prst_n`` alone affects only APB, and you can use it to recover
the bus without stopping quads. The interface specification, section Reset,
gives the ports' behaviour during reset and the sweep.


Modes
-----

.. table:: Modes

   =====  =============  ===========  ==============  ==========
   Mode   ``test_mode``  ``scan_en``  ``mbist_mode``  ``tclk``
   =====  =============  ===========  ==============  ==========
   func   0              0            0               1.0 GHz
   shift  1              1            0               100 MHz
   bist   0              0            1               1.0 GHz
   =====  =============  ===========  ==============  ==========

``test_mode`` and ``mbist_mode`` are static. Change them only while both
resets are asserted, and tie them low in a system without test. ``pclk`` runs
at 100 MHz in every mode.


Quads, updates and registers
----------------------------

Each quad source may send one quad a cycle. After a trilinear quad it must
leave the next cycle empty, or the quad in it is dropped and counted. The sink
must take a beat in each cycle in which ``qout{p}_valid`` is high, because
the output has no back pressure. Every first beat leaves exactly 12 cycles
after its quad, so a sink can match beats to quads by time. A source waits
for ``upd_ready`` after reset and sends quads for a texture only after its
slot register has been written.

The MMU writes the residency store over the update port at the rate that
``upd_ready`` allows. Its duties are in the interface specification, section
The MMU. Software writes the slot registers over APB and can read and clear
the drop counters. A transfer that the block refuses ends with
``apb_pslverr`` and should be treated as not done.


Scan
----

To shift, set ``test_mode`` and ``scan_en`` to 1 and run ``tclk`` at 100 MHz.
The block has 144 chains, each from ``scan_in[i]`` to ``scan_out[i]``, and all
of them shift on ``tclk``. A chain marked inverting delivers at
``scan_out`` the complement of each bit that it took in. The stitched netlist
gives the order of the flops in each chain.

.. table:: Scan chains

   ===================  =======================================  =========  ==========  ===================
   Bits                 Flops                                    Length     Inverting   Source
   ===================  =======================================  =========  ==========  ===================
   [32p+30:32p]         Pipe p, chains 0 to 30                   204        no          run umber_srr-14
   [32p+31]             Pipe p, chain 31                         191        yes         run umber_srr-14
   [141:128]            Top's tclk flops                         172        no          run umber_srr-14
   [142]                Top's tclk flops                         164        no          run umber_srr-14
   [143]                APB bridge's pclk flops                  31         yes         run umber_srr-14
   ===================  =======================================  =========  ==========  ===================

The lengths and inversions were traced by ``scripts/scan_chains.tcl`` through
the final netlists of both levels. Twelve flops are on no chain: the two
flops of each of the three reset synchronizers and of the bridge's three
handshake synchronizers. Only the shift is timed. A capture cycle, with
``test_mode`` at 1 and ``scan_en`` at 0, is no mode of the block's
constraints.


Memory BIST
-----------

#. Assert both resets, set ``mbist_mode`` to 1 with ``test_mode`` at 0, and
   run ``tclk`` at 1.0 GHz.
#. Release the resets. The five engines start by themselves and run March C-
   and the column backgrounds on all 20 SRAMs.
#. Wait for ``mbist_done``, then read ``mbist_fail``. STATUS tells which
   engine failed.
#. Assert both resets and clear ``mbist_mode`` to return to functional mode.

.. table:: BIST result pins

   ===============  ====================================================  ======================================
   Pin              Meaning                                               Time after ``trst_n`` is released
   ===============  ====================================================  ======================================
   ``mbist_done``   All five engines have finished, held until reset      11,528 cycles (run umber_srr-15)    
   ``mbist_fail``   An engine found a fault, valid with ``mbist_done``    With ``mbist_done``
   ===============  ====================================================  ======================================

The interface specification bounds ``mbist_done`` at 11,520 to 11,660
cycles. Release 1.0 took 2,568 cycles (run umber_srr-14), so a test program
that waits a fixed time must wait about 11.6 us at 1.0 GHz instead of 2.6 us.
STATUS, the pins and their meaning are unchanged. The block takes no quads
or updates in bist mode.

What release 1.1 changes for the 48 copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Test time: ``mbist_done`` rises 11,528 cycles after ``trst_n`` is
  released, against 2,568 in release 1.0. A test program that waits a fixed
  time waits about 11.6 us at 1.0 GHz.
* Test result: STATUS and ``mbist_fail`` mean what they meant; they now also
  report a coupling fault between neighbouring words of a pipe bank, the
  decoder fault that joins them, and a coupling fault inside a word.
* Views to take again: the GDS, both netlists, the parasitics, the Liberty
  views at all three corners and the constraints of both levels. The LEF
  abstracts are unchanged: ``make handoff`` compares them with release
  1.0's and requires the outline and every pin to be equal. The Liberty
  figures that moved are the clock-to-output and setup arcs of the pins
  that the engines and their repair touch, and the leakage (run
  umber_srr-16 lists them).
* Placement, pins, supplies and bumps do not change, so a floorplan built on
  release 1.0 stands.


Power
-----

.. table:: Power at the typical corner

   ======  ===============  =========================================================  ================
   Mode    Workload         Power                                                      Source
   ======  ===============  =========================================================  ================
   func    Virus run        111.5 mW, of which 21.9 mW in each pipe, 16.5 mW in the    run umber_srr-19
                            store memories and 7.5 mW in the top's own cells
   func    Typical load     Not measured
   shift   Not measured
   bist    Not measured
   ======  ===============  =========================================================  ================

The virus run sends every pipe one quad a cycle. Its figure covers the
steady window from 2068.5 to 5068.5 ns (3000 cycles), without slot
programming, preload, warm-up and drain, and the currents and drops of
section Supply and bumps rest on it.


Estimates
---------

The SRAM views are abstract and have a typical corner alone, so these figures
are estimates:

* all power, with 1.5 mW counted for each register file and 4 mW for each
  store memory in place of their own internal power,
* the supply currents and IR drops that follow from that power, and the
  currents at single bumps,
* the timing of paths into and out of the register files and the store
  memories.


Hand-off views
--------------

``make handoff`` builds the views of both levels from a clean checkout into
``build/recover/handoff/LEVEL/``, with a generated ``MANIFEST.txt`` that
lists each file with its generator, corner and mode. These are the views of
release 1.2, which ship. The same target builds release 1.1's views in
``build/mbist/handoff/LEVEL/`` and release 1.0's in ``build/handoff/LEVEL/``,
compares the shipped views with both, and checks both earlier sets against
the checksums of the released views in ``runs/release-handoff.sha256``. Place ``umber_srr`` with its own
views; the pipe's views are those that the top was timed with.

.. table:: Hand-off views of each level

   ======================  ======================================================================
   File                    Content
   ======================  ======================================================================
   ``LEVEL.gds``           Layout; the top's holds its four pipes, and the memories are empty cells
   ``LEVEL.lef``           Abstract with pins, obstructions and supply pins (pipe on M6, top on M9
                           under the bump pads)
   ``LEVEL.CORNER.lib``    Timing, insertion delay, pin loads and power at slow, typical and fast
   ``LEVEL.v``             Netlist with the scan chains stitched
   ``LEVEL.pg.v``          The same with supply connections, for LVS at the chip
   ``LEVEL.spef``          Parasitics of the final layout; the kit has one set of extraction rules,
                           so one file serves every corner
   ``LEVEL.MODE.CORNER``   Constraints of the modes func, shift and bist that the views were timed
   ``.sdc``                with
   ======================  ======================================================================

Two checks run with the views: the slack at every pipe pin, flat against
the pipe's Liberty view, within 5 ps at each corner, and every abstract pin a
netlist port and the reverse. The Liberty views rest on the memories'
typical models and are estimates.


1.2 GHz grade
-------------

The 1.2 GHz grade (release 1.3) is release 1.2's design in new layouts of
both levels, with ``tclk`` at 833 ps in func and bist. In shift ``tclk``
keeps its 10 ns period, and ``pclk`` runs at 100 MHz in every mode. The
outline, pins and pin order of both levels are release 1.2's, and the
grade's sign-off checks them against release 1.2's layouts. The port
budgets of section Port budgets are unchanged in ps, so the time that they
leave outside the block is the same at both grades. The logic is release
1.2's, so ``mbist_done`` rises after the same number of cycles, and a test
program that waits a fixed time waits about 9.7 us at 1.2 GHz (the 11,660
cycles that the interface specification allows).

``make grade-1g2-handoff`` builds the grade's views of both levels in
``build/1g2/handoff/LEVEL/`` with the scripts of the shipped views, on the
grade's layouts and its constraints of func and bist. It runs the checks of
section Hand-off views and compares each abstract with release 1.2's.

.. table:: Views of each level between release 1.2 and the grade

   ======================  ==================================================================
   File                    What you do when you change grade
   ======================  ==================================================================
   ``LEVEL.v``,            Take the grade's, whose cells, repair and scan chains are its own
   ``LEVEL.pg.v``
   ``LEVEL.spef``          Take the grade's
   ``LEVEL.CORNER.lib``    Take the grade's at all three corners
   ``LEVEL.MODE.CORNER``   Take the grade's, with func and bist at 833 ps and every mode
   ``.sdc``                timed on the grade's layout
   ``LEVEL.lef``           Keep release 1.2's
   ``LEVEL.gds``           Keep the slot, where the grade's layout stands with release 1.2's
                           outline and pins
   ======================  ==================================================================

The grade's abstracts have release 1.2's outline and pins (1,086 at the
pipe, 3,998 at the top). They are not equal byte for byte, because they
also block the two super-low Vt implant layers, ``SLVTN`` and ``SLVTP``,
over the whole die, since the grade uses those cells. Nothing of the chip
is placed over the block, so a floorplan built on release 1.2's abstract
stands.

.. table:: Pipe view against flat timing, largest slack difference at a pipe pin (bound 5 ps)

   =======  ===================  =========================
   Corner   Grade, setup / hold  Release 1.2, setup / hold
   =======  ===================  =========================
   slow     1.98 / 1.50 ps       1.87 / 1.31 ps
   typical  1.60 / 1.17 ps       1.39 / 1.08 ps
   fast     1.21 / 0.86 ps       1.11 / 0.92 ps
   =======  ===================  =========================

The grade's figures are from ``make grade-1g2-handoff`` in run
umber_srr-24 and release 1.2's from its own tables of run umber_srr-19.

.. table:: Power over the virus window at the typical corner

   ===================  ============  ============  =========================================
   Figure               Grade         Release 1.2   Source of the grade's figure
   ===================  ============  ============  =========================================
   One pipe             26.96 mW      21.89 mW      The grade's sign-off of ``srr_pipe_1g2``
   One copy             136.19 mW     111.55 mW     The grade's sign-off of ``umber_srr_1g2``
   48 copies            6,537.1 mW    5,354.4 mW    Forty-eight times one copy
   ===================  ============  ============  =========================================

The grade takes 24.64 mW more a copy, or 1,182.7 mW more over the 48
copies. Sign-off and the grade's Liberty views count 1.8 mW for each
register file and 4.8 mW for each store memory, the design plan's figures
at 1.2 times the access rate. Both sign-off runs passed their power check.
Both grade configurations are signed off with the release bars (run
umber_srr-24).

The clock insertion delays, supply currents, drops and scan chain lengths
of the sections above were measured on releases 1.0 to 1.2, not on the
grade.
