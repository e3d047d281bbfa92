#!/usr/bin/env python3
"""Repair buffers of a level's recovery: removed and kept, by kind, origin and class

usage: buffer_record.py LEVEL FOLDER

FOLDER holds the recovery's classes.tsv, select.hold.tsv, select.setup.tsv
and recover.changes.tsv.
"""

import sys
from collections import defaultdict


def fail(text):
    print(f"buffer_record: FAIL {text}")
    sys.exit(1)


def rows(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


level, folder = sys.argv[1:3]
classes = {row[0]: row for row in rows(f"{folder}/classes.tsv")}
fast = {row[0]: row for row in rows(f"{folder}/select.hold.tsv")}
slow = {row[0]: row for row in rows(f"{folder}/select.setup.tsv")}
removed = {row[1] for row in rows(f"{folder}/recover.changes.tsv") if row[0] == "removed"}

if set(fast) != set(classes):
    fail(f"{len(set(classes) ^ set(fast))} buffers differ between the classes and the fast corner's trials")
for name in removed - set(classes):
    if name in slow or name in fast:
        fail(f"{name} was removed but is no repair buffer of the record")

table = defaultdict(lambda: {"tried": 0, "removed": 0, "fast": 0, "slow": 0, "limits": 0, "hold": None, "setup": None})


def worst(current, value):
    return value if current is None else min(current, value)


for name, (_, kind, origin, klass, _) in classes.items():
    entry = table[(kind, origin, klass)]
    entry["tried"] += 1
    verdict = fast[name][2]
    if verdict == "kept":
        entry["fast"] += 1
        judged = fast[name][3]
        if judged == "estimate":
            entry["hold"] = worst(entry["hold"], float(fast[name][6]))
        elif judged == "trial":
            entry["hold"] = worst(entry["hold"], float(fast[name][5]))
        continue
    if name not in slow:
        fail(f"{name} left the fast corner's trials without a slow-corner trial")
    row = slow[name]
    if row[2] == "kept":
        entry["slow"] += 1
        if row[3] == "trial":
            if len(row) < 9:
                fail(f"{name}: no reason for keeping it at the slow corner")
            reasons = row[8].split(",")
            if "setup" in reasons:
                entry["setup"] = worst(entry["setup"], float(row[5]))
            if "hold" in reasons:
                entry["hold"] = worst(entry["hold"], float(row[7]))
            if "limits" in reasons:
                entry["limits"] += 1
        elif row[3] == "estimate":
            entry["hold"] = worst(entry["hold"], float(row[6]))
        if name in removed:
            fail(f"{name} was kept at the slow corner but is not in the layout")
        continue
    if name not in removed:
        fail(f"{name} passed both corners but is still in the layout")
    entry["removed"] += 1


def cell(value):
    return "-" if value is None else f"{value:.1f}"


print(f"buffer_record: {level}: repair buffers removed and kept, the kept ones for hold at FF and for setup, hold or")
print("buffer_record: electrical limits at SS, and the worst slack (ps) that a kept one would leave without it")
print(f"buffer_record: {'kind':7} {'origin':7} {'class':16} {'tried':>6} {'removed':>8} {'kept FF':>8} {'kept SS':>8} "
      f"{'limits':>7} {'hold':>7} {'setup':>7}")
totals = defaultdict(int)
for (kind, origin, klass) in sorted(table):
    entry = table[(kind, origin, klass)]
    print(f"buffer_record: {kind:7} {origin:7} {klass:16} {entry['tried']:6} {entry['removed']:8} {entry['fast']:8} "
          f"{entry['slow']:8} {entry['limits']:7} {cell(entry['hold']):>7} {cell(entry['setup']):>7}")
    for key in ("tried", "removed", "fast", "slow"):
        totals[key] += entry[key]
print(f"buffer_record: {'all':7} {'':7} {'':16} {totals['tried']:6} {totals['removed']:8} {totals['fast']:8} {totals['slow']:8}")
if totals["removed"] + totals["fast"] + totals["slow"] != totals["tried"]:
    fail("the counts do not add up")
