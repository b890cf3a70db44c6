#!/usr/bin/env python3
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

# ps of disagreement allowed between model and block, by boundary set
# The second set puts the slews between the table points, where the model's
# linear interpolation of its setup tables departs most from the timer.
TOLERANCE_PS = {"port": 2.0, "edges": 5.0}

KINDS = ["setup", "hold", "output_late", "output_early", "latency_early", "latency_late"]
KIND_NAMES = {
    "setup": "input setup",
    "hold": "input hold",
    "output_late": "clock to output, late",
    "output_early": "clock to output, early",
    "latency_early": "clock latency, early",
    "latency_late": "clock latency, late",
}

PIN_SIDES = [
    ("vtx_*", "west"),
    ("lst_*", "east"),
    ("fc_*", "east"),
    ("s_axi_*", "south"),
    ("clk", "south"),
    ("axi_clk", "south"),
    ("rst_n", "south"),
    ("axi_rst_n", "south"),
    ("scan_*", "south"),
]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class CheckError(Exception):
    pass


faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL  {text}")


def verdict(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}")
    if not passed:
        faults.append(name)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# placed design
def read_layout(path):
    layout = {"obstructions": [], "pins": defaultdict(list), "kinds": {}, "directions": {}}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "dbu" and len(fields) == 2:
                layout["dbu"] = int(fields[1])
            elif fields[0] in ("die", "keepout") and len(fields) == 5:
                layout[fields[0]] = tuple(int(value) for value in fields[1:])
            elif fields[0] == "obstruction" and len(fields) == 6:
                layout["obstructions"].append((fields[1], tuple(int(value) for value in fields[2:])))
            elif fields[0] == "pin" and len(fields) == 9:
                kind, name, direction, layer = fields[1:5]
                layout["kinds"][name] = kind
                layout["directions"][name] = direction
                layout["pins"][name].append((layer, tuple(int(value) for value in fields[5:])))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    for key in ("dbu", "die", "keepout"):
        if key not in layout:
            raise CheckError(f"{path}: no {key}")
    return layout


# abstract
LEF_STATEMENTS = re.compile(
    r"(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|CLASS|SYMMETRY|SITE|SHAPE|PORT|END)\b"
)


def read_lef(path, dbu):
    lef = {"pins": defaultdict(list), "uses": {}, "directions": {}, "obstructions": defaultdict(list)}
    pin = None
    layer = None
    in_obs = False
    in_macro = False

    def microns(text):
        return round(float(text) * dbu)

    for number, raw in enumerate(read_lines(path), 1):
        line = " ".join(raw.split("#", 1)[0].split())
        if not line:
            continue
        if match := re.fullmatch(r"MACRO (\S+)", line):
            if match[1] != "binner":
                raise CheckError(f"{path}:{number}: macro {match[1]}, not binner")
            in_macro = True
        elif match := re.fullmatch(r"FOREIGN (\S+) (\S+) (\S+) ;", line):
            lef["foreign"] = (microns(match[2]), microns(match[3]))
        elif match := re.fullmatch(r"ORIGIN (\S+) (\S+) ;", line):
            lef["origin"] = (microns(match[1]), microns(match[2]))
        elif match := re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line):
            lef["size"] = (microns(match[1]), microns(match[2]))
        elif match := re.fullmatch(r"PIN (\S+)", line):
            pin = match[1]
            layer = None
        elif match := re.fullmatch(r"DIRECTION (\S+) ;", line):
            lef["directions"][pin] = match[1]
        elif match := re.fullmatch(r"USE (\S+) ;", line):
            lef["uses"][pin] = match[1]
        elif line == "OBS":
            in_obs = True
            layer = None
        elif match := re.fullmatch(r"LAYER (\S+) ;", line):
            layer = match[1]
        elif match := re.fullmatch(r"RECT (\S+) (\S+) (\S+) (\S+) ;", line):
            box = tuple(microns(value) for value in match.groups())
            if layer is None:
                raise CheckError(f"{path}:{number}: RECT before any LAYER")
            if in_obs:
                lef["obstructions"][layer].append(box)
            elif pin is not None:
                lef["pins"][pin].append((layer, box))
            else:
                raise CheckError(f"{path}:{number}: RECT outside a pin or OBS")
        elif match := re.fullmatch(r"END (\S+)", line):
            if match[1] == pin:
                pin = None
        elif line == "END" and in_obs:
            in_obs = False
        elif LEF_STATEMENTS.match(line):
            pass
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {raw}")
    if not in_macro or "size" not in lef:
        raise CheckError(f"{path}: no macro binner with a SIZE")
    return lef


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def side_of(box, die):
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    if box[1] == die[1]:
        return "south"
    if box[3] == die[3]:
        return "north"
    return "inside"


