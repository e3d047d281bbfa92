umber_srr 18: release 1.1.1, the last two surviving mutants proved, and the closing run again
============================================================================================

Run 17 (commit 7f29fe2) closed release 1.1.1 except for two of the memory
test change's seven surviving mutants: the pipe's 91 and the top's 8 had no
closed proof, since the induction of Yosys's ``sat -tempinduct`` had timed
out at 600 s a step on both, and no test within the interface specification
can reach them. This run gives both a proof, clears ``signoff/pending``, and
repeats the closing run at commit d467847. Nothing in the design, the
layouts or the views changed.

The two proofs
--------------

``eco/mbist/proofs/prove.sh`` gained a second engine, ``dprove``. It builds
the same miter as before (the mutated and the original module read from
the patched copy, the listed instances and the memories cut, every output
compared, ``scan_en`` held at 0, the harness bound into both copies), then
``eco/mbist/proofs/merge_registers.py`` feeds each register of the mutant
from the original's register of the same name and asserts that their next
values are equal. A register named under ``AGREE`` keeps its own value; the
mutant's logic reads the original's value where the condition holds, and an
assertion requires both to be equal there. Every merge is thus exact in each
cycle in which no assertion has failed. Yosys writes the miter as an AIGER
model with every register at zero at the start, the harness's assumptions
as constraints and every assertion as a bad state, and ABC runs ``fold;
strash; orpos; dc2; dprove -v -T PDR_TIMEOUT``. Only ``Networks are
equivalent`` passes; ``UNDECIDED``, a counterexample, a time-out or a tool
error fails.

.. table:: The two proofs (closing run, ``make -j4 -k mbist-mutant-proofs mbist-mutant-proofs-case``)

   ==========  ======================================  ===============================================  ===========
   Mutant      Change                                  Proof                                            Result
   ==========  ======================================  ===============================================  ===========
   pipe 91     ``miss_queue``: ``free_index == 28``    ``miss_queue_load`` at ``srr_pipe``: the quad    equivalent,
               stuck at 1 in ``entry_load`` (entry 28  path and the engine cut; the fill rule assumed   192 s
               loaded in vain while another entry is   (a fill names the entry of a miss that the top
               the lowest free one)                    has taken and not yet answered: interface
                                                       specification, sections Ports, Miss and fill
                                                       messages, and Store and fills); each entry's key
                                                       and way agree while it is valid, the fill masks
                                                       where they are written
   top 8       ``residency_bank`` of pipe 2's bank 2:  ``bank_read_word`` at ``srr_pipe``: slot table,  equivalent,
               ``read_pending`` stuck at 1 as the      fill writer and the stages after the tag         274 s
               condition of ``rd_word`` (the read      compare cut; mode static outside reset and one
               word loaded in every cycle)             start in bist mode assumed (sections Clocks and
                                                       modes, Ports and Memory BIST); the read word
                                                       agrees in the cycle after a read, the victim way
                                                       where bank 2 requested
   ==========  ======================================  ===============================================  ===========

ABC's log in the closing run, for the pipe proof: the miter had 1,620
latches; latch correspondence took 163 s, induction to depth 4 left the
property undecided on 740 latches, and property directed reachability found
an invariant of 766 clauses in frame 9, in 7 s. For the top proof: 2,915
latches, 1,896 after latch correspondence and induction, and an invariant of
124 clauses in frame 6 after 219 s of property directed reachability
(dprove's default of 60 s for that step was too short; the proof allows
1,500 s).

The harnesses' invariants are assertions and are proved with the rest: for
91, where each entry that the top has taken stands (valid and sent, in the
fill message, or in the free slot) and that a waiting entry is valid; for 8,
that the engine runs only after the start, that no quad is in the pipe in
bist mode, and that each use of bank 2's word (a quad that read the bank,
the engine's check two cycles after its read) follows a read.

Top mutant 8 is proved in the pipe. That holds at the top as long as the top
keeps the pipe's input rules, which the interface specification sets for it
(the mode changes only in reset, one start a pipe); no proof at the top shows
that it keeps them.

Each engine was seen to fail on a mutant that changes an output, and
``make mbist-mutant-proofs-case`` checks it:

.. code-block:: text

   FAIL fill_router_ahead: SAT temporal induction proof finished - model found for base case: FAIL! (0 s)
   FAIL miss_queue_load: Networks are NOT EQUIVALENT.  Time =   172.78 sec (182 s)
   FAIL bank_read_word: Networks are NOT EQUIVALENT.  Time =    47.28 sec (59 s)

The first two ran in the closing run. The third (``cases/read_word_early.patch``,
bank 2 taking its read word at the edge of the read request, a cycle early)
was added at commit b9c2178, after the closing run had started; its line
above comes from a run of that case on the same tree, and CI runs it.

.. code-block:: text

   PASS bist_started: Induction step proven: SUCCESS! (1 s)
   PASS fill_router_ahead: Induction step proven: SUCCESS! (1 s)
   PASS pipe_bist_restart: Induction step proven: SUCCESS! (3 s)
   PASS store_writing: Induction step proven: SUCCESS! (15 s)
   PASS store_read_ready: Induction step proven: SUCCESS! (83 s)
   PASS miss_queue_load: Networks are equivalent.  Time =   181.74 sec (192 s)
   PASS bank_read_word: Networks are equivalent.  Time =   262.14 sec (274 s)
   mutant proofs: all 7 passed

