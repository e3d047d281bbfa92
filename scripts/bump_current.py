#!/usr/bin/env python3
"""Supply current per bump of the top."""

import argparse
import csv
import math
import os
import re
import sys
import tomllib


def fail(message):
    sys.exit(f"bump_current: FAIL {message}")


def need(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    return path


def read_supply(run):
    with open(need(os.path.join(run, "ir", "VDD.log"))) as log:
        found = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log.read())
    if not found:
        fail(f"no supply voltage in {run}/ir/VDD.log")
    return float(found.group(1))


def read_macro_mw(limits):
    with open(need(limits), "rb") as table:
        return tomllib.load(table).get("power", {}).get("macro_mw", {})


def read_loads(run, macro_mw):
    """Power in W and place in um of every instance of a level's run."""
    places = {}
    with open(need(os.path.join(run, "ir", "VDD.voltage.csv")), newline="") as table:
        for row in csv.DictReader(table):
            places[row["Instance"].replace("\\", "")] = (float(row["X location"]), float(row["Y location"]))
    loads = []
    with open(need(os.path.join(run, "power", "instances.tsv")), newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            watts = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) / 1000.0
            if watts == 0.0 and row["cell"] != "srr_pipe":
                continue
            if row["instance"] not in places:
                fail(f"no place for {row['instance']} in {run}")
            loads.append((row["instance"], row["cell"], watts, places[row["instance"]]))
    return loads


def read_pipe_origins(layout):
    origins = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+srr_pipe\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(need(layout)) as design:
        for line in design:
            found = component.match(line)
            if found:
                if found.group(4) != "N":
                    fail(f"{found.group(1)} is placed {found.group(4)}, and only N is handled")
                origins[found.group(1)] = (int(found.group(2)) / 1000.0, int(found.group(3)) / 1000.0)
            elif line.startswith("END COMPONENTS"):
                break
    return origins


def read_pads(bumps, pad):
    """Centres of the pads of each rail, from their feed points."""
    with open(need(bumps), "rb") as table:
        sources = tomllib.load(table)["power"]["sources"]
    pads = {}
    for rail, points in sources.items():
        groups = []
        for _, x, y in points:
            for group in groups:
                if abs(group[0][0] - x) <= pad and abs(group[0][1] - y) <= pad:
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        pads[rail] = [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
                      for group in groups]
    return pads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", required=True, help="sign-off run of umber_srr with power and ir")
    parser.add_argument("--pipe-run", required=True, help="sign-off run of srr_pipe with power and ir")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the top, for the pipes' places")
    parser.add_argument("--bumps", default="signoff/umber_srr.bumps.toml")
    parser.add_argument("--factor", type=float, default=1.25, help="power over the run's power")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size in um")
    args = parser.parse_args()

    supply = read_supply(args.top_run)
    top_loads = read_loads(args.top_run, read_macro_mw("signoff/umber_srr.limits.toml"))
    pipe_loads = read_loads(args.pipe_run, read_macro_mw("signoff/srr_pipe.limits.toml"))
    origins = read_pipe_origins(args.layout)

    # put each pipe's own loads in its place in the top
    # The top's analysis loads each pipe at its supply pins. Here the pipe's
    # current is spread over its cells instead, as the pipe's own run places it.
    loads = []
    for instance, cell, watts, (x, y) in top_loads:
        if cell != "srr_pipe":
            loads.append((watts, x, y))
            continue
        if instance not in origins:
            fail(f"no place for {instance} in {args.layout}")
        west, south = origins[instance]
        loads.extend((pipe_watts, west + px, south + py) for _, _, pipe_watts, (px, py) in pipe_loads)
    total_mw = 1000.0 * sum(watts for watts, _, _ in loads)
    print(f"bump_current: {len(loads)} loads, {total_mw:.2f} mW at the runs' power, supply {supply} V, "
          f"{len(origins)} pipes of {1000.0 * sum(w for _, _, w, _ in pipe_loads):.2f} mW")

    # give each load's current to the nearest pad of each rail
    pads = read_pads(args.bumps, args.pad)
    for rail, centres in pads.items():
        currents = [0.0] * len(centres)
        for watts, x, y in loads:
            nearest = min(range(len(centres)), key=lambda index: math.hypot(centres[index][0] - x, centres[index][1] - y))
            currents[nearest] += watts / supply * 1000.0 * args.factor
        worst = max(range(len(centres)), key=lambda index: currents[index])
        print(f"bump_current: {rail} {len(centres)} pads, {sum(currents):.1f} mA at {args.factor} times the power, "
              f"mean {sum(currents) / len(centres):.2f} mA, least {min(currents):.2f} mA, "
              f"most {currents[worst]:.2f} mA at ({centres[worst][0]:.1f}, {centres[worst][1]:.1f}) um")


if __name__ == "__main__":
    main()
