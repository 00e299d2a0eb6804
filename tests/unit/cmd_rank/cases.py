#!/usr/bin/env python3
"""Stimulus and expected best two for the cmd_rank bench, one line a cycle."""
import random
import sys

LANES = 3
RANK_LATENCY = LANES + 2
NO_CAND = 15
WRONG_TIES = "--wrong-ties" in sys.argv


def j1(satd, bits, lambda_satd):
    return satd + ((lambda_satd * bits) >> 4)


def unit(rng, start):
    lambda_satd = rng.choice([0, 1, 64, rng.randrange(65536)])
    mode_bits = rng.randrange(1 << 44)
    cands = list(range(11))
    if rng.random() < 0.5:
        cands.remove(rng.randrange(5))
    rng.shuffle(cands)
    spread = rng.choice([4, 30, 1 << 24])
    satd = {c: rng.randrange(spread) for c in cands}
    passes = []
    while cands:
        width = rng.randint(1, LANES)
        passes.append(cands[:width])
        cands = cands[width:]
    # a unit costed partly ahead keeps its first results through a long
    # pause, with no clear before the rest
    pause_after = rng.randrange(len(passes)) if rng.random() < 0.5 else -1
    events = {}
    time = start
    last = start
    next_free = [start] * LANES
    for number, chosen in enumerate(passes):
        vector = [chosen[lane] if lane < len(chosen) else NO_CAND for lane in range(LANES)]
        events.setdefault(time, {})["cand"] = vector
        if number == 0:
            events[time]["clear"] = 1
        windows = rng.randint(4, 16)
        for lane, cand in enumerate(chosen):
            arrive = max(time + windows + rng.randint(0, 4), next_free[lane])
            next_free[lane] = arrive + LANES
            slot = events.setdefault(arrive, {})
            slot.setdefault("satd", {})[lane] = satd[cand]
            last = max(last, arrive)
        time += windows + rng.randint(1, 3)
        if number == pause_after:
            time += rng.randint(20, 400)
    order = -1 if WRONG_TIES else 1
    ranked = sorted(satd, key=lambda c: (j1(satd[c], (mode_bits >> (4 * c)) & 15, lambda_satd), order * c))
    events.setdefault(last + RANK_LATENCY, {})["check"] = ranked[:2]
    return events, lambda_satd, mode_bits, last + RANK_LATENCY + rng.randint(1, 5)


def main():
    numbers = [a for a in sys.argv[1:] if not a.startswith("--")]
    rng = random.Random(int(numbers[0]) if numbers else 1)
    units = int(numbers[1]) if len(numbers) > 1 else 300
    cycle = 0
    lines = []
    vector = [NO_CAND] * LANES
    for _ in range(units):
        events, lambda_satd, mode_bits, end = unit(rng, cycle + 1)
        while cycle < end:
            cycle += 1
            slot = events.get(cycle, {})
            vector = slot.get("cand", vector)
            satd = slot.get("satd", {})
            valid = sum(1 << lane for lane in satd)
            values = sum(satd.get(lane, 0) << (24 * lane) for lane in range(LANES))
            cands = sum(vector[lane] << (4 * lane) for lane in range(LANES))
            check = slot.get("check")
            lines.append("%x %x %x %x %x %x %x %x %x" % (
                slot.get("clear", 0), cands, valid, values, lambda_satd, mode_bits,
                1 if check else 0, check[0] if check else 0, check[1] if check else 0))
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
