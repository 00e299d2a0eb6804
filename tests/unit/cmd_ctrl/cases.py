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


def rounds(listed, model_lanes=MODEL_LANES):
    first = [c for c in listed if c < 5][:LANES]
    plain = [c for c in listed if c < 5 and c not in first]
    model = [c for c in listed if c >= 5]
    passes = [first]
    while plain or model:
        chosen = []
        for lane in range(LANES):
            if lane < model_lanes and model:
                chosen.append(model.pop(0))
            elif plain:
                chosen.append(plain.pop(0))
            else:
                chosen.append(NO_CAND)
        passes.append(chosen)
    return passes


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 120
    wrong = "--wrong" in sys.argv
    any_lane = "--any-lane" in sys.argv
    out = []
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
        desc = log2w | (log2h << 2) | (luma_mode << 17) | (last << 27)
        listed, duplicate = candidates(luma_mode, mode_bits)
        satd = [rng.randrange(40) for _ in range(11)]
        cost = lambda c: (satd[c] + ((lambda_satd * ((mode_bits >> (4 * c)) & 15)) >> 4), c)
        best = sorted(listed, key=cost)
        passes = rounds(list(range(11)) if wrong else listed, LANES if any_lane else MODEL_LANES)
        assert len(passes) == 4
        vectors = []
        for chosen in passes:
            vector = 0
            for lane in range(LANES):
                vector |= (chosen[lane] if lane < len(chosen) else NO_CAND) << (4 * lane)
            vectors.append(vector)
        config = (qp << 76) | (lambda_satd << 60) | (lambda_sse << 44) | mode_bits
        fields = [desc, config, int(duplicate), best[0], best[1]]
        fields += [sum(s << (8 * i) for i, s in enumerate(satd))]
        fields += [len(vectors)] + vectors + [0] * (6 - len(vectors))
        out.append(" ".join("%x" % f for f in fields))
    sys.stdout.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
