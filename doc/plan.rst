Umber-SRR design plan
=====================

Umber-SRR resolves sparse-texture residency for one shader cluster. A GPU
carries 48 of these blocks. The block is built in ASAP7 for 1.0 GHz and holds
about 112,000 cells and 20 SRAMs, in a top level and four copies of one
hardened partition.

A quad enters a pipe on its west edge. The pipe reads its copy of the slot
table, computes each pixel's taps at the requested mip, picks one tile for
each of its four cache banks, reads the banks and compares the tags. It then
clamps the LOD of each pixel that has a nonresident tap, computes the taps
again at the rewritten LOD, marks the taps that share a tile, and sends the
beat out on its east edge 12 cycles after the quad entered. A bank that misses
queues the key of its region, and the pipe sends the request north to the
top. There the fill router reads the residency store and returns the fill on
the pipe's channel, which also carries the invalidation that follows each
update from the MMU. Slot writes over APB reach the copy in each pipe through
the slot broadcast. The interface specification gives the ports, formats and
rules, and this plan gives the structure that carries them.


Hierarchy
---------

.. table:: Levels

   ==========  =======================  ========================  ==============================
   Module      Instances                Cells, first estimate     SRAMs
   ==========  =======================  ========================  ==============================
   umber_srr   top                      16,000 of its own         four ``fakeram_256x128``
   srr_pipe    u_pipe0 (north) to       24,000 each               four ``fakeregfile_128x64``
               u_pipe3 (south)                                    each
   ==========  =======================  ========================  ==============================

Each pipe stage is one register, P0 at the input pins and P11 at the output
pins, and the top adds no register on the quad path.

.. table:: Pipe pipeline

   =========  ===============================  ================================================================
   Stage      Unit                             Work
   =========  ===============================  ================================================================
   P0         ``quad_input``, ``slot_table``   Input register and read of the slot copy
   P1 to P2   ``footprint``                    Mip limited to the last mip, scaling, tap columns and rows, tiles, wrap
   P3         ``bank_select``                  Read key of each bank, set and bit index of each tap, near test
   P4 to P5   ``residency_bank`` (four)        Bank read, with the SRAM's input register as P4 and the read data registered at P5
   P5         ``tag_compare``                  Way hit, residency bit and min-LOD of each tap, victim way
   P6 to P7   ``miss_queue``                   Requests registered at P6, merged miss entries written at P7, requests to the top
   P6         ``lod_clamp``                    Rewritten LOD, exchanged between the two passes of a trilinear quad
   P7 to P8   ``footprint`` (second)           Taps at the rewritten LOD
   P9 to P10  ``tap_merge``                    120 tile comparators and a first-match encoder for each tap
   P11        ``quad_output``                  Output register
   beside     ``fill_writer``, ``pipe_bist``   Fill, invalidation and sweep writes on the write port, through a message register and a write register from the pins, memory test of the banks
   =========  ===============================  ================================================================

A trilinear quad runs its first pass one stage ahead of its second, and the
two passes exchange their partial maxima across one stage at P6. Stage
registers, slot registers and miss entries sit behind clock gates on their
valid or write enables.

.. table:: Top units

   ====================  ==============================================================
   Unit                  Work
   ====================  ==============================================================
   ``apb_bridge``        The only pclk logic. It holds a transfer, passes it to tclk by a toggle handshake and returns the answer
   ``control_regs``      Slot master copy, BIST control and status, drop counters
   ``slot_broadcast``    Copies each slot write, and the whole table after reset, to the four pipes
   ``residency_store``   Four ``fakeram_256x128`` as four ways, the update port, the fill reads and the sweep
   ``fill_router``       Round-robin grant of the miss requests and one ordered fill channel per pipe
   ``mbist_controller``  Starts the five BIST engines and gathers their results
   ``reset_sync``        Two-flop reset synchronizer with asynchronous clear
   ``sync_cell``         Two-flop synchronizer for the handshake
   ``clock_gate``        Integrated clock gate
   ``clock_mux``         Test clock mux of one and-or cell, safe because ``test_mode`` changes only in reset
   ====================  ==============================================================

