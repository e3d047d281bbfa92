umber_srr 04: global and detailed route
=======================================

Congestion at the supply vias
-----------------------------

At a placement density of 0.5 the global route left five gcell edges over
their adjusted capacity, all in the column and all at the x of an M7 strap
pair (13.96, 46.36, 57.16 um and so on).

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:16 usage:8 congestion:1
       bbox = (57.5700, 338.0100) - (58.1400, 338.5800) on Layer -

Cause: the core grid joins the M2 rails to the M7 straps with a via stack at
every rail, and the landing pads of those stacks on M3 to M6 close about
half of the horizontal tracks across each strap pair. The APB, update and
slot logic at the north end of the column is dense enough to reach that
wall.

Fix: placement density 0.35 spreads the column's logic, which has room to
spare (its own cells fill well under a tenth of it), and the global route
keeps a 0.05 adjustment. Edges listed over the adjusted capacity with free
tracks left are counted apart from edges used beyond their tracks, and only
the latter stop the flow. The route then listed none or two such edges
between runs, with no edge over its tracks, and the detailed router closed
with no violation in 10 to 13 s.

Routed timing without wires
---------------------------

The first routed stages reported hold -10.2 ps after the route, the ECO
found no hold violation to repair, and a fresh session of the final
database read the same -10.2 ps.

Cause: the router's extraction reaches the timer only through a parasitics
file, so the route and ECO stages had timed the wires as absent, and repair
worked on its own estimates. The stages now extract with
``read_routed_parasitics`` of the common setup, as the pipe does.

Modes other than the functional one
-----------------------------------

The first sign-off of slack and electrical (run 05) failed in shift and
bist mode, which the flow had never timed: the store BIST's pattern bit,
one net to the 512 data pins of the four store banks, had been buffered as a
chain of 22 buffers down the column (-1.426 ns at SS), and the scan inputs
of the top's chains and the reset synchronizers missed hold and removal in
shift mode (-0.074 and -0.095 ns).

Fix: ``modes.tcl`` reads the shift and bist constraints as modes of their
own with a scene at each corner, from placement on, so that every repair
keeps all three modes. The functional mode stays the mode of the reports,
which list every scene. The hold repair no longer frees the scan enable.

The port budgets of each mode count from the register nearest the mean
arrival, which the constraints pick over every scene of the session. Read
with the other modes' scenes in place, the memory test mode once picked a
pclk flop, which tclk reaches only in scan shift, and its ports read -506 ps
of hold. Each mode's constraints are now read while the session sees that
mode's scenes alone, once a session and after the tree is built.

.. list-table::
   :header-rows: 1

   * - Final stage, worst of each mode (ps)
     - Functional only
     - All modes
   * - func setup, slow
     - 40.4
     - 66.8
   * - bist setup, slow
     - -1433.5
     - 107.9
   * - shift hold, slow
     - -103.6
     - 31.3
   * - hold, fast, all modes
     - 8.8
     - 9.7

Unchecked
---------

The router's own check is the only DRC seen here. The KLayout deck of the
platform was started on an early stream and stopped, since it needed over
8 GB and the ``drc`` check of a whole sign-off run covers the same deck.
