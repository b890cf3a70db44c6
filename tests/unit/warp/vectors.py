#!/usr/bin/env python3
import random
import sys


def warp(breakpoints, table, eye, coord):
    segment = 0
    for index in range(32):
        if breakpoints[eye][index] <= coord:
            segment = index
    difference = coord - breakpoints[eye][segment]
    word = table[eye * 32 + segment]
    slope = word >> 16
    base = word & 0xFFFF
    product = slope * difference
    step = (product + 1024) // 2048
    return min(max(base + step, 0), 0xFFFF), segment, difference, slope, product, base + step


def unsorted(breakpoints, eye, coord, segment):
    return any(breakpoints[eye][segment] < breakpoints[eye][j] <= coord for j in range(segment))


# cases that the directed vertices must cover, over (segment, difference, slope, product, sum)
PROPERTIES = {
    "below every breakpoint": lambda s, d, m, p, v: s == 0 and d < 0,
    "saturate to 0": lambda s, d, m, p, v: v < 0,
    "saturate to 0xFFFF": lambda s, d, m, p, v: v > 0xFFFF,
    "positive tie": lambda s, d, m, p, v: p > 0 and p % 2048 == 1024 and 0 <= v <= 0xFFFF,
    "negative tie": lambda s, d, m, p, v: p < 0 and p % 2048 == 1024 and 0 <= v <= 0xFFFF,
    "positive, just below a tie": lambda s, d, m, p, v: p > 0 and p % 2048 == 1023 and 0 <= v <= 0xFFFF,
    "negative, just below a tie": lambda s, d, m, p, v: p < 0 and p % 2048 == 1023 and 0 <= v <= 0xFFFF,
    "slope 0": lambda s, d, m, p, v: m == 0 and d != 0,
    "slope 0xFFF": lambda s, d, m, p, v: m == 0xFFF and d != 0,
    "on a breakpoint": lambda s, d, m, p, v: d == 0 and s > 0,
}


# commands: W table address data strobe, R table address expected,
# V eye coordinate expected, I idle cycles, E end; numbers in hex
def configure(lines, breakpoints, table):
    for address in range(64):
        lines.append(f"W 0 {address:02x} {breakpoints[address // 32][address % 32]:07x} 3")
        lines.append(f"W 1 {address:02x} {table[address]:07x} f")


def directed(breakpoints, table, rng, covered):
    found = {name: [] for name in PROPERTIES}
    found["unsorted order"] = []
    for eye in (0, 1):
        for coord in range(0x10000):
            result = warp(breakpoints, table, eye, coord)
            for name, test in PROPERTIES.items():
                if test(*result[1:]):
                    found[name].append((eye, coord))
            if unsorted(breakpoints, eye, coord, result[1]):
                found["unsorted order"].append((eye, coord))
    vertices = []
    for name, hits in found.items():
        if hits:
            covered.add(name)
        eyes = {eye for eye, _ in hits}
        for eye in sorted(eyes):
            of_eye = [hit for hit in hits if hit[0] == eye]
            vertices += rng.sample(of_eye, min(3, len(of_eye)))
    return vertices


def stream(lines, breakpoints, table, vertices, rng):
    for eye, coord in vertices:
        if rng.random() < 0.1:
            lines.append(f"I {rng.randint(1, 4):x}")
        lines.append(f"V {eye} {coord:04x} {warp(breakpoints, table, eye, coord)[0]:04x}")


def main():
    rng = random.Random(7)
    lines = []

    # unsorted breakpoints with one repeated value, and table words for the
    # directed cases in segments that every such order reaches
    breakpoints = [rng.sample(range(0x0100, 0xFF00), 32) for _ in range(2)]
    breakpoints[0][0] = 0x0080
    breakpoints[0][20] = breakpoints[0][9]
    table = [(rng.randrange(0x1000) << 16) | rng.randrange(0x10000) for _ in range(64)]
    table[0] = (0x400 << 16) | 0x0100
    table[31] = (0xFFF << 16) | 0xFF00
    table[32] = (0xFFF << 16) | 0x0010
    table[63] = (0x000 << 16) | 0x1234
    configure(lines, breakpoints, table)
    for address in rng.sample(range(64), 8):
        lines.append(f"R 0 {address:02x} {breakpoints[address // 32][address % 32]:07x}")
        lines.append(f"R 1 {address:02x} {table[address]:07x}")

    covered = set()
    vertices = directed(breakpoints, table, rng, covered)
    vertices += [(index % 2, rng.randrange(0x10000)) for index in range(64)]
    vertices += [(rng.randrange(2), rng.randrange(0x10000)) for _ in range(400)]
    vertices += [(0, 0x0000), (1, 0x0000), (0, 0xFFFF), (1, 0xFFFF)]
    stream(lines, breakpoints, table, vertices, rng)

    # byte writes of breakpoints, then sorted breakpoints and a new table
    for address, strobe in ((5, 1), (6, 2), (7, 0), (40, 1), (41, 2)):
        value = rng.randrange(0x10000)
        eye, index = divmod(address, 32)
        mask = (0x00FF if strobe & 1 else 0) | (0xFF00 if strobe & 2 else 0)
        breakpoints[eye][index] = (breakpoints[eye][index] & ~mask) | (value & mask)
        lines.append(f"W 0 {address:02x} {value:07x} {strobe:x}")
        lines.append(f"R 0 {address:02x} {breakpoints[eye][index]:07x}")
    breakpoints = [sorted(rng.sample(range(0x0000, 0x10000), 32)) for _ in range(2)]
    breakpoints[1][0] = 0
    table = [(rng.randrange(0x1000) << 16) | rng.randrange(0x10000) for _ in range(64)]
    configure(lines, breakpoints, table)
    vertices = [(rng.randrange(2), rng.randrange(0x10000)) for _ in range(400)]
    vertices += [(eye, breakpoints[eye][index]) for eye in (0, 1) for index in range(32)]
    stream(lines, breakpoints, table, vertices, rng)

    # widest differences, every breakpoint of eye 0 at 0 and of eye 1 at 0xFFFF
    breakpoints = [[0x0000] * 32, [0xFFFF] * 32]
    table[31] = (0xFFF << 16) | 0xFF00
    table[32] = (0xFFF << 16) | 0xFFFF
    table[63] = (0xFFF << 16) | 0x0000
    configure(lines, breakpoints, table)
    vertices = directed(breakpoints, table, rng, covered)
    vertices += [(0, 0xFFFF), (0, 0x8000), (0, 0x0000), (1, 0x0000), (1, 0x7FFF), (1, 0xFFFF)]
    if warp(breakpoints, table, 0, 0xFFFF)[5] < 0x20000:
        sys.exit("no sum above 0x1FFFF")
    stream(lines, breakpoints, table, vertices, rng)

    missing = set(PROPERTIES) - covered
    missing |= {"unsorted order"} - covered
    if missing:
        sys.exit(f"no vertex shows: {', '.join(sorted(missing))}")

    with open(sys.argv[1], "w") as file:
        file.write("\n".join(lines) + "\nE\n")


if __name__ == "__main__":
    main()
