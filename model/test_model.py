#!/usr/bin/env python3
import filecmp
import pathlib
import random
import sys
import tempfile
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import binner_model as bm  # noqa: E402
import make_cases  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

IDENTITY_BREAKPOINTS = [0] + [0xFFFF] * 31


def one_segment(breakpoint, base, slope):
    return [breakpoint] + [0xFFFF] * 31, [slope << 16 | base] + [None] * 31


def identity_block(columns=8, rows=8):
    block = bm.Binner()
    for axis in (0, 1):
        for eye in (0, 1):
            for segment, value in enumerate(IDENTITY_BREAKPOINTS):
                block.write(bm.BREAKPOINTS + 4 * bm.word_index(axis, eye, segment), value)
            block.write(bm.TABLES + 4 * bm.word_index(axis, eye, 0), 0x800 << 16)
    assert block.write(bm.GRID, rows << 8 | columns) == bm.OKAY
    return block


def send(block, points, primitive, eye=0, eyes=(None, None)):
    for index, (x, y) in enumerate(points):
        vertex_eye = eyes[index] if index < 2 and eyes[index] is not None else eye
        block.vertex(bm.vertex_word(x, y, primitive, vertex_eye))
    return block.history[-1]


def inside(col, row):
    left, top = col * 512, row * 512
    return [(left + 100, top + 100), (left + 400, top + 120), (left + 200, top + 400)]


# warp

def test_rounding_ties_go_up():
    breakpoints, words = one_segment(0x100, 0x1000, 0x400)
    assert bm.warp_coordinate(0x101, breakpoints, words) == 0x1001
    assert bm.warp_coordinate(0x103, breakpoints, words) == 0x1002
    assert bm.warp_coordinate(0x0FF, breakpoints, words) == 0x1000
    assert bm.warp_coordinate(0x0FD, breakpoints, words) == 0x0FFF

    # just off the tie
    breakpoints, words = one_segment(0x100, 0x1000, 0x3FF)
    assert bm.warp_coordinate(0x101, breakpoints, words) == 0x1000
    assert bm.warp_coordinate(0x0FF, breakpoints, words) == 0x1000
    breakpoints, words = one_segment(0x100, 0x1000, 0x401)
    assert bm.warp_coordinate(0x0FD, breakpoints, words) == 0x0FFE


def test_unsorted_breakpoints_and_none_below():
    breakpoints = [0x0800, 0x0400] + [0xFFFF] * 30
    words = [0x800 << 16 | 0x0900, 0x800 << 16 | 0x0000] + [None] * 29 + [0x0000_3FFF]
    assert bm.find_segment(0x03FF, breakpoints) == 0
    assert bm.find_segment(0x0400, breakpoints) == 1
    assert bm.find_segment(0x0900, breakpoints) == 1
    assert bm.find_segment(0xFFFE, breakpoints) == 1
    assert bm.find_segment(0xFFFF, breakpoints) == 31
    assert bm.warp_coordinate(0x03FF, breakpoints, words) == 0x0900 - 0x0401
    assert bm.warp_coordinate(0x0900, breakpoints, words) == 0x0500
    assert bm.warp_coordinate(0xFFFF, breakpoints, words) == 0x3FFF


def test_saturation_both_ways():
    breakpoints, words = one_segment(0x8000, 0xF000, 0xFFF)
    assert bm.warp_coordinate(0x9000, breakpoints, words) == 0xFFFF
    assert bm.warp_coordinate(0x8000, breakpoints, words) == 0xF000
    breakpoints, words = one_segment(0x0100, 0x0040, 0x800)
    assert bm.warp_coordinate(0x0000, breakpoints, words) == 0
    assert bm.warp_coordinate(0x00C0, breakpoints, words) == 0
    assert bm.warp_coordinate(0x00C1, breakpoints, words) == 1
    breakpoints, words = one_segment(0xFFFF, 0x0900, 0xFFF)
    assert bm.warp_coordinate(0x0000, breakpoints, words) == 0
    assert bm.warp_coordinate(0xFFFE, breakpoints, words) == 0x08FE
    assert bm.find_segment(0xFFFF, breakpoints) == 31


