#!/usr/bin/env python3
"""Stimulus and expected windows for the cmd_lane testbench, and the check of its result."""

import argparse
import json
import os
import random
import sys

import importlib.util

HERE = os.path.dirname(os.path.abspath(__file__))


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


reference = load("lane_reference", os.path.join(HERE, "reference.py"))
model_reference = load("model_reference", os.path.join(HERE, "..", "cmd_model", "reference.py"))

FD_LATENCY = 8
SATD_LATENCY = 21
SHAPES = [(w, h) for w in range(4) for h in range(4)]


def pack_ring(ring):
    value = 0
    for k, v in enumerate(ring):
        value |= v << (10 * k)
    return value


def sample(rng, style):
    if style == "edge":
        return rng.choice((0, 1023))
    if style == "zero":
        return 0
    if style == "full":
        return 1023
    return rng.randrange(1024)


def make_unit(rng, log2w, log2h, style):
    w, h = 4 << log2w, 4 << log2h
    unit = {
        "log2w": log2w, "log2h": log2h,
        "ring_cb": [sample(rng, style) for _ in range(129)],
        "ring_cr": [sample(rng, style) for _ in range(129)],
        "ring_t": [sample(rng, style) for _ in range(129)],
        "luma": [[sample(rng, style) for _ in range(2 * w)] for _ in range(2 * h)],
        "cb": [[sample(rng, style) for _ in range(w)] for _ in range(h)],
        "cr": [[sample(rng, style) for _ in range(w)] for _ in range(h)],
    }
    return unit


def random_model(rng):
    def lm():
        a = rng.choice((rng.randint(-15, 15), 15, -15, 0))
        k = rng.choice((rng.randint(1, 13), 1, 13)) if a else rng.choice((0, rng.randint(0, 13)))
        b = rng.choice((rng.randint(-7672, 8695), -7672, 8695, rng.randint(0, 1023)))
        return (a, k, b)
    return (lm(), lm(), lm(), lm(), rng.randrange(1024))


def windows(log2w, log2h):
    w, h = 4 << log2w, 4 << log2h
    for by in range(0, h, 4):
        for bx in range(0, w, 4):
            for dy, dx in ((0, 0), (0, 2), (2, 0), (2, 2)):
                yield bx + dx, by + dy


def window_fields(plane, x, y):
    return [plane[y][x], plane[y][x + 1], plane[y + 1][x], plane[y + 1][x + 1]]


def pack_fields(values):
    out = 0
    for n, v in enumerate(values):
        out |= v << (10 * n)
    return out


def luma_window(luma, x, y):
    values = []
    for r in range(4):
        for c in range(5):
            column = max(2 * x - 1 + c, 0)
            values.append(luma[2 * y + r][column])
    return pack_fields(values)


def desc_word(log2w, log2h, luma_mode, left, above, ahead=0):
    return log2w | (log2h << 2) | (luma_mode << 17) | (left << 23) | (above << 24) | (ahead << 31)


