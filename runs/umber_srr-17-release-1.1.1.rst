umber_srr 17: release 1.1.1, release 1.0 frozen in the tree and the memory test change as an ECO
=================================================================================================

Release 1.1 (commit 0b2da28) held the memory test change in place of
release 1.0's sources: ``rtl/``, the benches and the flow settings were
1.1's, and release 1.0's database could only be rebuilt from a worktree of
commit 263b797. Release 1.1.1 puts the change into the form of an
engineering change. ``rtl/``, ``tb/``, ``tests/netlist/``, ``constraints/``,
the design files and the flow's stage scripts and settings are release
1.0's again, and make builds that frozen design from the checkout. The
change lives in ``eco/mbist/``: an RTL patch (the two engines), a test patch
(bench, memory models, netlist benches), the change's stage scripts and
settings, and make rules that patch a copy under ``build/mbist/src``,
synthesize it and edit the frozen final databases. Each design has its own
sign-off configurations: ``srr_pipe`` and ``umber_srr`` for the frozen
design, ``srr_pipe_mbist`` and ``umber_srr_mbist`` for the change, with the
same locked limits, the ``frozen`` section and two goals of the change.
Nothing in the design was to change, and nothing did.

The test patch also closes the gaps that release 1.1 listed: inverting
coupling faults, a pipe engine timed alone, and the surviving mutants.

Layouts against releases 1.0 and 1.1
-------------------------------------

The reference checksums come from the closing run of release 1.1 (run 16):
its ``make release-1.0`` built commit 263b797 in a worktree, and its own
build is commit 0b2da28. ``runs/release-layouts.sha256`` and
``runs/release-handoff.sha256`` hold them under the paths where this tree
builds the same files; ``make release-checksums`` and ``make handoff``
check them with ``sha256sum --check --strict``. Every file was equal, so no
cell-for-cell comparison or XOR was needed.

.. table:: Final files of both designs (first 16 hex digits of SHA-256)

   =====================  ================  ================  =====================================
   File                   srr_pipe          umber_srr         Equal to
   =====================  ================  ================  =====================================
   frozen ``synth.v``     e61087f68a19426a  3e8f9dbcb9e0b45d  263b797 (release 1.0)
   frozen ``final.v``     3a6ac0fef7076ce2  491336f82d5d8848  263b797
   frozen ``final.def``   46119dae8fd0fe8c  c28a23efedf20681  263b797
   frozen ``final.gds``   eb7abf748d921b0f  10c0bc459b145cab  263b797
   change ``synth.v``     88b2f932f03c12c1  15fb08b59f1cecfd  0b2da28 (release 1.1)
   change ``final.v``     bf288b90632f8913  0fca305bb012c668  0b2da28
   change ``final.def``   a12fc92f20a3d3cf  2dc0c5ea93fbc6f1  0b2da28
   change ``final.gds``   226981d59530a176  4dc506767f0dab5b  0b2da28
   =====================  ================  ================  =====================================

The 36 hand-off files of each release (GDS, LEF, Liberty at three corners,
netlists, parasitics, nine constraint files and the manifest of each level)
were equal too: release 1.0's to those that ``make handoff`` builds from the
frozen design in ``build/handoff``, release 1.1's to the shipped views in
``build/mbist/handoff``. The comparison of the change's views with 1.0's
prints the same moved figures as in run 16. The check was seen to fail once
on a bad input: with one hex digit of a reference changed, ``sha256sum``
reported the file as ``FAILED`` and exited 1.

The patched copy itself equals 0b2da28's ``rtl``, ``tb``, ``models`` and
``tests/netlist`` before the test patch of this release was extended, and
its synthesis gave 1.1's netlist byte for byte.

New tests of the change
-----------------------