# setup

def test_area_sign_and_cull_bits():
    clockwise = [(0, 0), (1000, 0), (0, 1000)]
    counter = [(0, 0), (0, 1000), (1000, 0)]
    assert bm.Setup(clockwise, 0, 32, 32).area == 1000 * 1000
    assert bm.Setup(counter, 0, 32, 32).area == -1000 * 1000
    expected = {0: (None, None), 1: (None, "negative"), 2: ("positive", None), 3: ("positive", "negative")}
    for control, (positive, negative) in expected.items():
        assert bm.Setup(clockwise, control, 32, 32).cull == positive
        assert bm.Setup(counter, control, 32, 32).cull == negative
    assert bm.Setup([(5, 5), (900, 900), (5, 5)], 0, 32, 32).cull == "zero area"
    assert bm.Setup([(0, 0), (100, 100), (200, 200)], 0, 32, 32).cull == "zero area"


def test_negative_area_covers_the_same_bins():
    clockwise = [(100, 200), (1900, 700), (600, 1500)]
    counter = [clockwise[0], clockwise[2], clockwise[1]]
    assert bm.coverage(bm.Setup(clockwise, 0, 32, 32)) == bm.coverage(bm.Setup(counter, 0, 32, 32))


def test_outside_and_clamped_box():
    assert bm.Setup([(4096, 0), (5000, 0), (4500, 800)], 0, 8, 8).cull == "outside"
    assert bm.Setup([(0, 4096), (500, 4096), (200, 5000)], 0, 8, 8).cull == "outside"
    setup = bm.Setup([(4000, 4000), (0xFFFF, 4000), (4000, 0xFFFF)], 0, 8, 8)
    assert setup.box == (7, 7, 7, 7)
    assert bm.coverage(setup) == [(7, 7)]


# coverage

def test_corner_touch_counts_as_hit():
    for points in ([(1024, 1024), (600, 900), (900, 600)], [(1024, 1024), (900, 600), (600, 900)]):
        assert bm.coverage(bm.Setup(points, 0, 32, 32)) == [(1, 1), (1, 2), (2, 1), (2, 2)]
    hits = bm.coverage(bm.Setup([(1023, 1023), (600, 900), (900, 600)], 0, 32, 32))
    assert hits == [(1, 1)]
    hits = bm.coverage(bm.Setup([(0, 0), (2048, 0), (0, 2048)], 0, 32, 32))
    assert (0, 4) in hits and (4, 0) in hits and (2, 2) in hits and (2, 3) not in hits


def test_edge_touch_counts_as_hit():
    hits = bm.coverage(bm.Setup([(1100, 1100), (1536, 1000), (1536, 1400)], 0, 32, 32))
    assert (2, 3) in hits and (1, 3) in hits
    hits = bm.coverage(bm.Setup([(1100, 1100), (1535, 1000), (1535, 1400)], 0, 32, 32))
    assert all(col < 3 for _, col in hits)


def test_low_side_contact_stays_outside_the_box():
    hits = bm.coverage(bm.Setup([(512, 100), (900, 100), (700, 400)], 0, 32, 32))
    assert hits == [(0, 1)]


def clip(polygon, inside_test, cross):
    result = []
    for index, current in enumerate(polygon):
        previous = polygon[index - 1]
        if inside_test(current):
            if not inside_test(previous):
                result.append(cross(previous, current))
            result.append(current)
        elif inside_test(previous):
            result.append(cross(previous, current))
    return result


def meets_square(points, col, row):
    polygon = [(Fraction(x), Fraction(y)) for x, y in points]
    low_x, low_y = 512 * col, 512 * row
    high_x, high_y = low_x + 512, low_y + 512
    for axis, limit, keep_above in ((0, low_x, True), (0, high_x, False), (1, low_y, True), (1, high_y, False)):
        if not polygon:
            return False

        def inside_test(point, axis=axis, limit=limit, keep_above=keep_above):
            return point[axis] >= limit if keep_above else point[axis] <= limit

        def cross(start, end, axis=axis, limit=limit):
            share = (limit - start[axis]) / (end[axis] - start[axis])
            return tuple(start[i] + share * (end[i] - start[i]) for i in range(2))

        polygon = clip(polygon, inside_test, cross)
    return bool(polygon)