def step(ring, enable, cand, desc, model, valid=0, first=0, last=0, x=0, y=0, cb=0, cr=0, luma=0):
    value = ring
    for width, field in ((1, enable), (4, cand), (32, desc), (110, model), (1, valid), (1, first),
                         (1, last), (5, x), (5, y), (40, cb), (40, cr), (200, luma)):
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def build(rng, passes, directory):
    rings = []
    steps = []
    expected = {"windows": [], "satd": []}
    for index, item in enumerate(passes):
        unit = item["unit"]
        if "ring_index" not in unit:
            unit["ring_index"] = len(rings)
            rings.append((pack_ring(unit["ring_cb"]) << 1290) | pack_ring(unit["ring_cr"]))
        ring = unit["ring_index"]
        desc = desc_word(unit["log2w"], unit["log2h"], item["luma_mode"], item["left"], item["above"], item["ahead"])
        model = model_reference.pack_model(item["model"])
        hold = (item["enable"], item["cand"], desc, model)

        # the lane takes a pass's inputs from the three cycles before its first window, gap cycles carry
        # them and a pass that follows closely sets them on the last windows of the one before
        for back in range(1, 4 - item["gap"]):
            steps[-back] = (steps[-back] & ~(((1 << 147) - 1) << 293)) | (step(0, *hold) & (((1 << 147) - 1) << 293))
        # rings and shape change between units, they must hold until one cycle after the last window
        # of a pass and be new from three cycles before the first window of the next
        new_unit = index > 0 and passes[index - 1]["unit"] is not unit
        for n in range(item["gap"]):
            if new_unit and n == 0:
                steps.append(step(passes[index - 1]["unit"]["ring_index"], *previous_hold))
            else:
                steps.append(step(ring, *hold))
        previous_hold = hold

        w, h = 4 << unit["log2w"], 4 << unit["log2h"]
        pred = [reference.predict(item["cand"], item["luma_mode"], unit[ring_name], unit["luma"],
                                  unit["log2w"], unit["log2h"], item["model"], plane)
                for plane, ring_name in ((0, "ring_cb"), (1, "ring_cr"))]
        order = list(windows(unit["log2w"], unit["log2h"]))
        for n, (x, y) in enumerate(order):
            first = int(n == 0)
            last = int(n == len(order) - 1)
            cb = pack_fields(window_fields(unit["cb"], x, y))
            cr = pack_fields(window_fields(unit["cr"], x, y))
            inputs = (rng.randrange(2), rng.randrange(16), rng.getrandbits(32) & ~0xF | desc & 0xF,
                      rng.getrandbits(110))
            steps.append(step(ring, *inputs, 1, first, last, x, y, cb, cr, luma_window(unit["luma"], x, y)))
            # a look-ahead pass is costed but not fed
            if item["enable"] and not item["ahead"]:
                expected["windows"].append({
                    "step": len(steps) - 1, "first": first, "last": last, "x": x, "y": y,
                    "pred_cb": pack_fields(window_fields(pred[0], x, y)),
                    "pred_cr": pack_fields(window_fields(pred[1], x, y)),
                    "orig_cb": cb, "orig_cr": cr, "pass": index})
        if item["enable"]:
            residual = [[o - p for o, p in zip(ro, rp)] for plane in (0, 1)
                        for ro, rp in zip(unit["cb" if plane == 0 else "cr"], pred[plane])]
            total = reference.satd(residual[:h]) + reference.satd(residual[h:])
            expected["satd"].append({"step": len(steps) - 1, "value": total, "pass": index})
    for _ in range(4):
        steps.append(step(rings and passes[-1]["unit"]["ring_index"] or 0, 0, 0, 0, 0))

    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "steps.hex"), "w") as f:
        for s in steps:
            f.write(f"{s:0112x}\n")
    with open(os.path.join(directory, "rings.hex"), "w") as f:
        for r in rings:
            f.write(f"{r:0645x}\n")
    with open(os.path.join(directory, "expected.json"), "w") as f:
        json.dump(expected, f)
    with open(os.path.join(directory, "counts"), "w") as f:
        f.write(f"+steps={len(steps)} +rings={len(rings)}\n")
    return len(steps), len(rings), len(passes)


