#!/usr/bin/env python3
# Paths of release 1.2 at 833 ps

import math
import os
import statistics
import sys

from classes import CLASSES, LEVELS, fail, read_endpoints, read_paths, say

MODES = ["func", "bist"]
BIN = 25.0
WORST = 20

# The register file and the store memories give 218 ps from clock to output
# at every corner, before the 10% late derate of a typical-only view.
MEMORY_CLOCK_TO_OUTPUT = 218.0


def vt(cell):
    for suffix, name in (("_SL", "SL"), ("_L", "L"), ("_R", "R")):
        if cell.endswith(suffix):
            return name
    return "other"


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# a path's launch, cell levels, Vt and delays from its report lines
def composition(path):
    rows = path["rows"]
    # the data path starts at the launch pin after the clock lines
    first = next((index for index, row in enumerate(rows) if row[3] == "clock network delay (propagated)"), None)
    launch_latency = rows[first][0] if first is not None else 0.0
    external = sum(row[0] for row in rows if row[3] == "input external delay")
    end = next(index for index, row in enumerate(rows) if row[3] == "data arrival time")
    start = next(index for index, row in enumerate(rows) if " (" in row[3] and index > (first or -1))
    data = [row for row in rows[start:end] if " (" in row[3]]
    names = [row[3].split(" (")[0] for row in data]
    cells = [row[3].rsplit(" (", 1)[1].rstrip(")") for row in data]
    launch_instance = instance(names[0])
    launch_delay = 0.0
    levels = []
    cell_delay = wire_delay = 0.0
    for index in range(1, len(data)):
        delay = data[index][0] or 0.0
        if instance(names[index]) is not None and instance(names[index]) == instance(names[index - 1]):
            if instance(names[index]) == launch_instance and not levels:
                launch_delay = delay
            else:
                levels.append(cells[index])
                cell_delay += delay
        else:
            wire_delay += delay
    # the capture side: its latency, uncertainty, pessimism and setup time
    capture = {}
    for delay, _, _, text in rows[end + 1:]:
        for key in ("clock network delay (propagated)", "clock uncertainty", "clock reconvergence pessimism",
                    "library setup time", "output external delay"):
            if text == key and delay is not None:
                capture[key] = capture.get(key, 0.0) + delay
    return {
        "buffers": sum(1 for cell in levels if cell.startswith("BUF")),
        "hold_buffers": sum(1 for index, name in enumerate(names) if index > 0 and name.startswith("hold")
                            and instance(name) == instance(names[index - 1])),
        "launch": cells[0] if launch_instance else "port",
        "launch_delay": launch_delay,
        "external": external,
        "levels": levels,
        "cell_delay": cell_delay,
        "wire_delay": wire_delay,
        "launch_latency": launch_latency,
        "capture_latency": capture.get("clock network delay (propagated)", 0.0),
        "setup": -capture.get("library setup time", 0.0),
    }


out = sys.argv[1]
os.makedirs(f"{out}/paths", exist_ok=True)
summary = []


def note(text=""):
    summary.append(text)
    say(text)


