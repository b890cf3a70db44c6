#!/usr/bin/env python3
import pathlib
import sys

OKAY = 0
SLVERR = 2

KIND_PRIMITIVE = 1
KIND_LINK = 2
KIND_END = 3

CHUNK_LAST_SLOT = 63
BIN_SHIFT = 9
GRID_LIMIT = 32
BIN_KEYS = 2048
POINTER_MASK = 0xFFFFFF
COUNTER_MASK = 0xFFFFFFFF

# register map
CONTROL = 0x000
COMMAND = 0x004
STATUS = 0x008
GRID = 0x00C
HEAD_BASE = 0x010
TRIANGLES = 0x020
CULLED = 0x024
ENTRIES = 0x028
LINKS = 0x02C
STALL_CYCLES = 0x030
BREAKPOINTS = 0x400
TABLES = 0x800
WORD_WINDOW = 0x200

COUNTERS = (TRIANGLES, CULLED, ENTRIES, LINKS, STALL_CYCLES)

# script operations
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_VERTEX = 0x03

EDGES = ((0, 1), (1, 2), (2, 0))


class ModelError(Exception):
    pass


def bin_key(eye, row, col):
    return eye * 1024 + row * 32 + col


def split_key(key):
    return key >> 10, key >> 5 & 31, key & 31


def start_slot(row, col):
    return (8 * row + col) % 63


def head_chunk(head_base, key):
    return (head_base + key) & POINTER_MASK


