Pipe run 02: miss queue at depth 32
===================================

With the miss queue at depth 32 (commit 8cc1f93) the pipe came to 23,951
cells, 6,507 of them registers, and 4,709.1 um2. The core grew to
132.46 x 82.89 um (1.60 to 1) for 53% utilization, and placement left 49.7%
of the core filled with cells and banks before the clock tree.

Placement at the slow corner ended at +54.4 ps of setup slack and +0.6 ps of
hold, with ideal clocks. The deeper queue added no path near the limit: the
latest path runs from the second footprint's mip register through the
coordinate shift and the half-texel subtract (880 ps of 935 ps required).

.. code-block:: text

   Startpoint: u_footprint_clamped.scale_mip[3]$_DFF_P_
   Endpoint: u_footprint_clamped.coordinates[41]$_DFF_P_
            880.99   data arrival time
            935.36   data required time
             54.37   slack (MET)
