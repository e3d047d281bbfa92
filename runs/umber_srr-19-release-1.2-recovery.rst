umber_srr 19: release 1.2, power and margin recovery on release 1.1's layouts
=============================================================================

Release 1.1's memory test change cost logic that it did not need to touch.
The top's hold repair padded 1,325 endpoints off the change, 1,206 of them
output ports that the pipes drive. The pipe's setup slack at SS fell from
+59.2 to +39.9 ps, and power on the virus window rose from 21.89 to
22.00 mW in the pipe and from 111.65 to 112.44 mW for the whole block.
Release 1.2 is the ECO ``recover`` (``eco/recover/``) on the change's routed
databases. It takes out the repair buffers that sign-off does not need,
takes the engine's loads off the pipe's late functional nets, and moves
low-Vt cells to regular Vt where setup has slack to spare. The function,
outline, pins and clock trees stay as release 1.1 has them, which sign-off's
``frozen`` check holds with ``logic`` and ``clock_tree`` among its keeps.

The causes
----------

``make recover-causes`` (``eco/recover/causes/``) reads the layouts and
sign-off runs of releases 1.0 and 1.1 and rebuilds nothing.

The top's hold padding. The 1,325 endpoints off the change were timed at
FF in every mode in three states: release 1.0 at sign-off (state a), the
change stage just before its first hold repair, reproduced with the stage's
own script, start database, patch, threads, estimated parasitics, corners
and views (state b), and release 1.1 at sign-off with the buffers in (state
c). The reproduction matches the stage: its 38 repair lines equal the stage
log's, and its hold repair inserts the same 1,334 buffers.

.. table:: Hold slack of the 1,325 endpoints at FF (func, shift, bist)

   =====================================  =============  ==============  =====================  ==========================
   State                                  Under 5 ps     Under 10 ps     Worst, ps              Quad output bits, func
   =====================================  =============  ==============  =====================  ==========================
   a, release 1.0 at sign-off             0, 0, 0        0, 0, 0         12.61, 12.61, 12.61    78.9 to 86.2 ps
   a in the router                        0, 0, 0        0, 0, 0         12.61, 12.61, 12.61    49.7 to 57.1 ps
   b, the stage before its hold repair    0, 0, 0        0, 0, 0         10.88, 10.88, 10.88    45.1 to 52.7 ps
   c, release 1.1 at sign-off             0, 0, 0        0, 0, 0         25.12, 25.12, 25.12    89.9 to 98.0 ps
   =====================================  =============  ==============  =====================  ==========================

No endpoint was under the stage's 5 ps margin or the frozen flow's 10 ps in
any state. The stage's hold repair found no violation and then padded 1,413
endpoints that met hold narrowly, which is the router's own padding above
any margin. Estimated parasitics, the corners loaded together and the
changed pipe views put no endpoint under a margin. The ports looked
narrower to the router than to sign-off because the port budgets count from
a reference register near the mean clock arrival, and the router picks one
37.1 ps later at FF than sign-off does (``u_fill_router...resident_held[18]``
at 277.6 ps against ``u_slot_broadcast...data_held[10]`` at 240.5 ps).

The pipe's setup loss. The eight worst paths of 1.1 run from two bank read
registers to ``u_tag_compare.level``. The change hung a new engine pin on
each register's output directly, where release 1.0 had an old engine gate:

.. code-block:: text

   pipe_setup: slack 1.0 slack 1.1  load 1.0 load 1.1  delay 1.0 delay 1.1  startpoint -> endpoint
   pipe_setup:    78.162    39.947     2.734    6.114    103.061   129.026  g_bank[0].u_bank.rd_word[52]$_DFFE_PP_/QN -> u_tag_compare.level[4]$_DFF_P_/D
   pipe_setup:    82.552    51.337     2.703    4.610    103.549   118.815  g_bank[1].u_bank.rd_word[58]$_DFFE_PP_/QN -> u_tag_compare.level[1]$_DFF_P_/D

At SS 10 endpoints of 1.1 were under +59.2 ps, all with an engine load on
the path, against one in 1.0 with none. Of the 14 under +64.2 ps, 12 had an
engine load. The change's estimate at placement had given these start nets
more than its 60 ps isolation limit, so no buffer was put in front of the
new pins.

The pipe change's repair buffers (``make recover-causes-pipe-buffers``,
with ``eco/mbist/repair_buffers.py`` now serving the pipe): 40 design, 68
setup and 389 hold buffers. 415 of 451 and 208 of 265 endpoints of the
design and setup buffers lie behind engine cells; 363 of the 637 endpoints
of the hold buffers have none. Unlike the top, the pipe stage's log shows
real misses of its 10 ps margin before its hold repair.

