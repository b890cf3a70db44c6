#!/usr/bin/env python3
import argparse
import bisect
import collections
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from binner_model import (  # noqa: E402
    BREAKPOINTS, CONTROL, COMMAND, CULLED, ENTRIES, GRID, HEAD_BASE, LINKS, OKAY, SLVERR,
    STALL_CYCLES, TABLES, TRIANGLES, Binner, encode_read, encode_vertex, encode_write,
    head_chunk, list_words, vertex_word, warp_coordinate, word_index, count_words, BIN_KEYS,
)

CASES_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

BIN = 512
FULL_GRID = 0x2020
SLOPE_ONE = 0x800

# free-chunk pool that no head chunk of any case may enter
POOL_FIRST = 0x800000
POOL_END = 0xC00000

# warped space spans the full grid, the eye image a little more
SPAN_IN = 20480
SPAN_OUT = 32 * BIN


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Binner()
        self.lines = []
        self.warped = []
        self.vertices = 0
        self.accesses = 0
        self.end_entries = 0
        self.clears = 0
        self.head_bases = {0}
        self.next_primitive = self.rng.randrange(1 << 24)

    # axi

    def write(self, address, data, strobe=0xF, expect=OKAY):
        response = self.model.write(address, data, strobe)
        if response != expect:
            raise AssertionError(f"{self.name}: write {address:#05x} answered {response}, case expects {expect}")
        self.lines.append(encode_write(address, data, strobe, response))
        self.accesses += 1
        if address == HEAD_BASE:
            self.clears += 1
            self.head_bases.add(self.model.head_base)
        if address == COMMAND and response == OKAY:
            command = data & (0xFF if strobe & 1 else 0)
            self.clears += command & 1
            if command & 2:
                self.end_entries += 2 * self.model.columns * self.model.rows
        return response

    def read(self, address, expect=OKAY):
        response, data = self.model.read(address)
        if response != expect:
            raise AssertionError(f"{self.name}: read {address:#05x} answered {response}, case expects {expect}")
        self.lines.append(encode_read(address, data, response))
        self.accesses += 1
        return data

    def counters(self):
        return [self.read(address) for address in (TRIANGLES, CULLED, ENTRIES, LINKS)]

    def flush(self):
        self.write(COMMAND, 2)

    def start(self, control=0, grid=FULL_GRID, head_base=0):
        self.write(HEAD_BASE, head_base)
        self.write(CONTROL, control)
        self.write(GRID, grid)

    def finish(self):
        self.flush()
        self.counters()
        self.read(GRID)
        self.read(HEAD_BASE)
        self.read(CONTROL)

    # warp tables

    def load_axis(self, axis, eye, breakpoints, words):
        for segment, value in enumerate(breakpoints):
            self.write(BREAKPOINTS + 4 * word_index(axis, eye, segment), value)
        for segment, word in sorted(words.items()):
            self.write(TABLES + 4 * word_index(axis, eye, segment), word)

    def load_identity(self, eye):
        for axis in (0, 1):
            self.load_axis(axis, eye, identity_breakpoints(), identity_words())

    # vertices

    def words(self, points, eye=0, primitive=None, eyes=None, scramble=False):
        if primitive is None:
            primitive = self.next_primitive
            self.next_primitive = (self.next_primitive + 1) & 0xFFFFFF
        eyes = eyes or (eye, eye, eye)
        result = []
        for index, (x, y) in enumerate(points):
            if index < 2 and scramble:
                result.append(vertex_word(x, y, self.rng.randrange(1 << 24), eyes[index], self.rng.randrange(128)))
            else:
                spare = self.rng.randrange(128) if scramble else 0
                result.append(vertex_word(x, y, primitive, eyes[index] if index < 2 else eye, spare))
        return result

    def send(self, words):
        for word in words:
            x, y = self.model.vertex(word)
            self.lines.append(encode_vertex(word))
            self.warped.append(y << 16 | x)
            self.vertices += 1
        return self.model.history[-1]

    def triangle(self, points, eye=0, **options):
        return self.send(self.words(points, eye, **options))

    # output

    def cycles(self):
        history = self.model.history
        entries = sum(len(record["hits"]) + record["links"] for record in history)
        return 10 * self.accesses + max(self.vertices, entries // 2) + self.end_entries // 2 + 128 * self.clears

    def save(self, root):
        for base in self.head_bases:
            for key in (0, BIN_KEYS - 1):
                if POOL_FIRST <= head_chunk(base, key) < POOL_END:
                    raise AssertionError(f"{self.name}: head base {base:#x} reaches the free-chunk pool")
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        script = self.lines + [0]
        lists = self.model.lists()
        counts = count_words(self.model, len(script), self.vertices, self.model.chunks_taken)
        write_hex(folder / "script.hex", script, 18)
        write_hex(folder / "lists.hex", list_words(lists), 8)
        write_hex(folder / "count.hex", counts, 8)
        write_hex(folder / "warp.hex", self.warped, 8)
        return counts


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


# warps

def identity_breakpoints():
    return [0] + [0xFFFF] * 31


def identity_words():
    # 0xFFFF selects the last segment, so it needs its own word
    return {0: SLOPE_ONE << 16, 31: SLOPE_ONE << 16 | 0xFFFF}


def monotonic_warp(rng, span_in=SPAN_IN, span_out=SPAN_OUT):
    spacing = [rng.uniform(0.4, 1.6) for _ in range(32)]
    total = sum(spacing)
    breakpoints = [0]
    position = 0.0
    for gap in spacing[:31]:
        position += gap
        breakpoints.append(round(span_in * position / total))
    lengths = [breakpoints[i + 1] - breakpoints[i] for i in range(31)] + [span_in - breakpoints[31]]

    density = [rng.uniform(0.6, 1.4) for _ in range(32)]
    scale = span_out / sum(d * length for d, length in zip(density, lengths))
    words = {}
    base = rng.randrange(48)
    for segment in range(32):
        slope = min(max(round(density[segment] * scale * SLOPE_ONE), 1), 0xFFF)
        words[segment] = slope << 16 | base
        base = min(base + ((slope * lengths[segment] + 1024) >> 11), 0xFFFF)
    return breakpoints, words


def load_random_warps(case):
    warps = {}
    for eye in (0, 1):
        for axis in (0, 1):
            warps[axis, eye] = monotonic_warp(case.rng)
            case.load_axis(axis, eye, *warps[axis, eye])
    return warps


# triangle shapes

def jitter_points(rng, centre, radius):
    cx, cy = centre
    return [(clamp(round(cx + rng.uniform(-radius, radius))), clamp(round(cy + rng.uniform(-radius, radius))))
            for _ in range(3)]


def clamp(value):
    return min(max(value, 0), 0xFFFF)


def footprint(setup):
    col0, col1, row0, row1 = setup.box
    return col1 - col0 + 1, row1 - row0 + 1


def small_triangle(case, eye, hits_wanted, limit_entries=True):
    radius_range = {1: (12, 200), 2: (60, 420), 3: (120, 560), 4: (160, 640), 5: (220, 760), 6: (260, 860)}
    rng = case.rng
    while True:
        radius = rng.uniform(*radius_range[hits_wanted])
        centre = (rng.uniform(radius, SPAN_IN - radius), rng.uniform(radius, SPAN_IN - radius))
        points = jitter_points(rng, centre, radius)
        setup, hits, entries = case.model.preview(case.words(points, eye, primitive=0))
        if setup.cull or len(hits) != hits_wanted:
            continue
        width, height = footprint(setup)
        if height > 3 or width > 7 - height:
            continue
        if limit_entries and entries > 6:
            continue
        return points


def block_triangle(case, eye, col, row, width, height):
    rng = case.rng
    left, top = col * BIN, row * BIN
    while True:
        points = [(left + rng.randrange(width * BIN), top + rng.randrange(height * BIN)) for _ in range(3)]
        setup, hits, _ = case.model.preview(case.words(points, eye, primitive=0))
        if len(hits) == width * height and setup.box == (col, col + width - 1, row, row + height - 1):
            return points


def inside_bin(rng, col, row, margin=24):
    left, top = col * BIN, row * BIN
    return [(left + rng.randrange(margin, BIN - margin), top + rng.randrange(margin, BIN - margin)) for _ in range(3)]


# cases

def make_sustained(case):
    rng = case.rng
    case.start()
    load_random_warps(case)

    weights = {1: 8, 2: 10, 3: 10, 4: 22, 5: 15, 6: 35}
    for _ in range(800):
        eye = rng.randrange(2)
        if rng.random() < 0.02:
            x = rng.randrange(2000, 18000)
            y = rng.randrange(2000, 18000)
            points = [(x, y), (x, y + rng.randrange(1, 600)), (x, y - rng.randrange(1, 600))]
        else:
            wanted = rng.choices(list(weights), list(weights.values()))[0]
            points = small_triangle(case, eye, wanted)
        case.triangle(points, eye)

    case.finish()


def make_six_bin(case):
    rng = case.rng
    case.start()
    case.load_identity(0)

    # a 5 x 5 neighbourhood takes about 100 primitives a bin
    first_col, first_row, size = 13, 9, 5
    for _ in range(400):
        width, height = rng.choice(((3, 2), (2, 3)))
        col = rng.randint(first_col, first_col + size - width)
        row = rng.randint(first_row, first_row + size - height)
        case.triangle(block_triangle(case, 0, col, row, width, height), 0)

    case.finish()


def scrambled_warp(rng, span_out):
    breakpoints, words = monotonic_warp(rng, span_out=span_out)
    for _ in range(3):
        i, j = rng.sample(range(32), 2)
        breakpoints[i], breakpoints[j] = breakpoints[j], breakpoints[i]
    flat, steep = rng.sample(range(1, 32), 2)
    words[flat] &= 0xFFFF
    words[steep] = 0xFFF << 16 | words[steep] & 0xFFFF
    return breakpoints, words


def random_shape(rng, kind):
    if kind == "small":
        return jitter_points(rng, (rng.uniform(0, SPAN_IN), rng.uniform(0, SPAN_IN)), rng.uniform(10, 600))
    if kind == "medium":
        return jitter_points(rng, (rng.uniform(0, SPAN_IN), rng.uniform(0, SPAN_IN)), rng.uniform(600, 3000))
    if kind == "large":
        top = rng.randrange(0, SPAN_IN - 12000)
        points = [(rng.randrange(0, 800), top + rng.randrange(0, 400)),
                  (rng.randrange(SPAN_IN, 27000), top + rng.randrange(0, 400)),
                  (rng.randrange(0, SPAN_IN), top + rng.randrange(10000, 12000))]
        rng.shuffle(points)
        return points
    if kind == "sliver":
        (x0, y0), (x1, y1) = [(rng.randrange(SPAN_IN), rng.randrange(SPAN_IN)) for _ in range(2)]
        share = rng.random()
        return [(x0, y0), (x1, y1), (clamp(round(x0 + share * (x1 - x0)) + rng.randint(-3, 3)),
                                     clamp(round(y0 + share * (y1 - y0)) + rng.randint(-3, 3)))]
    if kind == "degenerate":
        x, y = rng.randrange(SPAN_IN), rng.randrange(SPAN_IN)
        pick = rng.randrange(3)
        if pick == 0:
            return [(x, y)] * 3
        if pick == 1:
            return [(x, y), (x, rng.randrange(SPAN_IN)), (x, rng.randrange(SPAN_IN))]
        return [(x, y), (rng.randrange(SPAN_IN), y), (x, y)]
    if kind == "extreme":
        corners = (0, 1, 0x8000, 0xFFFE, 0xFFFF)
        return [(rng.choice(corners) if rng.random() < 0.6 else rng.randrange(0x10000),
                 rng.choice(corners) if rng.random() < 0.6 else rng.randrange(0x10000)) for _ in range(3)]
    raise ValueError(kind)


def make_random(case):
    rng = case.rng
    case.start(control=1, grid=12 << 8 | 20, head_base=0x0A5000)

    # the eye image overhangs the 20 x 12 grid on the high side of both axes
    x_span, y_span = 25 * BIN, 14 * BIN
    case.load_axis(0, 0, *monotonic_warp(rng, span_out=x_span))
    case.load_axis(1, 0, *monotonic_warp(rng, span_out=y_span))
    case.load_axis(0, 1, *scrambled_warp(rng, span_out=x_span))
    case.load_axis(1, 1, *monotonic_warp(rng, span_out=y_span))

    kinds = {"small": 45, "medium": 18, "large": 5, "sliver": 12, "degenerate": 6, "extreme": 8}
    triangles = 400
    for index in range(triangles):
        if index == triangles // 2:
            case.write(CONTROL, 2)
        kind = rng.choices(list(kinds), list(kinds.values()))[0]
        eye = rng.randrange(2)
        eyes = None
        if rng.random() < 0.06:
            eyes = (rng.randrange(2), rng.randrange(2), eye)
        primitive = rng.choice((0, 0xFFFFFF, rng.randrange(1 << 24))) if rng.random() < 0.05 else None
        points = random_shape(rng, kind)

        # turn most triangles to the side that the cull mode keeps
        setup, _, _ = case.model.preview(case.words(points, eye, primitive=0, eyes=eyes))
        if setup.cull in ("negative", "positive") and eyes is None and rng.random() < 0.6:
            points = [points[1], points[0], points[2]]
        case.triangle(points, eye, primitive=primitive, eyes=eyes, scramble=True)

    case.finish()


def make_config(case):
    rng = case.rng

    # reset values and decoding
    case.read(CONTROL)
    case.read(GRID)
    case.read(HEAD_BASE)
    case.read(COMMAND)
    case.read(0x014, expect=SLVERR)
    case.read(0x034, expect=SLVERR)
    case.read(0xC00, expect=SLVERR)
    case.start()
    warps = load_random_warps(case)

    def batch(count, eye=None, radius=(40, 1500)):
        for _ in range(count):
            side = rng.randrange(2) if eye is None else eye
            centre = (rng.uniform(0, SPAN_IN), rng.uniform(0, SPAN_IN))
            case.triangle(jitter_points(rng, centre, rng.uniform(*radius)), side)

    # cull modes
    batch(50)
    case.write(CONTROL, 1)
    case.counters()
    batch(50)
    case.write(CONTROL, 3, strobe=0x0)
    case.read(CONTROL)
    case.write(CONTROL, 0x102, strobe=0x2)
    case.read(CONTROL)
    case.write(CONTROL, 0xFFFFFFF2)
    case.read(CONTROL)
    batch(50)

    # grid: strobes and range
    case.write(GRID, 0x00001000, strobe=0x2)
    case.read(GRID)
    for value in (0x2000, 0x2021, 0x0020, 0x3F3F, 0x0000):
        case.write(GRID, value, expect=SLVERR)
    case.write(GRID, 0x00000000, strobe=0x1, expect=SLVERR)
    case.read(GRID)
    batch(40)
    case.flush()
    case.counters()
    batch(20)

    # head base runs a clear, here with work still queued
    case.write(HEAD_BASE, 0x00012345)
    case.read(HEAD_BASE)
    case.counters()
    case.read(STALL_CYCLES)
    case.write(GRID, 16 << 8 | 24)
    case.write(CONTROL, 0)

    # breakpoints and tables
    x_breakpoints, x_words = warps[0, 0]
    segment = 9
    address = BREAKPOINTS + 4 * word_index(0, 0, segment)
    case.read(address)
    case.write(address, 0xABCD0000 | (x_breakpoints[segment] + 0x20) & 0xFF, strobe=0x1)
    case.read(address)
    case.write(address, 0xFFFF0000 | x_breakpoints[segment] + 0x40, strobe=0x3)
    case.read(address)
    address = BREAKPOINTS + 4 * word_index(1, 1, 30)
    case.write(address, 0x12340000 | 0xFFFF, strobe=0xC)
    case.read(address)
    table = TABLES + 4 * word_index(0, 0, segment)
    case.read(table)
    case.write(table, 0x0A00_0000 | x_words[segment] & 0xFFFF)
    case.read(table)
    case.write(table, 0x0FFF_FFFF, strobe=0x7, expect=SLVERR)
    case.write(table, 0x0000_0000, strobe=0x1, expect=SLVERR)
    case.read(table)
    table = TABLES + 4 * word_index(1, 0, 17)
    case.write(table, 0xF600_0000 | warps[1, 0][1][17] & 0xFFFF)
    case.read(table)
    case.read(TABLES + 4 * word_index(1, 1, 31))

    # decoding of writes
    case.write(TRIANGLES, 0x55)
    case.write(0x700, 0x1234, expect=SLVERR)
    case.write(0x040, 0x1, expect=SLVERR)
    case.write(COMMAND, 0)
    case.write(COMMAND, 3, strobe=0x2)
    case.counters()
    batch(60)

    # clear then flush in one command
    case.write(COMMAND, 3)
    case.counters()
    case.read(STALL_CYCLES)

    # grid grows for the last frame, all of it flushed at the end
    case.write(GRID, 20 << 8 | 32)
    case.write(CONTROL, 3)
    batch(8)
    case.write(CONTROL, 1)
    case.read(CONTROL)
    batch(50)
    case.flush()
    case.counters()
    batch(20, radius=(40, 700))

    case.finish()


def make_boundary(case):
    rng = case.rng
    case.start(grid=0x0101, head_base=0xFFFC00)
    case.load_identity(0)

    # eye 1 x: ties, saturation at both ends, a flat segment
    breakpoints = [0x0100, 0x0300, 0x8000, 0xF000] + [0xFFFF] * 28
    words = {0: 0x400 << 16 | 0x0040, 1: 0x400 << 16 | 0x0400, 2: 0xFFF << 16 | 0xF000,
             3: 0x0000_1234, 31: SLOPE_ONE << 16 | 0x3E00}
    case.load_axis(0, 1, breakpoints, words)

    # eye 1 y: unsorted, nothing below the lowest
    breakpoints = [0x0800, 0x0400] + [0xFFFF] * 30
    words = {0: 0xFFF << 16 | 0x0900, 1: SLOPE_ONE << 16, 31: 0x3FFF}
    case.load_axis(1, 1, breakpoints, words)

    # one-bin grid
    case.triangle([(16, 16), (400, 32), (64, 480)])
    case.triangle([(0, 0), (0xFFFF, 0), (0, 0xFFFF)])
    case.triangle([(512, 0), (900, 0), (600, 400)])
    case.triangle([(511, 511), (2000, 600), (700, 2000)])
    case.triangle([(0x0301, 0x1000), (0x0303, 0x1400), (0xF800, 0x03FF)], 1)
    case.triangle([(0x00C0, 0x0000), (0x00C1, 0x0400), (0x0000, 0x03FF)], 1)
    case.flush()
    case.counters()

    # full grid, same frame
    case.write(GRID, FULL_GRID)
    touch = case.triangle([(1024, 1024), (600, 900), (900, 600)])
    assert (2, 2) in touch["hits"]
    touch = case.triangle([(1024, 1024), (900, 600), (600, 900)])
    assert (2, 2) in touch["hits"]
    edge = case.triangle([(1100, 1100), (1536, 1000), (1536, 1400)])
    assert (2, 3) in edge["hits"]
    edge = case.triangle([(1100, 1100), (1535, 1000), (1535, 1400)])
    assert all(col < 3 for _, col in edge["hits"])
    diagonal = case.triangle([(0, 0), (2048, 0), (0, 2048)])
    assert (0, 4) in diagonal["hits"] and (2, 2) in diagonal["hits"] and (2, 3) not in diagonal["hits"]
    case.triangle([(2048, 2048), (0, 2048), (2048, 0)])
    case.triangle([(16000, 16000), (0xFFFF, 16100), (16100, 0xFFFF)])
    case.triangle([(16000, 0), (16383, 0), (16383, 16383)])
    case.triangle([(0, 16383), (16383, 16383), (8000, 15900)])
    case.triangle([(0xFFFF, 0xFFFF), (0xFFF0, 0xFFFF), (0xFFFF, 0xFFF0)])
    case.triangle([(100, 16384), (3000, 20000), (50, 0xFFFF)])
    case.triangle([(0, 0), (0, 0), (0, 0)])
    case.triangle([(0xFFFF, 0xFFFF)] * 3)
    case.triangle([(0, 0), (100, 100), (200, 200)])
    case.triangle([(0, 0), (0xFFFF, 0), (0, 0xFFFF)])
    case.triangle([(0xFFFF, 0xFFFF), (0, 0xFFFF), (0xFFFF, 0)])
    case.triangle([(5000, 300), (4000, 200), (4500, 1500)])

    # eye 1 corner values
    values_x = (0x0000, 0x00C0, 0x00FD, 0x00FF, 0x00C1, 0x0100, 0x0101, 0x0103, 0x0301, 0x0303, 0x7FFF, 0x9000, 0xF7FF, 0xF800, 0xFFFF)
    values_y = (0x0000, 0x01FF, 0x03FF, 0x0400, 0x07FF, 0x0800, 0x1000, 0x3000, 0xFFFE, 0xFFFF)
    for _ in range(24):
        points = [(rng.choice(values_x), rng.choice(values_y)) for _ in range(3)]
        case.triangle(points, 1)
    case.triangle([(0x0301, 0x1000), (0x0303, 0x1400), (0xF800, 0x03FF)], 1, eyes=(0, 1))
    case.triangle([(1000, 1000), (3000, 1200), (1500, 2600)], 0, eyes=(1, 1))

    case.write(CONTROL, 3)
    case.triangle([(100, 100), (900, 200), (300, 800)])
    case.triangle([(100, 100), (300, 800), (900, 200)])
    case.write(CONTROL, 0)

    edge_triangles(case, 12, 30)

    case.finish()


def edge_warp(rng):
    # a few wide segments with any slope, so that the differences reach the
    # high bits and segment 0 also sees coordinates below its breakpoint
    inner = sorted(rng.sample(range(4000, 0xFFFF), rng.choice((0, 0, 1, 2, 3, 6))))
    breakpoints = [rng.randrange(0, 4000)] + inner
    breakpoints += [0xFFFF] * (32 - len(breakpoints))
    words = {segment: rng.randrange(1, rng.choice((0x40, 0x200, 0x600, 0x1000))) << 16
             | rng.randrange(0, rng.choice((2000, 14000))) for segment in range(len(inner) + 1)}
    words[31] = rng.randrange(0x1000) << 16 | rng.randrange(0x10000)
    return breakpoints, words


def warp_table(breakpoints, words):
    # every coordinate at once, for breakpoints that rise up to a run of 0xFFFF
    segments = breakpoints.index(0xFFFF)
    result = []
    for segment in range(segments):
        start = 0 if segment == 0 else breakpoints[segment]
        end = breakpoints[segment + 1] if segment + 1 < segments else 0xFFFF
        base, slope = words[segment] & 0xFFFF, words[segment] >> 16
        result += [min(max(base + ((slope * (coord - breakpoints[segment]) + 1024) >> 11), 0), 0xFFFF)
                   for coord in range(start, end)]
    result.append(warp_coordinate(0xFFFF, breakpoints, words))
    return result


def edge_triangles(case, rounds, count):
    # Each triangle has its extreme warped coordinates exactly on a bin edge or
    # one unit below it, so a warp result that is off by one unit moves the
    # bounding box and changes the bins hit. Of the coordinates that warp to an
    # edge, the lowest in its segment is taken, and of those that warp to one
    # below, the highest, so that the product lies as close to a rounding step
    # as it can. Every round loads new warps.
    #
    # After the first round only the breakpoints and table words that change
    # are written. Most of each table is the run of 0xFFFF, and rewriting it
    # every round would make the run too long for gate-level simulation.
    rng = case.rng
    edges = [BIN * k + below for k in range(1, 32) for below in (-1, 0)]
    loaded = {}
    for _ in range(rounds):
        outputs = {}
        for eye in (0, 1):
            for axis in (0, 1):
                breakpoints, words = edge_warp(rng)
                old_breakpoints, old_words = loaded.get((axis, eye), ([None] * 32, {}))
                for segment, value in enumerate(breakpoints):
                    if value != old_breakpoints[segment]:
                        case.write(BREAKPOINTS + 4 * word_index(axis, eye, segment), value)
                for segment, word in sorted(words.items()):
                    if word != old_words.get(segment):
                        case.write(TABLES + 4 * word_index(axis, eye, segment), word)
                loaded[axis, eye] = (breakpoints, {**old_words, **words})
                table = warp_table(breakpoints, words)
                warped = sorted((value, coord) for coord, value in enumerate(table))
                values = [value for value, _ in warped]
                reached = [edge for edge in edges if bisect.bisect_left(values, edge) < bisect.bisect_right(values, edge)]
                outputs[axis, eye] = (warped, values, reached, table, breakpoints)

        def inverse(axis, eye, low, high):
            warped, values, _, table, breakpoints = outputs[axis, eye]
            first = bisect.bisect_left(values, low)
            last = bisect.bisect_right(values, high)
            if first >= last:
                return None
            coord = warped[rng.randrange(first, last)][1]
            if low != high:
                return coord
            step = -1 if low % BIN == 0 else 1
            while 0 <= coord + step < 0xFFFF and table[coord + step] == low \
                    and (coord if step < 0 else coord + 1) not in breakpoints:
                coord += step
            return coord

        def span(axis, eye):
            reached = outputs[axis, eye][2]
            for _ in range(100):
                low = rng.choice(reached)
                highs = [edge for edge in reached if low + 64 < edge <= low + 3 * BIN]
                if highs:
                    return low, rng.choice(highs)
            return None

        made = 0
        for _ in range(20 * count):
            if made == count:
                break
            eye = rng.randrange(2)
            x_span, y_span = span(0, eye), span(1, eye)
            if x_span is None or y_span is None:
                continue
            (x_low, x_high), (y_low, y_high) = x_span, y_span
            points = [(inverse(0, eye, x_low, x_low), inverse(1, eye, y_low + 1, y_high - 1)),
                      (inverse(0, eye, x_low + 1, x_high - 1), inverse(1, eye, y_low, y_low)),
                      (inverse(0, eye, x_high, x_high), inverse(1, eye, y_high, y_high))]
            if any(coord is None for point in points for coord in point):
                continue
            if rng.random() < 0.5:
                points = [points[1], points[0], points[2]]
            setup, _, _ = case.model.preview(case.words(points, eye, primitive=0))
            if setup.cull:
                continue
            case.triangle(points, eye)
            made += 1


def make_tiled(case):
    case.start(grid=16 << 8 | 16)
    case.load_identity(0)

    for _ in range(64):
        for row in range(0, 16, 2):
            for col in range(0, 16, 2):
                case.triangle(block_triangle(case, 0, col, row, 2, 2), 0)

    case.finish()


def make_large_small(case):
    rng = case.rng
    case.start()
    case.load_identity(0)

    for top in (0, 8, 24, 12, 20, 4):
        while True:
            points = [(rng.randrange(0, 300), top * BIN + rng.randrange(0, 200)),
                      (rng.randrange(16100, 16384), top * BIN + rng.randrange(0, 200)),
                      (rng.randrange(0, 16384), (top + 8) * BIN - 1 - rng.randrange(0, 200))]
            rng.shuffle(points)
            setup, hits, _ = case.model.preview(case.words(points, 0, primitive=0))
            if setup.box == (0, 31, top, top + 7):
                break
        large = case.triangle(points, 0)
        hit = set(large["hits"])
        row, col = rng.choice(sorted(hit))
        case.triangle(inside_bin(rng, col, row), 0)
        missed = [(r, c) for r in range(top, top + 8) for c in range(32) if (r, c) not in hit]
        row, col = rng.choice(missed)
        case.triangle(inside_bin(rng, col, row), 0)

    case.finish()


def make_crossing(case):
    rng = case.rng
    case.start(grid=8 << 8 | 16, head_base=0x03C0ED)
    case.load_identity(0)
    case.load_identity(1)

    # Bursts of one- and two-bin triangles in one bank, on rows 6 and 7, where
    # most start slots lie close to the link slot. Columns c and c + 8 share a
    # tail word, and a two-row triangle gives the bank two updates in a row.
    for _ in range(350):
        eye = rng.choice((0, 0, 1))
        col = rng.randrange(16)
        for _ in range(rng.randint(2, 7)):
            pick = rng.random()
            if pick < 0.3:
                case.triangle(block_triangle(case, eye, col, 6, 1, 2), eye)
            elif pick < 0.7:
                case.triangle(block_triangle(case, eye, col, rng.choice((6, 7)), 1, 1), eye)
            else:
                case.triangle(block_triangle(case, eye, col ^ 8, rng.choice((6, 7)), 1, 1), eye)

    case.finish()


def make_small(case):
    rng = case.rng

    # reset values
    case.read(CONTROL)
    case.read(GRID)
    case.read(HEAD_BASE)
    case.counters()

    case.write(GRID, 8 << 8 | 8)
    case.load_axis(0, 0, identity_breakpoints(), identity_words())
    case.load_axis(1, 0, identity_breakpoints(), {0: SLOPE_ONE << 16 | 0x0100, 31: 0xFFFF})

    for _ in range(12):
        centre = (rng.uniform(0, 8 * BIN), rng.uniform(0, 8 * BIN))
        case.triangle(jitter_points(rng, centre, rng.uniform(60, 900)), 0)

    case.finish()


CASES = {
    "sustained": (make_sustained, 11),
    "six_bin": (make_six_bin, 12),
    "random": (make_random, 13),
    "config": (make_config, 14),
    "boundary": (make_boundary, 15),
    "tiled": (make_tiled, 16),
    "large_small": (make_large_small, 17),
    "small": (make_small, 18),
    "crossing": (make_crossing, 19),
}


# summaries

def summary(case, counts):
    history = case.model.history
    kept = [record for record in history if not record["cull"]]
    entries = sum(len(record["hits"]) + record["links"] for record in history)
    culled = collections.Counter(record["cull"] for record in history if record["cull"])
    print(f"{case.name}: {counts[0]} lines, {len(history)} triangles ({len(kept)} kept, culled {dict(culled)}), "
          f"{counts[1]} list words, {counts[3]} links, grid {counts[4]}x{counts[5]}, about {case.cycles()} cycles")
    if case.name in ("sustained", "six_bin"):
        bins = collections.Counter(len(record["hits"]) for record in history)
        print(f"  bins a triangle: {dict(sorted(bins.items()))}")
        print(f"  entries a triangle with links: {entries / len(history):.3f} of all, {entries / len(kept):.3f} of kept,"
              f" most {max(len(r['hits']) + r['links'] for r in history)}")
    if case.name == "tiled":
        layers = [sum(record["links"] for record in history[layer * 64:(layer + 1) * 64]) for layer in range(64)]
        print(f"  crossings a layer: {layers}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(CASES))
    parser.add_argument("--out", type=pathlib.Path, default=CASES_FOLDER)
    arguments = parser.parse_args()
    for name in arguments.names:
        make, seed = CASES[name]
        case = Case(name, seed)
        make(case)
        summary(case, case.save(arguments.out))


if __name__ == "__main__":
    main()
