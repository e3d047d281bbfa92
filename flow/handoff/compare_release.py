#!/usr/bin/env python3
"""Compare the hand-off views of a level with those of an earlier release.

The abstract's outline and pins (name, direction, use, layer and shapes) must
be equal; any difference fails. The timing views are compared figure by
figure: area, leakage, pin capacitances and limits, and every table of every
timing and power group, matched by pin, related pin, timing type, condition
and order. Figures that moved are listed, the largest first, and the check
does not fail on them: a change of the logic moves them.

Usage: compare_release.py LEVEL OLD_FOLDER NEW_FOLDER CORNERS... > table
"""

import re
import sys


def read_lef(path):
    """Outline and pins of the one macro of an abstract."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as lef:
        for raw in lef:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.rstrip(";").split()
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pins[pin]["shapes"].sort()
                    pin = None
                    in_port = False
                elif words[0] == "DIRECTION":
                    pins[pin]["direction"] = words[1]
                elif words[0] == "USE":
                    pins[pin]["use"] = words[1]
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "END" and in_port:
                    in_port = False
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    pins[pin]["shapes"].append((layer, tuple(words[1:5])))
    if size is None or not pins:
        raise SystemExit(f"compare_release: no outline or no pins in {path}")
    return size, pins


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text.replace("\\\n", " ")):
        token = match.group(0)
        if token.startswith("/*"):
            continue
        yield token


def parse_liberty(path):
    """Nested groups as (kind, arguments, attributes, children)."""
    with open(path) as lib:
        stream = list(tokens(lib.read()))
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(stream):
            token = stream[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if stream[position] == ":":
                value = stream[position + 1]
                position += 2
                if position < len(stream) and stream[position] == ";":
                    position += 1
                attributes[name] = value.strip('"')
            elif stream[position] == "(":
                position += 1
                arguments_here = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        arguments_here.append(stream[position].strip('"'))
                    position += 1
                position += 1
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    children.append(group(name, arguments_here))
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    attributes.setdefault(name, []).append(arguments_here)
            else:
                raise SystemExit(f"compare_release: can't read {path} near token {position}: {token}")
        raise SystemExit(f"compare_release: {path} ends inside a group")

    # the file is one group: library (NAME) { ... }
    if stream[:1] != ["library"]:
        raise SystemExit(f"compare_release: {path} is not a Liberty library")
    position = 1
    assert stream[position] == "("
    while stream[position] != "{":
        position += 1
    position += 1
    return group("library", [])


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def figures(library, path):
    """Every figure of the one cell, keyed by where it stands."""
    templates = {}
    cells = []
    for kind, arguments, attributes, children in library[3]:
        if kind in ("lu_table_template", "power_lut_template"):
            templates[arguments[0]] = attributes
        elif kind == "cell":
            cells.append((arguments, attributes, children))
    if len(cells) != 1:
        raise SystemExit(f"compare_release: {path} holds {len(cells)} cells, not one")
    _, cell_attributes, cell_children = cells[0]
    result = {}
    for name in ("area", "cell_leakage_power"):
        if name not in cell_attributes:
            raise SystemExit(f"compare_release: {path} has no {name}")
        result[("cell", name)] = [float(cell_attributes[name])]

    def table(key, kind, arguments, attributes):
        if "values" not in attributes:
            return
        template = templates.get(arguments[0], {}) if arguments else {}
        index = []
        for axis in ("index_1", "index_2"):
            source = attributes.get(axis) or template.get(axis)
            if source:
                index.append(tuple(numbers(",".join(source[0]))))
        values = numbers(",".join(",".join(row) for row in attributes["values"]))
        result[key + (kind,)] = values
        result[key + (kind, "index")] = index

    def pin(prefix, children):
        for kind, arguments, attributes, grandchildren in children:
            if kind in ("pin", "bus"):
                name = arguments[0]
                for attribute in ("capacitance", "max_transition", "max_capacitance"):
                    if attribute in attributes:
                        result[prefix + (name, attribute)] = [float(attributes[attribute])]
                seen = {}
                for group_kind, group_arguments, group_attributes, tables in grandchildren:
                    if group_kind in ("timing", "internal_power"):
                        tag = (group_kind, group_attributes.get("related_pin", ""),
                               group_attributes.get("timing_type", ""),
                               group_attributes.get("timing_sense", ""),
                               group_attributes.get("sdf_cond", ""),
                               group_attributes.get("when", ""))
                        seen[tag] = seen.get(tag, 0) + 1
                        key = prefix + (name,) + tag + (seen[tag],)
                        for table_kind, table_arguments, table_attributes, _ in tables:
                            table(key, table_kind, table_arguments, table_attributes)
                pin(prefix + (name,), [child for child in grandchildren if child[0] == "pin"])

    pin((), cell_children)
    return result


def points(values, index):
    """A table's values by their index point."""
    if not index:
        return {(): values[0]} if len(values) == 1 else {}
    if len(index) == 1:
        grid = [(first,) for first in index[0]]
    else:
        grid = [(first, second) for first in index[0] for second in index[1]]
    if len(grid) != len(values):
        sys.exit(f"compare_release: a table has {len(values)} values on {len(grid)} index points")
    return dict(zip(grid, values))