The recovery
------------

``eco/recover/README.rst`` describes the stages. In short, a session of the
router at FF with every mode tries each repair buffer out, those with most
hold slack first, and lets it go where every path through it keeps 12 ps of
hold (10 ps, the frozen flow's margin, and 2 ps for the rerouted wire), or
50 ps at the top for a path from an input port. A session at SS tries the
survivors for setup (the target plus 5 ps, +64.2 ps at the pipe and
+68.0 ps at the top), SS hold and the electrical limits, hangs the engine's
loads of late functional nets on a buffer, repairs the late paths that are
left by size and Vt, swaps low-Vt cells to regular Vt where every path
through them keeps the setup limit, places the new cells with every start
cell held, and routes only the touched nets. A last repair at SS mends what
the routed wires leave late or over their limits, and a session at FF
mends hold where the slow corner's repairs took it. One corner a session:
with both loaded, the top's worst hold at FF read 4.2 ps where sign-off
reads 12.4 ps.

Buffers removed and kept
------------------------

``make recover-buffers`` (``eco/recover/buffer_record.py``) joins each
buffer's endpoint class (``eco/recover/flow/classes.tcl``: followed through
buffers and inverters to the pins that it feeds) with the trials of both
corners and the cells that the layout lost. "kept FF" are those that would
leave a path under the hold limit at FF, "kept SS" those that would leave
setup, SS hold or an electrical limit short ("limits" counts the last).
The last two columns give the worst slack, on the flow's extraction, that a
kept buffer would leave without it. The buffers tried are the hold buffers
of both flows (origin ``frozen`` for release 1.0's, ``change`` for 1.1's)
and every repair buffer of the change; release 1.0's design and setup
buffers carry its signed-off paths and were not tried.

.. code-block:: text

   srr_pipe
   kind    origin  class             tried  removed  kept FF  kept SS  limits    hold   setup
   design  change  clock gate            1        1        0        0       0       -       -
   design  change  gate input            4        1        0        3       0       -   204.7
   design  change  memory               16        5        2        9       7    10.9    79.5
   design  change  mixed                15        0       13        2       2    11.7    52.1
   design  change  register D            4        0        0        4       2       -   -56.1
   hold    change  gate input           60       30       30        0       0    -6.2       -
   hold    change  memory               79       53       24        2       0    -6.3   240.8
   hold    change  mixed                 5        0        5        0       0    -1.9       -
   hold    change  output port           4        4        0        0       0       -       -
   hold    change  register D          150       76       74        0       0     0.8       -
   hold    change  register SI          91       36       55        0       0    -0.2       -
   hold    frozen  gate input            1        0        1        0       0     0.6       -
   hold    frozen  memory               55       45        8        2       0     0.9   270.2
   hold    frozen  mixed                14        4       10        0       0    -0.1       -
   hold    frozen  register D          938      326      606        6       0    -6.5   744.5
   hold    frozen  register SI         924      184      736        4       0   -12.7   776.4
   setup   change  gate input           30       14        2       14       0     2.2    76.1
   setup   change  mixed                19        2        3       14       0    11.5    46.8
   setup   change  register SI           1        0        0        1       0       -   812.4
   all                                2411      781     1569       61

   umber_srr
   kind    origin  class             tried  removed  kept FF  kept SS  limits    hold   setup
   design  change  gate input           50       47        0        3       2       -    32.3
   design  change  memory              399      293       62       44      17    74.5     4.1
   design  change  mixed                 7        5        1        1       0   166.0   193.1
   hold    change  gate input            3        2        1        0       0    27.6       -
   hold    change  memory               10        4        2        4       3    67.6   251.2
   hold    change  mixed                 4        0        4        0       0     0.4       -
   hold    change  output port        1206     1206        0        0       0       -       -
   hold    change  register D           49       24       25        0       0     6.2       -
   hold    change  register SI          66       19       47        0       0    -0.7       -
   hold    frozen  gate input            8        1        7        0       0     8.5       -
   hold    frozen  memory               51       50        1        0       0     1.9       -
   hold    frozen  mixed                 7        0        7        0       0     8.9       -
   hold    frozen  output port         549      549        0        0       0       -       -
   hold    frozen  pipe               1438       30     1408        0       0     5.3       -
   hold    frozen  register D          702      146      556        0       0     8.3       -
   hold    frozen  register SI         611      221      390        0       0    -0.3       -
   setup   change  gate input          565      512        5       48       1   130.4    10.0
   setup   change  memory              230      131       64       35      26    98.5    -5.4
   setup   change  mixed                16        6        4        6       0    11.8    48.9
   setup   change  register D            3        1        0        2       0       -    46.9
   all                                5974     3247     2584      143

