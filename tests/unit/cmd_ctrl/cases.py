#!/usr/bin/env python3
"""Units for the cmd_ctrl bench with the expected passes and best two."""
import random
import sys

LANES = 3
MODEL_LANES = 2
NO_CAND = 15
TWIN = {0: 1, 1: 4, 10: 2, 26: 3}
BURST = 10


def candidates(luma_mode, mode_bits):
    mode = 0 if luma_mode > 34 else luma_mode
    listed = list(range(11))
    if mode in TWIN:
        twin = TWIN[mode]
        bits = lambda c: (mode_bits >> (4 * c)) & 15
        listed.remove(0 if bits(twin) < bits(0) else twin)
    return listed, mode in TWIN


def lane_sets(model_lanes):
    return [set(range(11)) if lane < model_lanes else set(range(5)) for lane in range(LANES)]


def rounds(listed, model_lanes=MODEL_LANES, first_round=True):
    """Passes as cmd_ctrl plans them: each lane takes the lowest cross-component
    candidate of its set, else the lowest other one, and in each group prefers
    those that no later lane implements. The first round of a unit's chain
    holds only candidates without a model."""
    sets = lane_sets(model_lanes)
    alone = [sets[lane] - set().union(*sets[lane + 1:]) for lane in range(LANES)]
    left = sorted(listed)
    passes = []
    while left:
        pool = [c for c in left if c < 5] if first_round else list(left)
        first_round = False
        chosen = []
        for lane in range(LANES):
            pick = NO_CAND
            for group in ([c for c in pool if c >= 5], [c for c in pool if c < 5]):
                mine = [c for c in group if c in sets[lane]]
                if mine:
                    preferred = [c for c in mine if c in alone[lane]]
                    pick = (preferred or mine)[0]
                    break
            if pick != NO_CAND:
                pool.remove(pick)
                left.remove(pick)
            chosen.append(pick)
        passes.append(chosen)
    return passes


def box(desc):
    """Column, row, width and height of a unit in groups of four samples."""
    column = ((desc >> 10) & 1) << 3 | (desc >> 4) & 7
    row = ((desc >> 11) & 1) << 3 | (desc >> 7) & 7
    return column, row, 1 << (desc & 3), 1 << ((desc >> 2) & 3)


def ahead_candidates(previous, desc, listed):
    """Candidates of desc whose references the unit previous does not write."""
    if previous is None:
        return []
    left_flag, above_flag = desc >> 23 & 1, desc >> 24 & 1
    unit_column, unit_row, unit_width, unit_height = box(previous)
    column, row, width, height = box(desc)
    columns = column < unit_column + unit_width and unit_column < column + 2 * width
    rows = row < unit_row + unit_height and unit_row < row + 2 * height
    first_column = unit_column <= column < unit_column + unit_width
    first_row = unit_row <= row < unit_row + unit_height
    above = columns if above_flag else bool(left_flag and first_row)
    left = rows if left_flag else bool(above_flag and first_column)
    safe = {2: not left, 3: not above, 4: not (above or left), 5: not (above or left),
            8: not (above or left), 6: not (left_flag and rows), 9: not (left_flag and rows),
            7: not (above_flag and columns), 10: not (above_flag and columns)}
    return [c for c in listed if safe.get(c, False)]


def vectors_of(passes):
    vectors = []
    for chosen in passes:
        vector = 0
        for lane in range(LANES):
            vector |= (chosen[lane] if lane < len(chosen) else NO_CAND) << (4 * lane)
        vectors.append(vector)
    return vectors + [0] * (6 - len(vectors))


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 120
    wrong = "--wrong" in sys.argv
    any_lane = "--any-lane" in sys.argv
    ahead_all = "--ahead-all" in sys.argv
    out = []
    previous = None
    for number in range(count):
        if number % BURST == 0:
            lambda_satd = rng.choice([0, 64, rng.randrange(1 << 16)])
            mode_bits = rng.randrange(1 << 44)
            if rng.random() < 0.5:
                mode_bits &= ~0xfffff
                mode_bits |= 0x33333
            qp = rng.randrange(52)
            lambda_sse = rng.randrange(1 << 16)
        small = number < 12 or rng.random() < 0.6
        log2w = 1 if small else rng.randrange(4)
        log2h = 1 if small else rng.randrange(4)
        luma_mode = rng.choice([0, 1, 10, 26, 35, 63, rng.randrange(35)])
        last = 1 if rng.random() < 0.3 else 0
        # places beside the unit before, or anywhere, with any availability
        if previous is not None and rng.random() < 0.6:
            column, row, width, height = box(previous)
            if rng.random() < 0.5:
                column, row = column + width, row
            else:
                column, row = column, row + height
            column, row = column % 16, row % 16
        else:
            column, row = rng.randrange(16), rng.randrange(16)
        place = (column & 7) << 4 | (row & 7) << 7 | (column >> 3) << 10 | (row >> 3) << 11
        flags = rng.randrange(16) << 23
        first = 1 if rng.random() < 0.1 else 0
        desc = log2w | (log2h << 2) | place | (luma_mode << 17) | flags | (last << 27) | (first << 28)
        listed, duplicate = candidates(luma_mode, mode_bits)
        satd = [rng.randrange(40) for _ in range(11)]
        cost = lambda c: (satd[c] + ((lambda_satd * ((mode_bits >> (4 * c)) & 15)) >> 4), c)
        best = sorted(listed, key=cost)
        costed = list(range(11)) if wrong else listed
        model_lanes = LANES if any_lane else MODEL_LANES
        passes = rounds(costed, model_lanes)
        assert len(passes) == 4
        # DM and DC always stay for the chain, whose first pass captures the luma edges
        ahead = [c for c in ahead_candidates(previous, desc, costed) if c > 1]
        if ahead_all and previous is not None:
            ahead = [c for c in costed if c > 1]
        ahead_passes = rounds(ahead, model_lanes, first_round=False)
        rest = rounds([c for c in costed if c not in ahead], model_lanes)
        previous = desc
        config = (qp << 76) | (lambda_satd << 60) | (lambda_sse << 44) | mode_bits
        fields = [desc, config, int(duplicate), best[0], best[1]]
        fields += [sum(s << (8 * i) for i, s in enumerate(satd))]
        fields += [len(passes)] + vectors_of(passes)
        fields += [len(ahead_passes)] + vectors_of(ahead_passes)
        fields += [len(rest)] + vectors_of(rest)
        out.append(" ".join("%x" % f for f in fields))
    sys.stdout.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
