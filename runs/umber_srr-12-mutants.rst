umber_srr 12: surviving mutants at both levels
==============================================

The whole runs srr_pipe-08 and umber_srr-07 left four survivors in the pipe
(28 of 30 caught, 18 of 20 in control) and eight in the top (26 of 30, 16 of
20). Each was taken against the specification and the bench. The design and
the draw are unchanged.

Memory faults
-------------

Two pipe survivors (``pipe_bist.sv`` line 50, ``issue`` stuck at 1 in
``issue_write``, and line 48, ``gap`` inverted in ``issue``) and one of the
top (the store engine's write issue) change nothing on fault-free memories,
so the bench had no way to see them. The memory models now take one fault at
a time from a package that the bench sets: a stuck cell, a coupling fault
between two words, or a decoder input held at a value. Each model copy finds
its own pipe and bank, or store way, from its instance path, so the bench
does not reach into the design. After its clean pass the ``bist`` run
repeats the memory test from a reset of both clocks with nine faults in
turn, across all four pipes and three store ways, and requires
``mbist_fail`` with ``mbist_done`` and exactly the failing engine's bit in
STATUS.

The faults sit in the main bench's ``bist`` run rather than a plusarg or an
extra bench. A plusarg is fixed for a whole run, so one run could carry only
one fault, and an extra bench counts for mutants but not at a release. The
run grew from 0.15 s to about 1 s of the bench's 40 s.

Seen to fail: with ``+no_faults`` the memories stay clean and the run ends
``BENCH FAIL: 18 errors`` (every pass reads ``mbist_fail`` 0 and STATUS
``03``). The ``gap`` mutant is caught, since the engine then reads only
words 0 and 127 and misses the stuck cell at word 77.

Miss queue
----------

The interface specification, section Miss queue, merges a key that is
already waiting or in flight, and allows a second entry only once the first
is freed, so a key may not be queued twice. The ``fill`` run now brings one
new region on one bank each cycle and repeats the previous cycle's region on
another bank, whose entry cannot have been freed in between, and requires
that no pipe drops a miss (24 regions cannot fill 32 entries). The duplicate
entry mutant (``miss_queue.sv`` line 71, the key compare stuck at 0) makes
MISS_DROPS read 4 in every pipe and is caught.

Survivors that remain
---------------------

.. table:: Survivors and the reasons they stand

   ==================  ==========================================================================
   Mutant              Reason
   ==================  ==========================================================================
   pipe 30, top 103    The engine writes a value that the word already holds. No stuck,
                       transition, coupling, decoder or read fault is lost (a cycle model of the
                       engine against every single fault of a small memory); only write-disturb
                       faults differ, which March C- does not target.
   pipe 91             Equivalent: an extra load touches only a free entry, and matching, sending
                       and the way lookup read only valid entries.
   top 7               Equivalent: the read word reloads in cycles without a read, but the tag
                       compare and the BIST compare read it only in the cycle after a read.
   top 10              Equivalent: the mutated comparator is pipe 0 against pipe 2, and since
                       rank(2) = rank(0) + 2 mod 4 both versions grant alike.
   top 11              Equivalent: it only opens clock gates whose loads no issued operation uses.
   top 99              Equivalent: the router is enabled only when ready, which needs the sweep
                       done, and one reset clears both.
   top 91              Equivalent: the engine sets its address to 0 at start, and the banks see
                       the engine only while it is active.
   top 21, top 108     They differ only if ``mbist_mode`` changes outside reset or
                       ``mbist_start`` pulses twice, which the specification and the controller
                       rule out.
   ==================  ==========================================================================

The equivalence arguments were worked through by reading the RTL. No formal
proof was run on them.

A known miss of the design
--------------------------

The pipe engines read each word in the cycle in which they write the word
before. They therefore miss a coupling fault between neighbouring words and
a decoder fault that joins neighbouring words (address bit 0 held). The
store engine reads and writes each word in turn and finds both. These
faults run only with ``+neighbour_faults``, and ``make bist-miss`` shows the
``bist`` run failing on all three of them:

.. code-block:: text

   BENCH FAIL: cycle 5376: BIST with a coupling fault in pipe 1, bank 2 (word 20 bit 7 rising
     sets word 21 bit 7): mbist_done 1, mbist_fail 0, expected both high
   BENCH FAIL: cycle 8046: BIST with a coupling fault in pipe 3, bank 1 (word 21 bit 9 falling
     clears word 20 bit 9): mbist_done 1, mbist_fail 0, expected both high
   BENCH FAIL: cycle 10716: BIST with a decoder fault in pipe 2, bank 0 (address bit 0 held at
     1): mbist_done 1, mbist_fail 0, expected both high

The RTL is frozen and was not changed. Both engines also miss a coupling
fault inside one word whose victim is forced to the value being written,
which March C- with all-zero and all-one data cannot find.

.. table:: Mutants caught

   =========  ==================  ==================
   Level      Before              After
   =========  ==================  ==================
   srr_pipe   28 / 30, 18 / 20    29 / 30, 19 / 20
   umber_srr  26 / 30, 16 / 20    26 / 30, 16 / 20
   =========  ==================  ==================

The after figures come from runs with only the function checks
(``design,bench,coverage,mutants``) on the changed bench; the closing run
repeats them.
