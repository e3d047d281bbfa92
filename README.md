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

![Placed srr_pipe: four register-file banks in mirrored pairs on the north edge, quads in on the west and out on the east](runs/srr_pipe-placed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. Both levels are synthesized at full size and
placed on their floorplans; routing, GDS and the sign-off runs of the layouts
are open. The figures below come from commit 8cc1f93 (layout) and the
testbench at the commit that this README was last changed in, each from the
run that the last column names.

| target | limit | measured | run |
|---|---|---|---|
| tclk setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | pipe +54.4 ps placed, ideal clocks; top +86.7 ps placed | runs/srr_pipe-02, runs/srr_pipe-01 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | pipe +10.0 ps after the clock tree (depth 16); routed: open | runs/srr_pipe-01 |
| latency, quad in to first beat out | 13 cycles at most, the same for every quad | 12 cycles, min 12 and max 12 | bench `+test=virus` |
| throughput, bilinear | 1 quad a cycle a pipe | 1.000 | bench `+test=virus` |
| trilinear | 2 cycles a quad | 2.000 | bench `+test=trilinear` |
| pipe size | about 24,000 cells | 23,951 cells, 6,507 registers (miss queue depth 32) | runs/srr_pipe-02 |
| top size, own logic | about 16,000 cells | 7,242 cells, 2,615 registers | runs/srr_pipe-01 |
| partition utilization | 53% | 49.7% placed; routed: open | runs/srr_pipe-02 |
| channels between partitions | 12 um at most | pipe bank channels 12.0 um; top: open | floorplan check |
| SLVT share | 35% of cells at most | 0% (R and L flavours only) | synthesis settings |
| scan chains | 300 flops at most | pipe 32 chains of at most 204 flops | placement |
| skew across the hierarchy | 100 ps | not measured yet | open |
| clock buffers or inverters per 10 um square | 8 at most | not measured yet | open |
| static IR drop at 1.25 x virus power | 3% a rail (0.5% pipe, 1.9% top) | not run yet | open |
| memory BIST on all 20 SRAMs | passes in netlist simulation | passes in RTL simulation (2,568 cycles); netlist: open | bench `+test=bist` |
| mutants | 26 of 30, 14 of 20 in control | pipe 23 of 30 and 13 of 20, top 21 of 30 (open) | CI |
| coverage | 90% of lines and branches | 99.8% lines, 99.3% branches (RTL) | signoff coverage |

Closed: the specification and its review, the protocol models, the full RTL,
the self-checking testbench and reference model, constraints by mode, both
levels placed at full size on the designed floorplan, equivalence of the placed
pipe with the RTL, and early sign-off of both levels. Open: mutant survivors,
the clock trees, routing, GDS and sign-off at both levels, IR drop, and the
scripts for the targets that the sign-off command does not measure. Each miss
of the sign-off stands in `signoff/pending`.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the tools that [tools/README.rst](tools/README.rst) lists with the step
that each one runs. `make` with no target places the pipe.

| command | what it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: lock, design, bench and mutants at both levels, the pipe through placement with its checks, equivalence, early sign-off of both levels |
| `make place-srr_pipe`, `make place-umber_srr` | synthesis, floorplan, scan and placement of a level |
| `make model` | the protocol models (needs the `rumur` package), outside CI |
| `signoff run signoff/srr_pipe.toml` | the whole sign-off of a level |

`build/` holds every result and is never committed; a stage is redone when the
content of its inputs changes. Run records and the table of runs are in
[runs/](runs/).