The project models each SRAM from its Liberty pins, and in that model a write
replaces the bits under the mask. The bank wrapper forwards the masked write
data to a read of the same word in the same cycle, and it reads every way
whose valid bit the write leaves out as invalid, so no result rests on what
the macro does in that case. The protocol model found that forwarding the
masked bits alone left the other way of a filled set to the macro.


Clocks and resets
-----------------

``tclk`` clocks the datapath, the store, the fills and BIST. ``pclk`` clocks
the pclk half of the APB bridge and nothing else. The modes and their tclk
periods are those of the interface specification, section Clocks and modes.

ASAP7 scan flops have no asynchronous reset, so the two flops of each
``reset_sync`` are the only flops with an asynchronous clear. All other
registers reset synchronously, or not at all where a sweep or a valid bit
makes its content harmless. The synchronizers and the reset rules are in the
interface specification, section Reset.

In test mode the ``clock_mux`` clocks the pclk half of the bridge from
``tclk``, so all chains shift on ``tclk``. Each ``reset_sync`` then passes
its raw reset input, and each ``clock_gate`` takes ``test_mode & scan_en`` as
its test enable.

Every mode is timed with setup at SS, 0.63 V and 100 C and hold at SS and FF,
with 5% OCV and a clock uncertainty of 30 ps for setup and 8 ps for hold.
``pclk`` has a 10 ns period in every mode.


Clock tree
----------

The pipe builds a tree from its clock pin at the middle of its north
edge. In the top, ``tclk`` enters on the north edge and runs as a trunk down
the west column, with a branch into each channel to the clock pin of its
pipe. The pclk tree serves only the bridge at the north end of the column.

The specification's skew limit is 100 ps across the hierarchy. The top's tree
balances the registers of each pipe to the mean arrival at the top's own
registers within 50 ps. It counts the pipe's insertion delay,
read from the pipe's timing view, into that balance. Port budgets are counted
from the mean arrival at each level, so a pipe whose registers are clocked
late by some amount launches and captures late by the same amount at its
pins, and the top's share of the budget changes by it. Holding that offset
within 50 ps, half the skew limit, lets the budgets of the two levels add up.
Flat timing of the whole die checks that they do.

No 10 um square holds more than eight clock buffers or inverters, which a
script of the project measures on the flat final layout, with each pipe's
clock cells in the top's coordinates, over every clock network (``tclk``,
``pclk``, the bridge clock behind its mux and every gated clock). The clock
cells are spread once the tree stands and are then fixed, so that later
legalization cannot crowd them again, and the check is repeated after the
last ECO stage. The top spreads its own clock cells against the pipe's clock
cells near each pipe edge, which it reads from the pipe's final layout.

Every mode's constraints limit the transition on clock paths to 100 ps, a
tenth of the period. At SS a register's clock-to-output delay grows by about
17 ps when its clock transition goes from 20 ps to 80 ps, and by about 32 ps
at 160 ps (``DFFHQNx1`` at 2.9 fF), so beyond a tenth of the period the slow
edge starts to eat the setup margin. The tree's buffers stay well inside the
limit at SS: a ``BUFx12f`` reaches 100 ps only at about 75 fF and a
``BUFx4`` at about 25 fF. A script of the project reads the transition at
every pin of the clock trees of the final layouts, at each corner and mode,
and ``make signoff`` fails where one is over. The top's register tree takes
the clock gates in the channels as sinks and aims at 50 ps, so that no net
of it joins gates in two channels with a wire round a pipe.


Port budgets
------------

Input and output delays count from the mean clock arrival, and all minimum
delays are zero. Inputs and clocks are driven by ``BUFx4_ASAP7_75t_R``, and
outputs drive 5 fF.

