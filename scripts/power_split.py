#!/usr/bin/env python3
"""Sum scripts/power_split.tcl's instance power by class, and logic by unit.

    power_split.py LABEL=FOLDER [LABEL=FOLDER ...] [--units]

Each FOLDER holds workload.tsv, quarter.tsv and idle.tsv. The table (mW at TT,
one column for each run of each folder) is written as reStructuredText.
"""
import csv
import sys
from collections import defaultdict

RUNS = ("workload", "quarter", "idle")
NAMES = {"workload": "full load", "quarter": "quarter rate", "idle": "idle"}
ORDER = ["tree above gates", "clock gate", "tree below gates", "clock logic",
         "register, free", "register, gated", "register, unclocked",
         "hold buffer", "logic"]


def unit(instance):
    name = instance.lstrip("\\")
    return name.split(".")[0] if "." in name else "(top)"


def read(path, by_unit):
    sums = defaultdict(float)
    counts = defaultdict(int)
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["class"] == "macro":
                continue
            power = float(row["internal"]) + float(row["switching"]) + float(row["leakage"])
            key = row["class"]
            if by_unit and key in ("logic", "register, gated", "register, free", "hold buffer"):
                key = f"{key}: {unit(row['instance'])}"
            sums[key] += power * 1e3
            counts[key] += 1
    return sums, counts


def main():
    by_unit = "--units" in sys.argv
    folders = [a.partition("=") for a in sys.argv[1:] if a != "--units"]
    if not folders:
        sys.exit(__doc__)
    columns = []
    for label, _, folder in folders:
        for run in RUNS:
            try:
                columns.append((f"{label} {NAMES[run]}", *read(f"{folder}/{run}.tsv", by_unit)))
            except (OSError, KeyError, ValueError) as error:
                sys.exit(f"power_split.py: {folder}/{run}.tsv: {error}")
    keys = sorted({k for _, sums, _ in columns for k in sums},
                  key=lambda k: (ORDER.index(k.split(":")[0]) if k.split(":")[0] in ORDER else 99, k))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - class\n     - cells")
    for title, _, _ in columns:
        print(f"     - {title}")
    for key in keys + ["standard cells"]:
        if key == "standard cells":
            values = [sum(sums.values()) for _, sums, _ in columns]
            count = sum(columns[0][2].values())
        else:
            values = [sums.get(key, 0.0) for _, sums, _ in columns]
            count = columns[0][2].get(key, 0)
        print(f"   * - {key}\n     - {count}")
        for value in values:
            print(f"     - {value:.3f}")


if __name__ == "__main__":
    main()
