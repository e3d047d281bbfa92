#!/usr/bin/env python3
"""Places of the pipes in a top DEF against those of another

usage: check_places.py DEF REFERENCE_DEF
"""

import re
import sys

PIPE = re.compile(r"^\s*- (\S+) srr_pipe \+ (\w+) \( (-?\d+) (-?\d+) \) (\S+) ;")


def pipes(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            match = PIPE.match(line)
            if match:
                name, status, x, y, orientation = match.groups()
                found[name] = (int(x), int(y), orientation)
    return found


def main():
    design, reference = sys.argv[1:3]
    placed = pipes(design)
    expected = pipes(reference)
    if len(expected) != 4:
        print(f"check_places: FAIL {reference} holds {len(expected)} pipes, not 4")
        return 1
    failed = 0
    for name, place in sorted(expected.items()):
        if placed.get(name) != place:
            print(f"check_places: FAIL {name} at {placed.get(name)}, release 1.2 at {place}")
            failed += 1
        else:
            print(f"check_places: {name} at {place[0]} {place[1]} {place[2]}, as in release 1.2")
    extra = sorted(set(placed) - set(expected))
    if extra:
        print(f"check_places: FAIL pipes that release 1.2 does not have: {' '.join(extra)}")
        failed += 1
    print("check_places: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
