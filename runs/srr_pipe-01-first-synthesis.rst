Pipe run 01: first synthesis and placement
==========================================

The first synthesis of the whole pipe, at the RTL of commit e141a01, came to
22,082 cells with the miss queue at its default depth of 16, of which 6,171
are flops (every one a scan flop after the swap) and 94 clock gates. The cell
area is 4,419.4 um2, of which 1,100.8 um2 are the four register files.

The miss-queue depth is the one sizing parameter of the pipe. The same RTL
was synthesized at four depths to set it.

.. table:: Pipe size against miss-queue depth

   =====  ======
   depth  cells
   =====  ======
   8      20,225
   16     22,082
   24     22,574
   32     23,951
   =====  ======

Depth 32 comes nearest the planned 24,000 cells, so the RTL's default was
set to 32 in the next commit (run 02).

At depth 16 the core came to 128.4 x 80.2 um for 53% utilization with 15%
growth. Placement at the slow corner, with scan flops, clock gates, 5%
derates and 30 ps uncertainty, ended at +57.3 ps of setup slack with ideal
clocks and +40.6 ps after the clock tree (+10.0 ps hold, 242 clock buffers,
1,102 hold buffers). The latest paths after the tree:

- from a bank's registered read word to the per-tap level in tag compare
  (+34 to +40 ps, about 880 ps of tag compare, residency-bit select and
  min-LOD mux);
- from the bank select's region to the same endpoints (+36 to +45 ps);
- from a footprint's mip register through the shift, the half-texel
  subtract and the wrap mask (+44 ps).

The top's own logic came to 7,242 cells, 2,615 flops, against the 16,000
cells that the requirements estimate; no logic is added to reach a size.
Its placement ended at +86.7 ps with ideal clocks.

Not run here: routing, sign-off timing with extracted parasitics, power.