.. table:: The change's test gaps and what closes them

   ==============================  ============================================================
   Gap in release 1.1              Test in the test patch
   ==============================  ============================================================
   No inverting coupling fault     Both memory models gain the fault kind INVERTING. The
                                   ``bist`` run injects pipe 3 bank 3, word 64 bit 5 falling
                                   inverts word 63 bit 5 (found by M3), and store way 2, word 99
                                   bit 10 rising inverts bit 11 (found by M2). Both engines
                                   report theirs; 0 of 34 faults escape (release 1.0's engines:
                                   18 of 34).
   No figure for the goals         The run prints ``FIGURE faults_escaped`` and ``FIGURE
                                   bist_cycles``, now counted from the release of ``trst_n``
                                   (11,528), which the change's configurations bound at 0 and
                                   11,660.
   A pipe engine not timed alone   The pipe testbench's ``bist`` test pulses ``mbist_start`` and
                                   expects ``mbist_done`` after exactly 5,123 edges (one to take
                                   the start, 5,120 operations, two to the compare's result),
                                   clean, with an inverting fault, and with a forcing fault
                                   between neighbouring words. It runs on the patched RTL (``make
                                   mbist-pipe-bist-rtl``) and on the changed pipe's final netlist
                                   (``make netlist-bist-srr_pipe``).
   ==============================  ============================================================

Each was seen to fail on bad inputs, none of them committed: with the
inverting kind switched off in the models, the bench printed
``FIGURE faults_escaped 2`` and failed, and the pipe test failed; with the
pipe bound set to 5,122 or 5,124 the pipe test failed; with release 1.0's
engines the bench gave ``bist_cycles 2568`` and ``faults_escaped 18``, and
the pipe test failed on the count (776 edges) and on the neighbouring-word
fault. The bench still has 11 runs; its runs took 17.1 s together in the
simulator (16.4 s before).

Surviving mutants
-----------------

The change's draw is that of release 1.1 (the same RTL); the frozen design's
draw and survivors stay as release 1.0 recorded them. Five of the seven
survivors of the change now have an own proof, and two stay open: the mutant as a patch on the patched copy
(``eco/mbist/proofs/NAME/mutant.patch``), and ``eco/mbist/proofs/prove.sh``,
which reads the original and the mutated RTL into Yosys, cuts out the listed
instances and the memories, builds a miter that compares every output and
every same-named register, and runs ``sat -tempinduct`` from a start of
zeros. Only a closed induction passes; a counterexample, a time-out or an
induction that does not close fails.

.. table:: Fate of the change's survivors

   ========  =======================================  ==========================================  ========
   Mutant    Change                                   Proof (``make mbist-mutant-proofs``)        Result
   ========  =======================================  ==========================================  ========
   top 12    ``fill_router``: bit 1 of pipe 0's rank  ``fill_router_ahead`` at ``fill_router``,   closed,
             stuck at 1 where pipe 2 is compared      4 steps, every output and register          1 s
   top 13    ``residency_store``: ``sweeping`` stuck  ``store_writing`` at ``residency_store``,   closed,
             at 1 in the write enable                 6 steps, ``test_enable`` held at 0, the     15 s
                                                      operation registers left apart
   top 21    ``mbist_controller``: ``mbist_mode``     ``bist_started`` at ``mbist_controller``,   closed,
             stuck at 1 in the logic of ``started``   4 steps, with the rule that the mode pins   1 s
                                                      change only in reset, ``started`` left
                                                      apart
   top 99    ``~sweeping`` stuck at 1 in the          ``store_read_ready`` at ``umber_srr``, the  closed,
             store's ``read_ready``                   pipes, bridge, clock mux and reset          70 s
                                                      synchronizers cut, ``scan_en`` at 0, with
                                                      the invariant that no read is offered
                                                      before the store sweep ends
   top 107   ``pipe_bist``: ``active`` stuck at 0 in  ``pipe_bist_restart`` at ``srr_pipe``, the  closed,
             ``!active`` (a start restarts an         datapath cut, with the rules that the mode  2 s
             active engine)                           changes only in reset and ``mbist_start``
                                                      comes once after reset in bist mode
   pipe 91   ``miss_queue``: ``free_index ==          an induction at ``srr_pipe`` with the miss  open: time-out
             entry`` stuck at 1 in ``entry_load``     queue and fill writer kept, tried and not
                                                      closed within its 600 s time-out
   top 8     ``residency_bank``: ``read_pending``     an induction at ``srr_pipe`` with the bank  open: time-out
             stuck at 1 as the condition of           and its readers kept, tried and not closed
             ``rd_word``                              within its 600 s time-out
   ========  =======================================  ==========================================  ========

The rules that a harness assumes are those of the interface specification
(sections Clocks and modes, Ports and Memory BIST), and each invariant that
a harness asserts is proved with the rest; a proof under them says that no
input sequence that the specification allows tells the mutant apart.

Mutants 91 and 8 are not settled, and ``signoff/pending`` lists them
under the own check ``mbist-mutant-proofs`` (after the closing run, which
ran with the list empty; no sign-off check fails on them). No test catches them, and their proofs
did not close in the time of this run: each stays open with the reason
above, and is listed under the release's known limitations. By reading the
RTL, which is no proof: mutant 8 loads bank 2's read word in every cycle,
and each user of the word (tag compare, the miss queue's victim way, the
memory test engine) takes it only after a read; mutant 91 loads a free
entry's key and way in vain, which shows at the pipe's ports only if a fill
names a free entry, and fills answer the misses that the top took (interface
specification, section Store and fills). A test that sends such a fill would break the
specification, so neither can get a test. The attempts, with their harnesses,
were not committed; ``eco/mbist/proofs/README.rst`` says what each needs.

``make mbist-mutant-proofs-case`` runs the same script on the router's
mutant 93 (``found`` stuck at 1), which the bench catches: the base case
finds a counterexample and the target passes only because the proof fails.

Repair buffers of the top's change
----------------------------------

``make mbist-repair-buffers`` (``eco/mbist/repair_buffers.py``) takes the
top's added cells that are neither the engine's (1,396, with one isolating
buffer) nor fill, tells the repair's kinds apart by name prefix and checks
their counts against the stage log (457 design and 830 setup buffers
inserted, 17 removed, 1,338 hold buffers), follows each buffer through
buffers and inverters to the pins it feeds, and walks each pin's fan-in
back to registers, ports, memories and pipes. A pin counts as through
changed logic when its fan-in, or its own cell, holds a cell of the new
engine.

.. code-block:: text

   repair_buffers: kind    class              buffers endpoints changed unchanged shared  pipe
   repair_buffers: design  memory                 403       447     447         0      0     0
   repair_buffers: design  pipe                     1         3       0         3      0     0
   repair_buffers: design  register D               2         2       2         0      0     0
   repair_buffers: design  gate input              57       359     332        27      0     0
   repair_buffers: design  all                    456       811     781        30      0     0
   repair_buffers: setup   memory                 236       309     309         0      0     0
   repair_buffers: setup   register D               8         6       6         0      0     0
   repair_buffers: setup   register SI              7         5       4         1      1     0
   repair_buffers: setup   gate input             579      1640    1640         0      0     0
   repair_buffers: setup   all                    814      1960    1959         1      1     0
   repair_buffers: hold    memory                  10        14      10         4      0     0
   repair_buffers: hold    register D              50        48       1        47      6     9
   repair_buffers: hold    register SI             69        63       2        61      0     0
   repair_buffers: hold    output port           1206      1206       0      1206      0  1206
   repair_buffers: hold    register RESETN          1         2       0         2      0     0
   repair_buffers: hold    gate input               7        30      25         5      0     0
   repair_buffers: hold    all                   1338      1363      38      1325      6  1215

The design and setup buffers serve the new engine: its loads on the store
memories' inputs and on its own logic. The hold buffers do not: 1,325 of
their 1,363 endpoints have no engine cell in their fan-in, and 1,206 of the
buffers sit between pipe outputs and the top's output ports, paths that
release 1.0 met without them. The stage log's ``RSZ-9495`` line says that
the hold repair padded 1,413 endpoints that met hold too narrowly for
coupling and variation. The breakdown does not prove that reading, and no
run removed them, but it shows that about 1,300 buffers (of 4,005 added
cells) lie on paths that the change did not make; a later recovery job that
takes them out and checks hold at sign-off is worth its run. The script was
seen to fail once on a bad input (one hold buffer's output cut: ``FAIL ...
cannot be traced``).

Closing run
-----------

The closing run took commit 7f29fe2 into an empty folder by ``git clone``,
with ``build/`` linked to an empty folder under /var/cache and an empty
HOME, and ran ``make signoff`` and then ``make handoff handoff-cases``.
``make signoff`` now runs each of the four configurations once with
``--release``, whose bars include every check of a plain run, so that one
run gives both verdicts.

The run took 4747 s (79 minutes) and ended ``signoff: 22 passed, 0
failed``.

.. table:: Steps of make signoff

   ==========================  ======  ========================================================
   Step                        Time    Result
   ==========================  ======  ========================================================
   layout-srr_pipe             49 s    the frozen pipe from its RTL to GDS
   layout-umber_srr            170 s   the frozen top to GDS
   own-checks                  56 s    frozen design: clock cells 8 in the fullest square,
                                       utilization 53.54%, SLVT 0%, channels 11.77 to 11.88 um
   signoff-srr_pipe            435 s   SIGNOFF PASS, 29 checks, ``record`` within 2%
   signoff-umber_srr           868 s   SIGNOFF PASS, 30 checks
   mbist-layouts               233 s   patched copy, synthesis, the change on both levels,
                                       fill, views of the changed pipe, GDS
   mbist-frozen-sections       1 s     the frozen sections written again, equal to the
                                       committed ones
   release-checksums           2 s     16 files equal to those of 263b797 and 0b2da28
   mbist-own-checks-srr_pipe   13 s    clock cells 8, utilization 54.29%, SLVT 0%, each own
                                       check failing its bad input
   mbist-signoff-srr_pipe      510 s   SIGNOFF PASS, 30 checks (``frozen``, ``equiv``, ``rtl``,
                                       ``goals`` and ``record`` among them)
   ir-map-srr_pipe             2 s     ``runs/srr_pipe-ir.png``
   mbist-own-checks-umber_srr  53 s    channels, clock cells 8 in the fullest square of the
                                       flat die, SLVT 0%
   mbist-netlist-checks        185 s   scan through all 32 pipe and 144 top chains, four-state
                                       reset at both levels, top BIST clean and failing, as it
                                       must, on its three faults, the pipe engine alone 5,123
                                       edges on the final netlist, each with its failing case
   mbist-pipe-bist-rtl         0 s     the pipe engine alone, 5,123 edges on the patched RTL
   mbist-mutant-proofs         123 s   five proofs closed, the caught mutant's proof failing
   mbist-repair-buffers        23 s    the table above
   mbist-signoff-umber_srr     853 s   SIGNOFF PASS, 31 checks (``levels`` on the change's
                                       pipe run among them)
   ir-map-umber_srr            9 s     ``runs/umber_srr-ir.png``
   flat-timing                 419 s   setup +39.96 ps at SS, hold +31.87 ps at SS and +11.29
                                       ps at FF, and the tight case failing
   hierarchy-skew              321 s   64.0 ps at SS, and the late case failing
   clock-slew                  407 s   flat top 83.0 ps at SS, in every mode, and the tight
                                       case failing
   pictures                    15 s    ``runs/srr_pipe.png``, ``runs/umber_srr.png``
   ==========================  ======  ========================================================

.. code-block:: text

   SIGNOFF PASS srr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS srr_pipe_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr_mbist: 31 passed; not applicable: antenna, rebuilt, faults

All four ran with ``--release``, so nothing could stand open. ``frozen``
printed for the change's pipe 1,539 cells added, 888 removed, 0 resized, 0
moved, 3,459 nets rerouted, and for its top 4,005 added, 1,526 removed, 0,
0 and 8,224, as in run 16. The goals ``bench_faults_escaped`` (0, at most 0)
and ``bench_bist_cycles`` (11,528, at most 11,660) passed at both levels of
the change. The frozen design's mutants check left release 1.0's survivors
(pipe 30 and 91; top 7, 10, 11, 21, 91, 99, 103 and 108), and the change's
left the seven that the proofs answer.

Every figure equals run 16's for the change and run 14's for the frozen
design: setup slack pipe +39.9 ps and top +77.0 ps (1.0: +59.2 and +63.0),
hold +9.8 and +12.4 ps (1.0: +10.2 and +12.4), power 22.0 and 112.4 mW
(1.0: 21.9 and 111.6), synthesis 24,281 and 8,002 cells (1.0: 24,152 and
7,360). ``runs/signoff.csv`` holds the four configurations' figures from
whole runs with ``--record`` on the working tree before commit 4eeea24; the
closing run's ``record`` check found all within 2%.

make handoff
~~~~~~~~~~~~

``make handoff handoff-cases`` took 111 s. It built the change's views in
``build/mbist/handoff`` and release 1.0's in ``build/handoff``, matched
every abstract pin to a netlist port, found the pipe's views within 1.87 ps
(slow), 1.39 ps (typical) and 1.11 ps (fast) of flat timing at every pipe
pin, compared the two releases' views as run 16 did (abstracts equal, 0
Liberty figures gone or new), and found all 72 files equal to the released
views' checksums. Its three bad inputs failed, as they must.

CI
--

``.ci/run`` on a clean clone of commit 7f29fe2 with an empty HOME passed 14
of 14 steps in 909 s (15 minutes): lock, the patched copy, the pipe
engine's own check, the mutant proofs (111 s), the function checks of the
frozen and the changed design side by side (pipe 140 and 166 s, top 353 and
432 s), the placed pipe with its checks, the own checks on bad inputs, the
netlist checks of the placed pipe, equivalence and the early runs of both
levels.

Commits after 7f29fe2 change only this record, the README, the integration
notes, the table of runs and the IR pictures that the closing run drew; no
sign-off configuration, source, patch or script that builds a layout.
