#!/usr/bin/env python3
# Tables of the top's hold padding

import csv
import re
import sys
from collections import defaultdict

MODES = ["func", "shift", "bist"]

# the fast scene of each mode in a session that holds them all
SCENES = {"func": "fast", "shift": "shift_fast", "bist": "bist_fast"}

# States in the order of the flow. Each one names its folder and whether it
# holds one file a mode or every scene in one file.
STATES = [
    ("a", "signoff_1.0", "release 1.0 at sign-off, OpenSTA, FF alone, one mode", "mode"),
    ("a-router", "router_1.0", "the same in the router", "mode"),
    ("a-flow", "flow_1.0", "release 1.0 in the router, both corners and all modes", "scenes"),
    ("b", "stage", "the change stage before its hold repair", "scenes"),
    ("b-views", "stage_views_1.0", "the same on the 1.0 pipe views", "scenes"),
    ("c", "signoff_1.1", "release 1.1 at sign-off, OpenSTA, FF alone, one mode", "mode"),
]
MARGINS = (5.0, 10.0)


def say(text=""):
    print(f"top_hold: {text}" if text else "", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_tsv(path):
    try:
        with open(path) as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"missing {path}: {error.strerror}")


def value(text):
    return None if text in ("none", "") else float(text)


# endpoints of the hold buffers with no engine cell in their fan-in
out = sys.argv[1]
endpoints = {}
for row in read_tsv(f"{out}/endpoints.tsv"):
    if row["kind"] == "hold" and row["fanin"] == "unchanged":
        endpoints[row["endpoint"]] = row["class"]
say(f"{len(endpoints)} endpoints of hold buffers with no engine cell in their fan-in")

# read each state's slack of every endpoint in each mode
slacks = {}
for state, folder, _, layout in STATES:
    table = {}
    for mode in MODES:
        if layout == "mode":
            rows = read_tsv(f"{out}/{folder}/{mode}.tsv")
            column = list(rows[0])[2] if rows else None
        else:
            rows = read_tsv(f"{out}/{folder}/hold.tsv")
            column = SCENES[mode]
        found = {row["endpoint"]: value(row[column]) for row in rows}
        if set(found) != set(endpoints):
            fail(f"{folder}: {len(found)} endpoints, not the {len(endpoints)} of the list")
        table[mode] = found
    slacks[state] = table

# per-endpoint list
with open(f"{out}/hold_slacks.tsv", "w") as handle:
    handle.write("class\tendpoint\t" + "\t".join(f"{state}:{mode}" for state, *_ in STATES for mode in MODES) + "\n")
    for name, group in sorted(endpoints.items(), key=lambda item: (item[1], item[0])):
        cells = [slacks[state][mode][name] for state, *_ in STATES for mode in MODES]
        handle.write(f"{group}\t{name}\t" + "\t".join("none" if cell is None else f"{cell:.2f}" for cell in cells) + "\n")
say(f"slack of every endpoint in every state and mode in {out}/hold_slacks.tsv")

# counts under the margins
say()
say("hold slack at FF of the endpoints, ps")
say(f"{'state':<9} {'mode':<6} {'timed':>5} {'<5':>4} {'<10':>4} {'worst':>7}  worst endpoint")
for state, *_ in STATES:
    for mode in MODES:
        timed = {name: slack for name, slack in slacks[state][mode].items() if slack is not None}
        worst = min(timed, key=timed.get)
        under = [sum(1 for slack in timed.values() if slack < margin) for margin in MARGINS]
        say(f"{state:<9} {mode:<6} {len(timed):>5} {under[0]:>4} {under[1]:>4} {timed[worst]:>7.2f}  {worst}")
say()
for state, _, text, _ in STATES:
    say(f"{state:<9} {text}")

# worst of the modes by class
say()
say("worst hold slack over the three modes by endpoint class, ps")
groups = sorted(set(endpoints.values()))
say(f"{'class':<16} {'count':>5} " + " ".join(f"{state:>9}" for state, *_ in STATES))
for group in groups:
    names = [name for name, owner in endpoints.items() if owner == group]
    worst = []
    for state, *_ in STATES:
        values = [slacks[state][mode][name] for mode in MODES for name in names
                  if slacks[state][mode][name] is not None]
        worst.append(f"{min(values):>9.2f}" if values else f"{'-':>9}")
    say(f"{group:<16} {len(names):>5} " + " ".join(worst))

