#!/usr/bin/env python3

import argparse
import random
import sys
from pathlib import Path

CTU_COLUMNS = (0, 1, 2)
CTU_ROWS = 2
PLANES = ("cb", "cr", "t")


def partition(rng, x, y, width, height, units):
    choices = ["leaf"]
    if width >= 8 and height >= 8:
        choices += ["quad", "quad"]
    if height >= 8:
        choices.append("horizontal")
    if width >= 8:
        choices.append("vertical")
    if height >= 16 and width >= 8:
        choices.append("horizontal_three")
    if width >= 16 and height >= 8:
        choices.append("vertical_three")
    if width == 32 and height == 32 and rng.random() < 0.8:
        choices.remove("leaf")
    choice = rng.choice(choices)
    if choice == "leaf":
        units.append((x, y, width, height))
    elif choice == "quad":
        half_w, half_h = width // 2, height // 2
        for dy in (0, half_h):
            for dx in (0, half_w):
                partition(rng, x + dx, y + dy, half_w, half_h, units)
    elif choice == "horizontal_three":
        quarter = height // 4
        partition(rng, x, y, width, quarter, units)
        partition(rng, x, y + quarter, width // 2, 2 * quarter, units)
        partition(rng, x + width // 2, y + quarter, width // 2, 2 * quarter, units)
        partition(rng, x, y + 3 * quarter, width, quarter, units)
    elif choice == "vertical_three":
        quarter = width // 4
        partition(rng, x, y, quarter, height, units)
        partition(rng, x + quarter, y, 2 * quarter, height // 2, units)
        partition(rng, x + quarter, y + height // 2, 2 * quarter, height // 2, units)
        partition(rng, x + 3 * quarter, y, quarter, height, units)
    elif choice == "horizontal":
        partition(rng, x, y, width, height // 2, units)
        partition(rng, x, y + height // 2, width, height // 2, units)
    else:
        partition(rng, x, y, width // 2, height, units)
        partition(rng, x + width // 2, y, width // 2, height, units)


def log2(value):
    return value.bit_length() - 1


class Picture:
    def __init__(self, rng):
        width = 64 * (max(CTU_COLUMNS) + 1)
        height = 64 * CTU_ROWS
        self.width = width
        self.height = height
        self.sample = {plane: [[rng.randrange(1024) for _ in range(width)] for _ in range(height)]
                       for plane in PLANES}
        self.done = [[False] * width for _ in range(height)]

    def reconstructed(self, x, y):
        return 0 <= x < self.width and 0 <= y < self.height and self.done[y][x]

    def entry(self, x, y):
        return tuple(self.sample[plane][y][x] for plane in PLANES)


# entries R[-64..64] as (cb, cr, t), by the rules of the function text, from a
# picture of every reconstructed sample
def rings(picture, ctu_x0, ctu_y0, x0, y0, width, height, flags):
    avail_left, avail_above, avail_above_right, avail_below_left = flags
    px = ctu_x0 + x0
    py = ctu_y0 + y0
    ring = {}
    if avail_above:
        for k in range(1, width + 1):
            ring[k] = picture.entry(px + k - 1, py - 1)
        for k in range(width + 1, 2 * width + 1):
            inside = x0 + k - 1 < 64
            ring[k] = picture.entry(px + k - 1, py - 1) if avail_above_right and inside else ring[width]
    if avail_left:
        for k in range(1, height + 1):
            ring[-k] = picture.entry(px - 1, py + k - 1)
        for k in range(height + 1, 2 * height + 1):
            inside = y0 + k - 1 < 64
            ring[-k] = picture.entry(px - 1, py + k - 1) if avail_below_left and inside else ring[-height]
    if avail_above and not avail_left:
        for k in range(1, 65):
            ring[-k] = ring[1]
    if avail_left and not avail_above:
        for k in range(1, 65):
            ring[k] = ring[-1]
    if not avail_left and not avail_above:
        for k in range(1, 65):
            ring[k] = (512, 512, 512)
            ring[-k] = (512, 512, 512)
    ring[0] = tuple((a + b + 1) >> 1 for a, b in zip(ring[1], ring[-1]))
    for k in range(2 * width + 1, 65):
        ring[k] = ring[2 * width]
    for k in range(2 * height + 1, 65):
        ring[-k] = ring[-2 * height]
    return ring


def window_order(width, height):
    for block_y in range(0, height, 4):
        for block_x in range(0, width, 4):
            for dx, dy in ((0, 0), (2, 0), (0, 2), (2, 2)):
                yield block_x + dx, block_y + dy


# units come from random quad, binary and three-part splits of each quadrant,
# in coding order; each availability flag is also cleared at random
def build(seed):
    rng = random.Random(seed)
    picture = Picture(rng)
    words = []
    expected = []
    units = 0
    for ctu_row in range(CTU_ROWS):
        for ctu_x in CTU_COLUMNS:
            ctu_x0 = 64 * ctu_x
            ctu_y0 = 64 * ctu_row
            first = True
            for quadrant in range(4):
                qx = 32 * (quadrant & 1)
                qy = 32 * (quadrant >> 1)
                leaves = []
                # below the first row, a CTU that follows another in its row opens
                # with a 32-wide unit with every neighbour, whose above-right range
                # reaches the columns that the unit before it still has to write
                # when it is gathered ahead
                wide_first = quadrant == 0 and ctu_row > 0 and ctu_x > 0
                if wide_first:
                    leaves.append((qx, qy, 32, 16))
                    partition(rng, qx, qy + 16, 32, 16, leaves)
                else:
                    partition(rng, qx, qy, 32, 32, leaves)
                for index, (x0, y0, width, height) in enumerate(leaves):
                    px = ctu_x0 + x0
                    py = ctu_y0 + y0
                    left = picture.reconstructed(px - 1, py)
                    above = picture.reconstructed(px, py - 1)
                    above_right = all(picture.reconstructed(px + width + i, py - 1)
                                      for i in range(width) if x0 + width + i < 64)
                    above_right = above_right and x0 + width < 64
                    below_left = all(picture.reconstructed(px - 1, py + height + i)
                                     for i in range(height) if y0 + height + i < 64)
                    below_left = below_left and y0 + height < 64
                    flags = [left, above, above_right, below_left]
                    for i in range(4):
                        if rng.random() < 0.2 and not (wide_first and index == 0):
                            flags[i] = False
                    desc = (log2(width // 4) | (log2(height // 4) << 2) | (((x0 % 32) // 4) << 4)
                            | (((y0 % 32) // 4) << 7) | (quadrant << 10) | (ctu_x << 12)
                            | (rng.randrange(35) << 17) | (flags[0] << 23) | (flags[1] << 24)
                            | (flags[2] << 25) | (flags[3] << 26)
                            | ((index == len(leaves) - 1) << 27) | (first << 28))
                    first = False
                    second = rng.random() < 0.4
                    expected.append(rings(picture, ctu_x0, ctu_y0, x0, y0, width, height, flags))
                    words.append((second << 32) | desc)
                    template = [[rng.randrange(1024) for _ in range(width)] for _ in range(height)]
                    for x, y in window_order(width, height):
                        points = [(x, y), (x + 1, y), (x, y + 1), (x + 1, y + 1)]
                        words.append(sum(template[v][u] << (10 * i) for i, (u, v) in enumerate(points)))
                    candidates = []
                    for _ in range(2):
                        planes = [[[rng.randrange(1024) for _ in range(width)] for _ in range(height)]
                                  for _ in range(2)]
                        candidates.append(planes)
                        for plane in planes:
                            for y in range(height):
                                for x in range(0, width, 4):
                                    words.append(sum(plane[y][x + i] << (10 * i) for i in range(4)))
                    winner = candidates[1 if second else 0]
                    for y in range(height):
                        for x in range(width):
                            picture.sample["cb"][py + y][px + x] = winner[0][y][x]
                            picture.sample["cr"][py + y][px + x] = winner[1][y][x]
                            picture.sample["t"][py + y][px + x] = template[y][x]
                            picture.done[py + y][px + x] = True
                    units += 1
    return units, words, expected


# sides of a look-ahead ring that the unit in transform leaves unchanged, by
# cmd_ctrl's rule: the unit writes the top store at its columns and the left
# store at its rows, and the queued unit reads 2W columns and 2H rows, in
# groups of four; an absent side copies the other side's first entry
def unchanged_sides(unit, queued):
    def place(desc):
        column = (desc >> 10 & 1) << 3 | desc >> 4 & 7
        row = (desc >> 11 & 1) << 3 | desc >> 7 & 7
        return column, row, 1 << (desc & 3), 1 << (desc >> 2 & 3)
    unit_column, unit_row, unit_width, unit_height = place(unit)
    column, row, width, height = place(queued)
    avail_left = queued >> 23 & 1
    avail_above = queued >> 24 & 1
    columns = column < unit_column + unit_width and unit_column < column + 2 * width
    rows = row < unit_row + unit_height and unit_row < row + 2 * height
    first_column = unit_column <= column < unit_column + unit_width
    first_row = unit_row <= row < unit_row + unit_height
    above = columns if avail_above else avail_left and first_row
    left = rows if avail_left else avail_above and first_column
    return not above, not left


# whether a unit reads or writes the top store at the columns of the unit
# before it: its own columns, and with avail_above its above range, W or,
# with avail_above_right, up to 2W within the CTU, in groups of four
def reaches_columns(unit, queued):
    unit_column = (unit >> 10 & 1) << 3 | unit >> 4 & 7
    unit_width = 1 << (unit & 3)
    column = (queued >> 10 & 1) << 3 | queued >> 4 & 7
    width = 1 << (queued & 3)
    reach = width
    if queued >> 24 & 1 and queued >> 25 & 1:
        reach = min(2 * width, 16 - column)
    return column < unit_column + unit_width and unit_column < column + reach


# a ring build alone takes at most this many cycles from gather_start to gather_done
BUILD_CYCLES = 5


def ring_vectors(ring):
    vectors = []
    for plane in range(3):
        value = 0
        for k in range(-64, 65):
            value |= ring[k][plane] << (10 * (k + 64))
        vectors.append(value)
    return vectors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("generate", "check"))
    parser.add_argument("--directory", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    units, words, expected = build(arguments.seed)
    if arguments.action == "generate":
        with open(arguments.directory / "commands.hex", "w") as handle:
            for word in words:
                handle.write(f"{word:010x}\n")
        with open(arguments.directory / "units.txt", "w") as handle:
            handle.write(f"{units}\n{len(words)}\n")
        print(f"neighbor_check: {units} units, {len(words)} command words")
        return 0

    errors = []
    gathers = []
    aheads = []
    edges = []
    for line in open(arguments.directory / "rings.log"):
        fields = line.split()
        if fields[0] == "G":
            gathers.append((int(fields[1], 16), int(fields[2]), [int(f, 16) for f in fields[3:6]]))
        elif fields[0] == "A":
            aheads.append((len(gathers), int(fields[1], 16), int(fields[2]), [int(f, 16) for f in fields[3:6]]))
        elif fields[0] == "E":
            edges.append((int(fields[1], 16), int(fields[2])))
    if len(gathers) != units:
        errors.append(f"{len(gathers)} gathers logged, {units} expected")
    latency = {}
    for number, ((desc, cycles, vectors), ring) in enumerate(zip(gathers, expected)):
        size = (4 << (desc & 3), 4 << ((desc >> 2) & 3), bool(desc >> 28 & 1))
        latency.setdefault(size, set()).add(cycles)
        for plane, (got, wanted) in enumerate(zip(vectors, ring_vectors(ring))):
            if got != wanted:
                for k in range(-64, 65):
                    a = got >> (10 * (k + 64)) & 1023
                    b = wanted >> (10 * (k + 64)) & 1023
                    if a != b:
                        errors.append(f"unit {number} desc {desc:08x} {PLANES[plane]} R[{k}] is {a}, expected {b}")
                        break
    ahead_latency = {}
    sides_checked = 0
    for number, desc, cycles, vectors in aheads:
        if number >= len(gathers) or number >= len(expected):
            errors.append(f"look-ahead of unit {number} has no unit")
            continue
        size = (4 << (desc & 3), 4 << ((desc >> 2) & 3), bool(desc >> 28 & 1))
        ahead_latency.setdefault(size, set()).add(cycles)
        above, left = unchanged_sides(gathers[number - 1][0], desc)
        indices = [k for k in range(-64, 65)
                   if k > 0 and above or k < 0 and left or k == 0 and above and left]
        sides_checked += above + left
        for plane, (got, wanted) in enumerate(zip(vectors, ring_vectors(expected[number]))):
            for k in indices:
                a = got >> (10 * (k + 64)) & 1023
                b = wanted >> (10 * (k + 64)) & 1023
                if a != b:
                    errors.append(f"look-ahead of unit {number} desc {desc:08x} {PLANES[plane]} R[{k}] is {a}, "
                                  f"expected {b}")
                    break
    # a first unit of a CTU gathered ahead leaves the groups of the unit
    # before it to the next gather unless it reaches them, so its own gather
    # only builds the rings
    switched = {number for number, desc, _, _ in aheads if desc >> 28 & 1}
    left_to_next = 0
    written_back = 0
    for number in sorted(switched):
        if number >= len(gathers):
            continue
        desc, cycles, _ = gathers[number]
        if reaches_columns(gathers[number - 1][0], desc):
            written_back += 1
        else:
            left_to_next += 1
            if cycles > BUILD_CYCLES:
                errors.append(f"unit {number} desc {desc:08x}: its own gather after a look-ahead CTU switch takes "
                              f"{cycles} cycles, more than a ring build ({BUILD_CYCLES})")
    combinations = set()
    beyond = 0
    for desc, _, _ in gathers:
        flags = tuple(desc >> bit & 1 for bit in (23, 24, 25, 26))
        combinations.add(flags)
        x0 = 32 * (desc >> 10 & 1) + 4 * (desc >> 4 & 7)
        y0 = 32 * (desc >> 11 & 1) + 4 * (desc >> 7 & 7)
        width = 4 << (desc & 3)
        height = 4 << (desc >> 2 & 3)
        if (flags[1] and flags[2] and x0 + 2 * width > 64) or (flags[0] and flags[3] and y0 + 2 * height > 64):
            beyond += 1
    edge_latency = {}
    for desc, cycles in edges:
        key = (4 << (desc & 3), 4 << ((desc >> 2) & 3), bool(desc >> 32 & 1))
        edge_latency.setdefault(key, set()).add(cycles)
    for error in errors[:12]:
        print("error:", error)
    switches = sum(1 for _, desc, _, _ in aheads if desc >> 28 & 1)
    print(f"neighbor_check: {len(aheads)} look-ahead gathers ({switches} at a CTU start, "
          f"{sides_checked} unchanged sides checked); at the unit's own gather after a CTU start, "
          f"{written_back} wrote the groups of the unit before back, {left_to_next} left them to the next gather")
    print(f"neighbor_check: {len(gathers)} rings checked, {len(errors)} errors, "
          f"{len(combinations)} of 16 availability combinations, {beyond} extended ranges cut at the CTU edge")
    for (width, height, first), cycles in sorted(latency.items()):
        kind = "CTU start" if first else "in CTU"
        print(f"  gather {width}x{height} {kind}: {min(cycles)} to {max(cycles)} cycles")
    for (width, height, first), cycles in sorted(ahead_latency.items()):
        kind = "CTU start" if first else "in CTU"
        print(f"  look-ahead gather {width}x{height} {kind}: {min(cycles)} to {max(cycles)} cycles")
    for (width, height, second), cycles in sorted(edge_latency.items()):
        print(f"  edge update {width}x{height} candidate {2 if second else 1}: {min(cycles)} to {max(cycles)} cycles")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
