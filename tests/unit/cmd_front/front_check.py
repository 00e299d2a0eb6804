#!/usr/bin/env python3

import argparse
import random
import sys
from pathlib import Path

QUADRANTS = 6
PASSES = 128


def make_quadrants(rng):
    quadrants = []
    for _ in range(QUADRANTS):
        luma = [[rng.randrange(1024) for _ in range(64)] for _ in range(64)]
        cb = [[rng.randrange(1024) for _ in range(32)] for _ in range(32)]
        cr = [[rng.randrange(1024) for _ in range(32)] for _ in range(32)]
        quadrants.append((luma, cb, cr))
    return quadrants


def make_passes(rng):
    passes = []
    per_quadrant = PASSES // QUADRANTS
    for quadrant in range(QUADRANTS):
        units = [(3, 3, 0, 0), (0, 0, 7, 7), (0, 3, 7, 0), (3, 0, 0, 7)]
        while len(units) < per_quadrant:
            log2w = rng.randrange(4)
            log2h = rng.randrange(4)
            xq = rng.randrange((32 - (4 << log2w)) // 4 + 1)
            yq = rng.randrange((32 - (4 << log2h)) // 4 + 1)
            units.append((log2w, log2h, xq, yq))
        rng.shuffle(units)
        for index, (log2w, log2h, xq, yq) in enumerate(units):
            desc = log2w | (log2h << 2) | (xq << 4) | (yq << 7) | (rng.randrange(4) << 10)
            desc |= rng.randrange(1 << 19) << 12 & 0xFFFFF000
            last = index == len(units) - 1
            passes.append((quadrant, last, desc))
    return passes


def luma_beat(luma, beat):
    row = beat // 16
    column = beat % 16
    positions = [(4 * column, 2 * row), (4 * column + 1, 2 * row),
                 (4 * column, 2 * row + 1), (4 * column + 1, 2 * row + 1),
                 (4 * column + 2, 2 * row), (4 * column + 3, 2 * row),
                 (4 * column + 2, 2 * row + 1), (4 * column + 3, 2 * row + 1)]
    value = 0
    for index, (i, j) in enumerate(positions):
        value |= luma[j][i] << (10 * index)
    return value


def orig_beat(cb, cr, beat):
    row = beat // 8
    column = 4 * (beat % 8)
    value = 0
    for i in range(4):
        value |= cb[row][column + i] << (10 * i)
        value |= cr[row][column + i] << (40 + 10 * i)
    return value


# D(P)(x, y) of the function text, with P(-1, j) = P(0, j)
def downsample(sample, x, y):
    def p(i, j):
        return sample(max(i, 0), j)
    return (2 * p(2 * x, 2 * y) + 2 * p(2 * x, 2 * y + 1)
            + p(2 * x - 1, 2 * y) + p(2 * x + 1, 2 * y)
            + p(2 * x - 1, 2 * y + 1) + p(2 * x + 1, 2 * y + 1) + 4) >> 3


def expected_windows(quadrant, desc):
    luma, cb, cr = quadrant
    log2w = desc & 3
    log2h = (desc >> 2) & 3
    x0 = 4 * ((desc >> 4) & 7)
    y0 = 4 * ((desc >> 7) & 7)
    width = 4 << log2w
    height = 4 << log2h

    def sample(i, j):
        return luma[2 * y0 + j][2 * x0 + i]

    windows = []
    for block_y in range(0, height, 4):
        for block_x in range(0, width, 4):
            for dx, dy in ((0, 0), (2, 0), (0, 2), (2, 2)):
                x = block_x + dx
                y = block_y + dy
                points = [(x, y), (x + 1, y), (x, y + 1), (x + 1, y + 1)]
                bc_cb = sum(cb[y0 + v][x0 + u] << (10 * k) for k, (u, v) in enumerate(points))
                bc_cr = sum(cr[y0 + v][x0 + u] << (10 * k) for k, (u, v) in enumerate(points))
                bc_luma = 0
                for row in range(4):
                    for column in range(5):
                        i = max(2 * x - 1 + column, 0)
                        bc_luma |= sample(i, 2 * y + row) << (10 * (row * 5 + column))
                bc_ld = sum(downsample(sample, u, v) << (10 * k) for k, (u, v) in enumerate(points))
                windows.append((x, y, bc_cb, bc_cr, bc_luma, bc_ld))
    return windows


def generate(directory, seed):
    rng = random.Random(seed)
    quadrants = make_quadrants(rng)
    passes = make_passes(rng)
    with open(directory / "luma.hex", "w") as handle:
        for luma, _, _ in quadrants:
            for beat in range(512):
                handle.write(f"{luma_beat(luma, beat):020x}\n")
    with open(directory / "orig.hex", "w") as handle:
        for _, cb, cr in quadrants:
            for beat in range(256):
                handle.write(f"{orig_beat(cb, cr, beat):020x}\n")
    with open(directory / "passes.hex", "w") as handle:
        for _, last, desc in passes:
            handle.write(f"{(int(last) << 32) | desc:09x}\n")
    return quadrants, passes


def check(directory, seed):
    quadrants, passes = generate_quiet(seed)
    starts = []
    windows = []
    for line in open(directory / "broadcast.log"):
        fields = line.split()
        if fields[0] == "S":
            starts.append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
        else:
            windows.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5]),
                            int(fields[6], 16), int(fields[7], 16), int(fields[8], 16), int(fields[9], 16)))
    errors = []
    if len(starts) != len(passes):
        errors.append(f"{len(starts)} passes started, {len(passes)} expected")
    position = 0
    latency = None
    back_to_back = 0
    for index, ((cycle, set_index, desc), (quadrant, _, expected_desc)) in enumerate(zip(starts, passes)):
        if desc != expected_desc or set_index != quadrant % 2:
            errors.append(f"pass {index} started with {desc:08x} on set {set_index}")
            break
        expected = expected_windows(quadrants[quadrant], desc)
        got = windows[position:position + len(expected)]
        position += len(expected)
        if len(got) != len(expected):
            errors.append(f"pass {index} has {len(got)} windows, {len(expected)} expected")
            break
        if latency is None:
            latency = got[0][0] - cycle
        if got[0][0] - cycle != latency:
            errors.append(f"pass {index} starts {got[0][0] - cycle} cycles after pass_start, not {latency}")
        if index > 0 and cycle == starts[index - 1][0] + len(expected_windows(quadrants[passes[index - 1][0]], starts[index - 1][2])) :
            back_to_back += 1
        for number, (window, reference) in enumerate(zip(got, expected)):
            cycle_seen, x, y, first, last, cb, cr, luma, ld = window
            if cycle_seen != got[0][0] + number:
                errors.append(f"pass {index} window {number} is not in a consecutive cycle")
            if first != (number == 0) or last != (number == len(expected) - 1):
                errors.append(f"pass {index} window {number} has first {first} last {last}")
            names = ("x", "y", "cb", "cr", "luma", "ld")
            for name, value, wanted in zip(names, (x, y, cb, cr, luma, ld), reference):
                if value != wanted:
                    errors.append(f"pass {index} window {number} {name} is {value:x}, expected {wanted:x}")
        if len(errors) > 10:
            break
    if position != len(windows) and not errors:
        errors.append(f"{len(windows) - position} windows after the last pass")
    for error in errors[:10]:
        print("error:", error)
    print(f"front_check: {len(starts)} passes, {position} windows, latency {latency}, "
          f"{back_to_back} passes back to back")
    return 1 if errors else 0


def generate_quiet(seed):
    rng = random.Random(seed)
    return make_quadrants(rng), make_passes(rng)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("generate", "check"))
    parser.add_argument("--directory", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.action == "generate":
        _, passes = generate(arguments.directory, arguments.seed)
        print(len(passes))
        return 0
    return check(arguments.directory, arguments.seed)


if __name__ == "__main__":
    sys.exit(main())
