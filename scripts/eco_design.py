#!/usr/bin/env python3
"""design.json of the ECO's patched copy, written to standard output (arguments: the copy's design.json, the copy)"""

import json
import os
import sys

# sign-off's bench takes at most this many runs
MOST_RUNS = 12

source, copy = sys.argv[1:3]
with open(source) as file:
    design = json.load(file)


def in_copy(path):
    moved = os.path.join(copy, path)
    if not os.path.exists(moved):
        sys.exit(f"eco_design.py: {path} is not in {copy}")
    return moved


# sources, bench and model
design["files"] = [in_copy(path) for path in design["files"]]
design["inc"] = [in_copy(path) for path in design.get("inc", [])]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [in_copy(path) for path in bench.get(key, [])]
design["model"] = in_copy(design["model"])

# The specification stays in doc/ unless the patch gives the copy one of its own.
if os.path.exists(os.path.join(copy, design["spec"])):
    design["spec"] = in_copy(design["spec"])

# The patched testbench reads its cases from the folder that +cases names.
cases = os.path.join(copy, "tests", "cases") + "/"
bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
if len(bench["plusargs"]) > MOST_RUNS:
    sys.exit(f"eco_design.py: the bench has {len(bench['plusargs'])} runs, and sign-off takes at most {MOST_RUNS}")

json.dump(design, sys.stdout, indent=2)
print()