def test_coverage_is_exact_inside_the_box():
    rng = random.Random(5)
    for _ in range(300):
        radius = rng.choice((100, 600, 2000))
        cx, cy = rng.randrange(radius, 8192), rng.randrange(radius, 8192)
        points = [(cx + rng.randint(-radius, radius), cy + rng.randint(-radius, radius)) for _ in range(3)]
        setup = bm.Setup(points, 0, 32, 32)
        if setup.cull:
            continue
        col0, col1, row0, row1 = setup.box
        exact = [(row, col) for row in range(row0, row1 + 1) for col in range(col0, col1 + 1)
                 if meets_square(points, col, row)]
        assert bm.coverage(setup) == exact, points


# vertices

def test_third_vertex_gives_primitive_and_eye():
    block = identity_block()
    block.vertex(bm.vertex_word(100, 100, 0x111111, 1, 0x7F))
    block.vertex(bm.vertex_word(400, 100, 0x222222, 1, 0x7F))
    block.vertex(bm.vertex_word(100, 400, 0x333333, 0))
    block.write(bm.COMMAND, 2)
    assert block.lists() == {bm.bin_key(0, 0, 0): [0x333333]}


def test_each_vertex_warps_with_its_own_eye():
    block = identity_block()
    block.write(bm.TABLES + 4 * bm.word_index(0, 1, 0), 0x800 << 16 | 0x0600)
    record = send(block, [(100, 100), (400, 100), (100, 400)], 7, eye=0, eyes=(1, None))
    assert record["points"] == [(0x664, 100), (400, 100), (100, 400)]
    assert record["hits"] == [(0, 0), (0, 1), (0, 2), (0, 3)]


# lists

def test_start_slot():
    assert bm.start_slot(0, 0) == 0
    assert bm.start_slot(0, 5) == 5
    assert bm.start_slot(1, 0) == 8
    assert bm.start_slot(7, 6) == 62
    assert bm.start_slot(7, 7) == 0
    assert bm.start_slot(31, 31) == 27

    block = identity_block()
    block.write(bm.HEAD_BASE, 0x1000)
    send(block, inside(3, 2), 9)
    key = bm.bin_key(0, 2, 3)
    assert block.memory[(("head", 0x1000 + key), 19)][1:] == (bm.KIND_PRIMITIVE, 9)


def test_head_chunk_wraps():
    assert bm.head_chunk(0xFFFC00, bm.bin_key(1, 0, 0)) == 0
    assert bm.head_chunk(0xFFFC00, bm.bin_key(0, 31, 31)) == 0xFFFFFF


def test_crossing_at_slot_63_writes_a_link():
    block = identity_block()
    send(block, inside(6, 7), 0xA)
    assert block.entries == 1 and block.links == 0
    send(block, inside(6, 7), 0xB)
    assert block.entries == 3 and block.links == 1
    head = ("head", bm.head_chunk(0, bm.bin_key(0, 7, 6)))
    assert block.memory[(head, 62)][1:] == (bm.KIND_PRIMITIVE, 0xA)
    assert block.memory[(head, 63)][1:] == (bm.KIND_LINK, ("free", 0))
    assert block.memory[(("free", 0), 0)][1:] == (bm.KIND_PRIMITIVE, 0xB)
    assert block.tails[bm.bin_key(0, 7, 6)] == (("free", 0), 1)
    block.write(bm.COMMAND, 2)
    assert block.lists()[bm.bin_key(0, 7, 6)] == [0xA, 0xB]


