# Umber-SRR

Umber-SRR is the sparse-texture residency resolver of a GPU shader cluster, in
ASAP7 at 1.0 GHz, with a 1.2 GHz grade of the same design. Each of its four pipes takes one quad of four pixels a cycle,
finds every pixel's bilinear 2x2 tiles at the requested mip, looks them up in a
four-bank residency cache, raises the LOD of any pixel that has a nonresident
tap to the finest mip that is resident around it, recomputes that pixel's
footprint, marks the taps that share a tile, and sends the 640-bit rewritten
quad out exactly 12 cycles after it arrived. The top holds the residency store
that the MMU writes and that fills the pipe caches, the slot registers, the APB
registers and the memory BIST controller. The pipe `srr_pipe` is hardened and
placed four times under the top `umber_srr`. The 1.2 GHz grade
([grade/1g2/](grade/1g2/README.rst)) lays out the same design for a tclk of
833 ps in release 1.2's outlines and pins, as `srr_pipe_1g2` and
`umber_srr_1g2`.

![Routed umber_srr of release 1.2: four srr_pipe partitions stacked north to south, the store and top logic column on the west](runs/umber_srr-recover.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and integration notes in
[doc/integration.rst](doc/integration.rst). The protocol models are in
[protocol/](protocol/README.rst).

## Status

Release 1.3, the 1.2 GHz grade, is commit 2369261 and is signed off.
The closing run, one `make signoff` from a clean checkout of 2369261 into an
empty `build/` (45 of 45 steps passed, 2 hours 34 minutes)
([runs/umber_srr-24-release-1.3-closing.rst](runs/umber_srr-24-release-1.3-closing.rst)),
gave SIGNOFF PASS with the release bars on all eight configurations: the
six of releases 1.0 to 1.2 again, and `srr_pipe_1g2` and `umber_srr_1g2`.
Every own check of the grade passed, with its bad inputs, releases 1.0 to
1.2 built equal to theirs file for file, and `make handoff handoff-cases
grade-1g2-handoff-cases` passed. `signoff/pending` is empty. The grade's
bench runs at 833 ps exactly, in a time scale of 100 fs, since at the
locked bench's own 1 ps tclk ran at 834 ps and one test lost a race of one
time step (run umber_srr-23). The top's hold at FF is +9.7 ps at sign-off,
0.3 ps under the flow's 10 ps aim, at the update port, where flat timing
reads the die's hold at +10.1 ps. CI passed 17 of 17 steps with an empty
HOME in 1,075 s on a clean clone of 2369261, beside the closing run. The
commits after 2369261 add records, pictures, documents and the protocol
models only, so every figure of release 1.3 stands.

Since release 1.3, the pipeline model follows the RTL's registers in the
miss and fill paths: a bank's miss meets the queue three edges after its
read, and a fill is written two edges after the pipe samples it. `make
model` passed every run, with no check or cover changing its outcome, at
three sizes that finish within the five-minute limit (Protocol models,
section Results; run umber_srr-25). The interface specification now gives
the partition's timing at its pins, the edge counts of the resets, the
bridge and a pipe engine, and the other rules that it had left open. Known
limitation: the pipeline model checks two bank reads at one edge only with
one queue entry and one update. With a second entry or a second update it
reads one bank an edge, because the sizes with two banks (2.8 and 2.1
million states) ran past the limit, without an error (Protocol models,
section Pipeline model). CI passed 17 of 17 steps with an empty HOME in
about 13 minutes on a clean clone of 6a254e0, which holds these changes.

Release 1.2 is commit ca8d264 and is signed off. It is the ECO `recover`
in [eco/recover/](eco/recover/README.rst), on release 1.1's routed
databases: it takes out the repair buffers that sign-off does not need,
hangs the memory test engine's loads on late functional nets of the pipe
on buffers, and moves low-Vt cells to regular Vt where setup has slack to
spare. The function, outline, pins and clock trees are release 1.1's. From
a clean checkout of ca8d264 into an empty `build/`, one `make signoff` (38
of 38 steps, 2 hours 20 minutes) gave SIGNOFF PASS with the release bars on all six configurations: `srr_pipe`
and `umber_srr` (release 1.0), `srr_pipe_mbist` and `umber_srr_mbist`
(release 1.1), and `srr_pipe_recover` and `umber_srr_recover` (release
1.2, with `frozen`, `equiv`, `rtl` and the goals of both changes passing).
Every own check passed, releases 1.0 and 1.1 built equal to their releases
file for file, and `make handoff` built the recovered views, found their
abstracts equal to 1.1's and the views of 1.0 and 1.1 equal to the
released ones
([runs/umber_srr-19-release-1.2-recovery.rst](runs/umber_srr-19-release-1.2-recovery.rst)).
`signoff/pending` is empty. The commits after ca8d264 move the router's
trial commands and repair options of the recovery into `tools/` (the
pipe's recovery rebuilt with them gave the same final DEF by checksum; the
top was not rebuilt) and add records and documents. `.ci/run` on a clean clone of ca8d264 with an
empty HOME passed 15 of 15 steps in 1,284 s beside the closing run
(a clean clone of 59f30c1, whose CI steps are the same, passed alone in
849 s, 14 minutes).

Every figure of the 1.2 GHz grade's column comes from run umber_srr-24
(commit 2369261), whose sign-off figures equal run umber_srr-23's, and every figure of the 1.2 column from run umber_srr-19
(commit ca8d264). The 1.1 column comes from run umber_srr-18 (commit d467847,
release 1.1.1, whose layouts equal 1.1's), and the 1.0 column from run
umber_srr-14 (commit 263b797), whose sign-off figures runs 17 to 19
repeated.

| target | limit | 1.2 GHz grade | 1.2 | 1.1 | 1.0 | source |
|---|---|---|---|---|---|---|
| tclk setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0; the recovery's goals: pipe +59.2, top +63.0, flat +59.2 ps | 833 ps: pipe +5.4 ps; top +11.0 ps; flat +3.5 ps | pipe +60.0 ps; top +75.2 ps; flat +60.0 ps | +39.9; +77.0; +40.0 ps | +59.2; +63.0; +59.2 ps | sign-off runs, `make flat-timing` |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | pipe +11.7 ps; top +9.7 ps; flat +10.1 ps (FF) | pipe +7.9 ps; top +7.4 ps; flat +7.4 ps (FF) | +9.8; +12.4; +11.3 ps | +10.2; +12.4; +11.6 ps | sign-off runs, `make flat-timing` |
| power over the virus window, typical corner | the recovery's goals: pipe 21.89 mW, block 111.65 mW at most | pipe 26.96 mW, block 136.19 mW (no goal; memories at the grade's 1.8 and 4.8 mW) | pipe 21.89 mW, block 111.55 mW | 22.00; 112.44 mW | 21.89; 111.65 mW | sign-off `power` |
| cell area | the recovery's goals: pipe 4,651.4 um2, top 3,132.6 um2 at most | 4,635.0 and 2,937.4 um2 | 4,592.8 and 2,890.8 um2 | 4,651.4 and 3,132.6 um2 | 4,572.3 and 2,866.5 um2 | sign-off `placement` |
| leakage at the typical corner | (recovered where setup allows) | pipe 0.557 mW, top 0.572 mW | pipe 0.5228 mW, top 0.5216 mW (standard cells 7.2 and 6.0 uW) | 0.5243, 0.5258 mW (8.7 and 10.2 uW) | 0.5234, 0.5228 mW | sign-off `power` |
| latency, quad in to first beat out | 13 cycles at most, the same for every quad | 12 cycles, min 12 and max 12 | 12 cycles, min 12 and max 12 | the same | the same | bench `+test=virus` |
| throughput, bilinear | 1 quad a cycle a pipe | 1.000 | 1.000 | the same | the same | bench `+test=virus` |
| trilinear | 2 cycles a quad | 2.000 | 2.000 | the same | the same | bench `+test=trilinear` |
| pipe size | about 24,000 cells | 24,500 cells at synthesis | 24,281 cells at synthesis (the change's netlist) | the same | 24,152 | pipe sign-off |
| top size, own logic | about 16,000 cells | 7,996 cells at synthesis | 8,002 cells at synthesis (the plan's function needs no more) | the same | 7,360 | top sign-off |
| die area | pipe 11,101 um2, top 84,855 um2 at most | 11,101 and 84,854 um2 (release 1.2's outlines) | 11,101 and 84,854 um2 (frozen outlines) | the same | the same | sign-off goals, `frozen` |
| partition utilization | 53% (+- 1.5) | 54.13% | 53.74% routed (cells and memories over the core) | 54.29% | 53.54% | `make check-utilization-srr_pipe` |
| channels between partitions | 12 um at most | 11.77 to 11.88 um (pipes where release 1.2 places them) | 11.77 to 11.88 um (outlines and places kept) | the same | the same | `make check-channels` |
| SLVT share | 35% of cells at most | pipe 7.9%, top 13.8%, flat die 8.9% | 0% (R and L flavours only) | 0% | 0% | `make check-vt-share-*` |
| scan chains | 300 flops at most | pipe 32 chains of 193 to 204 flops; top 144 chains of 31 to 204 | pipe 32 chains of 191 to 206 flops; top 144 chains of 31 to 206 | the same | pipe 191 to 204 | `make netlist-scan-umber_srr` |
| skew across the hierarchy | 100 ps | 67.5 ps at SS, 43.6 ps at FF | 64.5 ps at SS, 44.1 ps at FF | 64.0 ps at SS, 43.7 ps at FF | 61.6 ps at SS, 42.4 ps at FF | `make hier-skew` |
| clock-path transition | 100 ps in every mode | flat top 88.4 ps at SS, 61.4 ps at FF; pipe 75.9 ps at SS, 47.8 ps at FF | flat top 82.1 ps at SS, 60.8 ps at FF; pipe 75.8 ps at SS, 49.8 ps at FF | flat top 83.0 ps at SS, 61.6 ps at FF; pipe 75.8 ps at SS | flat top 78.5 ps and 60.1 ps; pipe 75.8 ps | `make clock-slew` |
| clock buffers or inverters per 10 um square | 8 at most | 8 | 8 in the fullest square of the flat die and of the pipe | 8 | 8 | `make check-clock-density-*` |
| static IR drop at 1.25 x the windowed virus power | 3% a rail (0.5% pipe, 1.9% top at virus power) | pipe 0.45%, top 1.34% at virus power (limits 0.6% and 1.8%) | pipe 0.39%, top 1.15% at virus power | 0.34%, 1.12% | 0.36%, 1.12% | sign-off `ir`, IR maps |
| memory BIST on all 20 SRAMs | passes in netlist simulation; no injected fault escapes; `mbist_done` 11,520 to 11,660 cycles after reset | passes in 11,528 cycles on the grade's netlists at 0.833 ns | passes in 11,528 cycles on the recovered netlists; 0 of 34 injected faults escape in RTL | the same | 2,568 cycles; 18 of 34 escape | `make netlist-bist-umber_srr`, bench `+test=bist`, goals |
| a pipe engine alone | `mbist_done` at the 5,122nd edge after the edge that samples `mbist_start` (5,120 cycles of March C- and backgrounds) | at that edge on the grade pipe's netlist | at that edge on the recovered pipe's netlist | the same | 776 cycles | `make netlist-bist-srr_pipe` |
| full scan, four-state reset | every chain shifts; no control output unknown after reset | pass on the grade's netlists at both levels | pass on the recovered netlists at both levels | the same | the same | `make netlist-scan-*`, `make netlist-reset-*` |
| mutants | 85% of 30, 70% of 20 in control | pipe 30 of 30, 19 of 20; top 26 of 30, 18 of 20 | pipe 30 of 30, 19 of 20; top 26 of 30, 18 of 20; all 7 survivors proved equal to the original | the same | 29, 19; 26, 16 | sign-off `mutants`, `make mbist-mutant-proofs` |
| coverage | 90% of lines and branches | pipe 100% and 100%; top 99.8% and 99.6% | pipe 100% and 100%; top 99.8% and 99.6% | the same | the same | sign-off `coverage` |
| DRC and LVS | no marker beyond a stock block's, all pins on their nets | pass at both levels | pass at both levels | the same | the same | sign-off `drc`, `lvs` |
| the recovery kept the 1.1 layout | ports, pins, pin order, outline, placement, clock tree and logic kept | (a new layout; ports, pins, pin order and outline of 1.2 kept) | pass at both levels: pipe 781 cells removed, 10 added, 1,514 resized (1,489 of them to another Vt), 21 moved, 2,307 nets rerouted; top 3,247 removed, 550 added, 2,355 resized (2,150 to another Vt), 40 moved, 7,219 nets rerouted | (ports to placement kept from 1.0) | (1.0 is the start) | sign-off `frozen` |
| layouts and views against the releases | equal | releases 1.0, 1.1 and 1.2 built equal to theirs | netlists, DEF and GDS of releases 1.0 and 1.1, and their 72 hand-off files, equal to the released ones | | | `make release-checksums`, `make handoff` |

Power, IR drop and the timing of paths into and out of the memories rest on
the memories' abstract, typical-only views and are estimates. The IR maps
of the recovered layouts, `runs/srr_pipe-ir-recover.png` and
`runs/umber_srr-ir-recover.png`, stand beside release 1.1's
(`runs/*-ir.png`) on one scale a level.

Closed in release 1.3: the readings at 833 ps and of the router against
sign-off, the grade's layouts at both levels with release 1.2's pins,
outlines and pipe places, its sign-off configurations, signed off with the
release bars, its own checks and the locked testbench at its period, its
hand-off views, and the checksums of release 1.2's layouts and views, and,
since commit 8232420, the locked bench's `reset_apb` at 833 ps, flat timing
of the update port, and one gated tree's clock-path transition (run
umber_srr-23). Open in release 1.3: nothing; the top's hold at sign-off is
0.3 ps under the flow's aim (see Release 1.3). Closed in release 1.2: the readings of the causes (`make
recover-causes`), the recovery as the ECO `recover` with its stage
scripts, its buffer record by kind, origin and endpoint class, its own
sign-off configurations with the `frozen` section and the recovery's
goals, and the recovered hand-off views. Closed in release 1.1.1:
release 1.0's design frozen in the tree and built from it; the memory test
change as the ECO `mbist`; the inverting coupling faults in the memory
models; the change's goals; a pipe engine timed alone; formal proofs for
all seven surviving mutants; and the breakdown of the top change's repair
buffers. Closed in release 1.1: the new BIST algorithm, both engines' RTL,
the change on the 1.0 layouts and the hand-off views with their comparison
to 1.0's. Closed in release 1.0: the specification and its reviews, the
protocol models, the RTL and its testbench, constraints by mode, both
levels routed to GDS and signed off, the hand-off views with their checks,
equivalence, the netlist checks, flat timing, skew and clock-path
transition across the hierarchy, clock cells per square on the flat die,
and IR drop on the windowed virus load. Known limitations are listed under
Releases 1.3 and 1.2.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the tools that [tools/README.rst](tools/README.rst) lists with the step
that each one runs. `make` with no target places the pipe.

| command | what it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: lock, the lock of the recovery's configurations, design, bench, coverage and mutants of both designs at both levels (the change's patched copy made first), the pipe engine's own BIST check, the change's mutant proofs and their bad inputs, the pipe through placement with its checks, the own checks on bad inputs, equivalence, early sign-off of both levels |
| `make place-srr_pipe` | the frozen pipe through placement from its RTL |
| `make gds-srr_pipe`, `make gds-umber_srr` | a level of release 1.0's frozen design to GDS, in `build/LEVEL/` |
| `make mbist-sources` | the change's patched copy of the RTL, benches and models, in `build/mbist/src/` |
| `make mbist-gds-srr_pipe`, `make mbist-gds-umber_srr` | a level of the change to GDS, in `build/mbist/LEVEL/`, from the frozen level's final database |
| `make mbist-frozen` | the `frozen` section of each level's sign-off of the change, written from the change |
| `make release-checksums` | both designs' netlists, DEF and GDS against those of releases 1.0 and 1.1 |
| `make mbist-pipe-bist-rtl` | a pipe engine alone, timed on the patched RTL |
| `make mbist-repair-buffers` | the top change's repair buffers by endpoint class |
| `make recover-layouts` | both levels of the recovery to GDS, in `build/recover/LEVEL/`, from the change's final databases |
| `make recover-checks`, `make recover-buffers`, `make recover-frozen` | the recovery's timing at SS and FF in every mode, its buffers removed and kept by kind, origin and class, and its `frozen` sections |
| `make recover-causes` | the readings behind the recovery, from the layouts and sign-off runs of releases 1.0 and 1.1 |
| `make grade-readings` | the readings for the 1.2 GHz grade, from release 1.2's layouts and sign-off runs: its paths with a tclk of 833 ps on sign-off's extraction, and the router's timer against sign-off by endpoint class, in `build/1g2/readings/` |
| `make grade-1g2-layouts` | the 1.2 GHz grade to GDS, the pipe first and the top on its views, in `build/1g2/LEVEL/` (`make grade-1g2-designs` writes its design files; `make grade-1g2-STAGE-LEVEL` runs one stage) |
| `make grade-1g2-places` | the grade's pipes against release 1.2's places (`grade-1g2-places-case` on a moved pipe) |
| `make release-1.2-checksums` | the recovered layouts against release 1.2's |
| `make grade-1g2-checks` | every own check on the 1.2 GHz grade's layouts in `build/1g2` and its sign-off runs, with the grade's constraints and IR limits and the netlist benches at 0.833 ns, logs in `build/1g2-checks/` (`grade-1g2-pipe-checks` and `grade-1g2-top-checks` run one level, `grade-1g2-checks-case` the checks on bad inputs) |
| `make grade-1g2-bench` | the locked testbench at the grade's period: its 11 tests on the patched RTL and on the grade's final netlists at 0.833 ns, in the design files' time scale of 1 ns with 100 fs precision, and any listed miss of `grade/1g2/bench/misses.tsv` (none) (`grade-1g2-bench-case` on a netlist with a fault) |
| `make signoff` | releases 1.0, 1.1 and 1.2 rebuilt to GDS, a whole sign-off run with the release bars of each of the six configurations, and every own check on the layouts of both changes: clock cells per square, utilization, SLVT share, channels, netlist scan, reset and BIST, the pipe engine's time, flat timing, skew and clock-path transition at SS and FF, the IR maps and the layout pictures, then the readings of the causes; then the grade: the readings at 833 ps, its layouts (built in the background), a whole sign-off run with the release bars of both its configurations, its pipes' places, its own checks with their bad inputs, and the locked testbench at its period |
| `make handoff` | the hand-off views of the recovery in `build/recover/handoff/LEVEL/`, of release 1.1 in `build/mbist/handoff/LEVEL/` and of release 1.0 in `build/handoff/LEVEL/`, with their manifests and checks, the recovery's against both, 1.0's, 1.1's and 1.2's against the released views' checksums, and the grade's views in `build/1g2/handoff/LEVEL/` with their checks |
| `make grade-1g2-handoff` | the hand-off views of the 1.2 GHz grade in `build/1g2/handoff/LEVEL/` (or `GRADE_1G2_HANDOFF`), read from the grade's layouts without building them, with the checks of `make handoff` and both abstracts against release 1.2's |
| `make grade-1g2-handoff-cases` | the hand-off checks on faulty copies of the grade's views, which must fail: a renamed pin, a late clock and a moved pin |
| `make bist-miss` | release 1.0's known memory test miss, shown on the frozen design |
| `make model` | the protocol models (needs the `rumur` package), outside CI |
| `signoff run signoff/srr_pipe.toml` | the whole sign-off of one configuration: `srr_pipe` and `umber_srr` for release 1.0, `srr_pipe_mbist` and `umber_srr_mbist` for the memory test change, `srr_pipe_recover` and `umber_srr_recover` for the recovery, `srr_pipe_1g2` and `umber_srr_1g2` for the 1.2 GHz grade |

To run an own check on a change's layouts, add its folders:
`make flat-timing $(make -s print-recover-checked) FLAT_TOP=... FLAT_PIPE=...`
(or `print-mbist-checked`, or `print-grade-1g2-checked` for the grade), as
`scripts/signoff.sh` and `grade/1g2/checks.sh` do.

`build/` holds every result and is never committed; a stage is redone when
the content of its inputs changes. Run records and the table of runs are in
[runs/](runs/), the IR maps before and after the closure in
`runs/*-ir-before.png` and `runs/*-ir.png`, and those of the recovery in
`runs/*-ir-recover.png`.

## Release 1.3

Release 1.3 adds the 1.2 GHz grade, `srr_pipe_1g2` and `umber_srr_1g2`, at
commit 2369261, with the closing run of
[runs/umber_srr-24-release-1.3-closing.rst](runs/umber_srr-24-release-1.3-closing.rst):
`make signoff` from a clean checkout into an empty `build/`, then `make
handoff handoff-cases grade-1g2-handoff-cases`. The readings behind it are in
[runs/umber_srr-20-1g2-readings.rst](runs/umber_srr-20-1g2-readings.rst) and
its layouts in
[runs/umber_srr-21-1g2-implementation.rst](runs/umber_srr-21-1g2-implementation.rst)
and [runs/umber_srr-23-1g2-own-checks.rst](runs/umber_srr-23-1g2-own-checks.rst).
An earlier closing run, of commit 8232420
([runs/umber_srr-22-release-1.3-grade.rst](runs/umber_srr-22-release-1.3-grade.rst)),
left the bench's race and two own checks of the top open, which run 23
closed.

![Routed umber_srr of the 1.2 GHz grade](runs/umber_srr-1g2.png)

The grade is release 1.2's design, release 1.0's RTL with the memory test
change's patch, synthesized and laid out anew for a tclk of 833 ps in the
functional and memory test modes, with no RTL patch of its own. Its pins,
pin order and outlines are release 1.2's at both levels, and the top places
the four pipes where release 1.2 does. `make grade-1g2-layouts` builds it in
`build/1g2/LEVEL/`; [grade/1g2/](grade/1g2/README.rst) describes its
settings.

Release 1.2 at 833 ps misses setup by 107.0 ps at the pipe and 91.8 ps at
the top (`make grade-readings`): at the pipe, 1,244 register paths through
the footprint and tag compare arithmetic, 15 to 25 levels of cells that are
already low Vt; at the top, the update port, whose 550 ps budget leaves
253 ps inside the block, and the memory test engine's writes into the
store memories. What closed them:

- Super-low Vt cells from synthesis and repair, which share the footprints:
  7.9% of the pipe's cells, 13.8% of the top's and 8.9% on the flat die.
- HB delay cells for hold repair at the pipe, which kept the fixed core at
  54.13% against the band's 54.5%.
- At the top, the update port's registers and their clock gate in a region
  under the update pins, three copies of the gate that drive about 30
  registers each alone, no DC clock gates (their enable setup is 60 to
  107 ps at SS), regular-Vt tree buffers, and the port's hold buffers
  sped up, from x4 to x2 and to low and super-low Vt, while the router keeps
  2 ps of hold, until the port has 24 ps of setup: 6 ps more than the ECO's
  margin, since the flat die counts the port budgets from a pipe register
  that comes later than the top's own reference.
- At the top's global route, one gated tree's net that ran round pipe 0 at
  107 ps split, with a copy of its driver on the far side, under the
  100 ps clock-path limit (88.4 ps on the flat die).
- In the routed ECO, the memory test and shift scenes timed with the
  extracted wires (releases up to 1.2 read the wires before those scenes
  existed, and their layouts stay as released), and 18 ps of setup margin,
  from the router's reading of the top's input ports up to 12.2 ps too well.

Sign-off of the grade: every check passes at both levels with the release
bars. The locked testbench runs at 833 ps exactly: its own time precision
of 1 ps rounded the half period of 416.5 ps to 417 ps, so tclk ran at
834 ps, and in `reset_apb` one `trst_n` fall landed on the tclk edge at
which the bench samples `upd_ready`, which the design clears in that step
after the sample. The grade's design files give the bench a time scale of
1 ns with 100 fs precision (`grade/1g2/flow/design_files.py`), which both
sign-off and `make grade-1g2-bench` take; the bench file and the design are
unchanged, and at 1 ps `reset_apb` still fails as before (run
umber_srr-23). Coverage and mutants pass at 833 ps at both levels.

The grade against release 1.2, from its sign-off runs:

| figure | pipe, grade | pipe, 1.2 | top, grade | top, 1.2 |
|---|---|---|---|---|
| setup slack at SS | +5.4 ps | +60.0 ps | +11.0 ps | +75.2 ps |
| hold slack at FF | +11.7 ps | +7.9 ps | +9.7 ps | +7.4 ps |
| power, virus window | 26.96 mW | 21.89 mW | 136.19 mW (block) | 111.55 mW |
| leakage at TT | 0.557 mW | 0.523 mW | 0.572 mW | 0.522 mW |
| cell area | 4,635.0 um2 | 4,592.8 um2 | 2,937.4 um2 | 2,890.8 um2 |
| cells R / L / SL | 21,927 / 5,552 / 2,350 | 26,586 / 2,136 / 0 | 18,898 / 2,194 / 3,388 | 21,936 / 866 / 0 |
| IR drop at virus power | 0.45% (limit 0.6%) | 0.39% | 1.34% (limit 1.8%) | 1.15% |

For 48 copies the grade's blocks draw 6,537 mW against release 1.2's
5,354 mW ([doc/integration.rst](doc/integration.rst)). An integrator
changing grade swaps the netlists, parasitics and Liberty views, and keeps
the LEF slot; the grade's abstracts equal release 1.2's in outline and pins
and add obstructions on the super-low Vt implant layers (`make
grade-1g2-handoff`). The IR maps of the grade, `runs/srr_pipe-ir-1g2.png`
and `runs/umber_srr-ir-1g2.png`, stand beside release 1.2's on one scale a
level.

Known limitations:

- The top's hold at FF is +9.7 ps at sign-off, 0.3 ps under the flow's
  10 ps aim, at the update registers, where the ECO traded hold for the
  setup that flat timing needs; flat timing reads the die's hold at
  +10.1 ps. Flat timing reads the update port's setup at +3.5 ps (func) and
  +5.9 ps (bist), and sign-off at +11.0 ps.
- The flat die's port reference, a pipe register, comes about 6 ps later at
  SS and 9 ps later at FF than the top's own, so each change of the top's
  clock trees moves the update port in flat timing; the ECO's trade keeps
  6 ps for it.
- The bench runs in a time scale finer than its own; a simulator that kept
  the bench's 1 ps precision would run tclk at 834 ps and fail `reset_apb`
  on the race above.
- The memories have abstract, typical-only views, so power, IR drop and the
  memory paths are estimates, as before.

## Release 1.2

Release 1.2 is commit ca8d264, signed off by the closing run of
[runs/umber_srr-19-release-1.2-recovery.rst](runs/umber_srr-19-release-1.2-recovery.rst):
`make signoff` from a clean checkout into an empty `build/`, then `make
handoff handoff-cases`.

The causes, read by `make recover-causes` from the layouts and sign-off
runs of releases 1.0 and 1.1:

- The top's hold padding: none of the 1,325 endpoints off the change was
  under the change stage's 5 ps margin or the frozen flow's 10 ps, in any
  mode, at release 1.0's sign-off, in the stage before its hold repair, or
  at release 1.1's sign-off. The repair padded ends that met hold narrowly,
  above any margin, and the output ports looked narrow to the router
  because it counts their budgets from a reference register 37.1 ps later
  at FF than sign-off does.
- The pipe's setup loss: the change hung new engine pins directly on two
  bank read registers at the start of the worst paths, whose loads rose
  from 2.7 to 6.1 and 4.6 fF. All ten endpoints of 1.1 under +59.2 ps had
  an engine load on the path.

What 1.2 changed, at each level, on the change's routed, filled database
(`make recover-layouts`, the pipe first and the top on the recovered
pipe's views):

- Repair buffers out where every path through them keeps hold at FF (the
  frozen flow's 10 ps and 2 ps for the rerouted wire, 38 ps more from the
  top's input ports), setup at SS (the target plus 5 ps) and the
  electrical limits, in every mode: 781 of the pipe's 2,411 and 3,247 of
  the top's 5,974 tried, among them all 1,206 hold buffers that the change
  put at the top's output ports (`make recover-buffers` gives them by kind,
  origin and endpoint class).
- At the pipe, the engine's loads on nine late functional nets on a buffer
  beside the driver, and the late paths left repaired by size and Vt:
  setup at SS went from +39.9 to +60.0 ps.
- Low-Vt cells off the clock networks to regular Vt where every path
  through them keeps the setup limit: 1,476 of the pipe's 3,517 and 2,168
  of the top's 2,657.
- Repairs on the routed wires at SS and a hold mend at FF, which added 10
  cells at the pipe and 550 at the top.
- The hand-off views: netlists, parasitics, Liberty and constraints are
  new, the GDS too; the abstracts equal 1.1's. The timing views' largest
  moves are the quad outputs' transitions and clock-to-output (up to
  +132 ps of transition at the pipe's slow view, +66 ps of delay at the
  top's), where hold buffers at the output ports came out and drivers went
  to regular Vt.

Known limitations:

- Hold at sign-off is lower than in 1.1 and under the frozen flow's 10 ps
  on some paths. The pipe's +7.9 ps is a quad input path (`qin_data[191]`)
  whose hold buffers stayed and which the flow's timer reads at 8.9 ps in
  both releases; sign-off reads it lower than before, which points to the
  port budget's reference register, not checked further. The top's
  +7.4 ps is an engine scan path that the hold mend brought to 10 ps on the
  flow's extraction.
- The flow's extraction reads the pipe's setup 9.7 to 10 ps worse than
  sign-off, and the pipe's late-path repair relies on that offset: sign-off
  reads +60.0 ps, 0.8 ps over the goal.
- The pipe's power is 21.8899 mW against the goal of 21.89 mW, a margin
  of 0.1 uW. Leakage at the typical corner is a small part of power
  (standard cells 7.2 uW of the pipe's 0.52 mW, the rest the memories), so
  the Vt swaps save little there; at the slow corner the pipe's view leaks
  10 uW less.
- Release 1.0's design and setup buffers were not tried; they carry its
  signed-off paths.
- The memories have abstract, typical-only views, so power, IR drop, the
  Liberty views and the timing of memory paths are estimates.
- The kit has one set of extraction rules, so SS and FF share their
  parasitics and one parasitics file serves every corner of the views.
- The mutant proofs of the change start both designs at zero, and the top
  mutants proved at the pipe rest on the top keeping the pipe's input
  rules.
- The top's own logic is 8,002 cells against the requirements' estimate
  of 16,000; nothing was added to reach a size.

## Release 1.1.1

Release 1.1.1 is commit d467847, signed off by the closing run of
[runs/umber_srr-18-release-1.1.1-proofs.rst](runs/umber_srr-18-release-1.1.1-proofs.rst):
`make signoff` from a clean checkout into an empty `build/`, then `make
handoff handoff-cases`. The first closing run, at commit 7f29fe2
([runs/umber_srr-17-release-1.1.1.rst](runs/umber_srr-17-release-1.1.1.rst)),
left two mutants unproved; run 18 repeats it with their proofs.

The repository now holds two designs:

- `rtl/`, `tb/`, `tests/netlist/`, `constraints/`, `design.json`,
  `designs/` and the flow's stage scripts and settings in `flow/` are
  release 1.0's frozen design, as at commit 263b797. `make gds-srr_pipe
  gds-umber_srr` builds it in `build/LEVEL/`, and `signoff/srr_pipe.toml`
  and `signoff/umber_srr.toml` sign it off.
- [eco/mbist/](eco/mbist/README.rst) is the memory test change of release
  1.1, as an engineering change on that design: an RTL patch with the two
  engines, a test patch with the bench, memory models and netlist benches,
  and the change's own stage scripts and settings. `make mbist-gds-srr_pipe
  mbist-gds-umber_srr` patches a copy of the sources in `build/mbist/src/`,
  synthesizes it, and edits the frozen final databases, the pipe first and
  the top on the changed pipe's views; `signoff/srr_pipe_mbist.toml` and
  `signoff/umber_srr_mbist.toml` sign it off with the same limits, the
  `frozen` section and the change's goals.

What 1.1.1 changed:

- No cell, wire, pin or view. The frozen build's netlists, DEF and GDS equal
  those of commit 263b797, and the change's equal those of commit 0b2da28,
  file for file (`make release-checksums`); every hand-off view equals 1.1's
  (`make handoff`).
- The test patch: an inverting coupling fault in both memory models, one in
  a pipe bank and one in a store memory in the `bist` run (both caught, 0 of
  34 faults escape), `FIGURE faults_escaped` and `FIGURE bist_cycles` as
  the change's goals, and a pipe engine timed alone in the pipe testbench
  (`mbist_done` at the 5,122nd edge after the edge that samples
  `mbist_start`, on RTL and netlist).
- The change's seven surviving mutants are proved equal to the original by
  `make mbist-mutant-proofs`, each on a miter of the mutated and the
  original module from a start of zeros, every output compared, under the
  input rules of the interface specification. The top's 12, 13, 21, 99 and
  107 close by induction in Yosys; the pipe's 91 (an entry of the miss queue
  loaded in vain) and the top's 8 (a bank's read word loaded in every cycle)
  by ABC's sequential equivalence prover, with the mutant's registers
  merged with the original's and each merge asserted (183 s and 264 s).
  Mutants that change an output fail each engine, as
  `make mbist-mutant-proofs-case` checks.
- The top change's 2,608 repair buffers, broken down by `make
  mbist-repair-buffers`: the 456 design and 814 setup buffers serve paths
  through the new engine (781 of 811 and 1,959 of 1,960 endpoints), while
  1,325 of the 1,363 endpoints of the 1,338 hold buffers have no engine
  cell in their fan-in, and 1,206 of those buffers pad output ports that
  the pipes drive. These paths are not the change's; the stage log says
  that the hold repair padded 1,413 endpoints that met hold too narrowly,
  which likely explains them, though no run checked it. A recovery job that
  takes them out and checks hold again is worth its run.

Known limitations:

- The mutant proofs start both designs with every register at zero. A
  register without reset can power up otherwise, and no proof covers such
  starts.
- About 1,300 of the top change's hold buffers pad paths that the change
  did not make (most between pipe outputs and output ports); no recovery
  run has taken them out. Release 1.2 takes them out.
- The memories have abstract, typical-only views, so power, IR drop, the
  Liberty views and the timing of memory paths are estimates.
- The kit has one set of extraction rules, so SS and FF share their
  parasitics and one parasitics file serves every corner of the views.
- The figures of the layouts are release 1.1's: pipe setup slack +39.9 ps
  (1.0: +59.2 ps), and 4,005 cells added by the top's change for the
  engine's 1,396. Release 1.2 gives the pipe +60.0 ps.
- The top's own logic is 8,002 cells against the requirements' estimate
  of 16,000; nothing was added to reach a size.

## Release 1.1

Release 1.1 is commit 0b2da28, signed off by the closing run of
[runs/umber_srr-16-release-1.1.rst](runs/umber_srr-16-release-1.1.rst):
`make signoff` from a clean checkout, then `make handoff handoff-cases`,
then `signoff run signoff/LEVEL.toml --release` at both levels. The make
targets, files and known limitations below are those of that commit; since
release 1.1.1 the change lives in `eco/mbist/`, and the bench's gaps and the
seven surviving mutants listed below are closed there.

What 1.1 changed:

- Both memory test engines: March C- on all-zero data, then one element a
  column background (six for the pipe's 64-bit words, seven for the
  store's 128-bit words), one operation a cycle. `mbist_done` rises 11,528
  cycles after reset instead of 2,568; the pins, STATUS and their meaning
  are as they were. Nothing else in the RTL changed.
- The layouts, by an engineering change on those of 1.0 at each level:
  outline, pins, pin order and the place and master of every cell that
  stayed are kept (sign-off `frozen`), the removed engine cells are the
  generated exceptions in `signoff/LEVEL.frozen.toml`, and the final
  netlists are proved against the resynthesised netlists and the RTL
  (`equiv`, `rtl`). The change stage proves each point where new logic
  reuses old logic with the z3 solver, loads start nets that have setup
  slack to spare directly, and clocks the new flops from leaves of the
  engine's clock tree at the old flops' depth, adding no clock buffer.
- The hand-off views: GDS, netlists, parasitics, Liberty and constraints
  of both levels are new; the abstracts are equal to 1.0's, as `make
  handoff` checks. [doc/integration.rst](doc/integration.rst) says what
  changes for the block's copies.

Known limitations:

- The memories have abstract, typical-only views, so power, IR drop, the
  Liberty views and the timing of memory paths are estimates.
- The kit has one set of extraction rules, so SS and FF share their
  parasitics and one parasitics file serves every corner of the views.
- The pipe's setup slack fell from +59.2 to +39.9 ps: a bank read register
  on its worst path now also drives the new engine's compare, directly,
  which kept the pipe's utilization within its band (54.29% of 53.0
  +- 1.5%). The pipe's hold slack is +9.8 ps (1.0: +10.2 ps).
- The top's change adds 4,005 cells for the engine's 1,396, mostly hold
  buffers that the repair pads narrow endpoints with; its power rose by
  0.8 mW.
- Seven mutants survive: the pipe's 91 and the top's 8, 12, 13, 21, 99 and
  107, argued equivalent or outside the specification by reading the RTL
  (runs 12 and 15); no formal proof was run for them.
- The bench does not time a pipe engine alone (its time to `mbist_done` is
  not seen at the top's ports), and its memory models force a coupling victim
  to a value but do not invert it.
- The top's own logic is 8,002 cells against the requirements' estimate
  of 16,000; nothing was added to reach a size.

## Release 1.0

Release 1.0 is commit 263b797. From a clean checkout of it, `make signoff`
gave SIGNOFF PASS at both levels with every own check passing, `make
handoff` built and checked the views of both levels, and `signoff run
--release` passed at both levels (records in
[runs/umber_srr-14-closure.rst](runs/umber_srr-14-closure.rst)).

Delivered: the RTL, testbench and protocol models; constraints of the modes
func, shift and bist; the flow of both levels; and from `make handoff` the
GDS, abstract, Liberty at three corners, netlists with scan and with
supplies, parasitics and constraints of `umber_srr` and `srr_pipe`. The
integration notes are in [doc/integration.rst](doc/integration.rst).

Known limitations:

- The memories have abstract, typical-only views, so power, IR drop, the
  Liberty views and the timing of memory paths are estimates.
- The pipe's BIST engines read each word in the cycle in which they write
  the word before, so they miss a coupling fault between neighbouring words
  and a decoder fault that joins them. The store engine finds both. Both
  engines miss a coupling fault inside a word whose victim is forced to the
  value being written. Release 1.1 removes both misses.
- The record of the closing run gave the drop from bump to pipe cell as
  1.97% at 1.25 times the power; it scaled the top's share twice, and the
  figure counted once is 1.67%.
- The kit has one set of extraction rules, so SS and FF share their
  parasitics and one parasitics file serves every corner of the views.
- Ten mutants survive: the pipe's 30 and 91 and the top's 7, 10, 11, 21,
  91, 99, 103 and 108, each with its reason in
  [runs/umber_srr-12-mutants.rst](runs/umber_srr-12-mutants.rst).
- The top's own logic is 7,360 cells against the requirements' estimate
  of 16,000; nothing was added to reach a size.

Since release 1.1.1 the tree holds release 1.0's design as the frozen
design, and `make gds-srr_pipe gds-umber_srr` builds its layouts, equal to
those of commit 263b797, without a checkout of that commit. Its known miss
still stands in it: `make bist-miss` runs the frozen bench's `bist` run with
faults between neighbouring words of a pipe bank, which ends in BENCH FAIL
(6 errors) because the frozen pipe engines do not find them, and the target
passes when it sees that. The memory test change removes the miss.