def strobe_mask(strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return mask


def merge(old, data, strobe):
    mask = strobe_mask(strobe)
    return (old & ~mask | data & mask) & 0xFFFFFFFF


def word_index(axis, eye, segment):
    return axis * 64 + eye * 32 + segment


def vertex_word(x, y, primitive=0, eye=0, spare=0):
    return (spare & 0x7F) << 57 | (eye & 1) << 56 | (primitive & POINTER_MASK) << 32 | (y & 0xFFFF) << 16 | x & 0xFFFF


# warp

def find_segment(coord, breakpoints):
    segment = 0
    for index, value in enumerate(breakpoints):
        if value <= coord:
            segment = index
    return segment


def warp_coordinate(coord, breakpoints, words):
    segment = find_segment(coord, breakpoints)
    word = words[segment]
    if word is None:
        raise ModelError(f"table word of segment {segment} was never written")
    difference = coord - breakpoints[segment]
    base = word & 0xFFFF
    slope = word >> 16 & 0xFFF
    step = (slope * difference + 1024) >> 11
    return min(max(base + step, 0), 0xFFFF)


# triangle setup

class Setup:
    def __init__(self, points, control, columns, rows):
        self.points = points
        self.edges = []
        for a, b in EDGES:
            (xa, ya), (xb, yb) = points[a], points[b]
            self.edges.append((ya - yb, xb - xa, xa, ya))
        x2, y2 = points[2]
        self.area = edge_value(self.edges[0], x2, y2)
        self.cull = None
        self.box = None

        if self.area == 0:
            self.cull = "zero area"
            return
        if self.area < 0 and control & 1:
            self.cull = "negative"
            return
        if self.area > 0 and control & 2:
            self.cull = "positive"
            return
        if self.area < 0:
            self.edges = [(-a, -b, xa, ya) for a, b, xa, ya in self.edges]

        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        col0 = min(xs) >> BIN_SHIFT
        row0 = min(ys) >> BIN_SHIFT
        if col0 >= columns or row0 >= rows:
            self.cull = "outside"
            return
        col1 = min(max(xs) >> BIN_SHIFT, columns - 1)
        row1 = min(max(ys) >> BIN_SHIFT, rows - 1)
        self.box = (col0, col1, row0, row1)


def edge_value(edge, x, y):
    a, b, xa, ya = edge
    return a * (x - xa) + b * (y - ya)


def bin_hit(setup, row, col):
    for edge in setup.edges:
        a, b = edge[0], edge[1]
        x = (col << BIN_SHIFT) + (512 if a > 0 else 0)
        y = (row << BIN_SHIFT) + (512 if b > 0 else 0)
        if edge_value(edge, x, y) < 0:
            return False
    return True


def coverage(setup):
    if setup.cull:
        return []
    col0, col1, row0, row1 = setup.box
    hits = []
    for row in range(row0, row1 + 1):
        for col in range(col0, col1 + 1):
            if bin_hit(setup, row, col):
                hits.append((row, col))
    return hits


# block

class Binner:
    def __init__(self):
        self.breakpoints = [None] * 128
        self.tables = [None] * 128
        self.memory = {}
        self.frame = 0
        self.chunks_taken = 0
        self.history = []
        self.reset()

    def reset(self):
        self.control = 0
        self.columns = 32
        self.rows = 32
        self.head_base = 0
        self.pending = []
        self.last_flush = None
        self.clear()

        # the source may offer a vertex while the start-up clear runs
        self.stall_cycles = None

    # lists

    def clear(self):
        self.frame += 1
        self.tails = {}
        for key in range(BIN_KEYS):
            _, row, col = split_key(key)
            self.tails[key] = (("head", head_chunk(self.head_base, key)), start_slot(row, col))
        self.triangles = 0
        self.culled = 0
        self.entries = 0
        self.links = 0
        self.stall_cycles = 0
        self.appended_since_flush = False
        self.drained = True

    def store(self, chunk, slot, kind, value):
        held = self.memory.get((chunk, slot))
        if held and held[0] == self.frame and held[1] != KIND_END:
            raise ModelError(f"entry {chunk} slot {slot} written twice in one frame")
        self.memory[(chunk, slot)] = (self.frame, kind, value)
        self.entries += 1

    def append(self, key, primitive):
        chunk, fill = self.tails[key]
        self.appended_since_flush = True
        if fill < CHUNK_LAST_SLOT:
            self.store(chunk, fill, KIND_PRIMITIVE, primitive)
            self.tails[key] = (chunk, fill + 1)
            return 0
        following = ("free", self.chunks_taken)
        self.chunks_taken += 1
        self.store(chunk, CHUNK_LAST_SLOT, KIND_LINK, following)
        self.store(following, 0, KIND_PRIMITIVE, primitive)
        self.tails[key] = (following, 1)
        self.links += 1
        return 1

    def flush(self):
        for eye in (0, 1):
            for row in range(self.rows):
                for col in range(self.columns):
                    chunk, fill = self.tails[bin_key(eye, row, col)]
                    self.store(chunk, fill, KIND_END, 0)
        self.appended_since_flush = False
        self.last_flush = {"columns": self.columns, "rows": self.rows, "head base": self.head_base, "frame": self.frame}

    def walk(self, key):
        _, row, col = split_key(key)
        chunk = ("head", head_chunk(self.head_base, key))
        slot = start_slot(row, col)
        members = []
        while True:
            entry = self.memory.get((chunk, slot))
            if entry is None or entry[0] != self.frame:
                return None
            _, kind, value = entry
            if kind == KIND_END:
                return members
            if kind == KIND_LINK:
                chunk, slot = value, 0
                continue
            if slot == CHUNK_LAST_SLOT:
                raise ModelError(f"primitive in the link slot of {chunk}")
            members.append(value)
            slot += 1

    def lists(self):
        flush = self.last_flush
        if flush is None or flush["frame"] != self.frame or self.appended_since_flush:
            raise ModelError("lists are defined only right after a flush")
        result = {}
        for key in range(BIN_KEYS):
            eye, row, col = split_key(key)
            if row < flush["rows"] and col < flush["columns"]:
                members = self.walk(key)
                if members is None:
                    raise ModelError(f"bin {key:#x} has no end entry after the flush")
                if members:
                    result[key] = members
            elif self.tails[key][0][0] != "head" or self.tails[key][1] != start_slot(row, col):
                raise ModelError(f"bin {key:#x} outside the final grid holds entries of the last frame")
        return result

    # vertices

    def warp(self, axis, eye, coord):
        first = word_index(axis, eye, 0)
        breakpoints = self.breakpoints[first:first + 32]
        if None in breakpoints:
            raise ModelError(f"breakpoints of axis {axis} eye {eye} were never written")
        return warp_coordinate(coord, breakpoints, self.tables[first:first + 32])

    def warp_vertex(self, word):
        eye = word >> 56 & 1
        return (self.warp(0, eye, word & 0xFFFF), self.warp(1, eye, word >> 16 & 0xFFFF))

    def preview(self, words):
        points = [self.warp_vertex(word) for word in words]
        setup = Setup(points, self.control, self.columns, self.rows)
        hits = coverage(setup)
        eye = words[2] >> 56 & 1
        crossings = sum(1 for row, col in hits if self.tails[bin_key(eye, row, col)][1] == CHUNK_LAST_SLOT)
        return setup, hits, len(hits) + crossings

    def vertex(self, word):
        point = self.warp_vertex(word)
        self.pending.append(point)
        self.stall_cycles = None
        self.drained = False
        if len(self.pending) == 3:
            points, self.pending = self.pending, []
            self.triangle(points, word >> 32 & POINTER_MASK, word >> 56 & 1)
        return point

    def triangle(self, points, primitive, eye):
        self.triangles += 1
        setup = Setup(points, self.control, self.columns, self.rows)
        record = {"primitive": primitive, "eye": eye, "points": points, "cull": setup.cull,
                  "box": setup.box, "hits": [], "links": 0}
        self.history.append(record)
        if setup.cull:
            self.culled += 1
            return
        for row, col in coverage(setup):
            record["hits"].append((row, col))
            record["links"] += self.append(bin_key(eye, row, col), primitive)

    # axi

    def grid_word(self):
        return self.rows << 8 | self.columns

    def settle(self, address):
        if self.pending:
            raise ModelError(f"access to {address:#05x} inside a triangle waits for a vertex the testbench holds back")

    def write(self, address, data, strobe=0xF):
        if address & 3:
            raise ModelError(f"unaligned address {address:#05x}")
        self.settle(address)
        response = self.apply_write(address, data, strobe)
        if response == OKAY:
            self.drained = True
        return response

    def apply_write(self, address, data, strobe):
        if address == CONTROL:
            self.control = merge(self.control, data, strobe) & 3
            return OKAY

        if address == COMMAND:
            command = data & strobe_mask(strobe)
            if command & 1:
                self.clear()
            if command & 2:
                self.flush()
            return OKAY

        if address == GRID:
            value = merge(self.grid_word(), data, strobe)
            columns = value & 0x3F
            rows = value >> 8 & 0x3F
            if not (1 <= columns <= GRID_LIMIT and 1 <= rows <= GRID_LIMIT):
                return SLVERR
            self.columns = columns
            self.rows = rows
            return OKAY

        if address == HEAD_BASE:
            self.head_base = merge(self.head_base, data, strobe) & POINTER_MASK
            self.clear()
            return OKAY

        if address in (STATUS,) + COUNTERS:
            return OKAY

        if BREAKPOINTS <= address < BREAKPOINTS + WORD_WINDOW:
            index = (address - BREAKPOINTS) >> 2
            old = self.breakpoints[index]
            if old is None and strobe & 3 != 3:
                self.breakpoints[index] = None
            else:
                self.breakpoints[index] = merge(old or 0, data, strobe) & 0xFFFF
            return OKAY

        if TABLES <= address < TABLES + WORD_WINDOW:
            if strobe != 0xF:
                return SLVERR
            self.tables[(address - TABLES) >> 2] = data & 0x0FFFFFFF
            return OKAY

        return SLVERR

    def read(self, address):
        if address & 3:
            raise ModelError(f"unaligned address {address:#05x}")

        if address == CONTROL:
            return OKAY, self.control
        if address == COMMAND:
            return OKAY, 0
        if address == STATUS:
            raise ModelError("status depends on timing and has no model value")
        if address == GRID:
            return OKAY, self.grid_word()
        if address == HEAD_BASE:
            return OKAY, self.head_base

        if address == TRIANGLES:
            return OKAY, self.triangles & COUNTER_MASK
        if address in (CULLED, ENTRIES, LINKS):
            if not self.drained:
                raise ModelError(f"counter {address:#05x} read before the pipeline has drained")
            value = {CULLED: self.culled, ENTRIES: self.entries, LINKS: self.links}[address]
            return OKAY, value & COUNTER_MASK
        if address == STALL_CYCLES:
            if self.stall_cycles is None:
                raise ModelError("stall cycles are known only right after a clear")
            return OKAY, self.stall_cycles

        if BREAKPOINTS <= address < BREAKPOINTS + WORD_WINDOW:
            self.settle(address)
            value = self.breakpoints[(address - BREAKPOINTS) >> 2]
        elif TABLES <= address < TABLES + WORD_WINDOW:
            self.settle(address)
            value = self.tables[(address - TABLES) >> 2]
        else:
            return SLVERR, 0
        if value is None:
            raise ModelError(f"word {address:#05x} read before it was written")
        self.drained = True
        return OKAY, value


# case format

def encode_write(address, data, strobe, response):
    return OP_WRITE << 64 | response << 48 | strobe << 44 | address << 32 | data


def encode_read(address, data, response):
    return OP_READ << 64 | response << 48 | address << 32 | data


def encode_vertex(word):
    return OP_VERTEX << 64 | word


def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def run_script(words, model=None):
    model = model or Binner()
    warped = []
    problems = []
    vertices = 0
    for line, word in enumerate(words):
        op = word >> 64
        address = word >> 32 & 0xFFF
        expected = word >> 48 & 3
        data = word & 0xFFFFFFFF
        if op == OP_END:
            return model, warped, problems, line + 1, vertices
        if op == OP_WRITE:
            response = model.write(address, data, word >> 44 & 0xF)
            if response != expected:
                problems.append(f"line {line}: write {address:#05x} answered {response}, script has {expected}")
        elif op == OP_READ:
            response, value = model.read(address)
            if (response, value) != (expected, data):
                problems.append(f"line {line}: read {address:#05x} gave {response}/{value:#x}, script has {expected}/{data:#x}")
        elif op == OP_VERTEX:
            x, y = model.vertex(word & (1 << 64) - 1)
            warped.append(y << 16 | x)
            vertices += 1
        else:
            raise ModelError(f"line {line}: unknown op {op:#x}")
    raise ModelError("script has no end line")


def list_words(lists):
    words = []
    for key in sorted(lists):
        words += [key, len(lists[key])] + lists[key]
    return words


def count_words(model, lines, vertices, link_total):
    flush = model.last_flush
    return [lines, len(list_words(model.lists())), vertices, link_total,
            flush["columns"], flush["rows"], flush["head base"]]


def check_case(folder):
    folder = pathlib.Path(folder)
    model, warped, problems, lines, vertices = run_script(read_hex(folder / "script.hex"))
    expected = {
        "lists.hex": list_words(model.lists()),
        "count.hex": count_words(model, lines, vertices, model.chunks_taken),
        "warp.hex": warped,
    }
    for name, words in expected.items():
        if read_hex(folder / name) != words:
            problems.append(f"{name} differs from the model")
    return problems


def main(arguments):
    cases = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    folders = [pathlib.Path(name) for name in arguments] or sorted(cases.iterdir())
    failed = 0
    for folder in [path for path in folders if path.is_dir()]:
        problems = check_case(folder)
        for problem in problems:
            print(f"{folder}: {problem}")
        print(f"{folder}: {'ok' if not problems else 'FAILED'}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
