umber_srr 11: clock-path transition
===================================

The constraints set no limit on the transition of clock paths, so nothing
measured it. Every mode's constraints at both levels now set
``set_max_transition -clock_path 100`` (ps), a tenth of the period, derived
in the plan's section Clock tree. ``scripts/check_clock_slew.tcl`` reads,
at SS and FF in each mode, the slew at every pin of the clock trees
(buffers, inverters, gates, the bridge mux and every register and memory
clock pin) of the flat top and of the pipe alone, prints the worst, and
fails over the limit or where the constraints set none. With a case limit
of 40 ps it failed:

.. code-block:: text

   clock_slew: FAIL 41 clock pins over the clock-path max transition at FF in func

The tree builder reads the limit too, and aims the pipe's leaves at 75 ps.
The pipe's tree then grew from about 250 to 292 buffers and inverters, and
its slowest clock edge fell from 84 ps to 75.8 ps at SS.

The top broke the limit
-----------------------

The first flat run on the rebuilt top failed at both corners, in every mode:

.. code-block:: text

   flat top, SS: 112.3 ps at u_fill_router.g_request[1].u_gate.u_gate/CLK, 3 pins over 100 ps
   flat top, FF: 104.6 ps at the same pin, 2 pins over
   pipe, SS: 75.8 ps at clkbuf_memory2944/Y, pass

The top's register tree takes the clock gates in the channels as sinks, and
two of its nets joined gates in two channels, with a wire round a pipe
(``clknet_leaf_9_tclk_registers``, 22.6 fF of wire, and
``clknet_leaf_10_tclk_registers``, 19.6 fF). The tree builder estimated
them at 62 and 75 ps, and they routed at 108 and 105 ps.

Three attempts were made on the top's clock stage:

.. table:: Attempts, slowest clock pin of the routed top at SS on the flow's extraction

   ==============================================  ===========  ==================
   Attempt                                         Slowest pin  Kept
   ==============================================  ===========  ==================
   none (the tree aims at 75 ps from the limit)    108.3 ps     no
   the router's repair of long clock nets (50 um)  120.0 ps     no
   split nets whose estimate passes 60 ps          101.7 ps     no
   register tree aimed at 50 ps                    73.6 ps      yes (commit 590a097)
   ==============================================  ===========  ==================

Aimed at 50 ps, the builder splits the two nets itself. The top's setup
slack also rose, from 35.6 to 85.5 ps in the functional mode at SS, and
the fullest square stayed at eight. The closing run repeats the check on
the sign-off parasitics of both levels at every corner and mode.

The sign-off extraction gives SS and FF the same parasitics (one rules
file), so the two corners differ by their cell libraries alone.
