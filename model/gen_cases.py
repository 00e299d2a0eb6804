import argparse
import os
import random
import sys
from collections import Counter

import cmd_model as m

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")

CROSS = set(m.MODEL_CANDIDATES)
ANGULAR = [mode for mode in range(2, 35) if mode not in (10, 26)]
SHAPES = [(w, h) for w in (4, 8, 16, 32) for h in (4, 8, 16, 32)]
SHAPE_WORKLOADS = {(w, h): f"work{w}x{h}" for w, h in SHAPES if w != h or w == 4}
WORKLOADS = ("work8", "work16", "work32") + tuple(SHAPE_WORKLOADS.values())
QUARTERS = [(0, 0, 16, 16), (16, 0, 16, 16), (0, 16, 16, 16), (16, 16, 16, 16)]
EIGHTS = [(x + 8 * (i & 1), y + 8 * (i >> 1), 8, 8) for y in (0, 16) for x in (0, 16) for i in range(4)]

CASES = {
    # the workload cases are cut as SHAPE_QUADRANTS says
    "work8": dict(seed=1008, ctus=[(3, 0), (4, 0)], quadrant_count=1, partition="fixed", shape=(8, 8), size_class=1,
                  content=["texture", "gradient", "edges", "texture"],
                  goals=["any", "dm_angular", "second", "win:5", "any", "second_cc", "win:8",
                         "dm_angular", "win:3", "second", "any", "win:2"]),
    "work16": dict(seed=1016, ctus=[(9, 0), (10, 0)], quadrant_count=1, partition="fixed", shape=(16, 16), size_class=2,
                   content=["edges", "texture", "gradient", "texture"],
                   goals=["dm_angular", "second", "any", "win:7", "second_cc", "dm_angular",
                          "win:6", "second", "win:4", "any"]),
    "work32": dict(seed=1032, ctus=[(15, 0), (16, 0)], quadrant_count=3, partition="fixed", shape=(32, 32), size_class=3,
                   content=["texture", "edges", "gradient", "texture"],
                   goals=["dm_angular", "second", "win:5", "second_cc", "dm_angular", "win:9",
                          "second", "win:1"]),
    # random1 ends with a 32 x 32 unit at 1023 beside reconstructed zeros, so at QP 0 its DC levels reach
    # the quantizer's limit, its fixed splits give the 4 x 32 and 32 x 4 shapes, and its first unit, with
    # no neighbours, puts levels next to a level step in every beat lane
    "random1": dict(seed=2001, ctus=[(0, 0)], partition="random", size_class=0,
                    content=["texture", "gradient", "edges", "extreme", "noise", "texture"],
                    config=m.Config(0, 64, 1024, 0x55354431, 0x665),
                    goals=["win:%d" % c for c in range(11)]
                    + ["second", "dm_angular", "extreme", "second_cc", "any"],
                    quadrants={(0, 1): [(0, 0, 32, 4), (0, 4, 32, 4), (0, 8, 32, 8), (0, 16, 16, 16), (16, 16, 16, 16)],
                               (0, 2): [(0, 0, 4, 32), (4, 0, 4, 32), (8, 0, 8, 32), (16, 0, 16, 16), (16, 16, 16, 16)],
                               (0, 3): [(0, 0, 32, 32)]},
                    unit_goals={(0, 0, 0): "steps", (0, 32, 16): "flat:0", (0, 48, 16): "flat:0",
                                (0, 16, 32): "flat:0", (0, 16, 48): "flat:0", (0, 32, 32): "flat:1023"}),
    "random2": dict(seed=2002, ctus=[(28, 5), (29, 5)], quadrant_count=6, partition="random", size_class=0,
                    content=["gradient", "edges", "texture", "extreme", "flat", "texture"],
                    config=m.Config(51, 64, 1024, 0x55354434, 0x665),
                    goals=["win:%d" % c for c in reversed(range(11))]
                    + ["second_cc", "extreme", "dm_angular", "second", "any"]),
    "edges": dict(seed=3001, ctus=[(6, 2), (7, 2), (6, 3), (7, 3)], quadrant_count=10, partition="edges",
                  size_class=0, flags="combinations",
                  content=["texture", "edges", "gradient", "extreme", "texture"],
                  goals=["any", "win:2", "win:3", "win:4", "win:5", "win:6", "win:7",
                         "second", "win:0", "win:1", "win:8", "win:9", "win:10"],
                  above_goals=["win:7", "win:10", "win:5", "win:8"], large_goal="dm:34",
                  quadrants={(0, 2): EIGHTS, (0, 3): EIGHTS, (1, 0): EIGHTS, (1, 1): EIGHTS, (1, 2): EIGHTS,
                             (1, 3): EIGHTS, (2, 1): [(0, 0, 8, 32), (8, 0, 4, 32), (12, 0, 4, 32), (16, 0, 16, 32)]},
                  unit_goals={(0, 32, 32): "win:5"}),
    "ties": dict(seed=4001, ctus=[(12, 0)], quadrant_count=1, partition="ties", size_class=0,
                 content=["flat", "flat", "gradient", "flat"],
                 config=m.Config(32, 64, 1024, 0x33333333, 0x333),
                 goals=["tie", "tie", "tie", "any"]),
    # units right of the unit before them, whose left entries change from row to row, have DM as DC
    # and HOR among the best two, so lane 1 costs HOR on the chain and its cost reaches the decision
    "mixed": dict(seed=5001, ctus=[(20, 0)], quadrant_count=3, partition="mixed", size_class=0,
                  content=["texture", "texture", "edges", "gradient"],
                  goals=["any", "dm_angular", "win:5", "any", "second", "any", "win:3", "second",
                         "dm_angular", "win:8", "any", "second_cc"],
                  hor_goals=["hor:first", "hor:second"]),
    "short": dict(seed=6001, ctus=[(0, 0)], quadrant_count=1, partition="short", size_class=0,
                  content=["gradient", "texture", "edges", "texture"],
                  config=m.Config(27, 48, 768, 0x55354431, 0x665),
                  goals=["any", "win:5", "second", "dm_angular", "any", "win:1"]),
    # units of one size from the first unit of a CTU, more than the east buffers hold, for tests/capacity
    "capacity8": dict(seed=8008, ctus=[(22, 0)], quadrant_count=1, partition="fixed", shape=(8, 8), size_class=0,
                      content=["texture", "edges", "gradient", "texture"], goals=["any"]),
    "capacity16": dict(seed=8016, ctus=[(24, 0)], quadrant_count=3, partition="fixed", shape=(16, 16), size_class=0,
                       content=["edges", "texture", "gradient", "texture"], goals=["any"]),
    "capacity32": dict(seed=8032, ctus=[(26, 0), (27, 0)], quadrant_count=7, partition="fixed", shape=(32, 32),
                       size_class=0, content=["gradient", "texture", "edges", "texture"], goals=["any"]),
}