.. list-table:: Port budgets in func and bist
   :header-rows: 1
   :widths: 18 24 30 28

   * - Interface
     - Top port
     - Share of the top
     - Pipe pin
   * - Quads in
     - 400 ps input delay
     - Up to 150 ps of flight through the column and over the store bank
     - 550 ps input delay
   * - Quads out
     - 500 ps output delay
     - Up to 100 ps from the pipe pin through the row strip to the port
     - 600 ps output delay
   * - Miss and fill
     - None
     - Half a cycle, registered at the top's end
     - 500 ps input and output delay, registered at the pipe's end
   * - Update
     - 550 ps input delay, 500 ps on ``upd_ready``
     -
     -
   * - APB
     - 4 ns each way, also in shift
     -
     -

The top adds no register on the quad path, and the latency limit leaves no
cycle to add one, so the flight through the top is taken from the pipe's
budget. The pipe keeps 450 ps from its input pins to P0 and 400 ps from P11
to its output pins, less the uncertainty. A store read can travel about
300 um to the farthest pipe, so the miss and fill paths are registered at
both ends and each end gets half a cycle.

In shift mode each port but APB has an input delay of 40% and an output
delay of 50% of the period, the usual figures of a test interface.


Floorplan
---------

Pipe
~~~~

The pipe core follows from 53% utilization, counting standard cells and
macros over the core. The figures below are the plan's first estimate, and
the run records correct them from the first synthesis.

.. table:: First estimate of the pipe core

   ==============================================  =============
   Item                                            Area (um2)
   ==============================================  =============
   7,500 scan flops                                2,700
   16,500 other cells                              1,500
   15% growth in the clock tree and repair         630
   Four banks of 8.36 x 33.6 um                    1,124
   Total                                           5,954
   Core at 53%                                     11,234
   ==============================================  =============

That gives a core of about 134 x 84 um, 1.6 times as wide as tall. The
routed pipe grew 10% from its scan netlist rather than 15% (pipe run 06), and
its core came to 130.464 x 81.540 um. The four
banks stand in a row of about 57 um against the north edge, near the middle,
mirrored in pairs (MY and R0). The M4 pins of each pair face one shared
pin-access channel of about 12 um, which holds rows for the read-data
registers and hold buffers. The first footprint stages lie west of the banks,
the tag compare, clamp and miss queue south of them, the second footprint and
the merge comparators east, and the output register along the east edge. The
pipe routes on M1 to M6.

Top
~~~

The pipes are stacked north to south with a 12 um channel above each. Their
east edges stand about 5 um from the top's east core edge, and that strip
holds one row of port buffers for the 640-bit buses. The top's own logic
fills a column of about 70 um on the west, which also holds the input port
buffers. Each store memory (16.72 x 84 um) stands at the west side of the
column beside one pipe, with its pins facing east into the store and fill
logic, and the quads cross over it on M6. The bridge, the update register
and the BIST controller sit at the north end of the column below their pins.
Each fill channel runs from the column into the channel above its pipe.

.. table:: First estimate of the top

   ======  ============================================================  ==========
   Side    Made of                                                       um
   ======  ============================================================  ==========
   Width   column 70, pipe 134, row strip 5, core margins                about 217
   Height  four pipes of 84, each with a 12 um channel, core margins     about 389
   ======  ============================================================  ==========

The die is thus about 1.8 times as tall as wide, and the first synthesis
corrects it with the pipe. Top signals route on M1 to M7, and M8 and M9 carry
power only.

.. table:: Pin sides

   =========  ======  ======================================================================
   Level      Side    Pins
   =========  ======  ======================================================================
   srr_pipe   west    ``qin_*``
   srr_pipe   east    ``qout_*``
   srr_pipe   north   ``miss_*``, ``fill_*``, ``slot_*``, ``event_*``, clock, reset, test and BIST
   umber_srr  west    ``qin{p}_*``, beside their pipe
   umber_srr  east    ``qout{p}_*``, beside their pipe
   umber_srr  north   ``upd_*``, ``apb_*``, clocks, resets, test and BIST
   =========  ======  ======================================================================


Power grid
----------