def test_flush_entries_and_end_in_the_link_slot():
    block = identity_block(columns=7, rows=8)
    block.write(bm.COMMAND, 2)
    assert block.read(bm.ENTRIES) == (bm.OKAY, 2 * 7 * 8)
    assert block.lists() == {}

    # fill 63 takes the end entry in slot 63, which the next append turns into a link
    send(block, inside(6, 7), 0xA)
    block.write(bm.COMMAND, 2)
    head = ("head", bm.head_chunk(0, bm.bin_key(0, 7, 6)))
    assert block.memory[(head, 63)][1] == bm.KIND_END
    assert block.read(bm.ENTRIES) == (bm.OKAY, 2 * 2 * 7 * 8 + 1)
    send(block, inside(6, 7), 0xB)
    block.write(bm.COMMAND, 2)
    assert block.lists() == {bm.bin_key(0, 7, 6): [0xA, 0xB]}
    assert block.read(bm.ENTRIES) == (bm.OKAY, 3 * 2 * 7 * 8 + 3)
    assert block.read(bm.LINKS) == (bm.OKAY, 1)


def test_clear_and_flush_in_one_command():
    block = identity_block(columns=4, rows=4)
    send(block, inside(1, 1), 3)
    block.write(bm.COMMAND, 3)
    assert [block.read(address)[1] for address in (bm.TRIANGLES, bm.ENTRIES, bm.STALL_CYCLES)] == [0, 32, 0]
    assert block.lists() == {}


# registers

def test_register_responses():
    block = identity_block()
    assert block.write(bm.GRID, 0x2100) == bm.SLVERR
    assert block.write(bm.GRID, 0x0021) == bm.SLVERR
    assert block.write(bm.GRID, 0x0000, strobe=0x1) == bm.SLVERR
    assert block.write(bm.GRID, 0x1000, strobe=0x2) == bm.OKAY
    assert block.read(bm.GRID) == (bm.OKAY, 0x1008)
    assert block.write(bm.CONTROL, 0x0302, strobe=0x2) == bm.OKAY
    assert block.read(bm.CONTROL) == (bm.OKAY, 0)
    assert block.write(bm.TRIANGLES, 5) == bm.OKAY
    assert block.read(bm.TRIANGLES) == (bm.OKAY, 0)
    assert block.write(0x014, 1) == bm.SLVERR
    assert block.read(0x600) == (bm.SLVERR, 0)
    assert block.read(bm.COMMAND) == (bm.OKAY, 0)

    table = bm.TABLES + 4 * bm.word_index(1, 1, 0)
    assert block.write(table, 0x0123_4567, strobe=0x7) == bm.SLVERR
    assert block.read(table) == (bm.OKAY, 0x800 << 16)
    assert block.write(table, 0xF123_4567) == bm.OKAY
    assert block.read(table) == (bm.OKAY, 0x0123_4567)

    breakpoint = bm.BREAKPOINTS + 4 * bm.word_index(1, 1, 3)
    assert block.write(breakpoint, 0xAB12, strobe=0x1) == bm.OKAY
    assert block.read(breakpoint) == (bm.OKAY, 0xFF12)


def test_head_base_write_clears():
    block = identity_block()
    send(block, inside(1, 1), 3)
    block.write(bm.HEAD_BASE, 0x00ABCDEF)
    assert block.read(bm.HEAD_BASE) == (bm.OKAY, 0xABCDEF)
    assert [block.read(address)[1] for address in bm.COUNTERS] == [0, 0, 0, 0, 0]
    assert block.tails[bm.bin_key(0, 1, 1)] == (("head", 0xABCDEF + 33), 9)


# cases

def test_cases_match_the_model():
    folders = sorted(path for path in CASES.iterdir() if path.is_dir()) if CASES.is_dir() else []
    assert {folder.name for folder in folders} == set(make_cases.CASES)
    for folder in folders:
        assert bm.check_case(folder) == [], folder.name


def test_generator_is_deterministic():
    with tempfile.TemporaryDirectory() as scratch:
        for name in ("small", "boundary"):
            make, seed = make_cases.CASES[name]
            case = make_cases.Case(name, seed)
            make(case)
            case.save(pathlib.Path(scratch))
            for file in ("script.hex", "lists.hex", "count.hex", "warp.hex"):
                assert filecmp.cmp(pathlib.Path(scratch) / name / file, CASES / name / file, shallow=False)


if __name__ == "__main__":
    passed = failed = 0
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except Exception as error:
                failed += 1
                print(f"FAILED {name}: {error!r}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
