#!/usr/bin/env python3
# The router's timer against sign-off on release 1.2

import math
import os
import statistics
import sys

from classes import CLASSES, LEVELS, fail, port_reference, read_end_report, read_endpoints, say

MODES = ["func", "bist", "shift"]

# sign-off corner, the router's name for it, and the check read there
CHECKS = [("SS", "slow", "setup"), ("FF", "fast", "hold")]

# The guards are read from the endpoints that the grade can make critical:
# setup under 200 ps at the built period (167 ps go with the period, and
# some more with the repairs), hold under 50 ps.
WINDOWS = {"setup": 200.0, "hold": 50.0}
HOLD_MARGIN = 10.0


# sign-off's own slack of every endpoint, in ps, the least of its path groups
def signoff_slacks(level, mode, corner):
    side = {"SS": "max", "FF": "min"}[corner]
    path = f"build/signoff/{level}_recover.full/timing/{mode}/{corner}/sta.tsv"
    found = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and fields[1] == side:
                    slack = float(fields[4]) * 1000
                    found[fields[5]] = min(slack, found.get(fields[5], slack))
    except OSError as error:
        fail(f"missing {path}: {error.strerror}")
    return found


def spread(values):
    if not values:
        return "-"
    return f"{min(values):+.1f} / {statistics.median(values):+.1f} / {max(values):+.1f}"


out = sys.argv[1]
os.makedirs(f"{out}/correlation", exist_ok=True)
summary = []
grade_slacks = {}


# the setup slack of every endpoint at 833 ps, in ps
def read_grade(level, mode):
    if (level, mode) not in grade_slacks:
        rows = read_endpoints(f"{out}/signoff/{level}.{mode}.SS.833.tsv", level)
        grade_slacks[(level, mode)] = {name: row["slack"] for name, row in rows.items()}
    return grade_slacks[(level, mode)]


def note(text=""):
    summary.append(text)
    say(text)


# read and join every level, corner and mode
joined = {}
for level in LEVELS:
    for corner, flow_corner, check in CHECKS:
        rows = []
        for mode in MODES:
            mine = read_endpoints(f"{out}/signoff/{level}.{mode}.{corner}.built.tsv", level)
            own = signoff_slacks(level, mode, corner)
            if set(mine) != set(own):
                fail(f"{level} {mode} {corner}: {len(mine)} endpoints in the session, {len(own)} at sign-off")
            largest = max(abs(mine[name]["slack"] - own[name]) for name in own)
            if largest > 0.01:
                fail(f"{level} {mode} {corner}: the session is {largest:.3f} ps off sign-off's own slack")
            say(f"{level} {mode} {corner}: {len(mine)} endpoints as at sign-off, largest difference {largest:.3f} ps")
            flow = read_end_report(f"{out}/flow/flow.{level}.{flow_corner}.own.{mode}.end.txt")
            flow_spef = read_end_report(f"{out}/flow/flow.{level}.{flow_corner}.signoff.{mode}.end.txt")
            untimed = [name for name in mine if name not in flow]
            extra = [name for name in flow if name not in mine]
            if untimed or extra:
                say(f"{level} {mode} {corner}: {len(untimed)} endpoints untimed in the router, "
                    f"{len(extra)} timed in the router alone")
            for name, row in mine.items():
                if name in flow and name in flow_spef:
                    rows.append(dict(row, mode=mode, signoff=row["slack"], flow=flow[name], flow_spef=flow_spef[name]))
        joined[(level, corner)] = rows
        with open(f"{out}/correlation/{level}.{corner}.tsv", "w") as handle:
            handle.write("mode\tclass\tendpoint\tstartpoint\tsignoff_ps\tflow_ps\tflow_on_signoff_spef_ps\n")
            for row in sorted(rows, key=lambda row: row["signoff"]):
                handle.write(f"{row['mode']}\t{row['class']}\t{row['endpoint']}\t{row['startpoint']}\t"
                             f"{row['signoff']:.3f}\t{row['flow']:.3f}\t{row['flow_spef']:.3f}\n")

# spreads by class
note("the router's timer on its own extraction against sign-off, release 1.2 at the built period, every mode;")
note("flow minus sign-off in ps, min / median / max; split into the extraction's part (own extraction less")
note("sign-off's, in the router) and the rest (the router on sign-off's extraction less sign-off)")
guards = {}
for corner, _, check in CHECKS:
    window = WINDOWS[check]
    for level in LEVELS:
        rows = joined[(level, corner)]
        note()
        note(f"{level} {check} at {corner}: {len(rows)} endpoints, {sum(1 for row in rows if row['signoff'] < window)} "
             f"under {window:.0f} ps at sign-off")
        note(f"  {'class':<14} {'count':>6}  {'all endpoints':>24}  {f'under {window:.0f} ps':>24}  "
             f"{'extraction':>10} {'rest':>8}")
        for group in CLASSES:
            members = [row for row in rows if row["class"] == group]
            if not members:
                continue
            near = [row for row in members if row["signoff"] < window]
            every = [row["flow"] - row["signoff"] for row in members]
            close = [row["flow"] - row["signoff"] for row in near]
            extraction = statistics.median(row["flow"] - row["flow_spef"] for row in members)
            rest = statistics.median(row["flow_spef"] - row["signoff"] for row in members)
            note(f"  {group:<14} {len(members):>6}  {spread(every):>24}  {spread(close):>24}  "
                 f"{extraction:>+10.1f} {rest:>+8.1f}")
            if close:
                guards.setdefault((check, level, group), max(close))

