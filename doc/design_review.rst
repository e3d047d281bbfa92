Umber-SRR design review
=======================

Before design work began, the plan was reviewed against the targets of the
block by working concrete cases through it. The findings fall into ordinary
operation (O), limits, errors and mode changes (L), and budgets (B). A second
review of the plan added four cases (S), and the protocol model added one
(P). Release 1.1 added two memory test escapes (T), found after release 1.0
by a failing run and a surviving mutant, and the 1.2 GHz grade of release
1.3 added its cases (G). A finding is high where the design
fails or a limit of the specification is missed, and medium where it would
force a large rework later. Each row gives the fix that the plan took, or the
reason for none, and the test or run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A trilinear pixel at LOD 2.5 with a nonresident mip-2 tap of min-LOD 4
       leaves its first beat at LOD 4.0 and its second at 2.5, and the second
       beat leaves 14 cycles after the quad.
     - high
     - Both passes share one clamp, exchanged across one stage. With 12
       registers a first beat leaves after 12 cycles and a second beat
       after 13.
     - Trilinear run with a nonresident tap in each mip, and the latency
       figures
   * - O2
     - A 16,384-texel texture with tail level 8 sampled at LOD 11.0 looks up
       a tail region that the MMU never writes and is sharpened to mip 8. A
       LOD beyond the last mip fails the same way.
     - high
     - The mip is limited to the last mip, taps at or above the tail level
       are resident without a lookup, and the clamp never lowers a LOD.
     - Edge-case run with LODs in the tail, beyond the last mip and with
       fractions
   * - O3
     - An absent region cached with its slot's old tail level survives a
       rebinding of the slot, and new quads are clamped to a mip with no
       resident tile.
     - high
     - An absent region is cached with code 15, which is resolved to the
       slot's current tail level at tag compare. The MMU removes a slot's
       regions before the slot is rebound.
     - Slot-rebind run
   * - O4
     - Updates at one a cycle fill every pipe's write channel with
       invalidations, so no fill lands and the miss queues stay full.
     - medium
     - The update port accepts at most one beat every two cycles.
     - Virus run, which reports fills delivered, and a coherence run with
       back-to-back updates
   * - O5
     - With fully random pixels each tap misses and clamps to the tail, all
       taps share one tile, and the merge comparators stop toggling, so the
       IR map misses their hot spot.
     - high
     - The virus run sends quads coherent within a quad and random between
       quads, each across a tile corner, over preloaded regions with one
       nonresident tile in each pixel, with updates at full rate, and prints
       a merge activity figure.
     - Virus run figures and the power report
   * - L1
     - The kit's SRAM models OR each write into the word and ignore the mask,
       so the sweep leaves unknowns, March C- fails and an invalidation cannot
       clear a valid bit. A read and a write of one word in one cycle are not
       defined.
     - high
     - The project models each SRAM from its Liberty pins with a masked
       write, and the bank wrapper forwards the masked write data to a read
       of the same word.
     - Memory BIST on the netlist, four-state reset check, same-word
       collision test
   * - L2
     - ``trst_n`` alone after an APB write makes the tclk half of the bridge
       repeat it, ``prst_n`` alone makes it perform a transfer from reset
       values, and ``upd_ready`` is still high at the first edge of a reset.
     - high
     - Each reset clears both halves of the handshake. The bridge refuses
       transfers while tclk is in reset or sweeping. Ready outputs are gated
       by their reset synchronizers. Modes change only while both resets are
       asserted, which makes the test clock mux, an and-or cell, safe. The
       minimum reset length covers three pclk periods.
     - Reset runs, each reset alone and both, in every cycle of a transfer
       between clocks, with an access in the first cycle after each
   * - L3
     - A quad across an integer LOD has two tiles of one parity, so the
       second pixel loses the bank and is clamped to the tail although it is
       resident.
     - medium
     - A region's min-LOD covers its eight neighbours, and a tap outside the
       read region takes that min-LOD when near it, with no fill. The test
       of nearness was later replaced (S2).
     - Edge-case run with quads across an integer LOD and wider than 2x2
       tiles
   * - B1
     - With the pipes against the east core edge, the 2,564 output buffers
       have no row within reach of their pipe pins.
     - high
     - A 5 um row strip lies east of the pipes, and the input buffers stand
       in the column, which narrows to 70 um so that the die keeps its size.
     - Electrical check of the top, floorplan check script
   * - B2
     - The per-macro power figure is added to the internal power of the views,
       5.4 mW per bank at one read and one write a cycle, so each bank counts
       7 mW instead of 1.5 and the 20 SRAMs 139 mW instead of 40.
     - high
     - The flow uses copies of the views without internal power tables, and
       the figures are marked as estimates.
     - Power report, SRAM power against 6 mW in each pipe and 16 mW in the
       top
   * - B3
     - With 1.8% of the drop given to the top and 0.6% to the pipe, the
       top's drop from the bumps takes its whole share, while a pipe's drop
       is nearer 0.2%.
     - medium
     - The drop is split 0.5% in the pipe and 1.9% in the top, and M8 and M9
       are widened over the bank rows.
     - IR sign-off at both levels, IR maps before and after
   * - B4
     - Four banks in 44.7 um leave four pin channels of 2.8 um, with no row
       for the read-data registers and hold buffers.
     - medium
     - The banks are mirrored in pairs around one shared 12 um channel, in a
       row of 57 um.
     - Pipe congestion and placement picture, floorplan check script
   * - B5
     - The cell limit of 48,000 for the pipe lets a netlist three times the
       plan pass the size check.
     - medium
     - None. The counts are estimates that synthesis settings move by half,
       so the limit stays a ceiling, and the project's count holds the
       planned size.
     - Cell count in the README table at every synthesis
   * - S1
     - Two live regions whose keys fold to one store index cannot both be
       held. The second write replaces the first, and removing the first
       then clears the second.
     - high
     - Fixed. The store is four ways of 256 sets and the update names its
       way, so the MMU controls placement and removal. A region that it
       cannot place stays absent and takes the tail level.
     - Store run with four regions in one store set, written and removed in
       turn
   * - S2
     - A pixel is clamped with a neighbouring region's min-LOD and leaves
       with a nonresident tap, because its footprint at the clamped mip
       reaches beyond the region's eight neighbours.
     - high
     - Fixed. The min-LOD of the read region is taken only when the pixel's
       sample point lies within four tiles of the region, which leaves more
       margin than the clamped footprint spreads.
     - Edge-case run with quads wider than 2x2 tiles, checking each clamped
       pixel against the store
   * - S3
     - A pipe whose registers the top's clock trunk reaches late launches its
       beats late, and the 500 ps output budget fails at the top although
       both levels pass alone.
     - high
     - Fixed. The top's tree balances each pipe's registers to the top's own
       mean arrival, which they follow by +7.1 to +9.6 ps at SS (run
       umber_srr-14), and the port budgets count from that mean arrival.
     - ``make flat-timing`` and ``make hier-skew`` on the sign-off outputs of
       both levels; the clock insertion figures (integration notes, section
       Clocks); sign-off ``slack`` at the top
   * - S4
     - VDD and VSS bumps on two 50 um grids offset by 25 um give twice the
       bump density of the specification, so the IR figures are optimistic.
     - high
     - Fixed. One 50 um array covers the die with VDD and VSS alternating in
       a checkerboard.
     - IR sign-off of the top with the array as sources, floorplan check
       script
   * - P1
     - Found by the cycle model of the lookup pipeline. A fill writes one way
       of a set while a quad reads that set. The wrapper forwards only the
       written way, so the other way's valid bit and tag come from the macro,
       whose views do not define a read that meets a write. A quad can then
       hit a wrong way or miss a resident one.
     - high
     - Fixed. The wrapper reads every way whose valid bit the write leaves
       out as invalid, which costs one more miss and fill of that region.
     - Protocol model runs ``pipeline`` and ``pipeline_unhidden_way``;
       coherence run
   * - T1
     - A pipe engine reads word a+1 in the cycle in which it writes word a,
       so the read samples the word before the write lands. A coupling fault
       in which a write of word 20 sets a bit of word 21, one in which a
       write of word 21 clears a bit of word 20, and a decoder input held at
       1 (words 2k and 2k+1 joined) all pass the memory test.
     - high
     - Fixed in release 1.1. Both engines issue one read or one write a
       cycle, and a write lands at the edge that ends its cycle, so every
       read of a neighbour follows the write (interface specification,
       section Memory BIST).
     - ``bist`` run: the three faults, each with ``mbist_fail``,
       ``mbist_done`` and the pipe's STATUS bit; netlist BIST check with a
       neighbouring-word fault in a pipe bank
   * - T2
     - A write that takes bit i of a word to t forces bit j of the same word
       to t. March C- writes all-zero and all-one words only, so bit j always
       receives t itself and no read differs; the mutant that makes the
       engine write a value that the word already holds survives for the
       same reason.
     - high
     - Fixed in release 1.1. After March C-, each engine writes and reads
       every word with each column background, whose bit b is bit k-1 of b;
       together they give every pair of bits opposite values (six
       backgrounds for the pipes' 64-bit words, seven for the store's 128).
     - ``bist`` run: an in-word coupling fault in a pipe bank and in a
       store memory between bits an even distance apart, which the
       checkerboard alone does not separate; netlist BIST check with an
       in-word fault in a store memory
   * - G1
     - At 833 ps the update port's 550 ps budget leaves 253 ps inside the
       top. Release 1.2's layout misses it by up to 86 ps at SS on the update
       inputs, and in the grade's first layouts the update registers' clock
       gate, behind a tree of its own, was clocked about 180 ps ahead of the
       other registers, which its enable could not meet.
     - high
     - The registers and their gate stand in a region under the update
       pins, three copies of the gate each drive about 30 registers alone,
       and the gates whose enable setup is longest are barred.
     - Readings run umber_srr-20; grade sign-off ``slack`` at both levels;
       flat timing
   * - G2
     - The grade must fit release 1.2's fixed pipe core within the
       utilization band of 53% (+- 1.5), with 81 um2 left for growth, while
       hold at FF takes more buffers with faster cells.
     - medium
     - Setup closes with Vt alone (super-low Vt cells share the
       footprints), and hold repair uses delay cells, which give a buffer's
       delay in less area.
     - ``make grade-1g2-checks`` (utilization and SLVT share); grade
       sign-off ``placement``
   * - G3
     - A multicycle or false path inside tclk would let a path that the
       pipeline loads every cycle miss the period.
     - high
     - The grade adds no exception inside tclk; the only bounds changed are
       those of one tclk period on the clock crossings and reset inputs,
       which become 833 ps.
     - Grade sign-off ``exceptions`` and ``sdc``
   * - G4
     - A new layout could move a pipe out of its slot, or a pin or the
       outline of either level, so that the GPU's floorplan takes only one
       grade.
     - high
     - The grade's floorplans place release 1.2's pins from lists written
       from its final DEFs, and the top places the pipes where release 1.2
       does. The grade carries no RTL patch, so no equivalence proof
       against release 1.2's design is needed beyond sign-off's own.
     - Grade sign-off ``frozen`` (ports, pins, pin order and outline
       against release 1.2's final DEFs) and ``equiv``; ``make
       check-channels`` on the grade's top; ``make grade-1g2-handoff``
       (abstracts against release 1.2's)
   * - G5
     - At 833 ps the bench's own 1 ps precision rounds tclk's half period
       to 417 ps, so tclk runs at 834 ps, and in the locked bench's
       ``reset_apb`` one ``trst_n`` fall lands on the tclk edge at which the
       bench samples ``upd_ready``. The design clears ``upd_ready`` in that
       step, after the sample.
     - medium
     - None in the design, which behaves as specified. The grade's design
       files give the bench a precision of 100 fs, at which tclk runs at
       833 ps exactly and every test passes; at 1 ps ``reset_apb`` still
       fails as before.
     - Grade sign-off ``bench``, ``gatesim``, ``coverage`` and
       ``mutants``; ``make grade-1g2-bench``
   * - G6
     - Flat timing counts the top's port budgets from the flat die's mean
       clock arrival, among the pipes' registers, which come later than the
       top's own reference on the pipes' views: the update port could pass
       sign-off and miss flat timing.
     - medium
     - The routed ECO's trade at the update port aims 6 ps above the ECO's
       setup margin, with faster Vt flavours on its hold buffers, which
       give more setup at SS for the hold they take at FF.
     - ``make grade-1g2-checks`` (flat timing at SS in func and bist);
       grade sign-off ``slack``
   * - G7
     - The tree builder gives the gated trees no slew aim, so a tree net
       that runs round a pipe can pass the 100 ps clock-path limit.
     - medium
     - On the global route, a tree net over 90 ps at its sinks has its
       driver moved amid them, or split with a copy of the driver where
       their middle lies in a pipe.
     - ``make grade-1g2-checks`` (clock-path transition in every mode at
       SS and FF); the flow's route report of slew
