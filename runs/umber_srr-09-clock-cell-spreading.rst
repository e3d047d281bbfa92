umber_srr 09: clock cells per square, by construction
=====================================================

The first fix of the V6 markers (run 07) rebuilt the top and left five
10 um squares with nine clock buffers or inverters, against the
specification's eight:

.. code-block:: text

   clock_density: fullest 10 um square at (33.05, 198.59) holds 9 of at most 8
   clock_density: cells there: clkbuf_leaf_59_tclk_registers clkbuf_leaf_64_tclk_registers
     clkbuf_leaf_0__03315_ clkbuf_leaf_0__03316_ clkbuf_leaf_7__03316_ clkbuf_leaf_1__03315_
     clkbuf_leaf_60_tclk_registers clkbuf_leaf_2__03315_ clkbuf_leaf_3__03315_
   clock_density: FAIL 5 squares hold more than 8 clock buffers or inverters

Both levels sat at exactly eight before, so the rule held by chance.

Causes
------

- The top spread its clock cells once and legalized the result without
  counting again. A spread cell dropped onto other cells is pushed by the
  legalizer to the nearest free site, which can lie back in the crowd it
  left.
- Every later stage (global route repair, the ECO) legalizes again and can
  move clock cells, and nothing counted them after the clock stage.
- The spot test of the shared procedure tried no square whose west or south
  edge runs through the moved cell. The top had its own corrected copy; the
  pipe did not, and on the first pipe rebuild with the 100 ps clock-path
  limit (run 11) its spreading moved one buffer along a square's edge for
  eleven minutes before the stage was stopped.
- Once that was mended, the pipe still ended a round at nine in one square
  after eight rounds: each round moved one buffer onto other cells, and
  legalizing put it back.
- The top counted its own cells only, so a square across a pipe's edge held
  cells that neither level saw together.

Fixes
-----

- A spread cell now goes only to a free legal site. The spreading keeps a
  record of each row's occupied spans, takes a site in a row that no cell
  covers, and counts the squares again at the site's own centre. The
  legalizer then has nothing to move.
- Spreading repeats until the legal placement holds at most eight in every
  square, and fails the stage if it cannot. It then fixes every clock
  buffer, inverter, gate and mux in place, so no later legalization moves
  them.
- The spot test with the squares through the cell's own edges is the shared
  procedure, and a spread that makes more than twice as many moves as there
  are cells stops with an error.
- The walk passes the bridge clock mux, so the buffers behind it count.
- The pipe's views list its clock cells, and the top counts those within
  10 um of a pipe edge as fixed cells in every square, so its own cells give
  way at the edges.
- Each level counts again after its ECO stage, and the stage fails over the
  limit.

Results
-------

.. table:: Fullest 10 um square, by the flow's count

   ================================  ===========  ============  ============
   Build                             Clock stage  After ECO     Final
   ================================  ===========  ============  ============
   pipe, first rebuild               9, stopped   not reached   not reached
   pipe, free sites (trial)          8 (52 moves  8             8
                                     in round 1)
   pipe, with the channel straps     8 (25 moves  8             8
   (run 13)                          in round 1)
   top, with the pipes' edge cells   8 (4 moves)  8             8
   ================================  ===========  ============  ============

The project's flat check (run 10) reads 8 in the fullest square of the whole
die, with each pipe's cells in the top's coordinates. The closing run
repeats every count on a clean build.
