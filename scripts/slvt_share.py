#!/usr/bin/env python3
"""Share of SLVT cells among the logic cells of a placed DEF.

Fill, decap and tap cells carry no logic and are left out of the count.
"""
import re
import sys

LIMIT = 0.28
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"^\s*-\s+\S+\s+(\S+)")

if len(sys.argv) != 2:
    sys.exit("usage: slvt_share.py DEF")

counts = {"L": 0, "R": 0, "SL": 0}
others = 0
inside = False
ended = False
try:
    with open(sys.argv[1]) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                ended = True
                break
            elif inside:
                match = CELL.match(line)
                if not match or PHYSICAL.match(match.group(1)):
                    continue
                vt = re.search(r"_ASAP7_75t_(L|R|SL)$", match.group(1))
                if vt:
                    counts[vt.group(1)] += 1
                else:
                    others += 1
except OSError as error:
    print(f"FAIL check-slvt: {error}")
    sys.exit(1)

cells = sum(counts.values())
if not ended or cells == 0:
    print(f"FAIL check-slvt: no standard cells read from {sys.argv[1]}")
    sys.exit(1)

share = counts["SL"] / cells
print(f"{cells} logic cells: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}; {others} macros and other cells not counted")
if share > LIMIT:
    print(f"FAIL check-slvt: SLVT {100 * share:.1f}% of cells, above {100 * LIMIT:.0f}%")
    sys.exit(1)
print(f"PASS check-slvt: SLVT {100 * share:.1f}% of cells, at most {100 * LIMIT:.0f}%")
