umber_srr 22: the closing run of release 1.3
============================================

The closing run took a clean clone of commit 8232420 with ``build/``
linked to an empty folder and an empty HOME, and ran ``make signoff``, then
``make handoff handoff-cases grade-1g2-handoff-cases``. ``make signoff``
rebuilt releases 1.0, 1.1 and 1.2 and the 1.2 GHz grade, ran a whole
sign-off with the release bars of all eight configurations, one at a time,
and every own check. It is the first run to rebuild the top's recovery from
the scripts that call the router's trials through ``tools/``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS srr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS srr_pipe_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr_mbist: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS srr_pipe_recover: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr_recover: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL srr_pipe_1g2 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL umber_srr_1g2 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: antenna, rebuilt, faults

Every failure of the grade is an item of ``signoff/pending``, which the
release bars count as failures: the locked testbench's ``reset_apb`` at
833 ps (``bench``, ``gatesim``), the ``coverage`` and ``mutants`` runs that
it stops, and at the top ``levels``, which reads the pipe's run. The cause is
in run umber_srr-21 and the README's section on release 1.3.

Steps and own checks
--------------------

``make signoff`` passed 42 of 45 steps in 9,000 s. The three failures are
the grade's two sign-off runs above and ``grade-checks``, which passed 13 of
its 15 steps:

.. code-block:: text

   flat: SS worst setup slack -1.89 ps, total negative slack -2.86 ps        (func)
   flat: SS worst setup slack -2.54 ps, total negative slack -5.15 ps        (bist)
   clock_slew: umber_srr SS func worst 110.7 ps at clkbuf_2_3_0__03317_/A, limit 100.0 ps
   clock_slew: umber_srr FF func worst 108.8 ps at clkbuf_2_3_0__03317_/A, limit 100.0 ps
   grade checks: 13 passed, 2 failed

Both misses and the trials on them are in run umber_srr-21. Every other
check of the grade passed:

- flat hold +10.14 ps at FF and +26.02 ps at SS; flat timing in shift, with
  scan_en free, +741.56 ps of setup;
- skew across the hierarchy 69.6 ps at SS and 51.1 ps at FF in every mode;
- clock-path transition of the pipe alone 75.9 ps at SS and 47.8 ps at FF;
- clock cells, 8 in the fullest square of the pipe and of the flat die;
  utilization 54.13%; SLVT 7.9% (pipe), 15.3% (top), 9.1% (flat die);
  channels within 12 um; the four pipes where release 1.2 places them;
- netlist scan (pipe 32 chains of 193 to 204 flops, top 144 chains of 31 to
  204), reset and BIST (``mbist_done`` at edge 11,528) at 0.833 ns, with
  their faults failing as they must; the pipe engine alone in 5,123 edges;
- the locked testbench: 11 tests on the RTL and on both levels' netlists at
  0.832 ns, and ``reset_apb`` at 0.833 ns as the listed miss, exactly;
- the IR maps, ``runs/srr_pipe-ir-1g2.png`` (0.45% against 0.6%) and
  ``runs/umber_srr-ir-1g2.png`` (1.34% against 1.8%), and the layout
  pictures.

``grade-1g2-checks-case`` did not run in this run: it follows
``grade-1g2-checks`` in the same make call, which stopped at that target's
failure. Its five cases failed as they must when the target was written.

Releases 1.0, 1.1 and 1.2 built equal to their releases: ``make
release-checksums`` (1.0 and 1.1) and ``make release-1.2-checksums`` passed,
the latter on the top's recovery rebuilt from the current scripts.
``make handoff handoff-cases grade-1g2-handoff-cases`` passed in 194 s: the
hand-off views of 1.0, 1.1 and 1.2 equal the released ones by checksum, and
the grade's views pass their checks. The grade pipe's view agrees with flat
timing within 1.98 ps (setup) and 1.50 ps (hold) at slow, 1.60 and 1.17 ps
at typical, and 1.21 and 0.86 ps at fast. The grade's abstracts equal
release 1.2's in outline and pins, and add obstructions on the SLVTN and
SLVTP implant layers.

The grade's sign-off figures equal those that run umber_srr-21 recorded in
``runs/signoff.csv``, so ``record`` passed at both levels:

=====================  ==========  ==========
Figure                 srr_pipe    umber_srr
=====================  ==========  ==========
setup slack at SS      +5.38 ps    +3.50 ps
hold slack at FF       +11.65 ps   +10.14 ps
power                  26.94 mW    136.15 mW
leakage at TT          0.557 mW    0.582 mW
cell area              4,635.0     2,955.5 um2
IR drop                0.446%      1.336%
=====================  ==========  ==========