The pipe has M1 and M2 rails, vertical M5 and horizontal M6 straps, and M5
straps over the M4 supply pins of each bank. Its supply pins are on M6. The
core's M5 straps stand 2.3 um from the pins of the two inner banks, and one
more strap pair stands at that distance from the pins of each outer bank,
so that no row in a bank channel is fed along its rails alone.

The top has vertical M7, horizontal M8 and vertical M9 straps, and M7 lands
on the M6 pins of the pipes. Supply comes from one array of bumps at a 50 um
pitch over the whole die, with VDD and VSS alternating in a checkerboard.
Each bump is a 16 um pad fed from the M9 straps of its rail beneath it, and
these pads are the sources of the top's IR analysis. The array is placed so
that every bank row lies between a VDD and a VSS bump, and M8 and M9 are
widened over the bank rows. The grid is otherwise uniform at first. The IR
map of the virus run then shows where straps must tighten, over the SRAMs and
the merge comparators, and the maps before and after are kept.

IR drop budget
~~~~~~~~~~~~~~

The specification's limit is a static drop of 3% per rail at 1.25 times the
power of the virus run. Static drop scales with current, so the limit is
3% / 1.25 = 2.4% at the virus power, the load that sign-off applies. The
pipe's drop is measured from its M6 pins and adds to the top's drop at those
pins, so the 2.4% is shared out as 0.5% inside the pipe and 1.9% in the top,
from the bumps to the pipe pins and to the top's own cells.

The split lies so because the two levels differ in how far the current
travels. A pipe feeds its cells over a short, dense M5 and M6 mesh from pins
right above them, and a pipe's drop is estimated near 0.2%, so 0.5% leaves
room for the hot spots over the banks and the merge comparators. The top
carries the current of four pipes and of its logic through thin M9 and M8
straps from a 50 um array in which each rail has only half the bumps. The
power is estimated at 2.2 W/mm2 over a pipe and 5.3 W/mm2 over a bank row,
and the top's drop is expected to take most of its share.

The virus power is taken over its steady window alone. The window opens at
the rising edge of the first cycle in which every pipe has delivered a quad
of the measured run and closes at the end of the last cycle in which every
pipe still delivers. These are the cycles over which the run's quad rate
(``quads_per_cycle``) is measured. Slot programming, the preload, the cache
warm-up and the drain of the last updates lie outside it. The virus run
prints the window's bounds in ns of simulation time as ``virus_start_ns``
and ``virus_end_ns``, and power and IR analysis at both levels read them.

SRAM power
~~~~~~~~~~

Power and IR analysis count 1.5 mW for each ``fakeregfile_128x64`` and 4 mW
for each ``fakeram_256x128``, 6 mW in each pipe and 16 mW in the top, in
place of the internal power of their views. The flow makes run-time copies of
both views without their internal power tables, so that the figures are not
counted twice. These figures are estimates.


Test
----

All flops except those of the synchronizers are scanned, so that no chain
starts or ends on a synchronizer stage. A pipe's estimated 7,500 flops over
its 32 chains give about 235 flops a chain, within
the limit of the interface specification, section Scan, with room for growth
of over a quarter. The top's own flops fill 16 chains, and the pclk flops of
the bridge form separate chains. The pipe declares its 32 chains in its RTL,
so its RTL and its LEF agree.

Memory BIST runs March C- and a short element for each column background on
all 20 SRAMs (interface specification, section Memory BIST). Each pipe's
``pipe_bist`` tests its four banks through their write and read ports, and one
engine in the store tests the four store memories. The ``mbist_controller``
starts all five and gathers their results. The BIST passes on all 20 SRAMs in
netlist simulation, and fails there on a fault between neighbouring words of a
pipe bank and on a fault inside one word of a store memory.

