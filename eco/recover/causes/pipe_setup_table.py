#!/usr/bin/env python3
# Tables of the changed pipe's setup loss

import csv
import re
import sys

MODES = ["func", "shift", "bist"]
LEVELS = ["srr_pipe", "srr_pipe_mbist"]

# release 1.0's worst setup slack at SS, and 5 ps above it
LIMITS = (59.2, 64.2)

ENGINE = re.compile(r"^(eco_bist_|u_pipe_bist\.)")


def say(text=""):
    print(f"pipe_setup: {text}" if text else "", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# the sign-off's own setup slack of every endpoint, in ps
def signoff_slacks(level, mode):
    found = {}
    path = f"build/signoff/{level}.full/timing/{mode}/SS/sta.tsv"
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and fields[1] == "max":
                    found[fields[5]] = float(fields[4]) * 1000
    except OSError as error:
        fail(f"missing {path}: {error.strerror}")
    return found


# the cell names of release 1.0's pipe, to tell the change's cells on a path
frozen_cells = set()
with open("build/srr_pipe/final.v") as handle:
    for line in handle:
        if match := re.match(r"\s*\w+\s+\\?(\S+)\s+\(", line):
            frozen_cells.add(match.group(1))
if len(frozen_cells) < 10000:
    fail(f"only {len(frozen_cells)} cells read from build/srr_pipe/final.v")

out = sys.argv[1]
paths = {}
own = {}
for level in LEVELS:
    for mode in MODES:
        try:
            with open(f"{out}/{level}.{mode}.paths.tsv") as handle:
                paths[(level, mode)] = list(csv.DictReader(handle, delimiter="\t"))
        except OSError as error:
            fail(f"missing {out}/{level}.{mode}.paths.tsv: {error.strerror}")
        own[(level, mode)] = signoff_slacks(level, mode)

# the sessions against the sign-off's own slacks
say("the sessions against the sign-off's own setup slacks")
for level in LEVELS:
    for mode in MODES:
        rows = paths[(level, mode)]
        differences = []
        for row in rows:
            if row["endpoint"] not in own[(level, mode)]:
                fail(f"{level} {mode}: the sign-off has no slack at {row['endpoint']}")
            differences.append(abs(float(row["slack"]) - own[(level, mode)][row["endpoint"]]))
        listed = sum(1 for slack in own[(level, mode)].values() if slack < LIMITS[1])
        if listed != len(rows):
            fail(f"{level} {mode}: {len(rows)} paths under {LIMITS[1]} ps, the sign-off has {listed}")
        largest = f"{max(differences):.3f}" if differences else "-"
        say(f"{level:<15} {mode:<6} {len(rows):>3} endpoints under {LIMITS[1]} ps, as many as at sign-off, "
            f"largest difference {largest} ps")

# counts by mode
say()
say("endpoints under release 1.0's worst (59.2 ps) and under 64.2 ps at SS, and those with an engine load "
    "on their path")
say(f"{'release':<15} {'mode':<6} {'worst':>7} {'<59.2':>6} {'loaded':>6} {'<64.2':>6} {'loaded':>6} {'through':>7}")
for level in LEVELS:
    for mode in MODES:
        rows = paths[(level, mode)]
        worst = min(own[(level, mode)].values())
        cells = []
        for limit in LIMITS:
            under = [row for row in rows if float(row["slack"]) < limit]
            loaded = [row for row in under if row["engine_loads"]]
            cells += [len(under), len(loaded)]
        through = sum(1 for row in rows if any(ENGINE.match(cell) for cell in row["path_cells"].split()))
        say(f"{level:<15} {mode:<6} {worst:>7.2f} {cells[0]:>6} {cells[1]:>6} {cells[2]:>6} {cells[3]:>6} {through:>7}")
say("worst: the sign-off's own; loaded: a net of the path also drives an engine pin; through: an engine cell "
    "lies on the path")

# the worst paths of each release
for level, other in (("srr_pipe_mbist", "srr_pipe"), ("srr_pipe", "srr_pipe_mbist")):
    say()
    say(f"paths of {level} under {LIMITS[1]} ps at SS, with the other release's slack at the endpoint")
    for mode in MODES:
        for row in sorted(paths[(level, mode)], key=lambda row: float(row["slack"])):
            other_slack = own[(other, mode)].get(row["endpoint"])
            other_text = f"{other_slack:.2f}" if other_slack is not None else "-"
            changed = [cell for cell in row["path_cells"].split() if cell not in frozen_cells]
            say(f"{mode:<5} {float(row['slack']):>6.2f} ({other} {other_text}) {row['startpoint']} -> {row['endpoint']}")
            if row["engine_loads"]:
                loads = row["engine_loads"].split()
                total = sum(float(load.rsplit(":", 1)[1]) for load in loads)
                say(f"      engine loads on the path's nets, {len(loads)} pins, {total:.3f} fF: {' '.join(loads)}")
            if changed:
                say(f"      cells of the change on the path: {' '.join(changed)}")

# the start pins of each release's paths in both releases
for mode in ("func", "bist"):
    pairs = {}
    for level in LEVELS:
        try:
            with open(f"{out}/{level}.{mode}.pairs.tsv") as handle:
                pairs[level] = {(row["startpoint"], row["endpoint"]): row
                                for row in csv.DictReader(handle, delimiter="\t")}
        except OSError as error:
            fail(f"missing {out}/{level}.{mode}.pairs.tsv: {error.strerror}")
    for level in reversed(LEVELS):
        keys = [(row["startpoint"], row["endpoint"]) for row in paths[(level, mode)]]
        say()
        say(f"{mode}: the paths of {level} in both releases, with the slack of the path and the fanout, "
            "load (fF) and delay (ps) of its start pin")
        say(f"{'slack 1.0':>9} {'slack 1.1':>9}  {'load 1.0':>8} {'load 1.1':>8}  {'delay 1.0':>9} {'delay 1.1':>9}  "
            "startpoint -> endpoint")
        starts = {}
        for key in sorted(keys, key=lambda key: float(pairs[level][key]["slack"])):
            old, new = pairs["srr_pipe"].get(key), pairs["srr_pipe_mbist"].get(key)
            if old is None or new is None:
                fail(f"{mode}: no path from {key[0]} to {key[1]} in both releases")
            say(f"{old['slack']:>9} {new['slack']:>9}  {old['load']:>8} {new['load']:>8}  {old['delay']:>9} "
                f"{new['delay']:>9}  {key[0]} -> {key[1]}")
            starts[key[0]] = (old["start_loads"].split(), new["start_loads"].split())
        say(f"{mode}: loads of each start pin that the change took off (-) or put on (+)")
        for start, (old, new) in sorted(starts.items()):
            removed = [load for load in old if load not in new]
            added = [load for load in new if load not in old]
            if removed or added:
                say(f"  {start}: " + " ".join([f"-{load}" for load in removed] + [f"+{load}" for load in added]))