# the output ports by group, func mode
say()
say("output ports in func mode by port group: least and greatest slack, ps")
ports = defaultdict(list)
for name, group in endpoints.items():
    if group == "output port":
        ports[re.sub(r"\[\d+\]$", "", name)].append(name)
say(f"{'group':<12} {'count':>5} " + " ".join(f"{state:>13}" for state, *_ in STATES))
for port, names in sorted(ports.items()):
    cells = []
    for state, *_ in STATES:
        values = [slacks[state]["func"][name] for name in names if slacks[state]["func"][name] is not None]
        mode = "func"
        if not values:
            values = [slacks[state]["shift"][name] for name in names if slacks[state]["shift"][name] is not None]
            mode = "shift"
        cells.append(f"{min(values):>6.1f}-{max(values):<6.1f}" if values else f"{'-':>13}")
    say(f"{port:<12} {len(names):>5} " + " ".join(cells) + ("  (shift)" if mode == "shift" else ""))

# the other endpoints one by one, worst of the modes
say()
say("the other endpoints, worst hold slack over the three modes, ps")
say(f"{'class':<16} " + " ".join(f"{state:>9}" for state, *_ in STATES) + "  endpoint")
for name, group in sorted(endpoints.items(), key=lambda item: (item[1], item[0])):
    if group == "output port":
        continue
    cells = []
    for state, *_ in STATES:
        values = [slacks[state][mode][name] for mode in MODES if slacks[state][mode][name] is not None]
        cells.append(f"{min(values):>9.2f}" if values else f"{'-':>9}")
    say(f"{group:<16} " + " ".join(cells) + f"  {name}")

# every output port in the stage, padded or not
padded = set()
for row in read_tsv(f"{out}/endpoints.tsv"):
    if row["kind"] == "hold" and row["class"] == "output port":
        padded.add(row["endpoint"])
spans = defaultdict(lambda: ([], []))
for row in read_tsv(f"{out}/stage/outputs.tsv"):
    slack = value(row["slack"])
    if slack is not None and abs(slack) < 1e6:
        spans[re.sub(r"\[\d+\]$", "", row["port"])][row["port"] in padded].append(slack)
say()
say("stage: every output port's worst hold slack before the hold repair, padded or not, ps")
say(f"{'group':<12} {'padded':>6} {'range':>15} {'others':>6} {'range':>15}")
for port, (others, buffered) in sorted(spans.items()):
    def span(values):
        return f"{min(values):>6.1f} to {max(values):<6.1f}" if values else f"{'-':>15}"
    say(f"{port:<12} {len(buffered):>6} {span(buffered)} {len(others):>6} {span(others)}")

# the sessions against the sign-off's own endpoint slacks
say()
say("the OpenSTA sessions against the sign-off's own endpoint slacks")
for state, level in (("a", "umber_srr"), ("c", "umber_srr_mbist")):
    for mode in MODES:
        own = {}
        with open(f"build/signoff/{level}.full/timing/{mode}/FF/sta.tsv") as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and fields[1] == "min":
                    own[fields[5]] = float(fields[4]) * 1000
        largest = defaultdict(float)
        compared = 0
        # Gate inputs are no endpoints, so the sign-off lists none of them.
        for name, slack in slacks[state][mode].items():
            if endpoints[name] == "gate input":
                continue
            if name in own and slack is not None:
                compared += 1
                largest[endpoints[name]] = max(largest[endpoints[name]], abs(slack - own[name]))
            elif (name in own) != (slack is not None):
                fail(f"{state} {mode}: {name} is timed in one run only")
        say(f"{state} {mode}: {compared} endpoints, largest difference "
            + ", ".join(f"{group} {difference:.2f} ps" for group, difference in sorted(largest.items())))


# the register that each path's required time counts from, and its latency
def references(path):
    try:
        text = open(path).read()
    except OSError:
        return []
    found = []
    for report in text.split("Startpoint:")[1:]:
        lines = report.split("\n")
        group = re.search(r"Path Group: (\S+)", report)
        ending = re.search(r"Endpoint: (\S+)", report)
        for index, line in enumerate(lines):
            if "clock uncertainty" in line:
                match = re.search(r"([\d.]+)\s+[v^]\s+(\S+)", lines[index - 1])
                if match and group and ending:
                    found.append((group.group(1), ending.group(1), match.group(2), float(match.group(1))))
                break
    return found