# setup at 833 ps as the router would read it: its slack at the built
# period less what each endpoint loses with the period at sign-off
note()
note("failing setup endpoints at 833 ps, func and bist, at sign-off and as the router on its own extraction reads them")
for level in LEVELS:
    counts = {group: [0, 0] for group in CLASSES}
    for row in joined[(level, "SS")]:
        if row["mode"] == "shift":
            continue
        grade = read_grade(level, row["mode"]).get(row["endpoint"])
        if grade is None:
            fail(f"{level} {row['mode']}: {row['endpoint']} is not timed at 833 ps")
        counts[row["class"]][0] += grade < 0
        counts[row["class"]][1] += row["flow"] - (row["signoff"] - grade) < 0
    note(f"  {level}: sign-off {sum(count[0] for count in counts.values())}, router "
         f"{sum(count[1] for count in counts.values())}; "
         + ", ".join(f"{group} {count[0]} and {count[1]}" for group, count in counts.items() if any(count)))

# the register that the ports' budgets count from in each timer
note()
note("the register that the tclk port budgets count from, and its arrival (ps): input ports on the launch side,")
note("output ports on the capture side; the router on its own extraction and on sign-off's")
for level in LEVELS:
    for corner, flow_corner, check in CHECKS:
        for mode in ("func", "bist"):
            for ports in ("inputs", "outputs"):
                pin, time = port_reference(f"{out}/signoff/{level}.{mode}.{corner}.built.{ports}.txt")
                flow_pin, flow_time = port_reference(f"{out}/flow/flow.{level}.{flow_corner}.own.{mode}.{ports}.txt")
                spef_pin, spef_time = port_reference(
                    f"{out}/flow/flow.{level}.{flow_corner}.signoff.{mode}.{ports}.txt")
                if pin is None or flow_pin is None or spef_pin is None:
                    fail(f"{level} {mode} {corner}: no path of tclk through the {ports} to read the reference from")
                same = "the same register" if flow_pin == pin else flow_pin
                note(f"  {level} {mode} {corner} {ports}: sign-off {time:.1f}, router {flow_time - time:+.1f}, "
                     f"on sign-off's extraction {spef_time - time:+.1f}")
                note(f"    sign-off {pin}, router {same}")

# hold that sign-off reads under the margin and the router at or above it
note()
note(f"endpoints with hold under {HOLD_MARGIN:.0f} ps at sign-off and {HOLD_MARGIN:.0f} ps or more in the router at FF,")
note("worst mode, with the extraction's part and the rest as above")
for level in LEVELS:
    under = {}
    for row in joined[(level, "FF")]:
        if row["signoff"] < HOLD_MARGIN:
            under.setdefault(row["endpoint"], []).append(row)
    missed = {name: rows for name, rows in under.items() if any(row["flow"] >= HOLD_MARGIN for row in rows)}
    note(f"  {level}: {len(missed)} of {len(under)} endpoints under {HOLD_MARGIN:.0f} ps at sign-off")
    for name, rows in sorted(missed.items(), key=lambda item: min(row["signoff"] for row in item[1])):
        row = min(rows, key=lambda row: row["signoff"])
        modes = ",".join(sorted({row["mode"] for row in rows}, key=MODES.index))
        note(f"    {row['class']:<12} sign-off {row['signoff']:6.2f}  router {row['flow']:6.2f}  extraction "
             f"{row['flow'] - row['flow_spef']:+5.2f}  rest {row['flow_spef'] - row['signoff']:+5.2f}  "
             f"{row['startpoint']} -> {name} ({modes})")

# the two extractions net by net
def spef_nets(path):
    names, capacitance, resistance = {}, {}, {}
    section = net = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"missing {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                capacitance[net] = float(fields[2])
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END", "*PORTS")):
                section = None
            elif section == "names" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    resistance[net] += float(fields[3])
    if not capacitance:
        fail(f"no nets in {path}")
    return capacitance, resistance


note()
note("the router's extraction against sign-off's, nets with wires in both: median ratio per net and totals")
for level in LEVELS:
    for corner, flow_corner, _ in CHECKS:
        own_cap, own_res = spef_nets(f"{out}/flow/flow.{level}.{flow_corner}.own.spef")
        cap, res = spef_nets(f"build/signoff/{level}_recover.full/parasitics/{corner}.spef")
        nets = [net for net in cap if net in own_cap and cap[net] > 0 and res[net] > 0]
        note(f"  {level} {corner}: {len(nets)} nets, capacitance x"
             f"{statistics.median(own_cap[net] / cap[net] for net in nets):.3f} "
             f"({sum(own_cap[net] for net in nets):.1f} against {sum(cap[net] for net in nets):.1f} pF), resistance x"
             f"{statistics.median(own_res[net] / res[net] for net in nets):.3f}")

# guards: the most that the router reads above sign-off near the limits
note()
note("the most that the router reads above sign-off on endpoints near the limits, ps, and the guard that covers it")
proposals = {}
for check in ("setup", "hold"):
    for level in LEVELS:
        cells = [(group, guards[(check, level, group)]) for group in CLASSES if (check, level, group) in guards]
        ports = [value for group, value in cells if group.endswith("port")]
        others = [value for group, value in cells if not group.endswith("port")]
        guard = max(0, math.ceil(max(others)))
        port_guard = max(0, math.ceil(max(ports))) if ports else guard
        proposals[(check, level)] = (guard, port_guard)
        note(f"  {check} {level}: " + ", ".join(f"{group} {value:+.1f}" for group, value in cells))
        note(f"    guard {guard} ps, {port_guard} ps on port paths")

with open(f"{out}/correlation.txt", "w") as handle:
    handle.write("\n".join(summary) + "\n")
say(f"endpoint lists in {out}/correlation, summary in {out}/correlation.txt")
