#!/usr/bin/env python3
"""Write the simulator's file list of a design description's RTL and bench, as tb/run.sh does.

    bench_files.py DESIGN > FILES.f
"""
import json
import sys

if len(sys.argv) != 2:
    sys.exit(__doc__)
design = json.load(open(sys.argv[1]))
bench = design["bench"]
lines = design["files"] + ["+incdir+" + folder for folder in bench["inc"]]
lines += ["+define+" + define.replace('"', '\\"') for define in bench.get("defines", [])]
print("\n".join(lines + bench["files"]))
