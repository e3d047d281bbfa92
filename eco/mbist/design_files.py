#!/usr/bin/env python3
"""Write the design files of the change's patched copy

usage: design_files.py SOURCES OUT

Each file of design.json and designs/*.json that the copy holds is named by
its path in the copy; the rest stay as in the frozen design.
"""

import glob
import json
import os
import sys

sources, out = sys.argv[1:3]


def in_copy(path):
    copied = os.path.join(sources, path)
    return copied if os.path.isfile(copied) else path


for name in ["design.json"] + sorted(glob.glob("designs/*.json")):
    design = json.load(open(name))
    design["files"] = [in_copy(path) for path in design["files"]]
    design["model"] = in_copy(design["model"])
    bench = design["bench"]
    bench["files"] = [in_copy(path) for path in bench["files"]]
    target = os.path.join(out, name)
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")
    copied = sum(path.startswith(sources) for path in design["files"] + bench["files"])
    print(f"design_files: {target} names {copied} files of the patched copy")
