Mutant proofs
=============

Some mutants of the sign-off's draw of the memory test change change no
output of the block, so no run
of the testbench can catch them. Each of them has a proof here that the
mutated design and the original give the same outputs in every cycle, for the
same inputs, from a start of zeros.

How a proof works
-----------------

``eco/mbist/proofs/prove.sh NAME`` copies the patched copy's RTL
(``build/mbist/src/rtl``, from ``make mbist-sources``) twice under
``build/mbist/proofs/NAME`` and applies ``NAME/mutant.patch`` to one copy. Yosys reads both copies
with the module that ``proof.conf`` names as top, builds a miter that compares
every output, and proves with ``sat -tempinduct`` that no output differs. Only
an induction that closes within ``STEPS`` passes. A counterexample, a solver
time-out or a tool error fails, and the trace is left in ``trace.vcd``.

The miter also compares each register with the register of the same name in
the other design, which lets the induction close. ``UNEQUAL`` lists the
registers that the mutant loads differently and that are left apart.

``proof.conf`` holds the settings:

============ ==============================================================
Setting      Meaning
============ ==============================================================
TOP          Module of the proof
CUT          Instances taken out: their inputs are compared and their
             outputs become inputs that both designs share
HARNESS      SystemVerilog files bound into the design, with the input rules
             of the interface specification and the invariants that the
             induction needs
UNEQUAL      Registers left apart
HOLD         Inputs held at a value in every cycle
STEPS        Longest induction tried
============ ==============================================================

The memories are cut out in every proof (``models/cells.sv``). A memory's read
word is an input that both designs share, and its pins are compared in the
cycles in which the memory model acts on them: the enables always, addresses
with their enable, write data with the write enable and, for the register
file, under the write mask. The clock gate latches its enable while the clock
is low, so that each gated register is read as a register with an enable.

Every proof holds ``scan_en`` (or the module's ``test_enable``) low, as the
sign-off's ``[[inserted]]`` setting does. In shift the flops of the netlist
take the scan chains, which the RTL does not model, so the RTL's outputs in
shift cycles say nothing about the chip.

Proofs
------

================== =========================== ================ ======================================================
Proof              Mutant                      Module           Input rules and notes
================== =========================== ================ ======================================================
fill_router_ahead  top 12, rank bit of pipe 0  fill_router      none; the rank is the same function of last_grant
store_writing      top 13, writing stuck at 1  residency_store  the extra loads reach only idle memory pins
store_read_ready   top 99, read_ready          umber_srr        none; hidden at the top, because the router offers
                   without ~sweeping                            no read before the block is ready (pipes, bridge,
                                                                clock mux and reset synchronizers cut out)
bist_started       top 21, started stuck at 1  mbist_controller mbist_mode changes only in reset (section Clocks
                                                                and modes)
pipe_bist_restart  top 107, restart of an      srr_pipe         mbist_mode static outside reset; mbist_start once
                   active engine                                after reset and only in bist mode (sections Ports
                                                                and Memory BIST)
================== =========================== ================ ======================================================

Where the input rules are left out, the mutants of ``bist_started`` and
``pipe_bist_restart`` do change outputs. Such inputs break the interface
specification, so no test may use them.

Not proven yet
--------------

Two survivors change no output under the interface specification, but their
proofs at the pipe did not close: the induction timed out after 600 s a step.

* Top mutant 8 loads bank 2's read word in every cycle. Each user of the word
  (the tag compare, the miss queue's victim way and the memory test engine)
  takes it only after a read, as long as the engine runs only in bist mode,
  after the one start that follows reset.
* Pipe mutant 91 loads entry 28 in vain while another entry is the lowest free
  one. Only a free entry's key and way change, and no fill names a free entry
  while fills answer the misses that the top took. A fill for a free entry
  writes the other cache way, so the mutant shows at the pipe's ports without
  that rule.

Running
-------

Run every proof, which fails if any proof fails or is undecided::

   make mbist-mutant-proofs

Run one proof::

   eco/mbist/proofs/prove.sh store_writing

Each proof prints one result line, such as
``PASS store_writing: Induction step proven: SUCCESS! (15 s)``.

The script must fail on a mutant that changes an output. This target runs the
router's proof on the caught mutant that holds ``found`` at 1
(``cases/found_stuck.patch``) and passes only when the proof fails::

   make mbist-mutant-proofs-case
