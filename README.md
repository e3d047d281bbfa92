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

Release 1.1 is in progress on main and is not signed off. It replaces both
memory test engines, so that no fault between neighbouring words and no
coupling fault inside a word escapes (interface specification, section
Memory BIST; review rows T1 and T2), and enters both 1.0 layouts as an
engineering change: `make release-1.0` rebuilds the layouts of commit
263b797 in a worktree, and each level's `bist` stage changes the engine on
them with every other cell in place
([runs/umber_srr-15-bist-eco.rst](runs/umber_srr-15-bist-eco.rst)).

Closed for 1.1: the specification and review rows, the RTL of both engines,
the bench's `bist` run with 32 injected faults (all caught; the 1.0 engines
miss 18 of them; run umber_srr-15), the netlist BIST check with a neighbouring-word and two
in-word faults, mutants and coverage at both levels, and the ECO stage of
both levels with the sign-off `frozen` section (the pipe's `frozen` check
passes: 1,897 cells added, 888 removed, none resized or moved, 3,940 nets
rerouted; run umber_srr-15 on commit 35909e8). Open for
1.1: the whole sign-off runs of both levels, the own checks on the changed
layouts, the closing run from a clean checkout, the hand-off views and the
release runs. Known miss so far, listed in `signoff/pending`: the pipe's utilization is
54.55% against 53.0 +- 1.5% after the change (run umber_srr-15, commit
35909e8). Until a whole run of 1.1 is recorded, `runs/signoff.csv` holds
1.0's figures, so sign-off's `record` check will fail on 1.1. The pipe's first whole sign-off run of 1.1 found an
undriven scan input on a new flop, where the old chain ran through an
inverter that the change swept; the stitch now follows such links, and the
pipe's `structure` and `frozen` checks pass (run umber_srr-15).

The table below holds release 1.0's figures. They all come from one closing
run, `make signoff` from a clean checkout of commit 263b797 into an empty
`build/` ([runs/umber_srr-14-closure.rst](runs/umber_srr-14-closure.rst)),
at which both levels gave SIGNOFF PASS with every own check passing.

| target | limit | measured | source |
|---|---|---|---|
| tclk setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | pipe +59.2 ps; top +63.0 ps (bist); flat +59.2 ps | sign-off runs, `make flat-timing` |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | pipe +10.2 ps; top +12.4 ps; flat +11.6 ps (FF) | sign-off runs, `make flat-timing` |
| latency, quad in to first beat out | 13 cycles at most, the same for every quad | 12 cycles, min 12 and max 12 | bench `+test=virus` |
| throughput, bilinear | 1 quad a cycle a pipe | 1.000 | bench `+test=virus` |
| trilinear | 2 cycles a quad | 2.000 | bench `+test=trilinear` |
| pipe size | about 24,000 cells | 24,152 cells at synthesis (miss queue depth 32) | pipe sign-off |
| top size, own logic | about 16,000 cells | 7,360 cells at synthesis (the plan's function needs no more) | top sign-off |
| die area | pipe 11,101 um2, top 84,855 um2 at most | 11,101 and 84,854 um2 (frozen outlines) | sign-off goals |
| partition utilization | 53% | 53.54% routed (cells and memories over the core) | `make check-utilization-srr_pipe` |
| channels between partitions | 12 um at most | 11.77 to 11.88 um | `make check-channels` |
| SLVT share | 35% of cells at most | 0% (R and L flavours only) | `make check-vt-share-*` |
| scan chains | 300 flops at most | pipe 32 chains of 191 to 204 flops; top 144 chains | `make netlist-scan-umber_srr` |
| skew across the hierarchy | 100 ps | 61.6 ps at SS, 42.4 ps at FF | `make hier-skew` |
| clock-path transition | 100 ps in every mode | flat top 78.5 ps at SS, 60.1 ps at FF; pipe 75.8 ps at SS | `make clock-slew` |
| clock buffers or inverters per 10 um square | 8 at most | 8 in the fullest square of the flat die and of the pipe | `make check-clock-density-*` |
| static IR drop at 1.25 x the windowed virus power | 3% a rail (0.5% pipe, 1.9% top at virus power) | pipe 0.36%, top 1.12% at virus power; 1.97% from bump to pipe cell at 1.25 times (estimate) | sign-off `ir`, [runs/umber_srr-13-ir-window.rst](runs/umber_srr-13-ir-window.rst) |
| memory BIST on all 20 SRAMs | passes in netlist simulation | passes, 2,568 cycles; nine injected faults each reported in RTL | `make netlist-bist-umber_srr`, bench `+test=bist` |
| full scan | every chain shifts | 32 pipe and 144 top chains shift in netlist simulation | `make netlist-scan-umber_srr` |
| four-state reset | no control output unknown after reset | passes at both levels | `make netlist-reset-*` |
| mutants | 85% of 30, 70% of 20 in control | pipe 29 of 30, 19 of 20; top 26 of 30, 16 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | pipe 100% and 100%; top 99.8% and 99.6% | sign-off `coverage` |
| DRC and LVS | no marker beyond a stock block's, all pins on their nets | pass at both levels | sign-off `drc`, `lvs` |

Power (pipe 21.9 mW, whole block 111.6 mW over the steady virus window),
IR drop and the timing of paths into and out of the memories rest on the
memories' abstract, typical-only views and are estimates.

Closed in release 1.0: the specification and its reviews, the protocol
models, the RTL and its testbench, constraints by mode, both levels routed to
GDS and signed off, the hand-off views with their checks, equivalence, the
netlist checks, flat timing, skew and clock-path transition across the
hierarchy, clock cells per square on the flat die, and IR drop on the
windowed virus load. Known limitations are listed under Release 1.0.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the tools that [tools/README.rst](tools/README.rst) lists with the step
that each one runs. `make` with no target places the pipe.

| command | what it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: lock, design, bench and mutants at both levels, the pipe through placement with its checks, the own checks on bad inputs, equivalence, early sign-off of both levels |
| `make place-srr_pipe` | the pipe through placement from its RTL |
| `make release-1.0` | the routed layouts of release 1.0, rebuilt from commit 263b797 in `build/release-1.0/` |
| `make bist-srr_pipe`, `make gds-umber_srr` | a level's memory test change on its 1.0 layout, or the level to GDS through that change |
| `make frozen-exceptions` | each level's sign-off `frozen` section, written from its change |
| `make signoff` | both levels rebuilt to GDS, a whole sign-off run of each, and every own check: clock cells per square, utilization, SLVT share, channels, netlist scan, reset and BIST, flat timing, skew and clock-path transition at SS and FF, the IR maps and the layout pictures |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL/`, with their manifest and checks |
| `make model` | the protocol models (needs the `rumur` package), outside CI |
| `signoff run signoff/srr_pipe.toml` | the whole sign-off of one level |

`build/` holds every result and is never committed; a stage is redone when
the content of its inputs changes. Run records and the table of runs are in
[runs/](runs/), and the IR maps before and after the closure in
`runs/*-ir-before.png` and `runs/*-ir.png`.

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
- The kit has one set of extraction rules, so SS and FF share their
  parasitics and one parasitics file serves every corner of the views.
- Ten mutants survive: the pipe's 30 and 91 and the top's 7, 10, 11, 21,
  91, 99, 103 and 108, each with its reason in
  [runs/umber_srr-12-mutants.rst](runs/umber_srr-12-mutants.rst).
- The top's own logic is 7,360 cells against the requirements' estimate
  of 16,000; nothing was added to reach a size.

To rebuild, link `build/` to an empty folder and run `make signoff` and then
`make handoff`.