All seven survivors of the change now have an own proof, and none stays
argued by reading. The frozen design's draw and survivors stay as release
1.0 recorded them. The proofs start both designs with every register at
zero; a power-up state of the registers without reset other than zero is
not covered.

Closing run
-----------

The closing run took commit d467847 into an empty folder by ``git clone``,
with ``build/`` linked to an empty folder under /var/cache and an empty
HOME, and ran ``make signoff`` and then ``make handoff handoff-cases``.
``make signoff`` took 4,492 s (75 minutes) and ended ``signoff: 22 passed, 0
failed``; ``make handoff handoff-cases`` passed in 118 s.

.. table:: Steps of make signoff

   ==========================  ======  ========================================================
   Step                        Time    Result
   ==========================  ======  ========================================================
   layout-srr_pipe             53 s    the frozen pipe from its RTL to GDS
   layout-umber_srr            152 s   the frozen top to GDS
   own-checks                  55 s    frozen design: clock cells, utilization, SLVT share,
                                       channels
   signoff-srr_pipe            404 s   SIGNOFF PASS, 29 checks
   signoff-umber_srr           751 s   SIGNOFF PASS, 30 checks
   mbist-layouts               214 s   patched copy, synthesis, the change on both levels,
                                       fill, views of the changed pipe, GDS
   mbist-frozen-sections       1 s     equal to the committed ones
   release-checksums           2 s     16 files equal to those of 263b797 and 0b2da28
   mbist-own-checks-srr_pipe   11 s    each own check passing and failing its bad input
   mbist-signoff-srr_pipe      498 s   SIGNOFF PASS, 30 checks
   ir-map-srr_pipe             1 s     ``runs/srr_pipe-ir.png``
   mbist-own-checks-umber_srr  45 s    channels, clock cells, SLVT share
   mbist-netlist-checks        162 s   scan, four-state reset and BIST at both levels, the
                                       pipe engine alone on the final netlist, each with its
                                       failing case
   mbist-pipe-bist-rtl         0 s     the pipe engine alone on the patched RTL
   mbist-mutant-proofs         274 s   seven proofs, and the two cases failing
   mbist-repair-buffers        28 s    the breakdown of run 17, unchanged
   mbist-signoff-umber_srr     867 s   SIGNOFF PASS, 31 checks
   ir-map-umber_srr            11 s    ``runs/umber_srr-ir.png``
   flat-timing                 329 s   setup +39.96 ps at SS, hold +31.87 ps at SS and +11.29
                                       ps at FF, and the tight case failing
   hierarchy-skew              279 s   64.0 ps at SS and 43.7 ps at FF, and the late case
                                       failing
   clock-slew                  339 s   flat top 83.0 ps at SS in every mode, and the tight
                                       case failing
   pictures                    16 s    ``runs/srr_pipe.png``, ``runs/umber_srr.png``, equal
                                       to those committed
   ==========================  ======  ========================================================

.. code-block:: text

   SIGNOFF PASS srr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS srr_pipe_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr_mbist: 31 passed; not applicable: antenna, rebuilt, faults

All four ran with ``--release``. A comparison of every number in the four
``report.json`` files with those of run 17 found all of them equal except the
bench's simulation time (``rtl_simulation_s``: 5.8, 6.3, 19.7 and 20.6 s, against
8.0, 7.4, 17.6 and 15.4 s in run 17). So setup slack pipe +39.9 ps and top
+77.0 ps, hold +9.8 and +12.4 ps, the ``frozen`` counts (pipe 1,539 added,
888 removed, 0 resized, 0 moved, 3,459 nets rerouted; top 4,005, 1,526, 0, 0
and 8,224), the goals (``bench_faults_escaped`` 0, ``bench_bist_cycles``
11,528) and the mutants are run 17's. ``make handoff`` found every one of the
72 hand-off files equal to the released views' checksums, the pipe's views
within 1.87, 1.39 and 1.11 ps of flat timing at slow, typical and fast, and
its three bad inputs failing. The layout pictures came out equal to those
committed.

CI
--

``.ci/run`` now runs the seven proofs and the three cases four at a time
(``make -j4 -k``) beside the function checks of both top configurations. On
a clean clone of commit b9c2178 with an empty HOME it passed 14 of 14 steps
in 794 s (13 minutes): the function checks of the pipe took 128 and 153 s and
those of the top 372 and 440 s, and under that load the proofs of 91 and 8
took 339 and 434 s, and the dprove cases 325 and 165 s.

Commit dfedbe2 then gave the miss queue proof's last step 600 s in place of
dprove's default of 60 s (it took 7 s in the closing run); the proof is the
same when the step ends earlier. On a clean clone of commit bea5375, whose
scripts and sources are those of the commits after it, ``.ci/run`` passed 14
of 14 steps in 763 s (13 minutes); the proofs of 91 and 8 took 334 and 421 s
there, and the dprove cases 321 and 165 s.
