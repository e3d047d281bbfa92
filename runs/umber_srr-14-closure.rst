umber_srr 14: closing and release run
=====================================

Commit 263b797 was cloned into an empty folder, with ``build/`` linked to
an empty folder under /var/cache, and ``make signoff``, then ``make handoff
handoff-cases``, then ``signoff run signoff/LEVEL.toml --release`` at both
levels were run there, one after the other. Nothing was taken from an
earlier build. Both levels give SIGNOFF PASS and every own check passes.
The README's table of targets takes its figures from this run.

make signoff
------------

The run took 2540 s (42 minutes) and ended ``signoff: 13 passed, 0 failed``.

.. table:: Steps of make signoff

   ======================  ==========  ===========================================================
   Step                    Time        Result
   ======================  ==========  ===========================================================
   layout-srr_pipe         57 s        synthesis to GDS
   own-checks-srr_pipe     14 s        clock cells 8 in the fullest square, utilization 53.54%,
                                       SLVT 0%, each own check failing its bad inputs
   signoff-srr_pipe        416 s       SIGNOFF PASS, 29 checks
   ir-map-srr_pipe         2 s         ``runs/srr_pipe-ir.png``
   layout-umber_srr        141 s       synthesis to GDS, with the pipe merged in
   own-checks-umber_srr    41 s        channels 11.77 to 11.88 um, clock cells 8 in the fullest
                                       square of the flat die, SLVT 0%
   netlist-checks          145 s       scan through all 32 pipe and 144 top chains, four-state
                                       reset at both levels, BIST on all 20 SRAMs, each with its
                                       failing case
   signoff-umber_srr       762 s       SIGNOFF PASS, 30 checks
   ir-map-umber_srr        7 s         ``runs/umber_srr-ir.png``
   flat-timing             370 s       setup +59.15 ps at SS, hold +30.84 ps at SS and +11.58 ps
                                       at FF, and the tight case failing
   hierarchy-skew          252 s       61.6 ps at SS, 42.4 ps at FF, and the late case failing
   clock-slew              318 s       flat top 78.5 ps at SS and 60.1 ps at FF, pipe 75.8 and
                                       46.9 ps, in every mode, and the tight case failing
   pictures                15 s        ``runs/srr_pipe.png``, ``runs/umber_srr.png``
   ======================  ==========  ===========================================================

.. code-block:: text

   SIGNOFF PASS srr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. table:: Main figures of the sign-off runs

   ================================  ==========================  ==========================
   Figure                            srr_pipe                    umber_srr
   ================================  ==========================  ==========================
   Setup slack, worst mode at SS     +59.2 ps                    +63.0 ps (bist)
   Hold slack, worst at FF           +10.2 ps                    +12.4 ps
   Static IR drop                    0.36% (2.50 mV)             1.12% (7.86 mV)
   Power on the virus window         21.9 mW                     111.6 mW
   Cells at synthesis                24,152                      7,360 (own)
   Die area                          11,101 um2                  84,854 um2
   Mutants caught                    29 / 30, 19 / 20            26 / 30, 16 / 20
   Lines and branches covered        100%, 100%                  99.8%, 99.6%
   ================================  ==========================  ==========================

``record`` passed at both levels (26 and 28 figures within 2% of
``runs/signoff.csv``), and ``drc`` and ``lvs`` passed at both.

make handoff
------------

The views of both levels were built in 54 s into ``build/handoff/``:

.. code-block:: text

   build/handoff/srr_pipe/   MANIFEST.txt srr_pipe.gds srr_pipe.lef srr_pipe.v srr_pipe.pg.v
                             srr_pipe.spef srr_pipe.{slow,typical,fast}.lib
                             srr_pipe.{func,shift,bist}.{slow,typical,fast}.sdc
   build/handoff/umber_srr/  the same eighteen files of umber_srr

.. code-block:: text

   handoff_pins: 1084 pins and 1084 ports of the netlist compared, 0 unmatched
   handoff_pins: 3996 pins and 3996 ports of the netlist compared, 0 unmatched
   handoff_timing: slow: 7680 slacks compared over 4336 pins, largest setup difference 1.70 ps
     (u_pipe0/miss_key[13]), largest hold difference 1.15 ps (u_pipe0/fill_resident[28]), bound 5.0 ps
   handoff_timing: typical: ... largest setup difference 1.34 ps, largest hold difference 1.02 ps
   handoff_timing: fast: ... largest setup difference 1.09 ps, largest hold difference 0.88 ps
   the pin check failed the renamed pin, as it must
   the view check failed the late view, as it must

The Liberty views and their power (pipe 27.1 pJ a cycle and 0.52 mW of
leakage at typical, top 137.2 pJ and 2.61 mW) rest on the memories' typical
models and on an input activity of 0.1 a cycle, and are estimates. One
parasitics file serves every corner, since the kit has one set of
extraction rules.

Release
-------

``signoff run signoff/LEVEL.toml --release`` then ran on the same build,
one level at a time (395 s and 786 s):

.. code-block:: text

   SIGNOFF PASS srr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS umber_srr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Commit 263b797 is release 1.0. The commits after it change only the
README, the integration notes, the run records and the pictures and maps
that this run drew.
