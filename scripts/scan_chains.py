#!/usr/bin/env python3
"""Length and output polarity of every scan chain, traced back from scan_out."""
import re
import sys

CHAINS = 8
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)

if len(sys.argv) != 3:
    sys.exit("usage: scan_chains.py NETLIST PLUSARGS_FILE")

with open(sys.argv[1]) as netlist:
    text = netlist.read()

drivers = {}
scan_flops = 0
for cell, name, body in INSTANCE.findall(text):
    pins = dict(PIN.findall(body))
    if cell.startswith("SDFH"):
        scan_flops += 1
        drivers[pins.get("QN")] = ("flop", pins.get("SI"), name)
    elif re.match(r"(INV|CKINV)", cell):
        drivers[pins.get("Y")] = ("inverter", pins.get("A"), name)
    elif re.match(r"(BUF|HB)", cell):
        drivers[pins.get("Y")] = ("buffer", pins.get("A"), name)
for target, source in ASSIGN.findall(text):
    drivers[target] = ("buffer", source, f"assign {target}")

plusargs = []
failures = []
on_chains = 0
for chain in range(CHAINS):
    net = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        kind, net, name = drivers.get(net, (None, net, None))
        if kind is None or name in seen:
            failures.append(f"chain {chain} ends at {net} after {length} flops, not at scan_in[{chain}]")
            break
        seen.add(name)
        length += kind == "flop"
        inversions += kind != "buffer"
    on_chains += length
    print(f"chain {chain}: {length} flops, {'inverted' if inversions % 2 else 'true'} at scan_out")
    plusargs.append(f"+length{chain}={length} +invert{chain}={inversions % 2}")

if scan_flops == 0:
    failures.append("no scan flops in the netlist")
if on_chains != scan_flops:
    failures.append(f"{scan_flops - on_chains} of {scan_flops} scan flops on no chain")

with open(sys.argv[2], "w") as output:
    output.write(" ".join(plusargs) + "\n")
for failure in failures:
    print(f"FAIL check-scan: {failure}")
sys.exit(1 if failures else 0)
