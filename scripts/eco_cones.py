#!/usr/bin/env python3
"""Cut the fan-in cones of the changed registers out of a patched netlist.

usage: eco_cones.py NETLIST REGISTERS OUT.tcl LEF...

REGISTERS lists the changed registers and clock gates, a name pattern a line
(fnmatch, '#' starts a comment). The cones run back from every pin of those
cells but the clock to the outputs of other registers, gates, macros and the
ports. OUT.tcl is a data file for the layout's patch stage. Each cell of a cone
is written with its master and its pins on nets. A net is new, the output of
a changed register, or the net of a cell or port that the database already
holds. For a port, the registers and gates that it feeds are listed, so that
the patch can take the nearest of their nets behind the port's buffers.
"""
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
CLOCK_PINS = {"CLK"}


def read_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    body = header.group(3)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit("eco_cones: the netlist has assign statements, which this script does not follow")
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", pins):
            net = net[1:].strip() if net.startswith("\\") else net
            if net:
                connections[pin] = net
        cells[name] = (master, connections)
    return ports, cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    netlist, register_file, out_path = sys.argv[1:4]
    directions = read_directions(sys.argv[4:])
    ports, cells = read_netlist(netlist)

    patterns = []
    for line in open(register_file):
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(line)

    drivers = {}
    for name, (master, connections) in cells.items():
        if master not in directions:
            raise SystemExit(f"eco_cones: no LEF for {master}")
        for pin, net in connections.items():
            if directions[master].get(pin) == "OUTPUT":
                if net in drivers:
                    raise SystemExit(f"eco_cones: net {net} has two drivers")
                drivers[net] = (name, pin)
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = (None, port)

    def is_boundary(name):
        master = cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master.startswith("fake")

    changed = []
    for pattern in patterns:
        matched = [name for name in cells if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            raise SystemExit(f"eco_cones: pattern {pattern} matches no cell")
        for name in matched:
            if not SEQUENTIAL.match(cells[name][0]):
                raise SystemExit(f"eco_cones: {name} is not a register or clock gate")
            if name not in changed:
                changed.append(name)

    # cones
    cone = []
    seen = set()
    stack = []
    for name in changed:
        master, connections = cells[name]
        for pin, net in connections.items():
            if directions[master].get(pin) == "INPUT" and pin not in CLOCK_PINS:
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        name, pin = drivers[net]
        if name is None or is_boundary(name):
            continue
        if name not in cone:
            cone.append(name)
        master, connections = cells[name]
        for input_pin, input_net in connections.items():
            if directions[master].get(input_pin) == "INPUT":
                stack.append(input_net)

    # nets of the copied cells
    # A net that a cone cell or a changed register drives is new. Any other net
    # is taken from the database, through the register, gate, macro or port
    # that drives it, since gate and net names differ between the netlists.
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if directions[master].get(pin) == "INPUT":
                loads.setdefault(net, []).append((name, pin))

    net_keys = {}
    siblings = {}

    def key(net):
        if net in net_keys:
            return net_keys[net]
        name, pin = drivers[net]
        if name is None:
            value = f"port {tcl_word(pin)}"
            siblings[pin] = sorted(f"{tcl_word(load)} {load_pin}" for load, load_pin in loads.get(net, [])
                                   if load not in changed and load not in cone and is_boundary(load))
        elif name in changed:
            value = f"reg {tcl_word(name)} {pin}"
        elif name in cone:
            value = f"new {tcl_word(net)}"
        else:
            value = f"pin {tcl_word(name)} {pin}"
        net_keys[net] = value
        return value

    lines = []
    lines.append("# generated by scripts/eco_cones.py from the patched netlist; do not edit")
    lines.append(f"set eco_registers {{")
    for name in changed:
        master, connections = cells[name]
        pins = " ".join(f"{pin} {{{key(net)}}}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{{tcl_word(name)} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append(f"set eco_cone {{")
    for name in sorted(cone):
        master, connections = cells[name]
        pins = " ".join(f"{pin} {{{key(net)}}}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{{tcl_word(name)} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_siblings {")
    for port in sorted(siblings):
        lines.append(f"  {tcl_word(port)} {{{' '.join('{' + entry + '}' for entry in siblings[port])}}}")
    lines.append("}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    boundary = sorted({value for value in net_keys.values() if value.startswith(("pin", "port"))})
    print(f"eco_cones: {len(changed)} changed registers and gates, {len(cone)} cone cells, "
          f"{len(boundary)} nets from the database")


if __name__ == "__main__":
    main()