note("paths at a tclk period of 833 ps, func and bist, on sign-off's extraction: setup at SS, hold at FF")
for level in LEVELS:
    # only the top has pipe blocks
    groups = [group for group in CLASSES if group != "pipe" or level == "umber_srr"]
    for mode in MODES:
        built = read_endpoints(f"{out}/signoff/{level}.{mode}.SS.built.tsv", level)
        for corner in ("SS", "FF"):
            found = read_endpoints(f"{out}/signoff/{level}.{mode}.{corner}.833.tsv", level)
            rows = sorted(found.values(), key=lambda row: row["slack"])
            with open(f"{out}/paths/{level}.{mode}.{corner}.tsv", "w") as handle:
                handle.write("class\tendpoint\tstartpoint\tcheck\tslack_ps\n")
                for row in rows:
                    handle.write(f"{row['class']}\t{row['endpoint']}\t{row['startpoint']}\t{row['check']}\t"
                                 f"{row['slack']:.3f}\n")
            failing = {group: sum(1 for row in rows if row["class"] == group and row["slack"] < 0) for group in CLASSES}
            note()
            note(f"{level} {mode} {corner} {'setup' if corner == 'SS' else 'hold'}: {len(rows)} endpoints, worst "
                 f"{rows[0]['slack']:.2f} ps at {rows[0]['endpoint']}")
            note(f"  failing: {sum(failing.values())}: " + ", ".join(f"{group} {count}" for group, count
                                                                       in failing.items() if group in groups))
            if corner == "FF":
                continue

            # Every setup check but those under a fixed bound loses exactly
            # the 167 ps that the period gives up.
            if set(built) != set(found):
                fail(f"{level} {mode}: the endpoints at 833 ps are not those at the built period")
            moved = [name for name in found if abs(built[name]["slack"] - found[name]["slack"] - 167.0) > 0.01]
            note(f"  {len(found) - len(moved)} endpoints lose exactly 167 ps against the built period, "
                 f"{len(moved)} keep a fixed bound")

            # histogram
            low = math.floor(rows[0]["slack"] / BIN) * BIN
            high = math.floor(rows[-1]["slack"] / BIN) * BIN
            bins = []
            edge = low
            while edge <= high:
                inside = [row for row in rows if edge <= row["slack"] < edge + BIN]
                bins.append((edge, len(inside), {group: sum(1 for row in inside if row["class"] == group)
                                                 for group in CLASSES}))
                edge += BIN
            with open(f"{out}/paths/{level}.{mode}.SS.histogram.tsv", "w") as handle:
                handle.write("from_ps\tto_ps\tendpoints\t" + "\t".join(CLASSES) + "\n")
                for edge, count, members in bins:
                    handle.write(f"{edge:.0f}\t{edge + BIN:.0f}\t{count}\t"
                                 + "\t".join(str(members[group]) for group in CLASSES) + "\n")
            shown = [(edge, count) for edge, count, _ in bins if edge < 100]
            rest = sum(count for edge, count, _ in bins if edge >= 100)
            note("  setup slack histogram, 25 ps bins: " + " ".join(f"[{edge:.0f}:{count}]" for edge, count in shown)
                 + f" [100 and more:{rest}]")

            # the worst paths
            paths = {}
            for path in read_paths(f"{out}/signoff/{level}.{mode}.SS.833.worst.txt"):
                arrival = next(index for index, row in enumerate(path["rows"]) if row[3] == "data arrival time")
                path["end"] = path["rows"][arrival - 1][3].split(" (")[0]
                if path["end"] not in paths or path["slack"] < paths[path["end"]]["slack"]:
                    paths[path["end"]] = path
            worst = sorted(paths.values(), key=lambda path: path["slack"])[:WORST]
            if len(worst) < WORST:
                fail(f"{level} {mode}: only {len(worst)} worst paths in the report")
            table = []
            for path in worst:
                row = found.get(path["end"])
                if row is None or abs(row["slack"] - path["slack"]) > 0.01:
                    fail(f"{level} {mode}: the worst path to {path['end']} is not in the endpoint list")
                parts = composition(path)
                parts.update(row=row, path=path)
                table.append(parts)
            with open(f"{out}/paths/{level}.{mode}.SS.worst.tsv", "w") as handle:
                handle.write("slack_ps\tclass\tstartpoint\tendpoint\tlaunch_cell\tclock_to_output_ps\t"
                             "input_delay_ps\tlevels\tbuffers\tR\tL\tSL\tcell_ps\twire_ps\tlaunch_latency_ps\t"
                             "capture_latency_ps\tsetup_ps\n")
                for parts in table:
                    shares = [sum(1 for cell in parts["levels"] if vt(cell) == name) for name in ("R", "L", "SL")]
                    handle.write(f"{parts['path']['slack']:.3f}\t{parts['row']['class']}\t{parts['row']['startpoint']}\t"
                                 f"{parts['row']['endpoint']}\t{parts['launch']}\t{parts['launch_delay']:.3f}\t"
                                 f"{parts['external']:.3f}\t{len(parts['levels'])}\t{parts['buffers']}\t"
                                 + "\t".join(str(share) for share in shares)
                                 + f"\t{parts['cell_delay']:.3f}\t{parts['wire_delay']:.3f}\t"
                                 f"{parts['launch_latency']:.3f}\t{parts['capture_latency']:.3f}\t{parts['setup']:.3f}\n")

            # what the worst paths are made of
            classes = {}
            for parts in table:
                classes[parts["row"]["class"]] = classes.get(parts["row"]["class"], 0) + 1
            memories = [parts for parts in table if parts["launch"].startswith("fake")]
            levels = [len(parts["levels"]) for parts in table]
            cells = [cell for parts in table for cell in parts["levels"]]
            cell_delay = sum(parts["cell_delay"] for parts in table)
            wire_delay = sum(parts["wire_delay"] for parts in table)
            note(f"  {WORST} worst paths, {worst[0]['slack']:.1f} to {worst[-1]['slack']:.1f} ps: "
                 + ", ".join(f"{group} {count}" for group, count in sorted(classes.items())))
            if memories:
                delays = [parts["launch_delay"] for parts in memories]
                note(f"    {len(memories)} start at a memory, clock to output {min(delays):.1f} to {max(delays):.1f} ps")
            ports = [parts for parts in table if parts["launch"] == "port"]
            if ports:
                note(f"    {len(ports)} start at an input port, input delay "
                     f"{statistics.mean(parts['external'] for parts in ports):.0f} ps after the reference register at "
                     f"{statistics.mean(parts['launch_latency'] for parts in ports):.1f} ps")
            note(f"    cell levels after the launch: {min(levels)} to {max(levels)}, median "
                 f"{statistics.median(levels):.0f}; {sum(parts['buffers'] for parts in table)} of the {len(cells)} "
                 f"cells are buffers, {sum(parts['hold_buffers'] for parts in table)} of them hold repairs; Vt: "
                 + ", ".join(f"{name} {sum(1 for cell in cells if vt(cell) == name)}" for name in ("R", "L", "SL"))
                 + (f", other {sum(1 for cell in cells if vt(cell) == 'other')}"
                    if any(vt(cell) == "other" for cell in cells) else ""))
            note(f"    delay after the launch: cells {cell_delay / len(table):.1f} ps, wires {wire_delay / len(table):.1f} ps "
                 f"a path on average ({100 * wire_delay / (cell_delay + wire_delay):.1f}% in wires); launch "
                 f"{statistics.mean(parts['launch_delay'] for parts in table):.1f} ps; capture less launch latency "
                 f"{statistics.mean(parts['capture_latency'] - parts['launch_latency'] for parts in table):+.1f} ps")

            # the worst path from a memory, whose clock to output the view fixes
            memory = read_paths(f"{out}/signoff/{level}.{mode}.SS.833.memory.txt")
            if not memory:
                fail(f"{level} {mode}: no path from a memory in the report")
            parts = composition(memory[0])
            note(f"    worst path from a memory: {memory[0]['slack']:.1f} ps, {memory[0]['start']}, clock to output "
                 f"{parts['launch_delay']:.1f} ps ({MEMORY_CLOCK_TO_OUTPUT:.0f} ps in the view, 10% late derate), "
                 f"{len(parts['levels'])} levels, cells {parts['cell_delay']:.1f} ps, wires {parts['wire_delay']:.1f} ps")

with open(f"{out}/paths.txt", "w") as handle:
    handle.write("\n".join(summary) + "\n")
say(f"endpoint lists, histograms and worst paths in {out}/paths, summary in {out}/paths.txt")
