#!/usr/bin/env python3
"""Compare the standard-cell power of the idle and quarter-rate runs with full load.

    power_ratios.py FOLDER [--max-cells RUN=MW ...]

FOLDER holds each run's report_power (RUN.json) and activity annotation. The
idle and quarter-rate ratios are held to the specification's limits; an
implementation with a power target of its own also gives the most
standard-cell power that a run may draw, in mW (--max-cells workload=9.9).
"""
import json
import sys

LIMITS = {"idle": 0.15, "quarter": 0.40}
RUNS = ("workload", "quarter", "idle")


def arguments(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    folder, rest = argv[1], argv[2:]
    most = {}
    while rest:
        if rest[0] != "--max-cells" or len(rest) < 2:
            sys.exit(f"power_ratios.py: unknown argument {rest[0]}\n{__doc__}")
        run, _, value = rest[1].partition("=")
        if run not in RUNS:
            sys.exit(f"power_ratios.py: no run {run}\n{__doc__}")
        try:
            most[run] = float(value)
        except ValueError:
            sys.exit(f"power_ratios.py: {rest[1]} is not RUN=MW\n{__doc__}")
        rest = rest[2:]
    return folder, most


folder, most = arguments(sys.argv)
power = {}
try:
    for run in RUNS:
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
print(f"{'run':10} {'total mW':>9} {'macro mW':>9} {'cells mW':>9} {'most mW':>8} {'ratio':>6} {'limit':>6}")
failed = []
for run, (total, macro, cells) in power.items():
    ratio = cells / full
    limit = LIMITS.get(run)
    cells_mw = cells * 1e3
    print(f"{run:10} {total * 1e3:9.3f} {macro * 1e3:9.3f} {cells_mw:9.3f} {most.get(run, ''):>8} {ratio:6.3f} "
          f"{limit if limit else '':>6}")
    if limit and ratio > limit:
        failed.append(f"{run} ratio {ratio:.3f} > {limit}")
    if run in most and round(cells_mw, 3) > most[run]:
        failed.append(f"{run} cells {cells_mw:.3f} mW > {most[run]} mW")

if failed:
    print("FAIL check-power: " + ", ".join(failed))
    sys.exit(1)
print("PASS check-power")
