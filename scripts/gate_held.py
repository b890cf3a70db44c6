#!/usr/bin/env python3
"""Show that each new clock gate's hold assertion fails when its enable is low.

A patch that adds clock gates puts beside each an assertion <group>_held,
which says that the registers behind the gate would load their present value
in every cycle in which <group>_enable is low. For every gate instance that the
patch adds, a copy of the patched sources is made in which the assign of that
gate's <group>_enable gives 1'b0, so that the gate stays shut and the assertion
judges every cycle, and the bench runs every test on it. The gate passes only
if a failing run names its own <group>_held assertion. A gate whose copy
passes every test, or fails on something else only, fails the check, and so
does a gate whose enable is not a <group>_enable set by an assign, or that has
no <group>_held assertion in its file.

    gate_held.py COPY_DESIGN OUT_DIR PATCH... [--jobs N] [--tests T,T,...]
"""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

TESTS = ["workload", "config", "resets", "clear", "exhaust", "idle", "quarter", "boundary", "tiled",
         "large_small", "six_bin", "random +seed=1"]
INSTANCE = re.compile(r"^\+\s*clock_gate\s+(?:#\(.*\)\s*)?(\w+)\s*\(")
ENABLE = re.compile(r"\.enable\s*\(\s*(\w+)\s*\)")


def added_gates(patches):
    """(file, instance) of every clock_gate instance on an added line."""
    gates = []
    for patch in patches:
        target = None
        for line in open(patch):
            if line.startswith("+++ "):
                target = line[4:].split()[0]
                target = target[2:] if target.startswith("b/") else target
            elif target and INSTANCE.match(line):
                gates.append((target, INSTANCE.match(line).group(1)))
    return gates


def enable_of(text, instance):
    """Span and name of the enable connection of one instance."""
    start = re.search(r"\bclock_gate\s+(?:#\(.*?\)\s*)?" + instance + r"\s*\(", text)
    if not start:
        return None
    end = text.index(");", start.end())
    match = ENABLE.search(text, start.end(), end)
    if not match:
        return None
    return match.span(1), match.group(1)


def run_gate(args, copy, path, instance, index):
    """Force one gate's enable low in a copy of its own and run the bench on it."""
    name = f"{index:02d}_{os.path.splitext(os.path.basename(path))[0]}_{instance}"
    work = os.path.join(args.out, name)
    shutil.rmtree(work, ignore_errors=True)
    source = os.path.join(work, "src")
    shutil.copytree(copy, source)
    text = open(os.path.join(copy, path)).read()
    found = enable_of(text, instance)
    if not found:
        return name, "FAIL", f"no .enable connection found for {instance} in {path}", ""
    enable = found[1]
    if not enable.endswith("_enable"):
        return name, "FAIL", f"the enable of {instance} is {enable}, not <group>_enable", ""
    label = enable[: -len("_enable")] + "_held"
    if not re.search(r"\b" + label + r"\s*:\s*assert\s+property", text):
        return name, "FAIL", f"no assertion {label} in {path}", ""
    assignment = re.search(r"\bassign\s+" + enable + r"\s*=[^;]*;", text)
    if not assignment:
        return name, "FAIL", f"{enable} is not set by an assign in {path}", label
    with open(os.path.join(source, path), "w") as out:
        out.write(text[:assignment.start()] + f"assign {enable} = 1'b0;" + text[assignment.end():])

    design = json.load(open(args.design))
    design_text = json.dumps(design).replace(copy.rstrip("/") + "/", source.rstrip("/") + "/")
    with open(os.path.join(work, "design.json"), "w") as out:
        out.write(design_text)

    env = dict(os.environ, DESIGN=os.path.join(work, "design.json"), BENCH_WORK=os.path.join(work, "tb"),
               BENCH_JOBS="2")
    # a run goes on past its first failed assertion, since another may fail in the same cycle
    runs = ["+test=" + test + " +verilator+error+limit+100" for test in args.tests]
    result = subprocess.run(["tb/run.sh", "verilator"] + runs, env=env, capture_output=True, text=True,
                            timeout=args.timeout)
    with open(os.path.join(work, "bench.txt"), "w") as out:
        out.write(result.stdout + result.stderr)
    if result.returncode == 0:
        return name, "FAIL", f"every test passes with {enable} tied low", label
    other = None
    for run in runs:
        log = os.path.join(work, "tb", "logs", run.replace("+", "").replace(" ", ",") + ".log")
        if not os.path.exists(log):
            return name, "FAIL", f"the bench did not run ({result.stdout.strip()[-200:]})", label
        failures = [line.strip() for line in open(log) if "Assertion failed" in line or "%Error" in line]
        mine = [line for line in failures if label in line]
        if mine:
            return name, "PASS", f"{run[1:]}: {mine[0]}", label
        other = other or (failures[0] if failures else None)
    return name, "FAIL", f"runs fail, but none on {label}: {other or 'no error line'}", label


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("patches", nargs="+")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--tests", default=",".join(TESTS))
    args = parser.parse_args()
    args.tests = args.tests.split(",")

    copy = os.path.dirname(args.design)
    gates = added_gates(args.patches)
    if not gates:
        print("FAIL gate-held: the patches add no clock gate")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(run_gate, args, copy, path, instance, index)
                   for index, (path, instance) in enumerate(gates)]
        results = [future.result() for future in futures]

    failed = 0
    for (path, instance), (name, verdict, text, label) in zip(gates, results):
        print(f"{verdict}  {path} {instance}  {text}")
        failed += verdict != "PASS"
    if failed:
        print(f"FAIL gate-held: {failed} of {len(gates)} gates not shown to fail their assertion")
        sys.exit(1)
    print(f"PASS gate-held: each of the {len(gates)} new gates fails its own assertion with its enable low")


if __name__ == "__main__":
    main()