def describe(key):
    if key[0] == "cell":
        return key[1]
    parts = [part for part in key if isinstance(part, str) and part]
    return " ".join(parts)


def compare_lef(level, old, new):
    old_size, old_pins = read_lef(old)
    new_size, new_pins = read_lef(new)
    failures = []
    if old_size != new_size:
        failures.append(f"outline {old_size[0]} x {old_size[1]} became {new_size[0]} x {new_size[1]}")
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            failures.append(f"pin {name} is gone")
        elif name not in old_pins:
            failures.append(f"pin {name} is new")
        elif old_pins[name] != new_pins[name]:
            failures.append(f"pin {name} changed")
    print(f"compare_release: {level} abstract: outline {new_size[0]} x {new_size[1]} um, "
          f"{len(new_pins)} pins; {'equal' if not failures else 'DIFFERENT'} to the earlier release")
    for failure in failures[:20]:
        print(f"compare_release: {level} abstract: {failure}")
    if len(failures) > 20:
        print(f"compare_release: {level} abstract: and {len(failures) - 20} more differences")
    return not failures


def compare_liberty(level, corner, old, new):
    old_figures = figures(parse_liberty(old), old)
    new_figures = figures(parse_liberty(new), new)
    only_old = [key for key in old_figures if key not in new_figures]
    only_new = [key for key in new_figures if key not in old_figures]
    moved = []
    new_axes = []
    unshared = []
    equal = 0
    for key in old_figures:
        if key not in new_figures or key[-1] == "index":
            continue
        before = old_figures[key]
        after = new_figures[key]
        index_key = key + ("index",)
        if old_figures.get(index_key) != new_figures.get(index_key):
            # The load index follows each pin's driver and load, so a table
            # can come on new index values: only the points that both
            # tables share are compared.
            new_axes.append(key)
            before_points = points(before, old_figures[index_key])
            after_points = points(after, new_figures[index_key])
            shared = sorted(set(before_points) & set(after_points))
            if not shared:
                unshared.append(key)
                continue
            before = [before_points[point] for point in shared]
            after = [after_points[point] for point in shared]
        elif len(before) != len(after):
            sys.exit(f"compare_release: a table of {describe(key)} has a different size on equal index values")
        deltas = [b - a for a, b in zip(before, after)]
        largest = max(deltas, key=abs)
        if largest == 0:
            equal += 1
        else:
            moved.append((abs(largest), key, f"{largest:+.4g} at most"))
    large = sum(1 for size, key, _ in moved if size > 1.0)
    print(f"compare_release: {level} {corner} timing view: {equal} figures equal, {len(moved)} moved "
          f"({large} of them by more than 1 unit of the view: ps, fF or pW), {len(only_old)} gone, "
          f"{len(only_new)} new; {len(new_axes)} tables on new index values, compared where their points "
          f"coincide, {len(unshared)} of them without a shared point")
    for name in ("area", "cell_leakage_power"):
        before = old_figures[("cell", name)][0]
        after = new_figures[("cell", name)][0]
        print(f"compare_release: {level} {corner} {name} {before:.6g} -> {after:.6g}")
    arcs = sorted({describe(key[:-1]) for _, key, _ in moved if key[0] != "cell"})
    print(f"compare_release: {level} {corner} groups with moved figures: {len(arcs)}")
    for size, key, text in sorted(moved, key=lambda item: -item[0])[:10]:
        print(f"compare_release: {level} {corner} moved: {describe(key)}: {text}")
    for key in (only_old + only_new)[:10]:
        print(f"compare_release: {level} {corner} {'gone' if key in only_old else 'new'}: {describe(key)}")
    return True


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    level, old, new = sys.argv[1:4]
    corners = sys.argv[4:]
    same = compare_lef(level, f"{old}/{level}.lef", f"{new}/{level}.lef")
    for corner in corners:
        compare_liberty(level, corner, f"{old}/{level}.{corner}.lib", f"{new}/{level}.{corner}.lib")
    if not same:
        print(f"compare_release: {level}: FAIL, the abstract's outline or pins differ")
        return 1
    print(f"compare_release: {level}: abstract equal, timing views compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