All 1,206 hold buffers that the change put at the top's output ports are
gone, and so are the 549 that release 1.0 had put there. The 1,408 kept
buffers of class ``pipe`` pad paths from the top's quad inputs into the
pipes: they keep the 38 ps allowance for input ports, and the flow's timer
reads them at 5.3 ps or more without it. A hold value above the limit in a
"kept FF" row is a buffer kept for an electrical limit at FF. The repairs
on the routed wires then added cells again: 10 at the pipe (isolating
buffers and one for slew) and 550 at the top, mostly buffers that the
router's repair put on long wires and block edges while mending 192 pins
over their slew limit.

Engine loads, setup repair and Vt
---------------------------------

At the pipe, nine of thirteen late functional nets got their engine loads
on a buffer beside the driver (``select.isolation.tsv``), among them both
bank read registers of the worst paths (+30.2 to +60.3 ps on the flow's
extraction for ``g_bank[0].rd_word[52]``). The late paths left were
repaired by size and Vt, 25 cells resized. At the top no functional path
was under the limit.

.. table:: Low-Vt cells off the clock networks moved to regular Vt

   ==========  =========  ==========  ==================================================
   Level       Low-Vt     Swapped     Kept because a path through them would fall under
   ==========  =========  ==========  ==================================================
   srr_pipe    3,517      1,476       +64.2 ps at SS, or an electrical limit
   umber_srr   2,657      2,168       +68.0 ps at SS, or an electrical limit
   ==========  =========  ==========  ==================================================

The repairs after the swaps changed the Vt of a few cells again, so 1,489
cells of the pipe and 2,150 of the top end on another Vt than in release
1.1. The clock networks, clock gates included,
keep their masters, so sign-off's ``frozen`` check keeps the clock tree.

.. table:: Leakage at the typical corner (sign-off ``power``, virus window)

   ==========  ==============  ==============  ===========================================
   Level       Release 1.1     Release 1.2     Of which the standard cells
   ==========  ==============  ==============  ===========================================
   srr_pipe    0.5243 mW       0.5228 mW       8.7 to 7.2 uW
   umber_srr   0.5258 mW       0.5216 mW       10.2 to 6.0 uW
   ==========  ==============  ==============  ===========================================

The standard cells' share is the sign-off figure less the memories' own
leakage from their Liberty views (128.9 uW for each of the four register
files or store memories). At TT a low-Vt inverter leaks 486 pW and a
regular one 49 pW, so leakage is a small part of power at the typical
corner, where the targets lie. The timing views show the same at the slow
corner: the pipe's view leaks 601.6 uW in 1.1 and 591.3 uW in 1.2.

Attempts
--------

The pipe needed one attempt beyond the first. An electrical guard of 10%
left one joined net 6% over its slew limit once routed (sign-off failed
``electrical`` on ``forward_word[21]`` of two banks); 25% left two pins,
which the repair on the routed wires mended.

The top needed three:

1. Electrical guard of 25%: 4,792 buffers out. Once routed, 100 pins were
   over their slew limit, and the repair at SS added 517 buffers. The
   repair had upsized flops and left two hold misses at FF (-4.6 ps on an
   engine scan path, -0.3 ps from ``upd_data[2]``), which no stage saw.
   This led to the fast-corner mend.
2. Electrical guard of 50% and the fast-corner mend: 4,788 buffers out, 100
   pins over again (540 buffers added at SS), hold mended to 9.9 ps at FF.
   SIGNOFF PASS at 111.20 mW, +68.8 ps and 2,768.2 um2, but sign-off read
   5.6 ps of hold on quad inputs into the pipes (``qin2_data[144]`` into
   ``u_pipe2``), whose hold buffers the trials had let go on the router's
   later port reference. This led to the input-port allowance.
3. Input-port allowance of 38 ps: 3,247 buffers out. One round of repair on
   the routed wires left the bist paths into the store memories at
   +41.8 ps once routed, where the repair had reached +68.0 ps on
   estimates; with up to three rounds they end at +68.6 ps. SIGNOFF PASS
   at 111.55 mW, +75.2 ps and 2,890.8 um2. This is the release.

The closing run
---------------

