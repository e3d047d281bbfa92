Memory test change
==================

This change is release 1.1. It replaces the pipe and store BIST engines of
release 1.0 with engines that run March C- followed by one short element for
each column
background (interface specification, section Memory BIST). No read shares an
edge with a write, so the read of a neighbouring word follows the write that
disturbs it. Release 1.0's pipe engines missed coupling faults between
neighbouring words. Nothing else in the design changes.

The change starts from the routed, filled databases of the frozen design,
which make builds from ``rtl/`` and ``flow/`` as release 1.0 did. It edits them
in place and leaves every other cell and wire where it was.

Files
-----

===============================  ============================================================
File                             Content
===============================  ============================================================
``rtl.patch``                    The two engines, ``rtl/pipe/pipe_bist.sv`` and
                                 ``rtl/top/store_bist.sv``
``test.patch``                   The testbench, the memory models and the netlist benches of
                                 the change
``flow/LEVEL/config.tcl``        The frozen level's settings, with the change's folders and
                                 ECO settings
``flow/LEVEL/bist.tcl``          The ECO stage of a level on its frozen final database
``flow/bist_eco.tcl``            The ECO stage that both levels share
``flow/LEVEL/final.tcl``         Fill and final database of the changed level
``flow/srr_pipe/views.tcl``      Abstract and timing views of the changed pipe for the top
``design_files.py``              Writes the design files of the patched copy
``frozen_exceptions.py``         Writes the ``[frozen]`` section of each level's sign-off of
                                 the change
``repair_buffers.py``            Sorts the top's repair buffers by the endpoints that they
                                 feed
``mbist.mk``                     The make rules, included by the top ``Makefile``
===============================  ============================================================

The netlist patch of each level comes from ``flow/common/eco_patch.py``, and
the database edits from ``flow/common/eco_edit.tcl``. Both are general and
serve later changes too.

Build
-----

Each step is a make target, and each one builds what it needs:

=============================  ============================================================
Target                         Result
=============================  ============================================================
``make mbist-sources``         ``build/mbist/src``, a copy of ``rtl``, ``tb``, ``models``
                               and ``tests/netlist`` with both patches applied, and the
                               design files ``build/mbist/design.json`` and
                               ``build/mbist/designs/srr_pipe.json``
``make mbist-gds-srr_pipe``    The changed pipe in ``build/mbist/srr_pipe``
``make mbist-gds-umber_srr``   The changed top in ``build/mbist/umber_srr``, on the changed
                               pipe's views in ``build/mbist/views``
``make mbist-frozen``          ``signoff/srr_pipe_mbist.frozen.toml`` and
                               ``signoff/umber_srr_mbist.frozen.toml``
``make release-checksums``     Both designs' netlists, DEF and GDS against the builds of
                               releases 1.0 and 1.1
``make mbist-repair-buffers``  The table of the top's repair buffers, described below
=============================  ============================================================

A patch that does not apply exactly, without fuzz, stops the build. The copy
is made again whenever a frozen source or a patch changes.

For each level, the change synthesizes the patched RTL, compares the new
netlist with the frozen final netlist, and copies the changed engine's logic
into the frozen database. Every cut point between the old and the new logic
is proved equal before it is used. The new cells are placed in free sites
near their loads, the new flops are clocked from the nearest leaves of the
engine's clock tree, and only the touched nets are routed again. Fill and the
final database follow. The pipe is changed first and the top then reads the
changed pipe's views.

Sign-off
--------

``signoff/srr_pipe_mbist.toml`` and ``signoff/umber_srr_mbist.toml`` include
the same limits as the frozen levels, take the patched copy as the design, and
add the frozen section, whose start is the frozen design's final DEF, and two
targets of the change: no injected memory fault escapes the engines, and
``mbist_done`` rises no later than 11,660 cycles after the release of
``trst_n``.

To check the changed layouts with the project's own scripts, give make the
change's folders, for example ``make flat-timing $(make -s
print-mbist-checked)``.

Tests and proofs of the change
------------------------------

The test patch gives the memory models an inverting coupling fault, injects
one in a pipe bank and one in a store memory in the ``bist`` run, and prints
``FIGURE faults_escaped`` and ``FIGURE bist_cycles``, which the change's
goals bound. ``make mbist-pipe-bist-rtl`` times a pipe engine alone on the
patched RTL with the pipe's netlist testbench, and ``make
netlist-bist-srr_pipe $(make -s print-mbist-checked) NETLIST_STAGE=final``
on the changed pipe's netlist: ``mbist_done`` must rise at the 5,122nd edge
after the edge that samples ``mbist_start``. The testbench counts that edge as
the first, so it expects 5,123 edges.

``proofs/`` holds a proof for each surviving mutant of the change that no
run catches; all seven have one. ``proofs/NAME/mutant.patch`` is the mutant,
on the patched copy, and ``proofs/NAME/proof.conf`` the module, the cut
instances, the harness with the specification's input rules, and the engine.
``proofs/prove.sh NAME`` reads the original and the mutated RTL into Yosys
and builds a miter that compares every output. The engine ``sat`` compares
every register of the same name too and runs ``sat -tempinduct`` from a start
of zeros; only a closed induction passes. The engine ``dprove`` merges the
mutant's registers with the original's, each merge asserted, and has ABC's
``dprove`` prove the model from zeros; only ``Networks are equivalent``
passes. ``make mbist-mutant-proofs`` runs every proof (``make -j`` side by
side), and ``make mbist-mutant-proofs-case`` checks that a mutant which
changes an output fails each engine: the router's proof on a mutant that the
bench catches, and with ``dprove``, which must find a counterexample, the
miss queue's proof on a mutant that loads a valid entry and the bank's proof
on a mutant that takes the read word a cycle early. ``proofs/README.rst``
says more.

Repair buffers
--------------

The repair after the top's engine change adds buffers of three kinds, told
apart by their name prefix and counted against the stage log:

======  ==============================  ==================================
Kind    Prefix                          Log lines
======  ==============================  ==================================
design  ``load_slew``, ``max_length``   ``RSZ-0038`` of ``repair_design``
setup   ``rebuffer``                    ``RSZ-0040`` of the setup repair
hold    ``hold``                        every ``RSZ-0032``
======  ==============================  ==================================

The setup repair also removes buffers (``RSZ-0059``), which may be of either
of the first two kinds, so their sum is checked less the removed ones.

``make mbist-repair-buffers`` builds both tops if needed and prints the
table. The engine's cells are the ones that the patch names, with the isolation
buffers of the database edits. Every other new cell that is not fill must
be a buffer of a known kind. Each buffer is followed through buffers and
inverters to the pins that it feeds, which are sorted by the Liberty of
their cells: memory, pipe, register (by pin), clock gate, output port, or
gate input where logic comes first. From each of these pins the fan-in is
walked back to registers, ports, memories and pipes. The column
``changed`` counts the pins whose fan-in or own cell belongs to the engine.
Of the others, ``shared`` counts those with a net in the fan-in that also
loads an engine cell, and ``pipe`` those that start at a pipe output.

The script stops with exit code 1 when an input is missing, a cell has no
Liberty, a buffer drives nothing, or the counts disagree with the log.
``--endpoints FILE`` also writes each endpoint by name, with its kind, class
and fan-in, one a line.

The pipe's change is sorted the same way. Its setup repair rebuilt cones of
logic (``RSZ-9903``), so its rebuilt cells (``remap``) count as the engine's,
the engine cells that the cones took out may be missing, and the design and
setup buffers may fall short of the log's count by those that the cones took
out, never exceed it. Without that log line each of these stops the script
as before.