Release 1.0 ran March C- alone, and the pipe engines read word a+1 in the
cycle in which they wrote word a, so a coupling fault between neighbouring
words and the decoder fault that joins them escaped, as did a coupling fault
inside one word whose victim is forced to the value being written. Release
1.1 issues one operation a cycle, so that no read shares an edge with a write,
and adds the column backgrounds. Each engine's ports are unchanged. The new
engines enter both 1.0 layouts as an engineering change on the routed
databases, which keeps every other cell in place, the outline and the pins.
The memory test then takes 11,528 tclk cycles instead of 2,568: the store
memories, 256 words with a single port and seven backgrounds, set it.

At most 35% of the cells of each level are SLVT cells, counted on the routed
netlist.


Margin of the near rule
-----------------------

A tap outside the region that its bank read takes that region's min-LOD only
when its pixel's sample point lies within four tiles of the region, at the
region's mip m_r (interface specification, section Lookup). Four tiles are
enough for the clamped pixel to read only resident tiles.

The min-LOD l_r of a region covers the region and its eight neighbours, which
reach eight tiles, 1,024 texels of mip m_r, beyond each edge of the region. A
sample point in a tile within four tiles of the region lies at least 512
texels of mip m_r inside that neighbourhood. After the clamp the pixel reads
at a mip l no finer than l_r. Its two taps on each axis start at floor(u_l -
0.5), so the texels that they cover lie within 1.5 texels of mip l of the
sample point. Rounding the position down, for the near test and for the taps,
adds less than two texels of mip m_r. Only mips below the tail level need
residency, and the tail level is at most 8, so a texel of mip l spans at most
256 texels of mip m_r. The footprint thus spreads at most 384 texels of mip
m_r from the sample point, and less than 386 with the rounding, which is less
than the 512 texels of margin. Each tile that the pixel reads therefore covers
part of the neighbourhood, and all such tiles at mip l and above are resident.

Four is the widest distance in whole tiles that keeps this margin. At five
tiles the margin would be 384 texels, which the spread can reach.


Sizes
-----

A pipe is planned at 24,000 cells and the top at 16,000 of its own, 112,000
in all. The specification's cell limit of each level is twice its estimate
and serves as a ceiling, so the planned size is held by the project's
count against 24,000 and 16,000 cells. The miss queue depth
``MISS_QUEUE_DEPTH`` moves the pipe's count most. It is planned at 16
entries and may be set between 8 and 32. The first synthesis sets it to the
depth that comes nearest 24,000 cells, and the floorplan follows that count.
The depth is never overridden at the instance, because a hardened block is
instantiated as its RTL stands.

The latency is 12 cycles for each first beat and 13 for the second beat of a
trilinear quad, within the specification's limit of 13 cycles.

The first synthesis set ``MISS_QUEUE_DEPTH`` to 32, which gives 23,951 cells
against 22,082 at 16 (pipe run 01). The top's own logic came to 7,242 cells
before layout. It holds no more function than the plan gives it, and no logic
is added to reach the estimate of 16,000.


RTL freeze
----------

The RTL is frozen from commit e58aacb, after the layout runs of both levels
called for their last changes (the wrapper's unwritten way, the reset
synchronizer's test bypass). A later change needs a reason from a report, a
review finding or a failing test. The final outlines follow from 53%
utilization of the pipe, measured on its routed layout with 10% growth from
the scan netlist, and from the floorplan of the top.

.. table:: Final outlines

   =========  ==========  ===========  ==========  ===================
   Level      Die width   Die height   Die area    Core
   =========  ==========  ===========  ==========  ===================
   srr_pipe   132.624 um  83.700 um    11,101 um2  130.464 x 81.540 um
   umber_srr  217.944 um  389.340 um   84,855 um2  213.624 x 385.020 um
   =========  ==========  ===========  ==========  ===================


Estimates
---------

The SRAM views are abstract and typical-only, so every figure that rests on
them is an estimate. That includes the SRAM power above, all power and IR
drop figures, and the timing of the paths into and out of the banks and the
store memories.


Risks
-----

The banks and the merge comparators toggle in each cycle of the virus run,
so straps added over them will take M2 to M6 tracks from the read, compare
and select paths. The first IR map and the placed timing are read together
before the grid is changed. The fill channels share the 12 um channels with
straps.
