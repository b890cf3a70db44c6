#!/usr/bin/env python3
"""Compare the standard-cell power of the idle and quarter-rate runs with full load."""
import json
import sys

LIMITS = {"idle": 0.15, "quarter": 0.40}

if len(sys.argv) != 2:
    sys.exit("usage: power_ratios.py FOLDER")
folder = sys.argv[1]

power = {}
try:
    for run in ("workload", "quarter", "idle"):
        with open(f"{folder}/{run}.json") as report:
            groups = json.load(report)
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
        if total <= 0 or macro <= 0:
            raise ValueError(f"{run}: no power reported")
        power[run] = (total, macro, total - macro)
        with open(f"{folder}/{run}.annotation.txt") as annotation:
            sources = dict(line.split() for line in annotation if len(line.split()) == 2)
        if int(sources.get("vcd", 0)) == 0 or int(sources.get("unannotated", -1)) != 0:
            raise ValueError(f"{run}: pins without activity from the dump ({sources})")
except (OSError, KeyError, ValueError) as error:
    print(f"FAIL check-power: {error}")
    sys.exit(1)

full = power["workload"][2]
print(f"{'run':10} {'total mW':>9} {'macro mW':>9} {'cells mW':>9} {'ratio':>6} {'limit':>6}")
failed = []
for run, (total, macro, cells) in power.items():
    ratio = cells / full
    limit = LIMITS.get(run)
    print(f"{run:10} {total * 1e3:9.3f} {macro * 1e3:9.3f} {cells * 1e3:9.3f} {ratio:6.3f} "
          f"{limit if limit else '':>6}")
    if limit and ratio > limit:
        failed.append(f"{run} {ratio:.3f} > {limit}")

if failed:
    print("FAIL check-power: " + ", ".join(failed))
    sys.exit(1)
print("PASS check-power")
