#!/usr/bin/env python3
"""Print the begin and end of a bench run's measured window, in dump time steps.

The idle run prints its window as FIGURE lines. For the vertex runs the window
runs from the first vertex accepted to the last, found in the dump from
vtx_valid and vtx_ready at the rising edges of clk.
"""
import argparse
import re
import sys

UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


def fail(message):
    print(f"FAIL check-power: {message}")
    sys.exit(1)


def read_header(dump, scope):
    step_fs = None
    ids = {}
    path = []
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            while "$end" not in words:
                words += next(dump).split()
            match = re.fullmatch(r"(\d+)(\w+)", "".join(words[1:words.index("$end")]))
            step_fs = int(match.group(1)) * UNITS[match.group(2)]
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and "/".join(path) == scope:
            ids.setdefault(words[3], []).append(words[4])
        elif words[0] == "$enddefinitions":
            return step_fs, ids
    fail("no $enddefinitions in the dump")


def vertex_window(path, scope):
    with open(path) as dump:
        step_fs, ids = read_header(dump, scope)
        wanted = {}
        for code, names in ids.items():
            for name in names:
                if name in ("clk", "vtx_valid", "vtx_ready"):
                    wanted[code] = name
        if len(set(wanted.values())) != 3:
            fail(f"clk, vtx_valid and vtx_ready not all found under {scope}")
        value = {"clk": "x", "vtx_valid": "x", "vtx_ready": "x"}
        first = last = None
        time = 0
        # values settle within one time step, so the edge is judged on the step's
        # values before the change
        for line in dump:
            if line[0] == "#":
                time = int(line[1:])
                continue
            code = line[1:].strip()
            if line[0] in "01xzXZ" and code in wanted:
                name = wanted[code]
                if name == "clk" and line[0] == "1" and value["clk"] == "0":
                    if value["vtx_valid"] == "1" and value["vtx_ready"] == "1":
                        first = time if first is None else first
                        last = time
                value[name] = line[0]
    if first is None or last == first:
        fail("no vertices accepted in the dump")
    return first, last, step_fs


def idle_window(log, step_fs):
    figures = {}
    with open(log) as lines:
        for line in lines:
            match = re.match(r"FIGURE (idle_start_ns|idle_end_ns) (\d+)", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    if len(figures) != 2:
        fail(f"no idle window in {log}")
    scale = UNITS["ns"] / step_fs
    return round(figures["idle_start_ns"] * scale), round(figures["idle_end_ns"] * scale)


parser = argparse.ArgumentParser()
parser.add_argument("test", choices=["idle", "quarter", "workload"])
parser.add_argument("log")
parser.add_argument("dump")
parser.add_argument("--scope", default="power_dump/bench/dut")
options = parser.parse_args()

try:
    if options.test == "idle":
        with open(options.dump) as dump:
            step_fs, _ = read_header(dump, options.scope)
        begin, end = idle_window(options.log, step_fs)
    else:
        begin, end, step_fs = vertex_window(options.dump, options.scope)
except (OSError, IndexError, ValueError, KeyError, AttributeError, StopIteration) as error:
    fail(f"{options.dump} not read: {error!r}")
print(begin, end)
