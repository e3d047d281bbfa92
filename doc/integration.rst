Umber-SRR integration notes
===========================

Umber-SRR is delivered as one hardened top, ``umber_srr``, which holds four
copies of the hardened partition ``srr_pipe``. You connect it to four quad
sources and sinks, the MMU, an APB master and the test controller. Its ports,
formats and rules are in the interface specification, and its budgets in the
design plan.


Connections
-----------

``tclk`` and ``pclk`` are independent clocks, and ``pclk`` reaches only the
APB bridge. Each clock and input is timed as driven by a
``BUFx4_ASAP7_75t_R``, and each output as loaded with 5 fF. The input and
output delays that the block was built for are in the design plan, section
Port budgets. They count from the mean arrival of the clock at the block's
registers, so count the block's insertion delay from its timing view when
you balance your clock tree to the block.

``test_mode`` and ``mbist_mode`` are static. Tie them low in a system
without test, and change them only while both resets are asserted.

The block takes supply from the bump array over its whole die (design plan,
section Power grid).


Quads
-----

Each quad source may send one quad a cycle. After a trilinear quad it must
leave the next cycle empty, or the quad in it is dropped and counted. The
sink must take a beat in each cycle in which ``qout{p}_valid`` is high,
because the output has no back pressure. Beats leave a fixed number of
cycles after their quad (interface specification, section Timing), so a sink
can match them to their quads by time.

A source must wait for ``upd_ready`` to rise after reset before it sends the
first quad, and must send quads for a texture only after its slot register
has been written.


The MMU
-------

The MMU owns the store and its placement. Its duties are listed in the
interface specification, section The MMU, and these are the ones that need
care in the MMU's design:

* It computes the min-LOD of a region over the region and its eight
  neighbours, so a residency change in one region can change nine min-LODs.
* It chooses the store way of each region, and it must track which ways of
  each store set are in use.
* It must not release a removed tile's memory until the time given there has
  passed since the last beat that relied on it.
* It must remove every region of a slot before the slot register is written
  with another texture.

``upd_ready`` limits the update rate, so the MMU need not limit it.


Registers
---------

Software writes the slot registers over APB before it sends quads for their
textures, and can read and clear the drop counters. A transfer that the block
refuses ends with ``apb_pslverr``, and software should treat it as not done.
The register map is in the interface specification, section Registers.


Reset and modes
---------------

To start the block:

#. Hold ``trst_n`` and ``prst_n`` low with both clocks running, and set
   ``test_mode`` and ``mbist_mode`` for the mode you want.
#. Keep both resets low for at least the minimum length (interface
   specification, section Reset).
#. Release both resets. They may be released in either order.
#. Wait for ``upd_ready`` to rise, or for a read of STATUS to succeed, which
   marks the end of the sweep.
#. Write the slot registers, then start updates and quads.

To change mode, assert both resets, change ``test_mode`` or ``mbist_mode``,
and release the resets again. A reset of ``prst_n`` alone affects only APB,
and you can use it to recover the bus without stopping quads.


Memory BIST
-----------

#. Assert both resets, set ``mbist_mode`` to 1 with ``test_mode`` at 0, and
   run ``tclk`` at its functional frequency.
#. Release the resets. The five engines start by themselves.
#. Wait for ``mbist_done``, then read ``mbist_fail``. STATUS tells which
   engine failed.
#. Assert both resets and clear ``mbist_mode`` to return to functional mode.

The block takes no quads or updates in bist mode.


Scan
----

``scan_in[143:0]`` and ``scan_out[143:0]`` carry 144 chains, 32 for each pipe
in the order of the pipes and 16 for the top's own flops in bits [143:128].
To shift, set ``test_mode`` and ``scan_en`` to 1 and run ``tclk`` at the shift
frequency (interface specification, section Clocks and modes). The stitched
netlist of the hand-off gives the order and length of each chain.


Hand-off views
--------------

The Makefile builds the views for ``srr_pipe`` and for ``umber_srr`` from a
clean checkout, and the README names the target.

.. table:: Hand-off views

   ==========  ================================================================
   View        Use
   ==========  ================================================================
   GDS         Layout for the chip merge
   LEF         Abstract with pins, blockages and supply pins
   Liberty     Timing view for the chip's static timing
   Netlist     Verilog netlist with scan stitched
   SPEF        Extracted parasitics of each level
   SDC         Constraints for each of the modes func, shift and bist
   IR maps     Static IR drop of the virus run, before and after the fixes
   ==========  ================================================================

Figures in the views that rest on the SRAM models are estimates (design plan,
section Estimates).
