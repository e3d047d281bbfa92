umber_srr 03: the clock trunk and the balance with the pipes
============================================================

The clock stage builds the plan's trunk by hand (``clock.tcl``): a root
buffer under the ``tclk`` pin, the trunk down the column, a buffer at the
mouth of each channel and one above each pipe's clock pin, and the register
tree of the top's own sinks hung on the trunk. It then balances each pipe's
registers, its pin's arrival plus the insertion delay of its timing view,
against the mean arrival of the top's own registers. The first tries ran on
timing views of the pipe's clock stage, and the figures below are those of
the slow corner unless marked.

Chain of trunk buffers
----------------------

The first trunk was a chain of one buffer at each channel, north to south.
Each stage added about 55 ps, so the pipes lay up to 152 ps apart.

.. code-block:: text

   clock: slow u_pipe0 pin 162.0 ps, insertion 229.7 ps, registers -130.2 ps from the top's mean 521.9 ps
   clock: slow u_pipe3 pin 314.5 ps, insertion 229.7 ps, registers +22.4 ps from the top's mean 521.9 ps

Fix: the trunk now runs to the centre of the four channels and splits there,
north and south, and again at the channel mouths, so every pipe is the same
number of buffers and the same length of wire from the root. The register
tree hangs on the middle of the trunk. The four pins then lay within 0.3 ps.

Late trees behind the clock gates
---------------------------------

With every clock gate's net given to the tree builder in one call, the
builder delayed some trees on purpose to spare hold buffers (up to 107 ps),
and the registers behind the fill router's gates came 260 ps after the mean.

.. code-block:: text

   Clock tclk
    757.96 source latency u_fill_router.g_channel[0].key_held[5]$_DFF_P_/CLK ^

Fix: the trees behind the gates and the bridge clock mux are built first,
then the register tree, which counts the delay behind each gate. Gates with
32 registers or fewer drive them alone and are sized up until the slowest
edge is under 45 ps, which keeps the 64 slot gates free of tree buffers. The
latest top register then came within 58 ps of the mean. The builder's own
bounds on skew were dropped later, since they are not OpenROAD options, and
one tree is again built 61 ps late (run 05).

Crowded leaves
--------------

The register tree with its own clustering left 24 buffers in one 10 um
square beside the slot registers, and spreading them one by one did not
finish in 3 minutes.

Fix: leaves gather up to 64 sinks within 40 um. The fullest square then held
9 before spreading and 8 after it.

Store banks
-----------

Hung on the nearest leaf, the banks' clocks came up to 50 ps after the mean
of the registers. Each bank now tries the tree's nets whose driver lies
within 100 um and keeps the one that brings its clock nearest the mean.

.. code-block:: text

   clock: u_residency_store.g_way\[0\].u_bank.u_ram/clk on clknet_2_0__f_tclk_registers, +0.2 ps from the mean
   clock: u_residency_store.g_way\[3\].u_bank.u_ram/clk on clknet_leaf_27_tclk_registers, +43.9 ps from the mean

Bank 3, in the south-west corner, has no earlier net within reach.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure, final pipe views, placed tree
     - Slow
     - Fast
   * - Pipe clock pins (ps)
     - 293.1 to 293.3
     - 171.8 to 172.0
   * - Pipe insertion from the views (ps)
     - 220.1 to 220.2
     - 119.7 to 119.8
   * - Pipes' registers from the top's mean (ps)
     - +10.6 to +10.8
     - +10.9 to +11.1
   * - Delay buffers
     - 3 ahead of the register tree, 1 on each branch
     -
   * - Clock buffers and inverters, fullest 10 um square
     - 8 (limit 8)
     -

The balance on the routed levels and the skew across the hierarchy are in
run 05.
