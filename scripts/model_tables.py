#!/usr/bin/env python3
"""Check tables of a block's timing model, read and rewritten.

  model_tables.py grid MODEL.lib PORT...
      prints, for each setup and hold table of the ports, the table's place and
      its two axes: port, related pin, timing type, constraint, then the related
      pin's and the constrained pin's transitions, comma-separated
  model_tables.py patch MODEL.lib VALUES.tsv OUT.lib
      writes OUT.lib with those tables' values taken from VALUES.tsv (port,
      related pin, timing type, constraint, row, column, value in ps), and
      prints how far each table moved

Every table that a port of VALUES.tsv holds must be filled there, point for
point, or nothing is written.
"""
import re
import sys
from pathlib import Path

CHECK_TYPES = ("setup_rising", "hold_rising", "setup_falling", "hold_falling")
CONSTRAINTS = ("rise_constraint", "fall_constraint")
AXES = ("related_pin_transition", "constrained_pin_transition")


class ModelError(Exception):
    pass


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def read(path):
    """Returns the lines, the templates and the check tables of a model."""
    lines = Path(path).read_text().splitlines()
    templates = {}
    tables = []
    stack = []
    statement = None
    for number, line in enumerate(lines):
        text = line.strip()
        if statement is not None:
            statement["text"] += text
            if text.endswith(");"):
                statement["end"] = number
                finish(statement, stack)
                statement = None
            continue
        if match := re.fullmatch(r"(\w+)\s*\(([^)]*)\)\s*\{", text):
            stack.append({"group": match[1], "name": match[2].strip().strip('"'), "attributes": {},
                          "statements": {}})
            continue
        if text == "}":
            if not stack:
                raise ModelError(f"{path}:{number + 1}: unbalanced brace")
            group = stack.pop()
            if group["group"] == "lu_table_template":
                templates[group["name"]] = group
            elif group["group"] in CONSTRAINTS and len(stack) >= 2:
                timing, pin = stack[-1], stack[-2]
                if timing["group"] == "timing" and pin["group"] == "pin" \
                        and timing["attributes"].get("timing_type") in CHECK_TYPES:
                    if "values" not in group["statements"]:
                        raise ModelError(f"{path}:{number + 1}: a check table without values")
                    tables.append({
                        "port": pin["name"],
                        "related": timing["attributes"].get("related_pin"),
                        "type": timing["attributes"]["timing_type"],
                        "constraint": group["group"],
                        "template": group["name"],
                        "own_axes": {key: group["statements"][key]["values"]
                                     for key in ("index_1", "index_2") if key in group["statements"]},
                        "values": group["statements"]["values"],
                    })
            continue
        if match := re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;", text):
            if stack:
                stack[-1]["attributes"][match[1]] = match[2].strip('"')
            continue
        if match := re.match(r"(values|index_1|index_2)\s*\(", text):
            statement = {"kind": match[1], "text": text, "start": number}
            if text.endswith(");"):
                statement["end"] = number
                finish(statement, stack)
                statement = None
            continue
    if stack or statement is not None:
        raise ModelError(f"{path}: ends inside a group")
    for table in tables:
        template = templates.get(table["template"])
        if template is None:
            raise ModelError(f"{path}: no template {table['template']}")
        variables = (template["attributes"].get("variable_1"), template["attributes"].get("variable_2"))
        if variables != AXES:
            raise ModelError(f"{path}: template {table['template']} has axes {variables}")
        table["axes"] = [table["own_axes"].get(key, template["statements"].get(key, {}).get("values"))
                         for key in ("index_1", "index_2")]
        if None in table["axes"]:
            raise ModelError(f"{path}: template {table['template']} lacks an index")
        rows, columns = (len(axis) for axis in table["axes"])
        found = table["values"]["values"]
        if len(found) != rows * columns:
            raise ModelError(f"{path}: a table of {table['port']} holds {len(found)} values, not {rows} x {columns}")
    return lines, tables


def finish(statement, stack):
    if not stack:
        raise ModelError(f"a {statement['kind']} statement outside any group")
    match = re.fullmatch(r"\w+\s*\((.*)\);", statement["text"])
    if not match:
        raise ModelError(f"unparsed statement: {statement['text']}")
    statement["values"] = numbers(match[1])
    stack[-1]["statements"][statement["kind"]] = statement


def key(table):
    return (table["port"], table["related"], table["type"], table["constraint"])


def grid(model, ports):
    _, tables = read(model)
    for port in ports:
        found = [table for table in tables if table["port"] == port]
        if not found:
            raise ModelError(f"{model}: no setup or hold table for {port}")
        for table in found:
            print("\t".join([*key(table), *(",".join(f"{value:.10g}" for value in axis) for axis in table["axes"])]))


def text_of(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def patch(model, values_path, out):
    lines, tables = read(model)
    given = {}
    for number, line in enumerate(Path(values_path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 7:
            raise ModelError(f"{values_path}:{number}: unparsed line: {line}")
        try:
            given[(*fields[:4], int(fields[4]), int(fields[5]))] = float(fields[6])
        except ValueError:
            raise ModelError(f"{values_path}:{number}: unparsed line: {line}")
    ports = {fields[0] for fields in given}
    used = set()
    edits = []
    for table in tables:
        if table["port"] not in ports:
            continue
        rows, columns = (len(axis) for axis in table["axes"])
        new = []
        for row in range(rows):
            for column in range(columns):
                point = (*key(table), row, column)
                if point not in given:
                    raise ModelError(f"{values_path}: no value for {' '.join(map(str, point))}")
                used.add(point)
                new.append(given[point])
        old = table["values"]["values"]
        moved = max(abs(a - b) for a, b in zip(old, new))
        shift = max(new[index] - old[index] for index in range(len(new)))
        print(f"{' '.join(key(table))}: {rows} x {columns} points, largest change {moved:.2f} ps, "
              f"largest increase {shift:.2f} ps")
        indent = re.match(r"\s*", lines[table["values"]["start"]])[0]
        body = [",".join(text_of(value) for value in new[row * columns:(row + 1) * columns]) for row in range(rows)]
        text = [f'{indent}values("{body[0]}",\\'] if rows > 1 else [f'{indent}values("{body[0]}");']
        for row in range(1, rows):
            text.append(f'{indent}"{body[row]}"' + ("," + "\\" if row < rows - 1 else ");"))
        edits.append((table["values"]["start"], table["values"]["end"], text))
    unused = set(given) - used
    if unused:
        raise ModelError(f"{values_path}: {len(unused)} values match no table, such as {sorted(unused)[0]}")
    for start, end, text in sorted(edits, reverse=True):
        lines[start:end + 1] = text
    Path(out).write_text("\n".join(lines) + "\n")


def main(argv):
    try:
        if len(argv) >= 3 and argv[0] == "grid":
            grid(argv[1], argv[2:])
        elif len(argv) == 4 and argv[0] == "patch":
            patch(*argv[1:])
        else:
            print(__doc__, file=sys.stderr)
            return 2
    except (ModelError, OSError) as error:
        print(f"model_tables: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