def expected_side(name):
    found = None
    for pattern, side in PIN_SIDES:
        if fnmatch.fnmatchcase(name, pattern):
            found = side
    return found


def check_abstract(lef_path, layout):
    lef = read_lef(lef_path, layout["dbu"])
    die = layout["die"]
    keepout = layout["keepout"]
    micron = layout["dbu"]

    width, height = die[2] - die[0], die[3] - die[1]
    origin = lef.get("origin", (0, 0))
    verdict("outline", lef["size"] == (width, height) and die[:2] == (0, 0)
            and origin == (0, 0) and lef.get("foreign", (0, 0)) == (0, 0),
            f"LEF {lef['size'][0] / micron:.3f} x {lef['size'][1] / micron:.3f} um, "
            f"die {width / micron:.3f} x {height / micron:.3f} um")

    placed = [box for layer, box in layout["obstructions"] if layer in KEEPOUT_LAYERS]
    verdict("keepout_placed", all(box == keepout for box in placed),
            f"keep-out {' '.join(f'{value / micron:.3f}' for value in keepout)} um, "
            f"{len(placed)} routing blockages in the layout")

    over = []
    open_area = (width * height - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1]))
    thin = []
    for layer in KEEPOUT_LAYERS:
        boxes = lef["obstructions"].get(layer, [])
        over += [f"{layer} {box}" for box in boxes if overlap(box, keepout)]
        clipped = [(max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
                   for box in boxes]
        if union_area([box for box in clipped if box[0] < box[2] and box[1] < box[3]]) < open_area:
            thin.append(layer)
    verdict("keepout_open", not over, f"{len(over)} obstructions over the keep-out on M1 to M4 {over[:3]}")
    verdict("obstructions", not thin, f"layers not closed outside the keep-out: {thin}")

    signals = sorted(name for name, kind in layout["kinds"].items() if kind == "signal")
    supplies = sorted(name for name, kind in layout["kinds"].items() if kind == "supply")
    lef_signals = sorted(name for name in lef["pins"] if name not in SUPPLIES)
    missing = sorted(set(signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(signals))
    verdict("pin_set", not missing and not extra,
            f"{len(lef_signals)} signal pins in the LEF, {len(signals)} in the layout, "
            f"missing {missing[:3]}, extra {extra[:3]}")

    wrong_side = []
    wrong_shape = []
    wrong_layer = []
    for name in signals:
        shapes = sorted(lef["pins"].get(name, []))
        if not shapes:
            continue
        if shapes != sorted(layout["pins"][name]):
            wrong_shape.append(name)
        sides = {side_of(box, die) for layer, box in shapes}
        placed_sides = {side_of(box, die) for layer, box in layout["pins"][name]}
        wanted = expected_side(name)
        if sides != {wanted} or placed_sides != {wanted}:
            wrong_side.append(f"{name} on {'/'.join(sorted(sides))}, wanted {wanted}")
        if any(layer not in SIGNAL_LAYERS for layer, box in shapes):
            wrong_layer.append(name)
    verdict("pin_sides", not wrong_side, f"{len(wrong_side)} pins off their edge {wrong_side[:3]}")
    verdict("pin_shapes", not wrong_shape,
            f"{len(wrong_shape)} pins whose layer or shape differs from the layout {wrong_shape[:3]}")
    verdict("pin_layers", not wrong_layer, f"{len(wrong_layer)} signal pins off M2 to M7 {wrong_layer[:3]}")

    supply_faults = []
    for name, use in SUPPLIES.items():
        shapes = sorted(lef["pins"].get(name, []))
        if lef["uses"].get(name) != use:
            supply_faults.append(f"{name} is not USE {use}")
        if not shapes or any(layer != SUPPLY_LAYER for layer, box in shapes):
            supply_faults.append(f"{name} not on {SUPPLY_LAYER} alone")
        if shapes != sorted(layout["pins"].get(name, [])):
            supply_faults.append(f"{name} differs from the layout")
    if sorted(SUPPLIES) != supplies:
        supply_faults.append(f"layout supply pins {supplies}")
    count = sum(len(lef["pins"].get(name, [])) for name in SUPPLIES)
    verdict("supply_pins", not supply_faults, f"{count} straps on {SUPPLY_LAYER} {supply_faults[:3]}")
    return signals


# timing
def read_table(path):
    table = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in TOLERANCE_PS or fields[1] not in KINDS:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        try:
            value = float(fields[5])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed value: {line}")
        key = tuple(fields[:5])
        if key in table:
            raise CheckError(f"{path}:{number}: repeated row: {line}")
        table[key] = value
    if not table:
        raise CheckError(f"{path}: empty")
    return table


def read_model_pins(path):
    pins = {}
    for line in read_lines(path):
        if match := re.match(r'\s*pin\s*\("?([^")]+)"?\)', line):
            pins[match[1]] = None
        elif match := re.match(r"\s*direction\s*:\s*(\w+)\s*;", line):
            if pins:
                last = next(reversed(pins))
                if pins[last] is None:
                    pins[last] = match[1]
    return pins


def check_timing(corner, folder, model_path, layout, signals):
    model_pins = read_model_pins(model_path)
    directions = {"INPUT": "input", "OUTPUT": "output"}
    wrong = [name for name in signals if model_pins.get(name) != directions.get(layout["directions"][name])]
    extra = sorted(set(model_pins) - set(signals))
    verdict(f"{corner}_pins", not wrong and not extra,
            f"{len(model_pins)} model pins, missing or turned {wrong[:3]}, extra {extra[:3]}")

    block = read_table(Path(folder) / f"{corner}.block.tsv")
    model = read_table(Path(folder) / f"{corner}.model.tsv")
    only_block = sorted(set(block) - set(model))
    only_model = sorted(set(model) - set(block))
    verdict(f"{corner}_arcs", not only_block and not only_model,
            f"{len(block)} figures, without a model arc {only_block[:2]}, without a block path {only_model[:2]}")

    groups = defaultdict(list)
    for key in sorted(set(block) & set(model)):
        boundary, kind, port, clock, edge = key
        groups[(boundary, kind, clock)].append((model[key] - block[key], port, edge, block[key], model[key]))

    print(f"\n{corner}: model less block (ps), worst of each arc kind")
    print(f"  {'set':<6} {'arc':<24} {'clock':<8} {'count':>5} {'worst':>7}  {'at':<22} {'block':>8} {'model':>8}")
    clocks = sorted({key[3] for key in block})
    over = []
    for boundary in TOLERANCE_PS:
        for kind in KINDS:
            for clock in clocks:
                rows = groups.get((boundary, kind, clock))
                if not rows:
                    fault(f"{corner}: no {KIND_NAMES[kind]} figures for {clock} in set {boundary}")
                    continue
                difference, port, edge, block_value, model_value = max(rows, key=lambda row: abs(row[0]))
                print(f"  {boundary:<6} {KIND_NAMES[kind]:<24} {clock:<8} {len(rows):>5} {difference:>7.2f}  "
                      f"{port + ' ' + edge:<22} {block_value:>8.2f} {model_value:>8.2f}")
                over += [f"{boundary} {KIND_NAMES[kind]} {row[1]} {row[2]} by {row[0]:.2f} ps"
                         for row in rows if abs(row[0]) > TOLERANCE_PS[boundary]]
    print()
    verdict(f"{corner}_timing", not over,
            f"{len(over)} figures beyond {TOLERANCE_PS['port']:g} ps (port set) or "
            f"{TOLERANCE_PS['edges']:g} ps (edges set) {over[:3]}")


def main(arguments):
    if len(arguments) < 4:
        print("usage: check_views.py LEF LIBRARY_PATTERN TABLES CORNER...")
        return 2
    lef_path, library_pattern, folder, *corners = arguments
    try:
        layout = read_layout(Path(folder) / "layout.tsv")
        signals = check_abstract(lef_path, layout)
        for corner in corners:
            check_timing(corner, folder, library_pattern.replace("%", corner), layout, signals)
    except CheckError as error:
        fault(str(error))
    if faults:
        print(f"FAIL check-views: {len(faults)} failed")
        return 1
    print("PASS check-views")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
