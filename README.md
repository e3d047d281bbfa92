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

The design is not signed off. The pipe `srr_pipe` gives SIGNOFF PASS at
1.0 GHz. The top `umber_srr` passes 28 of the sign-off's checks and fails
`drc` on one rule (V6 spacing in its own grid's via stacks), which stands in
`signoff/pending`. The RTL is frozen from commit e58aacb. The figures below
come from the whole sign-off runs of the layouts at commit b05223f (top) and
e58aacb (pipe), each named in the last column; the run records are in
[runs/](runs/).

| target | limit | measured | run |
|---|---|---|---|
| tclk setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | pipe +34.7 ps; top +37.1 ps (bist), flat +44.3 ps | runs/srr_pipe-07, runs/umber_srr-07 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | pipe +8.7 ps; top +12.5 ps; flat +8.7 ps (FF) | runs/srr_pipe-07, runs/umber_srr-07 |
| latency, quad in to first beat out | 13 cycles at most, the same for every quad | 12 cycles, min 12 and max 12 | bench `+test=virus` |
| throughput, bilinear | 1 quad a cycle a pipe | 1.000 | bench `+test=virus` |
| trilinear | 2 cycles a quad | 2.000 | bench `+test=trilinear` |
| pipe size | about 24,000 cells | 24,152 cells, 6,515 registers (miss queue depth 32) | runs/srr_pipe-07 |
| top size, own logic | about 16,000 cells | 7,360 cells at synthesis (the plan's function needs no more) | runs/umber_srr-07 |
| partition utilization | 53% | 53.0% routed (own script), 53.6% with taps | runs/srr_pipe-06 |
| channels between partitions | 12 um at most | 11.77 to 11.88 um | `make check-channels` |
| SLVT share | 35% of cells at most | 0% (R and L flavours only) | `make check-vt-share-srr_pipe` |
| scan chains | 300 flops at most | pipe 32 chains of 191 to 204 flops; top 144 chains | netlist scan check |
| skew across the hierarchy | 100 ps | 63.6 ps at SS, 43.4 ps at FF | runs/umber_srr-06 |
| clock buffers or inverters per 10 um square | 8 at most | 8 in the fullest square, both levels | runs/srr_pipe-04, runs/umber_srr-06 |
| static IR drop at 1.25 x virus power | 3% a rail (0.5% pipe, 1.9% top at virus power) | pipe 0.29%, top 0.72% at virus power, 1.26% in all at 1.25 times (estimate) | runs/umber_srr-07 |
| memory BIST on all 20 SRAMs | passes in netlist simulation | passes, 2,568 cycles | `make netlist-bist-umber_srr` |
| full scan | every chain shifts | 32 pipe and 144 top chains shift in netlist simulation | `make netlist-scan-umber_srr` |
| mutants | 26 of 30, 14 of 20 in control | pipe 28 and 18; top 26 and 16 | sign-off runs |
| coverage | 90% of lines and branches | 100% lines and branches (pipe run) | sign-off runs |
| DRC | no marker beyond a stock block's | pipe 0; top 28,661 V6 spacing markers (open) | runs/umber_srr-07 |

Figures that touch the SRAMs rest on their abstract, typical-only views and
are estimates: power (pipe 16.1 mW, whole block 86.3 mW on the virus run),
IR drop and the timing of paths into and out of the memories.

Closed: the specification and its reviews, the protocol models, the RTL and
its testbench, constraints by mode, both levels routed to GDS with their
hand-off views, the pipe's sign-off, equivalence, the netlist checks, flat
timing and skew across the hierarchy. Open: the top's V6 spacing markers,
which need a cut pitch on its M2 to M7 grid connection and a rebuild of the
top from its floorplan.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the tools that [tools/README.rst](tools/README.rst) lists with the step
that each one runs. `make` with no target places the pipe.

| command | what it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: lock, design, bench and mutants at both levels, the pipe through placement with its checks, equivalence, early sign-off of both levels |
| `make place-srr_pipe`, `make place-umber_srr` | synthesis, floorplan, scan and placement of a level |
| `make model` | the protocol models (needs the `rumur` package), outside CI |
| `make signoff` | both levels rebuilt to GDS, the own checks, a whole sign-off run of each level, flat timing and skew across the hierarchy |
| `signoff run signoff/srr_pipe.toml` | the whole sign-off of one level |

The hand-off views of each level land in `build/`: `LEVEL/final.gds`, `LEVEL/final.v`, `LEVEL/final.def`, the pipe's abstract and timing views in `views/` (`srr_pipe.lef`, `srr_pipe.{slow,typical,fast}.lib`), parasitics from the sign-off run in `signoff/LEVEL.full/parasitics/`, and the constraints by mode in `constraints/`. `build/` holds every result and is never committed; a stage is redone when the
content of its inputs changes. Run records and the table of runs are in
[runs/](runs/).
