umber_srr 24: the closing run of release 1.3 at 2369261
=======================================================

The closing run took a clean clone of commit 2369261 with ``build/`` linked
to an empty folder and an empty HOME, and ran ``make signoff``, then ``make
handoff handoff-cases grade-1g2-handoff-cases``. ``make signoff`` rebuilt
releases 1.0, 1.1 and 1.2 and the 1.2 GHz grade, ran a whole sign-off with
the release bars of all eight configurations, one at a time, and every own
check. Commit 2369261 carries the fixes of run umber_srr-23: the top's clock
slew mend and update-port trade, and the bench at 833 ps exactly.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS srr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS srr_pipe_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr_mbist: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS srr_pipe_recover: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr_recover: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS srr_pipe_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr_1g2: 31 passed; not applicable: antenna, rebuilt, faults

``signoff/pending`` is empty. The grade's ``record`` passed at both levels
against the figures that run umber_srr-23 wrote.

Steps and own checks
--------------------

``make signoff`` passed 45 of 45 steps in 9,269 s (2 hours 34 minutes).
``grade-checks`` passed 15 of 15, and every case after it failed its bad
input as it must (own checks, netlist, constraints, flat timing, skew and
untimed shift, clock slew). The grade's own checks:

.. code-block:: text

   flat: SS worst setup slack 3.46 ps, total negative slack 0.00 ps          (func)
   flat: SS worst setup slack 5.85 ps, total negative slack 0.00 ps          (bist)
   flat: FF worst hold slack 10.14 ps
   clock_slew: umber_srr SS func worst 88.4 ps at clock_memory_0/A, limit 100.0 ps
   clock_slew: umber_srr FF func worst 61.4 ps at clock_trunk_middle/A, limit 100.0 ps
   grade checks: 15 passed, 0 failed

- flat timing in shift, with scan_en free, +738.67 ps of setup; skew across
  the hierarchy 67.5 ps at SS and 43.6 ps at FF in every mode; the same
  transitions in shift and bist as in func;
- the pipe alone, unchanged: clock-path transition 75.9 ps at SS and
  47.8 ps at FF, utilization 54.13%, 8 clock cells in the fullest square;
- the top: 8 clock cells in the fullest square of the flat die; channels
  within 12 um; the four pipes where release 1.2 places them;
- SLVT: pipe 2,350 of 29,829 cells (7.9%), top 3,388 of 24,480 (13.8%;
  R 18,898, L 2,194), flat die 12,788 of 143,796 (8.9%);
- netlist scan (pipe 32 chains of 193 to 204 flops, top 144 chains of 31
  to 204), reset and BIST (``mbist_done`` at edge 11,528) at 0.833 ns; the
  pipe engine alone in 5,123 edges;
- the locked testbench at 0.833 ns in the design files' time scale of
  1 ns/100 fs: 22 runs (11 tests on the RTL and on both levels' netlists)
  passed, no listed miss, and the netlist with a fault failed ``virus``;
- the IR maps, ``runs/srr_pipe-ir-1g2.png`` (0.45% against 0.6%) and
  ``runs/umber_srr-ir-1g2.png`` (1.34% against 1.8%), and the layout
  pictures.

Releases 1.0, 1.1 and 1.2 built equal to their releases: ``make
release-checksums`` (1.0 and 1.1) and ``make release-1.2-checksums``
passed, the latter on the top's recovery rebuilt from the current scripts.
``make handoff handoff-cases grade-1g2-handoff-cases`` passed in 204 s: the
hand-off views of 1.0, 1.1 and 1.2 equal the released ones by checksum, the
grade's views pass their checks and their faulty copies fail them, and the
grade's abstracts equal release 1.2's in outline and pins. The grade pipe's
view agrees with flat timing within 1.98 ps (setup) and 1.50 ps (hold) at
slow, 1.60 and 1.17 ps at typical, and 1.21 and 0.86 ps at fast, as in run
umber_srr-22, since the pipe is unchanged.

The grade's sign-off figures, which equal those of run umber_srr-23 in
``runs/signoff.csv``:

=====================  ==========  ==========
Figure                 srr_pipe    umber_srr
=====================  ==========  ==========
setup slack at SS      +5.38 ps    +11.03 ps
hold slack at FF       +11.65 ps   +9.73 ps
power                  26.96 mW    136.19 mW
leakage at TT          0.557 mW    0.572 mW
cell area              4,635.0     2,937.4 um2
IR drop                0.446%      1.343%
coverage, lines        100%        99.79%
coverage, branches     100%        99.65%
mutants, all           30 of 30    26 of 30
mutants, control       19 of 20    18 of 20
=====================  ==========  ==========

CI, ``.ci/run`` with an empty HOME on a clean clone of 2369261, passed 17
of 17 steps in 1,075 s beside this run.
