"""Writes a revision B1 design file from the A0 one: RTL from the patched copy, bench runs with +rev=b1."""

import json
import sys

source, target, rtl_copy = sys.argv[1:4]
extra_runs = sys.argv[4:]

with open(source) as handle:
    design = json.load(handle)

design["files"] = [rtl_copy + name[len("rtl"):] if name.startswith("rtl/") else name for name in design["files"]]
bench = design["bench"]
bench["files"] = [rtl_copy + name[len("rtl"):] if name.startswith("rtl/") else name for name in bench["files"]]
bench["plusargs"] = [run + " +rev=b1" for run in bench["plusargs"]] + extra_runs

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
