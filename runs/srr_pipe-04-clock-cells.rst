Pipe run 04: clock cell density and the bank clocks
===================================================

The specification allows at most eight clock buffers or inverters in any
10 um square. The project's check (``make check-clock-density-srr_pipe``)
found the first tree far over that: 242 buffers, 17 of them in one square,
and 720 square positions over the limit.

.. code-block:: text

   clock_density: 242 clock buffers and inverters, 94 clock gates on 337 clock nets
   clock_density: fullest 10 um square at (97.69, 59.27) holds 17 of at most 8
   clock_density: FAIL 720 squares hold more than 8 clock buffers or inverters

Cause
-----

Of the 242 buffers, 104 sit behind the 94 clock gates. The miss-queue entries
and the slot table each have a gate per entry, placed close together, and the
tree builder puts each gated branch's leaf buffers at the middle of its
registers, so that the leaves of neighbouring branches pile up. The tree
builder has no setting that bounds the density of its cells.

Fix
---

The clock stage now moves cells out of crowded squares after the tree and
again after repair (``flow/common/clock_cells.tcl``). Each round finds the
fullest square, moves the member furthest from the crowd to the nearest
spot, away from it, where no square round it is over the limit, and
legalizes. One round of legalizing can push a cell back into a full square,
so the rounds repeat until the measured count is within the limit.

In the same stage the banks' clock pins are freed before the tree is built,
so that the tree builder does not give the memories a tree of their own.
Afterwards each bank gets a buffer of the same cell as its nearest ungated
leaf, fed from that leaf's input net, so the banks are clocked with the
registers around them.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock buffers
     - Fullest square
     - Squares over the limit
   * - Tree as built
     - 242
     - 17
     - 720
   * - Spread once, legalized once
     - 264
     - 9
     - not counted
   * - Spread and legalized until within the limit
     - 264
     - 8
     - 0
   * - Final layout (run 06)
     - 250
     - 8
     - 0

On the final floorplan the tree builder reports 246 buffers, a latency of
243.5 to 260.1 ps and registers 58.9 ps apart by the timer, derates
included. The final report's skew also counts the clock gates' own pins,
which are clocked about one stage ahead of their registers: 160 ps between
the clock pin of ``u_quad_input.u_input_gate`` and the latest register.