From a clean clone of commit ca8d264 into an empty ``build/``, with an
empty HOME, ``make signoff`` ran every configuration once with
``--release``, whose bars include every plain check, and passed 38 of 38
steps in 8,373 s; then ``make handoff handoff-cases`` ran in 194 s. The recovered views' abstracts
equal those of releases 1.1 and 1.0, the pipe's views are within 1.87, 1.39
and 1.11 ps of flat timing at slow, typical and fast, every abstract pin is
a netlist port, and the views of 1.0 and 1.1 built in the tree equal the
released ones by checksum. The layouts of the change and of the recovery built in
the background beside the sign-off runs of releases 1.0 and 1.1 (532 s and
2,098 s).

.. code-block:: text

   SIGNOFF PASS srr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS srr_pipe_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr_mbist: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS srr_pipe_recover: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr_recover: 31 passed; not applicable: antenna, rebuilt, faults

``make release-checksums`` passed before and after the recovery's layouts
were built: the netlists, DEF and GDS of both levels of releases 1.0 and 1.1
equal those of commits 263b797 and 0b2da28.

.. table:: Release 1.2 against 1.1 and 1.0 (sign-off runs of this closing run; flat figures from ``make flat-timing``)

   ====================================  ===============  ===============  ===============  ==========================
   Figure                                1.2              1.1              1.0              Goal of the recovery
   ====================================  ===============  ===============  ===============  ==========================
   Pipe power, virus window              21.8899 mW       22.0044 mW       21.8909 mW       21.89 mW at most
   Block power, virus window             111.5494 mW      112.44 mW        111.65 mW        111.65 mW at most
   Pipe setup at SS                      +59.97 ps        +39.95 ps        +59.15 ps        +59.2 ps at least
   Top setup at SS                       +75.17 ps        +77.03 ps        +63.05 ps        +63.0 ps at least
   Flat setup at SS                      +59.97 ps        +39.96 ps        +59.2 ps         +59.2 ps at least
   Pipe hold                             +7.94 ps         +9.79 ps         +10.17 ps
   Top hold                              +7.40 ps         +12.38 ps        +12.38 ps
   Flat hold at FF                       +7.40 ps         +11.29 ps        +11.6 ps
   Pipe cell area                        4,592.8 um2      4,651.4 um2      4,572.3 um2      4,651.4 um2 at most
   Top cell area                         2,890.8 um2      3,132.6 um2      2,866.5 um2      3,132.6 um2 at most
   Pipe utilization (own check)          53.74%           54.29%           53.54%           53.0 +- 1.5%
   Pipe IR drop at virus power           0.39%            0.34%            0.36%
   Top IR drop at virus power            1.15%            1.12%            1.12%
   ====================================  ===============  ===============  ===============  ==========================

Flat setup at SS is an own check, not a goal of sign-off. Every own check
passed on the recovered layouts: clock cells per square (8 in the fullest
square of the pipe and of the flat die), utilization, SLVT share (0%),
channels (11.77 to 11.88 um), netlist scan (32 pipe chains of 191 to 206
flops, 144 top chains of 31 to 206), four-state reset, the BIST run on the
recovered netlists (``mbist_done`` 11,528 cycles after reset, a pipe engine
alone 5,123 cycles), flat timing, skew and clock-path transition at SS and
FF in every mode (skew 64.5 ps at SS and 44.1 ps at FF; clock-path
transition at most 82.1 ps on the flat top and 75.8 ps in the pipe), the IR maps and the layout pictures.

CI: ``.ci/run`` on a clean clone of ca8d264 with an empty HOME passed 15 of
15 steps in 1,284 s while the closing run used the machine; on a clean
clone of 59f30c1, whose CI steps are the same, it passed 15 of 15 in 849 s
alone.

Not run or not met
------------------

- Hold at sign-off fell at both levels (pipe +7.9 ps, top +7.4 ps) and lies
  under the frozen flow's 10 ps on a few paths that the flow's own timer
  keeps at or above it: a quad input path of the pipe that no removal
  touched, and an engine scan path of the top that the hold mend brought
  to 10 ps on the flow's extraction. The difference between the flow's
  extraction and port references and sign-off's was not read further.
- The pipe's power goal is met by 0.1 uW.
- Release 1.0's design and setup buffers were not tried.
- The hold mend pads only ends under its margin, not those that meet it
  narrowly; the repairs at the slow corner were not held back in that way.
- After the closing run, the router's own trial commands and repair options
  moved from the recovery's scripts into ``tools/recover_hooks.tcl``
  (commits after ca8d264). The pipe's recovery was built again with them and
  gave the same changes and the same final DEF by checksum as the closing
  run; the top was not rebuilt with them.