def plan(rng, quick, candidates):
    passes = []
    implemented = [cand for cand in range(11) if candidates >> cand & 1]

    def add(unit, cand, luma_mode=None, model=None, enable=1):
        if cand not in implemented:
            cand = rng.choice(implemented)
        left, above = rng.randrange(2), rng.randrange(2)
        if model is None:
            if rng.randrange(2):
                models = model_reference.derive(unit["ring_t"], unit["ring_cb"], unit["ring_cr"],
                                                unit["log2w"], unit["log2h"], left, above)
                model = models[rng.choice(list(models))] if cand < 5 else models[cand]
            else:
                model = random_model(rng)
        passes.append({"unit": unit, "cand": cand, "enable": enable, "model": model,
                       "luma_mode": rng.randrange(64) if luma_mode is None else luma_mode,
                       "left": left, "above": above, "gap": rng.choice((0, 0, 1, 2, 3)),
                       "ahead": int(rng.random() < 0.25)})

    # every shape with every candidate
    for log2w, log2h in SHAPES:
        for style in ("random", "edge") if not quick else ("random",):
            unit = make_unit(rng, log2w, log2h, style)
            cands = list(range(11))
            rng.shuffle(cands)
            for cand in cands:
                add(unit, cand)
            add(unit, rng.randrange(11), enable=0)

    # every luma mode through DM
    mode_shapes = [(0, 0), (3, 3), (3, 0), (0, 3), (1, 2), (2, 1)] if not quick else [(1, 1), (3, 2)]
    for log2w, log2h in mode_shapes:
        unit = make_unit(rng, log2w, log2h, "random")
        for luma_mode in range(64 if not quick else 41):
            add(unit, 0, luma_mode=luma_mode)

    # flat units and extreme models
    for style in ("zero", "full"):
        for log2w, log2h in ((0, 0), (3, 3), (2, 0)):
            unit = make_unit(rng, log2w, log2h, style)
            for cand in range(11):
                add(unit, cand)
    unit = make_unit(rng, 2, 2, "edge")
    for model in (((15, 1, -7672),) * 4 + (512,), ((-15, 1, 8695),) * 4 + (0,),
                  ((15, 13, 1023), (-15, 13, 0), (-15, 1, 8695), (15, 1, -7672), 1023),
                  ((0, 0, 0), (0, 0, 1023), (1, 1, 0), (-1, 1, 1023), 300)):
        add(unit, rng.choice(range(5, 11)), model=model)

    # a new unit's rings and shape come after a gap
    for index, item in enumerate(passes):
        if index == 0 or passes[index - 1]["unit"] is not item["unit"]:
            item["gap"] = max(item["gap"], 4)
    return passes


def check(directory):
    with open(os.path.join(directory, "expected.json")) as f:
        expected = json.load(f)
    windows_seen = []
    satd_seen = []
    with open(os.path.join(directory, "result.txt")) as f:
        for line in f:
            parts = line.split()
            if parts[0] == "F":
                tick, first, last, x, y = (int(v) for v in parts[1:6])
                values = [int(v, 16) for v in parts[6:10]]
                windows_seen.append((tick, first, last, x, y, *values))
            elif parts[0] == "S":
                satd_seen.append((int(parts[1]), int(parts[2])))
    errors = []
    if len(windows_seen) != len(expected["windows"]):
        errors.append(f"{len(windows_seen)} feed windows, {len(expected['windows'])} expected")
    offsets = set()
    for seen, want in zip(windows_seen, expected["windows"]):
        offsets.add(seen[0] - want["step"])
        got = dict(zip(("first", "last", "x", "y", "pred_cb", "pred_cr", "orig_cb", "orig_cr"), seen[1:]))
        for key, value in got.items():
            if value != want[key]:
                errors.append(f"pass {want['pass']} window ({want['x']}, {want['y']}) {key} "
                              f"{value:x} expected {want[key]:x}")
                break
    if len(satd_seen) != len(expected["satd"]):
        errors.append(f"{len(satd_seen)} satd results, {len(expected['satd'])} expected")
    satd_offsets = set()
    for (tick, value), want in zip(satd_seen, expected["satd"]):
        satd_offsets.add(tick - want["step"])
        if value != want["value"]:
            errors.append(f"pass {want['pass']} satd {value} expected {want['value']}")
    if len(offsets) > 1:
        errors.append(f"feed latency varies: {sorted(offsets)}")
    if len(satd_offsets) > 1:
        errors.append(f"satd latency varies: {sorted(satd_offsets)}")
    if offsets and satd_offsets:
        spread = min(satd_offsets) - min(offsets)
        if spread != SATD_LATENCY - FD_LATENCY:
            errors.append(f"satd follows the last feed window by {spread} cycles, expected {SATD_LATENCY - FD_LATENCY}")
    for e in errors[:20]:
        print("FAIL", e)
    if not windows_seen or not satd_seen:
        errors.append("no output")
    print(f"{len(windows_seen)} windows, {len(satd_seen)} satd results, {len(errors)} errors")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("generate", "check"))
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--candidates", type=lambda text: int(text, 16), default=0x7ff,
                        help="mask of the candidates the lane implements, in hexadecimal")
    args = parser.parse_args()
    if args.command == "check":
        sys.exit(check(args.directory))
    rng = random.Random(args.seed)
    steps, rings, count = build(rng, plan(rng, args.quick, args.candidates), args.directory)
    print(f"{count} passes, {steps} steps, {rings} rings")


if __name__ == "__main__":
    main()
