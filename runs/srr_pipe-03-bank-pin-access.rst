Pipe run 03: bank pin access
============================

The first detailed route of the pipe left 727 violations after nine rounds,
all on M4 and V4 along the pin edges of the two middle banks
(``g_bank[1]`` at x = 58.8 um and ``g_bank[2]`` at x = 75.5 um). The outer
banks routed clean. Global routing had no overflow, and its timing was
+28.1 ps setup and +10.2 ps hold.

.. code-block:: text

   Violations left: 398 Metal Spacing on M4, 97 Lef58EolKeepOut on M4,
   95 Lef58SpacingEndOfLine on M4, 78 Short on M4, 48 Corner Spacing on M4,
   4 Lef58EolKeepOut on M5, 3 Cut Spacing on V4, 2 Lef58SpacingEndOfLine on M5.
   [WARNING DRT-9910] 727 violations are left after 9 rounds; this layout does not close.
   violation type: Short
       srcs: net:_06580_ net:VSS
       bbox = (58.8560, 50.4000) - (58.8730, 50.4240) on Layer M4

Cause
-----

The register file's signal pins are 24 nm squares at its edge, and its M4
supply bars start 48 nm inside. The bank positions put the nearest M5 track
4 nm inside the pin edge of ``g_bank[1]`` and 12 nm inside that of
``g_bank[2]``, while on the outer banks it lay 4 and 12 nm outside. The
router reached the middle banks' pins with V4 vias from that track, and the
M4 enclosure of each via reached the supply bar. Every marker pairs a signal
net with VDD, VSS or the bank's obstruction.

Fix
---

The floorplan now places each bank so that its pin edge lies 12 nm short of
the nearest M5 track beyond it, read from the track grid. That left nine
violations of two kinds:

* The middle pair stood 8 nm apart after snapping, closer than the M1 to M3
  spacing between their obstructions. The pair now abuts, which leaves the
  east pins of ``g_bank[2]`` 20 nm inside their track, still clear.
* The router joined ``wdata_in[11]`` and ``wdata_in[43]`` of ``g_bank[1]``,
  one net, by an M5 wire over the pin strip, and its vias landed on VDD. A
  100 nm M5 obstruction over each pin strip keeps M5 off it.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Setup at global route (ps)
     - Hold at global route (ps)
   * - Banks on the 0.432 um grid
     - 727
     - +28.1
     - +10.2
   * - Pin edges 12 nm from the track, middle pair 8 nm apart
     - 9
     - +31.3
     - +11.8
   * - Middle pair abutting, M5 barred over the pin strips
     - 0
     - +35.2
     - +11.6

The route now closes in about 10 s on 8 threads. Timing in this run was not
yet read from extracted wires (see run 05).
