#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]

KINDS = [
    ("setup", "setup", "setup_rising", ("rise_constraint", "fall_constraint")),
    ("hold", "hold", "hold_rising", ("rise_constraint", "fall_constraint")),
    ("output", "clock to output", "rising_edge", ("cell_rise", "cell_fall")),
]
KIND_OF_TYPE = {timing_type: kind for kind, _, timing_type, _ in KINDS}
TABLES_OF_KIND = {kind: tables for kind, _, _, tables in KINDS}

GROUPS = [
    ("vtx", "``vtx_``"),
    ("fc", "``fc_``"),
    ("lst", "``lst_``"),
    ("s_axi", "``s_axi_``"),
    ("scan", "``scan_``"),
    ("resets", "resets (``rst_n``, ``axi_rst_n``)"),
]
PREFIXES = [("vtx_", "vtx"), ("fc_", "fc"), ("lst_", "lst"), ("s_axi_", "s_axi"), ("scan_", "scan")]
RESETS = {"rst_n", "axi_rst_n"}
CLOCKS = {"clk", "axi_clk"}

TIME_UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}

# a change smaller than this prints as 0.0, with no pin named
SHOWN_PS = 0.05

TOKEN = re.compile(r'"[^"\n]*"|[(){}:;,]|\\|[^\s(){}:;,"\\]+|\s+')


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.tables = []
        self.groups = []


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def tokenize(path, text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        word = match.group()
        if not word.isspace() and word != "\\":
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


def parse(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ModelError(f"cannot read {path}: {error}")
    tokens = tokenize(path, text)
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != word:
            found, line = tokens[position] if position < len(tokens) else ("end of file", tokens[-1][1])
            raise ModelError(f"{path}:{line}: expected {word!r}, found {found!r}")
        position += 1

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                if group.kind == "file":
                    return
                raise ModelError(f"{path}:{group.line}: group {group.kind} is not closed")
            name, line = tokens[position]
            if name == "}":
                if group.kind == "file":
                    raise ModelError(f"{path}:{line}: unmatched closing brace")
                position += 1
                return
            position += 1
            if position >= len(tokens):
                raise ModelError(f"{path}:{line}: statement {name!r} is cut off")
            if tokens[position][0] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position][0] != ";":
                    value.append(tokens[position][0])
                    position += 1
                expect(";")
                group.attributes[name] = unquote(" ".join(value))
                continue
            expect("(")
            args = []
            while position < len(tokens) and tokens[position][0] != ")":
                if tokens[position][0] != ",":
                    args.append(tokens[position])
                position += 1
            expect(")")
            if position < len(tokens) and tokens[position][0] == "{":
                position += 1
                child = Group(name, [unquote(word) for word, _ in args], line)
                body(child)
                group.groups.append(child)
            else:
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                if name == "values":
                    group.tables.append(table_values(path, args, line))

    root = Group("file", [], 1)
    body(root)
    return root


def table_values(path, args, line):
    numbers = []
    for word, word_line in args:
        for item in unquote(word).split(","):
            try:
                numbers.append(float(item))
            except ValueError:
                raise ModelError(f"{path}:{word_line}: values entry {item.strip()!r} is not a number")
    if not numbers:
        raise ModelError(f"{path}:{line}: values table is empty")
    return numbers


def time_scale(path, library):
    unit = library.attributes.get("time_unit")
    if unit is None:
        raise ModelError(f"{path}: library has no time_unit")
    match = re.fullmatch(r"\s*([0-9.]+)\s*(fs|ps|ns|us)\s*", unit)
    if not match:
        raise ModelError(f"{path}: time_unit {unit!r} is not understood")
    return float(match.group(1)) * TIME_UNITS_PS[match.group(2)]


def port_group(path, pin):
    if pin in RESETS:
        return "resets"
    for prefix, group in PREFIXES:
        if pin.startswith(prefix):
            return group
    raise ModelError(f"{path}: pin {pin} belongs to no port group")


def pins_of(cell):
    for child in cell.groups:
        if child.kind == "pin":
            yield child.args[0], child
        elif child.kind == "bus":
            for member in child.groups:
                if member.kind == "pin":
                    yield member.args[0], member
            if any(member.kind == "timing" for member in child.groups):
                yield child.args[0], child


def arcs_of(path):
    root = parse(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ModelError(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    scale = time_scale(path, library)
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ModelError(f"{path}: expected one cell, found {len(cells)}")

    arcs = {}
    for pin, pin_group in pins_of(cells[0]):
        if pin in CLOCKS:
            continue
        group = port_group(path, pin)
        count = {}
        for timing in pin_group.groups:
            if timing.kind != "timing":
                continue
            where = f"{path}:{timing.line}"
            timing_type = timing.attributes.get("timing_type", "combinational")
            kind = KIND_OF_TYPE.get(timing_type)
            if kind is None:
                raise ModelError(f"{where}: timing type {timing_type} on pin {pin} is not compared")
            related = timing.attributes.get("related_pin")
            if related is None:
                raise ModelError(f"{where}: arc on pin {pin} has no related_pin")
            condition = " ".join(
                f"{name} {timing.attributes[name]}" for name in ("when", "sdf_cond") if name in timing.attributes
            )

            # Every output has two rising_edge arcs from its clock, one of them
            # with an sdf_cond, so the condition is part of the key. Exact
            # repeats are numbered in file order.
            base = (pin, related, timing_type, condition)
            count[base] = count.get(base, 0) + 1

            tables = {}
            for table in timing.groups:
                if table.kind not in TABLES_OF_KIND[kind]:
                    continue
                if table.kind in tables:
                    raise ModelError(f"{path}:{table.line}: second {table.kind} in one arc of pin {pin}")
                if len(table.tables) != 1:
                    raise ModelError(f"{path}:{table.line}: {table.kind} of pin {pin} has not one values table")
                tables[table.kind] = max(table.tables[0]) * scale
            if not tables:
                names = " or ".join(TABLES_OF_KIND[kind])
                raise ModelError(f"{where}: {timing_type} arc on pin {pin} has no {names}")
            for table, worst in tables.items():
                arcs[base + (count[base], table)] = (group, kind, worst)
    return arcs


def arc_name(key):
    pin, related, timing_type, condition, number, table = key
    text = f"{pin} from {related}, {timing_type} {table}"
    if condition:
        text += f" ({condition})"
    if number > 1:
        text += f", arc {number}"
    return text


def compare(old_dir, new_dir, corner):
    old_path = Path(old_dir) / f"binner_{corner}.lib"
    new_path = Path(new_dir) / f"binner_{corner}.lib"
    old = arcs_of(old_path)
    new = arcs_of(new_path)

    for group, _ in GROUPS:
        old_kinds = {kind for arc_group, kind, _ in old.values() if arc_group == group}
        new_kinds = {kind for arc_group, kind, _ in new.values() if arc_group == group}
        if not old_kinds and not new_kinds:
            raise ModelError(f"{old_path.name}: port group {group} has no arcs in {old_dir} or {new_dir}")
        for kind in old_kinds ^ new_kinds:
            has, lacks = (old_dir, new_dir) if kind in old_kinds else (new_dir, old_dir)
            raise ModelError(f"{old_path.name}: port group {group} has {kind} arcs in {has} but none in {lacks}")

    errors = [f"{old_path.name}: arc {arc_name(key)} is in {old_dir} but not in {new_dir}"
              for key in old if key not in new]
    errors += [f"{new_path.name}: arc {arc_name(key)} is in {new_dir} but not in {old_dir}"
               for key in new if key not in old]
    if errors:
        raise ModelError("\n".join(errors))

    largest = {}
    for key, (group, kind, worst) in old.items():
        change = new[key][2] - worst
        if (group, kind) not in largest or abs(change) > abs(largest[group, kind][0]):
            largest[group, kind] = (change, key[0])
    return largest


def entry(largest, group, kind):
    if (group, kind) not in largest:
        return "none"
    change, pin = largest[group, kind]
    if abs(change) < SHOWN_PS:
        return "0.0"
    return f"{change:+.1f} (``{pin}``)"


def report(old_dir, new_dir, title, results):
    lines = [
        f".. generated by scripts/model_changes.py from {old_dir} and {new_dir}, do not edit",
        "",
    ]
    if title:
        lines += [title, "~" * len(title), ""]
    lines += [
        f"The timing models in ``{new_dir}`` are compared with those in ``{old_dir}`` at each corner,",
        "arc by arc, for every port except the clocks. Arcs are matched by pin, related pin, timing",
        "type, condition and table (rise or fall). The worst value of a table is its largest entry for",
        "setup, hold and clock to output alike, because a larger hold requirement is also worse for the",
        "top. Each entry is the change of largest magnitude over the group's arcs in ps (new minus old,",
        "so a positive change is a loss) with the pin it belongs to. A change below",
        f"{SHOWN_PS} ps is shown as 0.0, and a group without arcs of a kind shows none.",
    ]
    for corner, label in CORNERS:
        largest = results[corner]
        lines += [
            "",
            f".. list-table:: Port timing change at {label} (``binner_{corner}.lib``), ps",
            "   :header-rows: 1",
            "",
            "   * - port group",
        ]
        lines += [f"     - {heading}" for _, heading, _, _ in KINDS]
        for group, name in GROUPS:
            lines.append(f"   * - {name}")
            lines += [f"     - {entry(largest, group, kind)}" for kind, _, _, _ in KINDS]
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("old_dir")
parser.add_argument("new_dir")
parser.add_argument("--title", default="")
options = parser.parse_args()

try:
    results = {corner: compare(options.old_dir, options.new_dir, corner) for corner, _ in CORNERS}
except ModelError as error:
    print(f"model_changes: {error}", file=sys.stderr)
    sys.exit(1)

sys.stdout.write(report(options.old_dir, options.new_dir, options.title, results))