say()
say("port budgets in func mode: the worst output path of each clock, its reference register and FF latency")
for state, folder, _, layout in STATES:
    found = references(f"{out}/{folder}/{'func' if layout == 'mode' else 'fast'}.outputs.txt")
    if not any(group == "tclk" for group, *_ in found):
        fail(f"{folder}: no output path of tclk to read")
    for group, port, register, latency in sorted(found):
        say(f"{state:<9} {group:<5} {register} at {latency:.1f} ps (port {port})")

# the stage's repair lines against the real stage's log
say()
repair = re.compile(r"RSZ-|^\s+(\d+[a-z?]*|final)\s+\|")
mine = [line for line in open(f"{out}/stage/stage.log") if repair.search(line) and "LPN-0001" not in line]
real = [line for line in open("build/mbist/umber_srr/bist.log") if repair.search(line) and "LPN-0001" not in line]
if not mine or mine != real[:len(mine)]:
    fail("the stage's repair lines differ from those of build/mbist/umber_srr/bist.log")
inserted = sum(int(match.group(1)) for line in mine if (match := re.search(r"RSZ-0032\] Inserted (\d+)", line)))
narrow = next((line.split("]")[1].split(".")[0].strip() for line in mine if "RSZ-9495" in line), "no RSZ-9495 line")
say(f"stage: {len(mine)} repair lines equal to the real stage's, {inserted} hold buffers inserted in all")
say(f"stage: {narrow}")
for line in open(f"{out}/stage/stage.log"):
    if line.startswith("causes: ") and ("hold repair" in line or "_fast" in line or "bist_slow" in line):
        say(f"stage: {line[len('causes: '):].strip()}")


# clock-to-output arcs of the pipe views
def liberty_arcs(path):
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]*)\"\);\s*index_2\(\"([^\"]*)\"\);",
                             text):
        templates[match.group(1)] = ([float(x) for x in match.group(2).split(",")],
                                     [float(x) for x in match.group(3).split(",")])
    arcs = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, flags=re.S):
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", pin.group(2), flags=re.S):
            body = timing.group(1)
            if 'related_pin : "tclk"' not in body or "rising_edge" not in body:
                continue
            early = "sdf_cond" in body
            for edge in ("cell_rise", "cell_fall"):
                table = re.search(edge + r"\((\w+)\)\s*\{\s*values\((.*?)\);", body, flags=re.S)
                rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(2))]
                arcs[(pin.group(1), early, edge)] = (templates[table.group(1)], rows)
    return arcs


def lookup(arc, slew, load):
    (slews, loads), rows = arc

    def span(axis, x):
        for index in range(len(axis) - 1):
            if x <= axis[index + 1]:
                return index
        return len(axis) - 2
    i, j = span(slews, slew), span(loads, load)
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


# The pins are the pipe outputs that start the ports' paths at sign-off.
starts = set()
for mode in MODES:
    with open(f"build/signoff/umber_srr.full/timing/{mode}/FF/sta.tsv") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min" and endpoints.get(fields[5]) == "output port":
                if match := re.match(r"u_pipe\d+/(.+)$", fields[6]):
                    starts.add(match.group(1))
views = {"1.0 fast": liberty_arcs("build/views/srr_pipe.fast.lib"),
         "1.1 fast": liberty_arcs("build/mbist/views/srr_pipe.fast.lib"),
         "1.1 slow": liberty_arcs("build/mbist/views/srr_pipe.slow.lib")}
say()
say(f"pipe views: early clock-to-output delay of the {len(starts)} pipe pins that start the ports' paths, "
    "at 20 ps clock slew and 2 fF, ps")
say(f"{'edge':<10} {'1.0 fast':>17} {'1.1 fast':>17} {'1.1 - 1.0':>17} {'1.1 slow':>17}")
for edge in ("cell_rise", "cell_fall"):
    figures = {}
    for name, arcs in views.items():
        missing = [pin for pin in starts if (pin, True, edge) not in arcs]
        if missing:
            fail(f"{name} view has no early {edge} arc at {missing[0]}")
        figures[name] = {pin: lookup(arcs[(pin, True, edge)], 20.0, 2.0) for pin in starts}
    change = {pin: figures["1.1 fast"][pin] - figures["1.0 fast"][pin] for pin in starts}

    def span(values):
        return f"{min(values):>7.1f} to {max(values):<6.1f}"
    say(f"{edge:<10} {span(figures['1.0 fast'].values()):>17} {span(figures['1.1 fast'].values()):>17} "
        f"{span(change.values()):>17} {span(figures['1.1 slow'].values()):>17}")
