# Endpoint classes and report readers of the readings

import csv
import re
import sys

LEVELS = ["srr_pipe", "umber_srr"]

# the memory test engine's registers at each level
ENGINES = {"srr_pipe": "u_pipe_bist.", "umber_srr": "u_residency_store.u_bist."}

# Classes in the order that decides a path with ends of two kinds.
CLASSES = ["memory output", "memory input", "engine", "input port", "output port", "pipe", "register"]


def say(text=""):
    print(f"readings: {text}" if text else "", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def endpoint_class(level, row):
    if row["start_cell"].startswith("fake"):
        return "memory output"
    if row["end_cell"].startswith("fake"):
        return "memory input"
    engine = ENGINES[level]
    if row["startpoint"].startswith(engine) or row["endpoint"].startswith(engine):
        return "engine"
    if row["start_cell"] == "port":
        return "input port"
    if row["end_cell"] == "port":
        return "output port"
    if "srr_pipe" in (row["start_cell"], row["end_cell"]):
        return "pipe"
    return "register"


# one OpenSTA session's endpoints, with their class and slack in ps
def read_endpoints(path, level):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"missing {path}: {error.strerror}")
    if not rows:
        fail(f"no endpoints in {path}")
    found = {}
    for row in rows:
        row["slack"] = float(row["slack"])
        row["class"] = endpoint_class(level, row)
        found[row["endpoint"]] = row
    return found


# the endpoints of a report in the end format, with their slack in ps
END_LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$")


def read_end_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing {path}: {error.strerror}")
    found = {}
    for line in lines:
        match = END_LINE.match(line)
        if match:
            name, slack = match.group(1), float(match.group(5))
            found[name] = min(slack, found.get(name, slack))
        elif line.strip() and not re.match(r"^(\S+ group \S+|\s*Required\s+Actual|Endpoint\s+Delay|-+)\s*", line):
            fail(f"{path}: unread line: {line}")
    if not found:
        fail(f"no endpoints in {path}")
    return found


# the lines of each path in a full report: (delay, time, edge, description)
ROW = re.compile(r"^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+([v^]\s)?\s*(\S.*)$")


def read_paths(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"missing {path}: {error.strerror}")
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        header = {}
        for key in ("Endpoint", "Path Group", "Path Type"):
            match = re.search(rf"^{key}: (\S+)", block, flags=re.M)
            header[key] = match.group(1) if match else None
        header["Startpoint"] = block.split()[0]
        rows = []
        table = block.split("Description", 1)[1].splitlines()[2:]
        for line in table:
            if line.startswith("---"):
                break
            match = ROW.match(line)
            if match:
                delay = float(match.group(1)) if match.group(1) else None
                rows.append((delay, float(match.group(2)), (match.group(3) or "").strip(), match.group(4).strip()))
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, flags=re.M)
        if not rows or not slack:
            fail(f"{path}: a path of {header['Startpoint']} can't be read")
        paths.append({"start": header["Startpoint"], "end": header["Endpoint"], "group": header["Path Group"],
                      "rows": rows, "slack": float(slack.group(1))})
    return paths


# the register that a clock's port budgets count from, and its arrival in ps:
# the pin before the input delay on an input path, or before the clock
# uncertainty on the capture side of an output path
def port_reference(path, clock="tclk"):
    for found in read_paths(path):
        if found["group"] != clock:
            continue
        rows = found["rows"]
        for index, (delay, time, edge, text) in enumerate(rows):
            if text in ("input external delay", "clock uncertainty") and index > 0 and " (" in rows[index - 1][3]:
                return rows[index - 1][3].split(" (")[0], rows[index - 1][1]
    return None, None
