# Umber-SRR

Umber-SRR is the sparse-texture residency resolver of a GPU shader cluster, in
ASAP7 at 1.0 GHz. Each of its four pipes takes one quad of four pixels a cycle,
finds every pixel's bilinear 2x2 tiles at the requested mip, looks them up in a
four-bank residency cache, raises the LOD of any pixel that has a nonresident
tap to the finest mip that is resident around it, recomputes that pixel's
footprint, marks the taps that share a tile, and sends the 640-bit rewritten
quad out exactly 12 cycles after it arrived. The top holds the residency store
that the MMU writes and that fills the pipe caches, the slot registers, the APB
registers and the memory BIST controller. The pipe `srr_pipe` is hardened and
placed four times under the top `umber_srr`.

![Routed umber_srr: four srr_pipe partitions stacked north to south, the store and top logic column on the west](runs/umber_srr.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and integration notes in
[doc/integration.rst](doc/integration.rst). The protocol models are in
[protocol/](protocol/README.rst).

## Status

Release 1.1.1 is commit d467847 and is signed off. It changes no cell, wire or
view of release 1.1. It puts release 1.1 into the form of an engineering
change: `rtl/`, the benches, the constraints and the flow are release 1.0's
frozen design again, which make builds from the checkout, and the memory test
change of release 1.1 is the ECO `mbist` in [eco/mbist/](eco/mbist/README.rst),
with its RTL and test patches, its stage scripts and its own sign-off
configurations. From a clean checkout of d467847 into an empty `build/`, one
`make signoff` gave SIGNOFF PASS with the release bars on all four
configurations, `srr_pipe` and `umber_srr` (release 1.0) and
`srr_pipe_mbist` and `umber_srr_mbist` (the change, with `frozen`, `equiv`,
`rtl` and its goals passing), and every own check passed; the netlists, DEF
and GDS of both designs equalled those of releases 1.0 and 1.1 file for file,
and `make handoff` found every view equal to 1.1's
([runs/umber_srr-18-release-1.1.1-proofs.rst](runs/umber_srr-18-release-1.1.1-proofs.rst),
after the first closing run at 7f29fe2 in
[runs/umber_srr-17-release-1.1.1.rst](runs/umber_srr-17-release-1.1.1.rst)).
All seven mutants that survive the change's draw are proved equal to the
original design by `make mbist-mutant-proofs`, and `signoff/pending` is
empty. The commits after d467847 add one bad input to the mutant proofs'
own check (b9c2178) and a longer limit for the last step of one proof
(run in CI), and change records and documents only. `.ci/run` on a clean
clone of bea5375, whose scripts and sources are the landing commit's, with
an empty HOME passed 14 of 14 steps in 763 s (13 minutes), the mutant proofs
four at a time beside the top's function checks.

The layouts are those of release 1.1, so the table's figures are the same
as in its closing run. Every figure of the 1.1.1 column comes from run
umber_srr-18 (commit d467847), which gave the same figures as run 17. The
1.0 column comes from run umber_srr-14 of commit 263b797, whose layouts the frozen build equals; runs 17 and 18 signed the
frozen design off again with the same sign-off figures, and did not repeat
its flat checks.

| target | limit | 1.1.1 measured (equal to 1.1) | 1.0 | source |
|---|---|---|---|---|
| tclk setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | pipe +39.9 ps; top +77.0 ps (bist); flat +40.0 ps | +59.2; +63.0; +59.2 ps | sign-off runs, `make flat-timing` |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | pipe +9.8 ps; top +12.4 ps; flat +11.3 ps (FF) | +10.2; +12.4; +11.6 ps | sign-off runs, `make flat-timing` |
| latency, quad in to first beat out | 13 cycles at most, the same for every quad | 12 cycles, min 12 and max 12 | the same | bench `+test=virus` |
| throughput, bilinear | 1 quad a cycle a pipe | 1.000 | the same | bench `+test=virus` |
| trilinear | 2 cycles a quad | 2.000 | the same | bench `+test=trilinear` |
| pipe size | about 24,000 cells | 24,281 cells at synthesis | 24,152 | pipe sign-off |
| top size, own logic | about 16,000 cells | 8,002 cells at synthesis (the plan's function needs no more) | 7,360 | top sign-off |
| die area | pipe 11,101 um2, top 84,855 um2 at most | 11,101 and 84,854 um2 (frozen outlines) | the same | sign-off goals, `frozen` |
| partition utilization | 53% (+- 1.5) | 54.29% routed (cells and memories over the core) | 53.54% | `make check-utilization-srr_pipe` |
| channels between partitions | 12 um at most | 11.77 to 11.88 um (outlines and places kept) | 11.77 to 11.88 um | `make check-channels` |
| SLVT share | 35% of cells at most | 0% (R and L flavours only) | 0% | `make check-vt-share-*` |
| scan chains | 300 flops at most | pipe 32 chains of 191 to 206 flops; top 144 chains of 31 to 206 | pipe 191 to 204 | `make netlist-scan-umber_srr` |
| skew across the hierarchy | 100 ps | 64.0 ps at SS, 43.7 ps at FF | 61.6 ps at SS, 42.4 ps at FF | `make hier-skew` |
| clock-path transition | 100 ps in every mode | flat top 83.0 ps at SS, 61.6 ps at FF; pipe 75.8 ps at SS | flat top 78.5 ps and 60.1 ps; pipe 75.8 ps | `make clock-slew` |
| clock buffers or inverters per 10 um square | 8 at most | 8 in the fullest square of the flat die and of the pipe; the change added none | 8 | `make check-clock-density-*` |
| static IR drop at 1.25 x the windowed virus power | 3% a rail (0.5% pipe, 1.9% top at virus power) | pipe 0.34%, top 1.12% at virus power; 1.59% from bump to pipe cell at 1.25 times (estimate) | 0.36%, 1.12%; see below | sign-off `ir`, `scripts/bump_current.py` |
| memory BIST on all 20 SRAMs | passes in netlist simulation; no injected fault escapes; `mbist_done` 11,520 to 11,660 cycles after reset | passes in 11,528 cycles; 0 of 34 injected faults escape in RTL (two inverting coupling faults among them); the netlist check fails, as it must, on a neighbouring-word fault and two in-word faults | 2,568 cycles; 18 of 34 escape | `make netlist-bist-umber_srr`, bench `+test=bist`, goals `bench_faults_escaped`, `bench_bist_cycles` |
| a pipe engine alone | 5,120 cycles of March C- and backgrounds (plus 3 of start and result) | 5,123 cycles from `mbist_start` to `mbist_done` on RTL and on the final netlist; clean, inverting and neighbouring-word faults judged | 776 cycles; misses the neighbouring-word fault | `make mbist-pipe-bist-rtl`, `make netlist-bist-srr_pipe` |
| full scan | every chain shifts | 32 pipe and 144 top chains shift in netlist simulation | the same | `make netlist-scan-umber_srr` |
| four-state reset | no control output unknown after reset | passes at both levels | the same | `make netlist-reset-*` |
| mutants | 85% of 30, 70% of 20 in control | pipe 30 of 30, 19 of 20; top 26 of 30, 18 of 20; all 7 survivors proved equal to the original | 29, 19; 26, 16 | sign-off `mutants`, `make mbist-mutant-proofs` |
| coverage | 90% of lines and branches | pipe 100% and 100%; top 99.8% and 99.6% | the same | sign-off `coverage` |
| DRC and LVS | no marker beyond a stock block's, all pins on their nets | pass at both levels | the same | sign-off `drc`, `lvs` |
| layouts and views against the releases | equal | 16 netlists, DEF and GDS and 72 hand-off files equal to those of 263b797 and 0b2da28 | (the frozen build is 1.0's) | `make release-checksums`, `make handoff` |
| the change kept the 1.0 layout | ports, pins, pin order, outline and placement kept | pass at both levels: pipe 1,539 cells added, 888 removed, 0 resized or moved, 3,459 nets rerouted; top 4,005 added, 1,526 removed, 0 resized or moved, 8,224 nets rerouted | (1.0 is the start) | sign-off `frozen` |

Power (pipe 22.0 mW, whole block 112.4 mW over the steady virus window),
IR drop and the timing of paths into and out of the memories rest on the
memories' abstract, typical-only views and are estimates. The 1.0 record
gave the drop from bump to pipe cell as 1.97%; it added the top's drop at
1.25 times the power to the pipe's at the virus power and then scaled the
sum by 1.25 again. Counted once, 1.0's own figures give 1.67%, and 1.1's
give 1.59%.

Closed in release 1.1.1: release 1.0's design frozen in the tree and built
from it, equal to 263b797's build file for file; the memory test change as
the ECO `mbist` with its patches, stage scripts and four-configuration
sign-off; the inverting coupling faults in both memory models and the `bist`
run; the count of escaped faults and the BIST time as the change's goals; a
pipe engine timed alone; formal proofs for all seven of the change's
surviving mutants; and the breakdown of the top change's
repair buffers.
Closed in release 1.1: the new BIST algorithm in the specification and the
review rows, both engines' RTL, the change on the 1.0 layouts with the
sign-off `frozen` section, and the hand-off views with their comparison to
1.0's. Closed in release 1.0: the specification and its reviews, the
protocol models, the RTL and its testbench, constraints by mode, both levels
routed to GDS and signed off, the hand-off views with their checks,
equivalence, the netlist checks, flat timing, skew and clock-path transition
across the hierarchy, clock cells per square on the flat die, and IR drop on
the windowed virus load. Known limitations are listed under Release 1.1.1.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the tools that [tools/README.rst](tools/README.rst) lists with the step
that each one runs. `make` with no target places the pipe.

| command | what it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: lock, design, bench, coverage and mutants of both designs at both levels (the change's patched copy made first), the pipe engine's own BIST check, the change's mutant proofs and their bad inputs, the pipe through placement with its checks, the own checks on bad inputs, equivalence, early sign-off of both levels |
| `make place-srr_pipe` | the frozen pipe through placement from its RTL |
| `make gds-srr_pipe`, `make gds-umber_srr` | a level of release 1.0's frozen design to GDS, in `build/LEVEL/` |
| `make mbist-sources` | the change's patched copy of the RTL, benches and models, in `build/mbist/src/` |
| `make mbist-gds-srr_pipe`, `make mbist-gds-umber_srr` | a level of the change to GDS, in `build/mbist/LEVEL/`, from the frozen level's final database |
| `make mbist-frozen` | the `frozen` section of each level's sign-off of the change, written from the change |
| `make release-checksums` | both designs' netlists, DEF and GDS against those of releases 1.0 and 1.1 |
| `make mbist-pipe-bist-rtl` | a pipe engine alone, timed on the patched RTL |
| `make mbist-repair-buffers` | the top change's repair buffers by endpoint class |
| `make signoff` | both designs rebuilt to GDS, a whole sign-off run with the release bars of each of the four configurations, and every own check on the changed layouts: clock cells per square, utilization, SLVT share, channels, netlist scan, reset and BIST, the pipe engine's time, flat timing, skew and clock-path transition at SS and FF, the IR maps and the layout pictures |
| `make handoff` | the hand-off views of the change in `build/mbist/handoff/LEVEL/` and of release 1.0 in `build/handoff/LEVEL/`, with their manifests and checks, their comparison, and both against the released views' checksums |
| `make bist-miss` | release 1.0's known memory test miss, shown on the frozen design |
| `make model` | the protocol models (needs the `rumur` package), outside CI |
| `signoff run signoff/srr_pipe.toml` | the whole sign-off of one configuration: `srr_pipe` and `umber_srr` for release 1.0, `srr_pipe_mbist` and `umber_srr_mbist` for the change |

To run an own check on the change's layouts, add the change's folders:
`make flat-timing $(make -s print-mbist-checked) FLAT_TOP=... FLAT_PIPE=...`, as
`scripts/signoff.sh` does.

`build/` holds every result and is never committed; a stage is redone when
the content of its inputs changes. Run records and the table of runs are in
[runs/](runs/), and the IR maps before and after the closure in
`runs/*-ir-before.png` and `runs/*-ir.png`.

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
  (5,123 cycles from `mbist_start` to `mbist_done`, on RTL and netlist).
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
  run has taken them out.
- The memories have abstract, typical-only views, so power, IR drop, the
  Liberty views and the timing of memory paths are estimates.
- The kit has one set of extraction rules, so SS and FF share their
  parasitics and one parasitics file serves every corner of the views.
- The figures of the layouts are release 1.1's: pipe setup slack +39.9 ps
  (1.0: +59.2 ps), and 4,005 cells added by the top's change for the
  engine's 1,396.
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
- The bench does not time a pipe engine alone (its 5,120 cycles are not
  seen at the top's ports), and its memory models force a coupling victim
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
