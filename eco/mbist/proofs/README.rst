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
with the module that ``proof.conf`` names as top and builds a miter that compares
every output. Two engines prove that no output differs:

* ``sat`` (the default): Yosys's ``sat -tempinduct`` proves the miter by
  induction from a start of zeros. The miter also compares each register
  with the register of the same name in the other design, which lets the
  induction close. Only an induction that closes within ``STEPS`` passes. A
  counterexample, a solver time-out or a tool error fails, and the trace is
  left in ``trace.vcd``.
* ``dprove``: ``merge_registers.py`` feeds each register of the mutant from
  the original's register of the same name and asserts that their next
  values are equal; a register named in ``AGREE`` keeps its own value and is
  asserted equal to the original's only where a condition of the original
  holds, and the mutant's logic reads the original's value there. Those
  assertions make the merge exact in every cycle in which none of them fails.
  Yosys writes the miter as an AIGER model whose registers start at zero, with
  the harness's assumptions as constraints and every assertion (the outputs,
  the merge and the harness's invariants) as a bad state. ABC's ``dprove``
  (sequential equivalence with latch correspondence, induction and property
  directed reachability, the last limited to ``PDR_TIMEOUT`` seconds) must
  answer ``Networks are equivalent``. ``UNDECIDED``, a counterexample, a
  time-out or a tool error fails.

``proof.conf`` holds the settings:

============ ==============================================================
Setting      Meaning
============ ==============================================================
TOP          Module of the proof
CUT          Instances taken out: their inputs are compared and their
             outputs become inputs that both designs share
HARNESS      SystemVerilog files bound into the design, with the input rules
             of the interface specification and the invariants that the
             proof needs
CONNECT      Harness inputs tied to signals inside other instances
UNEQUAL      Registers left apart
AGREE        ``REGISTER=CONDITION``: registers that agree with the
             original's wherever the original's condition wire is high
             (``{}`` stands for the register's first index); ``dprove`` only
HOLD         Inputs held at a value in every cycle
ENGINE       ``sat`` or ``dprove``
STEPS        Longest induction tried (``sat``)
TIMEOUT      Seconds before the proof fails as undecided
PDR_TIMEOUT  Seconds of property directed reachability (``dprove``)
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
miss_queue_load    pipe 91, entry 28 loaded    srr_pipe         a fill names the entry of a miss that the top has
                   in vain while another entry                  taken and not yet answered (sections Ports, Miss
                   is the lowest free one                       and fill messages, and Store and fills); dprove;
                                                                an entry's key and way agree while it is valid,
                                                                the fill masks where they are written
bank_read_word     top 8, bank 2's read word   srr_pipe         mbist_mode static outside reset; mbist_start once
                   loaded in every cycle                        after reset and only in bist mode; dprove; the
                                                                read word agrees in the cycle after a read, the
                                                                miss queue's victim way where bank 2 requested
================== =========================== ================ ======================================================

Where the input rules are left out, the mutants of ``bist_started`` and
``pipe_bist_restart`` do change outputs. Such inputs break the interface
specification, so no test may use them.

The last two
-------------

Both survivors are proved at the pipe, where the induction of the ``sat``
engine had not closed within 600 s a step, with ``dprove``:

* Top mutant 8 loads bank 2's read word in every cycle. Each user of the word
  (the tag compare, the miss queue's victim way and the memory test engine)
  takes it only after a read, as long as the engine runs only in bist mode,
  after the one start that follows reset. The harness asserts these uses
  (a quad's bank read, the engine's check two cycles after its read) as
  invariants, which the proof proves with the rest. The slot table, the fill
  writer and the stages after the tag compare (LOD clamp, clamped footprint,
  tap merge and output) are cut out.
* Pipe mutant 91 loads entry 28 in vain while another entry is the lowest free
  one. Only a free entry's key and way change, and no fill names a free entry
  while fills answer the misses that the top took. The harness follows the
  misses that the top has taken and asserts where each such entry stands: valid
  and sent, in the fill message, or in the free slot. Without that rule the
  proof cannot hold: by reading the RTL, a fill for a free entry would write
  the way that the mutant loaded in vain (no run has shown it at the ports).
  The quad path's instances and the engine are cut out; the fill
  writer, the miss queue and the banks stay.

A top mutant proved at the pipe holds at the top as long as the top keeps the
pipe's input rules, which the interface specification sets for it (the mode
changes only in reset, one start a pipe in bist mode, one fill for each
taken miss); no proof at the top shows that it keeps them.

Running
-------

Run every proof, which fails if any proof fails or is undecided::

   make mbist-mutant-proofs

Run one proof::

   eco/mbist/proofs/prove.sh store_writing

Each proof prints one result line, such as
``PASS store_writing: Induction step proven: SUCCESS! (15 s)``.

The script must fail on a mutant that changes an output, with each engine.
This target runs the router's proof on the caught mutant that holds ``found``
at 1 (``cases/found_stuck.patch``, ``sat``); and, with ``dprove``, which
must answer with a counterexample and not undecided, the miss queue's proof on
a mutant that loads entry 0 while it is valid
(``cases/valid_entry_overwrite.patch``) and the bank's proof on a mutant whose
bank 2 takes its read word at the edge of the read request, a cycle early
(``cases/read_word_early.patch``). It passes only when all three proofs
fail::

   make mbist-mutant-proofs-case

``make -j`` runs the proofs side by side.