# a workload case sends one quadrant, two for the 512-sample shapes and three for 32 x 32, so that it
# measures at least two intervals and the run stays short. With one CTU and the first quadrant of the
# next, each shape's longest interval was at most one cycle longer (bench-15)
SHAPE_QUADRANTS = {shape: 2 if shape[0] * shape[1] == 512 else 1 for shape in SHAPE_WORKLOADS}

for index, (shape, name) in enumerate(SHAPE_WORKLOADS.items()):
    kinds = ["texture", "edges", "gradient", "texture"]
    CASES[name] = dict(seed=7000 + 100 * shape[0] + shape[1], ctus=[(2 * index + 1, 0), (2 * index + 2, 0)],
                       quadrant_count=SHAPE_QUADRANTS[shape], partition="fixed", shape=shape, size_class=0,
                       content=kinds[index % 4:] + kinds[:index % 4],
                       goals=["any", "second", "dm_angular", "second", "win:5", "second_cc", "dm_angular",
                              "win:8", "any", "win:3", "second", "win:2"])


# partitions

def split(node, how):
    x, y, w, h = node
    if how == "quad":
        return [(x, y, w // 2, h // 2), (x + w // 2, y, w // 2, h // 2),
                (x, y + h // 2, w // 2, h // 2), (x + w // 2, y + h // 2, w // 2, h // 2)]
    if how == "horizontal":
        return [(x, y, w, h // 2), (x, y + h // 2, w, h // 2)]
    return [(x, y, w // 2, h), (x + w // 2, y, w // 2, h)]


def fixed_partition(shape, node=(0, 0, 32, 32)):
    x, y, w, h = node
    if (w, h) == shape:
        return [node]
    if w == h and shape[0] < w and shape[1] < h:
        how = "quad"
    else:
        how = "vertical" if shape[0] < w else "horizontal"
    return [unit for child in split(node, how) for unit in fixed_partition(shape, child)]


def steer(rng, node, wanted):
    x, y, w, h = node
    reachable = [(tw, th) for tw, th in sorted(wanted) if tw <= w and th <= h and (tw, th) != (w, h)]
    if not reachable:
        return None
    tw, th = rng.choice(reachable)
    if tw < w and th < h and w == h:
        return "quad"
    return "vertical" if tw < w else "horizontal"


def random_partition(rng, wanted, leaf_chance, node=(0, 0, 32, 32)):
    x, y, w, h = node
    options = []
    if w == h and w >= 8:
        options.append("quad")
    if h >= 8:
        options.append("horizontal")
    if w >= 8:
        options.append("vertical")
    chance = leaf_chance.get(w * h, 0.5)
    if (w, h) in wanted:
        chance = 0.5
    if not options or rng.random() < chance:
        wanted.discard((w, h))
        return [node]
    how = steer(rng, node, wanted)
    if how is None or rng.random() < 0.3:
        how = rng.choice(options)
    return [unit for child in split(node, how) for unit in random_partition(rng, wanted, leaf_chance, child)]


def case_partition(case, rng, index, wanted):
    kind = case["partition"]
    if divmod(index, 4) in case.get("quadrants", {}):
        return case["quadrants"][divmod(index, 4)]
    if kind == "fixed":
        return fixed_partition(case["shape"])
    if kind == "random":
        return random_partition(rng, wanted, {1024: 0.15, 512: 0.3, 256: 0.45, 128: 0.5, 64: 0.55, 32: 0.6})
    if kind == "edges":
        return random_partition(rng, wanted, {1024: 0.1, 512: 0.3, 256: 0.5, 128: 0.6, 64: 0.7, 32: 0.7})
    if kind == "ties":
        return random_partition(rng, wanted, {1024: 0.0, 512: 0.3, 256: 0.6, 128: 0.8, 64: 0.9, 32: 0.9})
    if kind == "mixed":
        return [fixed_partition((16, 16)), [(0, 0, 32, 32)], fixed_partition((8, 8)), fixed_partition((8, 8))][index % 4]
    return [[(0, 0, 8, 8), (8, 0, 8, 8), (0, 8, 8, 8), (8, 8, 8, 8), (16, 0, 16, 8), (16, 8, 16, 8),
             (0, 16, 8, 16), (8, 16, 8, 16), (16, 16, 16, 16)],
            fixed_partition((8, 8))][index % 2]


# content

def triangle(v, period, amplitude):
    phase = v % period
    half = period // 2
    if phase > half:
        phase = period - phase
    return (phase * 2 * amplitude) // half - amplitude


def luma_content(rng, kind):
    size = 64
    if kind == "flat":
        value = rng.choice([0, 1023, rng.randint(64, 960)])
        return [[value] * size for _ in range(size)]
    if kind == "gradient":
        base = rng.randint(200, 800)
        gx = rng.randint(-48, 48)
        gy = rng.randint(-48, 48)
        return [[m.clip1(base + (gx * (i - 32) + gy * (j - 32)) // 8 + rng.randint(-2, 2))
                 for i in range(size)] for j in range(size)]
    if kind == "edges":
        dx = rng.randint(-7, 7)
        dy = rng.choice([-7, -5, -3, 3, 5, 7])
        low = rng.randint(80, 400)
        high = rng.randint(600, 950)
        offset = rng.randint(-100, 100)
        width = rng.randint(0, 4)
        rows = []
        for j in range(size):
            row = []
            for i in range(size):
                s = (i - 32) * dy - (j - 32) * dx - offset
                if s > width * 8:
                    v = high
                elif s < -width * 8:
                    v = low
                else:
                    v = (low + high) // 2
                row.append(m.clip1(v + rng.randint(-3, 3)))
            rows.append(row)
        return rows
    if kind == "extreme":
        rows = []
        for j in range(size):
            row = []
            for i in range(size):
                s = triangle(i * 3 + j * 5, 48, 1400) + rng.randint(-20, 20)
                row.append(m.clip1(512 + s))
            rows.append(row)
        return rows
    if kind == "noise":
        return [[rng.randint(0, 1023) for _ in range(size)] for _ in range(size)]
    base = rng.randint(300, 700)
    p = rng.randint(9, 31)
    q = rng.randint(5, 23)
    a = rng.randint(60, 220)
    b = rng.randint(20, 120)
    period_a = rng.choice([16, 24, 32, 40])
    period_b = rng.choice([6, 10, 14])
    return [[m.clip1(base + triangle(i * p + j * q, period_a * 8, a) + triangle(i * 3 - j * 7, period_b * 4, b)
                     + rng.randint(-8, 8)) for i in range(size)] for j in range(size)]


def noisy(rng, plane, sigma):
    return [[m.clip1(v + rng.randint(-sigma, sigma)) for v in row] for row in plane]


def blend(first, second, weight):
    return [[(a * weight + b * (8 - weight) + 4) >> 3 for a, b in zip(ra, rb)] for ra, rb in zip(first, second)]


def linear_chroma(rng, template, sigma):
    planes = []
    for _ in range(2):
        slope = rng.choice([-20, -12, -7, 5, 9, 14, 22])
        offset = rng.randint(100, 900) - (slope * 512 >> 4)
        planes.append([[m.clip1(((slope * t) >> 4) + offset + rng.randint(-sigma, sigma)) for t in row]
                       for row in template])
    return planes


def pattern_chroma(rng, width, height):
    planes = []
    for _ in range(2):
        dx = rng.randint(-5, 5)
        dy = rng.choice([-5, -3, 3, 5])
        low = rng.randint(0, 500)
        high = rng.randint(500, 1023)
        offset = rng.randint(-2 * width, 2 * width)
        planes.append([[m.clip1((high if x * dy - y * dx > offset else low) + rng.randint(-6, 6))
                        for x in range(width)] for y in range(height)])
    return planes


def texture_chroma(rng, width, height):
    planes = []
    for _ in range(2):
        base = rng.randint(200, 800)
        p = rng.randint(5, 29)
        q = rng.randint(3, 19)
        a = rng.randint(40, 250)
        period = rng.choice([8, 12, 16, 24, 40])
        planes.append([[m.clip1(base + triangle(x * p + y * q, period * 4, a) + rng.randint(-10, 10))
                        for x in range(width)] for y in range(height)])
    return planes


def natural_chroma(rng, template, width, height):
    choice = rng.randint(0, 2)
    if choice == 0:
        return linear_chroma(rng, template, rng.choice([1, 4, 12]))
    if choice == 1:
        return pattern_chroma(rng, width, height)
    return texture_chroma(rng, width, height)


def orig_variants(rng, goal, predictions, template, width, height):
    numbers = list(predictions)
    sigmas = [1, 2, 4, 8, 16, 32]
    kind, _, value = goal.partition(":")
    if kind in ("win", "dm_angular", "dm"):
        target = int(value) if kind == "win" else m.DM
        for round in range(18):
            sigma = sigmas[round % len(sigmas)]
            if target in predictions:
                yield [noisy(rng, p, sigma) for p in predictions[target]]
                other = rng.choice(numbers)
                yield [noisy(rng, blend(a, b, rng.randint(5, 7)), sigma)
                       for a, b in zip(predictions[target], predictions[other])]
            if target in CROSS or round % 3 == 0:
                yield natural_chroma(rng, template, width, height)
        return
    if kind in ("second", "second_cc"):
        pool = [c for c in numbers if c in CROSS] if kind == "second_cc" else numbers
        for round in range(60):
            a = rng.choice(pool)
            b = rng.choice(numbers)
            weight = rng.randint(2, 6)
            sigma = rng.choice(sigmas)
            yield [noisy(rng, blend(pa, pb, weight), sigma) for pa, pb in zip(predictions[a], predictions[b])]
            if kind == "second_cc" or round % 4 == 0:
                yield linear_chroma(rng, template, sigma)
            if round % 4 == 2:
                yield natural_chroma(rng, template, width, height)
        return
    if kind == "hor":
        for round in range(120):
            other = rng.choice([c for c in numbers if c != m.HOR])
            weight = rng.randint(5, 7) if value == "first" else rng.randint(1, 4)
            sigma = sigmas[round % len(sigmas)]
            yield [noisy(rng, blend(a, b, weight), sigma) for a, b in zip(predictions[m.HOR], predictions[other])]
        return
    if kind == "tie":
        for _ in range(12):
            value = rng.choice([0, 1023, rng.randint(0, 1023)])
            yield [[[value] * width for _ in range(height)] for _ in range(2)]
            cand = rng.choice(numbers)
            yield [[row[:] for row in p] for p in predictions[cand]]
        return
    if kind == "flat":
        yield [[[int(value)] * width for _ in range(height)] for _ in range(2)]
        return
    if kind == "extreme":
        for sigma in (200, 400, 800, 1000):
            cand = rng.choice(numbers)
            yield [noisy(rng, p, sigma) for p in predictions[cand]]
        return
    yield natural_chroma(rng, template, width, height)


def tie_j1(outcome):
    j1 = outcome.candidates["j1"]
    ranked = sorted(j1.values())
    return ranked[0] == ranked[1] or ranked[1] == ranked[2]


def tie_j2(outcome):
    best = outcome.candidates["best"]
    return best[outcome.first].j2 == best[outcome.second].j2


# the quantizer forms abs(c) * QS as one shifted term per set bit of each scale nibble, and an error of
# 32 << 4j in the term of bit 1 of nibble j moves the level only next to a level step
def step_quantizer(log2w, log2h, qp):
    qs = 19 + qp // 6 - ((log2w + log2h) >> 1)
    scale = m.QS[qp % 6]
    nibbles = [j for j in range(4) if (scale >> (4 * j)) & 2]
    return qs, scale, nibbles


def next_to_step(magnitude, qs, scale, nibbles):
    product = magnitude * scale + (1 << qs) // 3
    for j in nibbles:
        error = 32 << (4 * j)
        if magnitude & 16:
            error = -error
        if (product + error) >> qs == product >> qs:
            return False
    return bool(nibbles)


def step_lanes(coefficients, log2w, log2h, qp):
    qs, scale, nibbles = step_quantizer(log2w, log2h, qp)
    covered = set()
    for v, row in enumerate(coefficients):
        for u, c in enumerate(row):
            if next_to_step(abs(c), qs, scale, nibbles):
                covered.add(("row", u % 4))
                covered.add(("column", v % 4))
    return covered


def steps_met(predictions, orig, outcome, desc, qp):
    log2w = desc.log2w + 2
    log2h = desc.log2h + 2
    covered = set()
    for plane in (0, 1):
        residual = m.subtract(orig[plane], predictions[outcome.winner][plane])
        covered |= step_lanes(m.forward(residual, log2w, log2h), log2w, log2h, qp)
    return covered == {(order, lane) for order in ("row", "column") for lane in range(4)}


# the beat lane of a coefficient is its column or its row modulo 4, depending on the pass, so four
# coefficients on the diagonal cover both, two in each plane. the smallest magnitudes next to a step,
# and the last basis function peaking where the second is small, keep the residual inside the sample
# range for one of the two signs
def step_variants(rng, predictions, desc, qp):
    log2w = desc.log2w + 2
    log2h = desc.log2h + 2
    qs, scale, nibbles = step_quantizer(log2w, log2h, qp)
    magnitudes = [a for a in range(1, 32768) if next_to_step(a, qs, scale, nibbles)][:14]
    if not magnitudes:
        raise SystemExit(f"no coefficient of a {desc.width} x {desc.height} unit sits next to a step at QP {qp}")
    cw = m.MATRIX[desc.width]
    ch = m.MATRIX[desc.height]
    base = predictions[min(predictions)]
    last = (desc.height - 1, desc.width - 1)
    for _ in range(40):
        orig = []
        for plane, positions in enumerate(([(0, 0), (2, 2)], [(1, 1), last])):
            targets = []
            for v, u in positions:
                norm = sum(b * b for b in ch[v]) * sum(b * b for b in cw[u])
                weight = rng.choice(magnitudes) * rng.choice((-1, 1)) * (1 << (log2w + log2h + 7)) / norm
                targets.append((v, u, weight))
            rows = []
            for y in range(desc.height):
                row = []
                for x in range(desc.width):
                    residual = sum(weight * ch[v][y] * cw[u][x] for v, u, weight in targets)
                    row.append(m.clip1(base[plane][y][x] + round(residual + rng.uniform(-0.5, 0.5))))
                rows.append(row)
            orig.append(rows)
        yield orig


def meets(goal, outcome, luma_mode):
    kind, _, value = goal.partition(":")
    if kind == "win":
        return outcome.winner == int(value)
    if kind == "second":
        return outcome.winner == outcome.second
    if kind == "second_cc":
        return outcome.winner == outcome.second and outcome.winner in CROSS
    if kind == "dm_angular":
        return outcome.winner == m.DM and m.dm_mode(luma_mode) in ANGULAR
    if kind == "dm":
        return outcome.winner == m.DM
    if kind == "tie":
        return tie_j1(outcome) and tie_j2(outcome)
    if kind == "hor":
        return (outcome.first if value == "first" else outcome.second) == m.HOR
    return True


# availability

class Picture:

    def __init__(self, ctus):
        self.samples = {}
        self.sent = set()
        self.ctus = ctus

    def reconstruct(self, ctu_index, x0, y0, outcome, template):
        ctu_x, ctu_row = self.ctus[ctu_index]
        rec_cb, rec_cr = outcome.candidates["best"][outcome.winner].rec
        for y, (row_cb, row_cr, row_t) in enumerate(zip(rec_cb, rec_cr, template)):
            for x, sample in enumerate(zip(row_cb, row_cr, row_t)):
                self.samples[(ctu_x * m.CTU_SIZE + x0 + x, ctu_row * m.CTU_SIZE + y0 + y)] = sample

    def exists(self, ctu_index, column, row):
        ctu_x, ctu_row = self.ctus[ctu_index]
        if column < 0 or row < 0:
            return False
        ctu = (column // m.CTU_SIZE, row // m.CTU_SIZE)
        if ctu == (ctu_x, ctu_row):
            return (column, row) in self.samples
        if ctu == (ctu_x - 1, ctu_row):
            return ctu_index > 0 and self.ctus[ctu_index - 1] == ctu
        if ctu[1] == ctu_row - 1:
            return ctu in self.sent
        return False

    def flags(self, ctu_index, x0, y0, width, height):
        ctu_x, ctu_row = self.ctus[ctu_index]
        left_column = ctu_x * m.CTU_SIZE + x0 - 1
        above_row = ctu_row * m.CTU_SIZE + y0 - 1
        column0 = ctu_x * m.CTU_SIZE + x0
        row0 = ctu_row * m.CTU_SIZE + y0
        left = all(self.exists(ctu_index, left_column, row0 + r) for r in range(height))
        above = all(self.exists(ctu_index, column0 + c, above_row) for c in range(width))
        above_right = (x0 + 2 * width <= m.CTU_SIZE
                       and all(self.exists(ctu_index, column0 + c, above_row) for c in range(width, 2 * width)))
        below_left = (y0 + 2 * height <= m.CTU_SIZE
                      and all(self.exists(ctu_index, left_column, row0 + r) for r in range(height, 2 * height)))
        return left, above, above_right, below_left

    def stores(self, ctu_index, x0, y0):
        ctu_x, ctu_row = self.ctus[ctu_index]
        above_row = ctu_row * m.CTU_SIZE + y0 - 1
        left_column = ctu_x * m.CTU_SIZE + x0 - 1
        top = [self.samples.get((ctu_x * m.CTU_SIZE + c, above_row)) for c in range(m.CTU_SIZE)]
        left = [self.samples.get((left_column, ctu_row * m.CTU_SIZE + r)) for r in range(m.CTU_SIZE)]
        return top, left


def choose_flags(policy, existing, covered, rng):
    left, above, above_right, below_left = existing
    full = (left, above, above_right and above, below_left and left)
    if policy != "combinations":
        return full
    possible = [combo for combo in range(16)
                if all(existing[i] or not (combo >> i) & 1 for i in range(4))]
    fresh = [combo for combo in possible if combo not in covered]
    if fresh:
        combo = fresh[-1]
    elif rng.random() < 0.7:
        return full
    else:
        combo = rng.choice(possible)
    covered.add(combo)
    return tuple((combo >> i) & 1 for i in range(4))


# one case

def case_config(case):
    return case.get("config", m.RESET_CONFIG)


def luma_mode_for(rng, goal):
    if goal == "dm_angular":
        return rng.choice(ANGULAR)
    if goal.startswith("dm:"):
        return int(goal[3:])

    # DM as DC leaves one of the two uncosted, and lane 1 then takes HOR in the first pass
    if goal.startswith("hor:"):
        return 0
    if rng.random() < 0.06:
        return rng.randint(35, 63)
    return rng.randint(0, 34)


def search(rng, goal, predictions, duplicate, template, desc, config):
    planes = list(predictions.values())
    if goal not in ("tie", "extreme", "steps") and not goal.startswith("flat:") and all(p == planes[0] for p in planes):
        goal = "any"
    chosen = None
    if goal == "steps":
        variants = step_variants(rng, predictions, desc, config.quantizer())
    else:
        variants = orig_variants(rng, goal, predictions, template, desc.width, desc.height)
    for orig in variants:
        outcome = m.decide_unit(predictions, duplicate, orig[0], orig[1],
                                desc.log2w + 2, desc.log2h + 2, config)
        if goal == "steps":
            met = steps_met(predictions, orig, outcome, desc, config.quantizer())
        else:
            met = meets(goal, outcome, desc.luma_mode)
        if met:
            return goal, True, orig, outcome
        if chosen is None:
            chosen = (orig, outcome)
    return (goal, False) + chosen


def generate(name, case):
    rng = random.Random(case["seed"])
    config = case_config(case)
    ctus = case["ctus"]
    picture = Picture(ctus)
    block = m.Block(config)
    quadrants = []
    words = []
    records = []
    wanted = set(SHAPES) if case["partition"] in ("random", "edges") else set()
    covered = set()
    above_units = 0
    hor_units = 0
    previous = None
    for ctu_index, (ctu_x, ctu_row) in enumerate(ctus):
        for quadrant in range(4):
            if len(quadrants) == case.get("quadrant_count", 4 * len(ctus)):
                break
            kind = case["content"][(4 * ctu_index + quadrant) % len(case["content"])]
            luma = luma_content(rng, kind)
            cb = [[0] * 32 for _ in range(32)]
            cr = [[0] * 32 for _ in range(32)]
            units = case_partition(case, rng, 4 * ctu_index + quadrant, wanted)
            for unit_index, (ux, uy, width, height) in enumerate(units):
                goal = case["goals"][len(records) % len(case["goals"])]
                x0 = (quadrant & 1) * m.QUADRANT_SIZE + ux
                y0 = (quadrant >> 1) * m.QUADRANT_SIZE + uy
                existing = picture.flags(ctu_index, x0, y0, width, height)
                flags = choose_flags(case.get("flags"), existing, covered, rng)

                # templates of an above row that the previous CTU did not write
                if "above_goals" in case and y0 == 0 and existing[1] and ctu_index > 0 \
                        and ctus[ctu_index - 1] != (ctu_x, ctu_row - 1):
                    goal = case["above_goals"][above_units % len(case["above_goals"])]
                    above_units += 1
                    flags = (flags[0], 1, flags[2], flags[3])

                    # with the above side alone a 4-wide full template takes four adjacent columns
                    if width == 4:
                        goal = "win:5"
                        flags = (0, 1, flags[2], 0)

                # goals fixed by position
                goal = case.get("unit_goals", {}).get((ctu_index, x0, y0), goal)

                # right of the unit before, the left entries change with it, so HOR is never costed ahead
                if "hor_goals" in case and flags[0] and previous == (x0 - width, y0) \
                        and left_rows_differ(picture, ctu_index, x0, y0, height):
                    goal = case["hor_goals"][hor_units % len(case["hor_goals"])]
                    hor_units += 1

                # angular prediction from the far end of the above-right range
                if "large_goal" in case and (width, height) == (32, 32):
                    goal = case["large_goal"]
                desc = m.Descriptor(width.bit_length() - 3, height.bit_length() - 3, ux // 4, uy // 4,
                                    quadrant, ctu_x, luma_mode_for(rng, goal), *flags,
                                    int(unit_index == len(units) - 1),
                                    int(quadrant == 0 and unit_index == 0))

                # flat luma lets the cross-component candidates tie
                if goal == "tie":
                    flat_value = rng.randint(0, 1023)
                    for j in range(2 * uy, 2 * (uy + height)):
                        luma[j][2 * ux:2 * (ux + width)] = [flat_value] * (2 * width)

                # rings from the stores against rings from the picture
                block.enter(desc)
                unit_luma, _, _, ring_set, models = block.prepare(desc, (luma, cb, cr))
                top, left = picture.stores(ctu_index, x0, y0)
                check_rings(name, desc, ring_set, m.rings(top, left, x0, y0, desc.log2w + 2,
                                                         desc.log2h + 2, *flags))

                # content for the unit's goal
                predictions, duplicate = m.unit_predictions(desc, ring_set, models, unit_luma, config)
                template = m.downsample(unit_luma)
                goal, met, orig, outcome = search(rng, goal, predictions, duplicate, template, desc, config)
                if goal == "steps" and not met:
                    raise SystemExit(f"{name}: no content of the unit at ({x0}, {y0}) of CTU {ctu_x} "
                                     "puts levels next to a step in every lane")
                for y in range(height):
                    cb[uy + y][ux:ux + width] = orig[0][y]
                    cr[uy + y][ux:ux + width] = orig[1][y]

                block.update(desc, outcome, unit_luma)
                picture.reconstruct(ctu_index, x0, y0, outcome, template)
                previous = (x0, y0)
                words.append(desc.encode())
                records.append(dict(desc=desc, goal=goal, met=met, outcome=outcome,
                                    flags=tuple(flags), shape=(width, height)))
            quadrants.append((luma, cb, cr))
        picture.sent.add((ctu_x, ctu_row))
    return config, quadrants, words, records


def left_rows_differ(picture, ctu_index, x0, y0, height):
    _, left = picture.stores(ctu_index, x0, y0)
    return len(set(left[y0:y0 + height])) > 1


def check_rings(name, desc, ring_set, expected):
    if ring_set != expected:
        raise SystemExit(f"{name}: unit at ({desc.x0}, {desc.y0}) of CTU {desc.ctu_x}: the edge stores "
                         "differ from the picture's reconstruction")


# output

def header(name, case):
    config = case_config(case)
    ctus = ",".join(f"{x}:{y}" for x, y in case["ctus"])
    if "quadrant_count" in case:
        ctus += f" quadrant_count={case['quadrant_count']}"
    return (f"// generated by model/gen_cases.py from case={name} seed={case['seed']} ctus={ctus} "
            f"above_row=sent_by_this_case_only partition={case['partition']} qp={config.qp} "
            f"lambda_satd={config.lambda_satd} lambda_sse={config.lambda_sse} "
            f"mode_bits0=0x{config.mode_bits0:08x} mode_bits1=0x{config.mode_bits1:03x}; do not edit")


def write_hex(path, first, values, digits):
    with open(path, "w") as f:
        f.write(first + "\n")
        for v in values:
            f.write(f"{v:0{digits}x}\n")


def write_case(directory, name, case, config, quadrants, words, dec, coef, rec):
    os.makedirs(directory, exist_ok=True)
    first = header(name, case)
    luma = [beat for q in quadrants for beat in m.pack_luma(q[0])]
    orig = [beat for q in quadrants for beat in m.pack_orig(q[1], q[2])]
    coef_lines = [info << 64 | data for info, data in coef]
    counts = [len(luma), len(orig), len(words), len(dec), len(coef), len(rec), 5, case["size_class"]]
    write_hex(os.path.join(directory, "count.hex"), first, counts, 8)
    write_hex(os.path.join(directory, "config.hex"), first, config.words(), 8)
    write_hex(os.path.join(directory, "luma.hex"), first, luma, 20)
    write_hex(os.path.join(directory, "orig.hex"), first, orig, 20)
    write_hex(os.path.join(directory, "desc.hex"), first, words, 8)
    write_hex(os.path.join(directory, "dec.hex"), first, dec, 8)
    write_hex(os.path.join(directory, "coef.hex"), first, coef_lines, 20)
    write_hex(os.path.join(directory, "rec.hex"), first, rec, 20)


def replay(config, luma, orig, words):
    quadrants = []
    for q in range(len(luma) // 512):
        cb, cr = m.unpack_orig(orig[256 * q:256 * (q + 1)])
        quadrants.append((m.unpack_luma(luma[512 * q:512 * (q + 1)]), cb, cr))
    return m.Block(config).run(words, quadrants)


# statistics and coverage

def unit_cycles(shape):
    samples = shape[0] * shape[1]
    return max(192, 3 * samples)


def case_statistics(records):
    first = Counter()
    second = Counter()
    winner = Counter()
    stats = dict(first=first, second=second, winner=winner, second_won=0, dm_angular=0,
                 tie_j1=0, tie_j2=0, goals_met=0, shapes=Counter(), flags=Counter(), cycles=0,
                 units=len(records), large_then_small=0, saturated=0, dm_dropped=0, hor_goals=0, hor_met=0)
    for index, r in enumerate(records):
        o = r["outcome"]
        levels = o.candidates["best"][o.winner].levels
        stats["saturated"] += sum(abs(v) == 32767 for plane in levels for row in plane for v in row)
        stats["dm_dropped"] += o.duplicate and m.DM not in o.candidates["j1"]
        first[o.first] += 1
        second[o.second] += 1
        winner[o.winner] += 1
        if o.winner == o.second:
            stats["second_won"] += 1
            following = records[index + 1]["shape"] if index + 1 < len(records) else None
            if r["shape"] == (32, 32) and following == (8, 8):
                stats["large_then_small"] += 1
        if o.winner == m.DM and m.dm_mode(r["desc"].luma_mode) in ANGULAR:
            stats["dm_angular"] += 1
        stats["tie_j1"] += tie_j1(o)
        stats["tie_j2"] += tie_j2(o)
        stats["goals_met"] += r["met"]
        if r["goal"].startswith("hor:"):
            stats["hor_goals"] += 1
            stats["hor_met"] += r["met"]
        stats["shapes"][r["shape"]] += 1
        stats["flags"][r["flags"]] += 1
        stats["cycles"] += unit_cycles(r["shape"])
    return stats


def print_statistics(name, stats, extremes):
    print(f"{name}: {stats['units']} units, goals met {stats['goals_met']}, second won {stats['second_won']}, "
          f"angular DM won {stats['dm_angular']}, ties J1 {stats['tie_j1']} J2 {stats['tie_j2']}, "
          f"about {stats['cycles']} cycles")
    print("  " + " ".join(f"{n:>6}" for n in ["cand"] + m.NAMES))
    for key in ("first", "second", "winner"):
        print("  " + " ".join(f"{v:>6}" for v in [key] + [stats[key][c] for c in range(m.CANDIDATES)]))
    print(f"  samples at 0 and 1023: luma {extremes[0]}, orig {extremes[1]}, rec {extremes[2]}")


def check_coverage(all_stats):
    problems = []
    wins = Counter()
    for stats in all_stats.values():
        wins.update(stats["winner"])
    for cand in range(m.CANDIDATES):
        if wins[cand] == 0:
            problems.append(f"candidate {m.NAMES[cand]} never wins")
    for name in WORKLOADS:
        if name in all_stats:
            if all_stats[name]["second_won"] == 0:
                problems.append(f"{name}: the second candidate never wins")
            if all_stats[name]["dm_angular"] == 0:
                problems.append(f"{name}: no angular DM mode wins")
    if "random1" in all_stats and "random2" in all_stats:
        shapes = all_stats["random1"]["shapes"] + all_stats["random2"]["shapes"]
        missing = [s for s in SHAPES if shapes[s] == 0]
        if missing:
            problems.append(f"random cases miss shapes {missing}")
        chosen = all_stats["random1"]["winner"] + all_stats["random2"]["winner"]
        chosen += all_stats["random1"]["second"] + all_stats["random2"]["second"]
        never = [m.NAMES[c] for c in range(m.CANDIDATES) if chosen[c] == 0]
        if never:
            problems.append(f"random cases never keep {never}")
        if all_stats["random1"]["saturated"] == 0:
            problems.append("random1: no level reaches the quantizer's limit of 32767")
        if all_stats["random1"]["dm_dropped"] + all_stats["random2"]["dm_dropped"] == 0:
            problems.append("random cases never drop DM for a fixed mode with fewer bits")
    if "edges" in all_stats:
        combos = {tuple(f) for f in all_stats["edges"]["flags"]}
        if len(combos) < 16:
            problems.append(f"edges covers {len(combos)} of 16 availability combinations")
    if "ties" in all_stats:
        if all_stats["ties"]["tie_j1"] == 0 or all_stats["ties"]["tie_j2"] == 0:
            problems.append("ties has no tie in J1 or in J2")
    if "mixed" in all_stats and not all_stats["mixed"]["large_then_small"]:
        problems.append("mixed: no 32x32 unit won by the second candidate is followed by an 8x8 unit")
    for name, stats in all_stats.items():
        if "hor_goals" in CASES[name] and (stats["hor_met"] == 0 or stats["hor_met"] < stats["hor_goals"]):
            problems.append(f"{name}: HOR is kept with DM as DC in {stats['hor_met']} of {stats['hor_goals']} units")
    if problems:
        raise SystemExit("coverage check failed:\n  " + "\n  ".join(problems))


def extreme_counts(quadrants, records):
    luma = sum(v in (0, 1023) for q in quadrants for row in q[0] for v in row)
    orig = sum(v in (0, 1023) for q in quadrants for plane in q[1:] for row in plane for v in row)
    rec = 0
    for r in records:
        o = r["outcome"]
        for plane in o.candidates["best"][o.winner].rec:
            rec += sum(v in (0, 1023) for row in plane for v in row)
    return luma, orig, rec


def build(name):
    case = CASES[name]
    config, quadrants, words, records = generate(name, case)
    dec = [r["outcome"].dec for r in records]
    coef = [beat for r in records for beat in r["outcome"].coef]
    rec = [beat for r in records for beat in r["outcome"].rec]
    luma = [beat for q in quadrants for beat in m.pack_luma(q[0])]
    orig = [beat for q in quadrants for beat in m.pack_orig(q[1], q[2])]
    if replay(config, luma, orig, words)[:3] != (dec, coef, rec):
        raise SystemExit(f"{name}: the block model run from the stream files differs from the generator")
    return case, config, quadrants, words, records, dec, coef, rec


def compare(fresh, committed):
    differ = []
    for file in sorted(os.listdir(fresh)):
        path = os.path.join(committed, file)
        with open(os.path.join(fresh, file)) as f:
            text = f.read()
        if not os.path.exists(path):
            differ.append(path)
            continue
        with open(path) as f:
            if f.read() != text:
                differ.append(path)
    return differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--check", action="store_true",
                        help="write into build/model/check and compare with tests/cases")
    args = parser.parse_args()
    all_stats = {}
    differ = []
    for name in args.cases:
        case, config, quadrants, words, records, dec, coef, rec = build(name)
        committed = os.path.join(CASE_DIRECTORY, name)
        if args.check:
            directory = os.path.join(REPOSITORY, "build", "model", "check", name)
        else:
            directory = committed
        write_case(directory, name, case, config, quadrants, words, dec, coef, rec)
        if args.check:
            differ += compare(directory, committed)
        all_stats[name] = case_statistics(records)
        print_statistics(name, all_stats[name], extreme_counts(quadrants, records))
    print(f"about {sum(s['cycles'] for s in all_stats.values())} cycles over all cases")
    if differ:
        raise SystemExit("generated files differ from the committed ones: " + ", ".join(differ))
    if len(all_stats) < len(CASES):
        raise SystemExit(f"coverage not checked, {len(all_stats)} of {len(CASES)} cases were built")
    check_coverage(all_stats)


if __name__ == "__main__":
    main()
