#!/usr/bin/env python3
"""Write the design description of a patched copy of the project.

Every path of the project's design.json that the copy holds is pointed at the
copy, so that sign-off and the flow read the patched sources. Paths that the
copy does not hold (the specification, the flow) keep their place.
"""
import json
import os
import sys


def moved(path, copy):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


def main():
    source, copy = sys.argv[1:3]
    design = json.load(open(source))
    design["files"] = [moved(path, copy) for path in design["files"]]
    design["inc"] = [moved(path, copy) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, copy) for path in bench[key]]
    design["model"] = moved(design["model"], copy)

    # the bench runs from the project's root, so it is told where the copy's cases are
    bench["defines"] = [f'CASE_FOLDER="{moved("tests/cases", copy)}"']
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
