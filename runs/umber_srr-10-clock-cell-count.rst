umber_srr 10: counting clock cells on the flat layout
=====================================================

The project's clock-cell check walked ``tclk`` alone, level by level, and
stopped at the bridge clock mux (an ``AO22`` cell), so the ``pclk`` net and
every buffer behind the mux went uncounted. A square across a pipe's edge
and the channel or column beside it was counted one side at a time, whereas
the rule holds for every square of the block.

Fix
---

``scripts/check_clock_density.tcl`` now reads the top's and the pipe's final
layouts, places each pipe's cells in the top's coordinates through the pipe
instance's location and orientation, and walks ``tclk`` and ``pclk`` through
buffers, inverters, delay cells, clock gates and the mux, into each pipe
through its clock pin, down to the register and memory clock pins. It
counts buffers, inverters and delay cells; gates and muxes are passed and
listed but are not buffers or inverters. The pipe alone is checked the same
way for its own sign-off.

Seen to fail
------------

Two bad inputs pass the old check (commit 292b533) and fail the new one:

.. table:: Bad inputs

   ===========================  =========================  ===============================
   Input                        Old check                  New check
   ===========================  =========================  ===============================
   ``straddle.def`` with a      4 in the top, 5 in the     9 at (29.19, 6.13), FAIL
   pipe placed FS, 5 buffers    pipe, pass
   near its edge, 4 in the
   channel
   ``behind_mux.def``, 9        0 counted, pass            9, FAIL
   buffers behind an AO22 of
   ``tclk`` and ``pclk``
   ===========================  =========================  ===============================

.. code-block:: text

   clock_density: FAIL 1 squares hold more than 8 clock buffers or inverters
   clock density failed the bad input, as it must

Figures
-------

On the layouts of about 03:30 (before run 09), the flat check failed: nine
cells straddled ``u_pipe1``'s north edge, six in the pipe and three in the
channel above, which the old check could not see. After run 09:

.. code-block:: text

   clock_density: walked 1906 clock nets from tclk, pclk
   clock_density: 1374 buffers, inverters and delay cells counted (umber_srr 206, u_pipe0 292, ...)
   clock_density: 525 clock gates and 1 clock muxes walked through, not counted as buffers or inverters
   clock_density: clock mux u_bridge_clock_mux.u_mux (AO22x2_ASAP7_75t_L)
   clock_density: fullest 10 um square at (58.99, 381.92) holds 8 of at most 8
   clock_density: pass

The closing run repeats the check on its own layouts.
