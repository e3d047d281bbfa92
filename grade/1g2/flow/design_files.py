#!/usr/bin/env python3
"""Design files of the 1.2 GHz grade, from those of the patched copy

usage: design_files.py CHANGE_BUILD OUT

The grade's designs are release 1.2's, with tclk at the grade's period, so
that the bench runs at it, and with the grade's flow settings and constraints.

The bench's own time precision, 1 ps, cannot hold the grade's half period of
416.5 ps: at it the half period rounds to 417 ps and tclk runs at 834 ps. The
designs give the bench a precision of 100 fs, which holds 833 ps exactly.
"""

import json
import os
import sys

change, out = sys.argv[1:3]
PERIOD_NS = 0.833
BENCH_TIMESCALE = "1ns/100fs"

for name in ["design.json", "designs/srr_pipe.json"]:
    design = json.load(open(os.path.join(change, name)))
    for clock in design["clocks"]:
        if clock["port"] == "tclk":
            clock["period_ns"] = PERIOD_NS
            clock["target_ns"] = PERIOD_NS
    design["bench"]["timescale"] = BENCH_TIMESCALE
    level = design["top"]
    design["flow"] = {
        "config": f"grade/1g2/{level}/config.tcl",
        "sdc": [f"grade/1g2/constraints/{level}.func.sdc"],
    }
    target = os.path.join(out, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")
    print(f"design_files: {target} with tclk at {PERIOD_NS} ns, the bench at {BENCH_TIMESCALE}")
