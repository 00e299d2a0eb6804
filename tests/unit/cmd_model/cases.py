#!/usr/bin/env python3
"""Stimulus and expected models for the cmd_model testbench, and the check of its result."""

import argparse
import importlib.util
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
_spec = importlib.util.spec_from_file_location("model_reference", os.path.join(HERE, "reference.py"))
reference = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(reference)

DONE_LIMIT = 15


def pack_ring(ring):
    value = 0
    for k, v in enumerate(ring):
        value |= v << (10 * k)
    return value


def make_case(rng, style):
    log2w, log2h = rng.randrange(4), rng.randrange(4)
    left, above = rng.randrange(2), rng.randrange(2)
    pick = {
        "random": lambda: rng.randrange(1024),
        "edge": lambda: rng.choice((0, 1023)),
        "few": lambda: rng.choice((100, 101, 500, 900)),
        "flat": lambda: 700,
    }[style]
    rings = [[pick() for _ in range(129)] for _ in range(3)]
    if style == "flat":
        rings[1] = [rng.randrange(1024) for _ in range(129)]
    return {"log2w": log2w, "log2h": log2h, "left": left, "above": above,
            "ring_t": rings[0], "ring_cb": rings[1], "ring_cr": rings[2]}


def line(case, delay):
    desc = case["log2w"] | (case["log2h"] << 2) | (case["left"] << 23) | (case["above"] << 24)
    value = (delay << 32) | desc
    for name in ("ring_t", "ring_cb", "ring_cr"):
        value = (value << 1290) | pack_ring(case[name])
    return f"{value:0978x}"


def expected(case):
    models = reference.derive(case["ring_t"], case["ring_cb"], case["ring_cr"],
                              case["log2w"], case["log2h"], case["left"], case["above"])
    value = 0
    for i, cand in enumerate(range(5, 11)):
        value |= reference.pack_model(models[cand]) << (110 * i)
    return value


def generate(directory, seed):
    rng = random.Random(seed)
    cases = []
    for log2w in range(4):
        for log2h in range(4):
            for left in range(2):
                for above in range(2):
                    for style in ("random", "edge", "few", "flat"):
                        case = make_case(rng, style)
                        case.update(log2w=log2w, log2h=log2h, left=left, above=above)
                        cases.append(case)
    for _ in range(600):
        cases.append(make_case(rng, rng.choice(("random", "random", "edge", "few", "flat"))))
    lines = []
    wanted = {}
    for case in cases:
        if rng.randrange(8) == 0:
            lines.append(line(make_case(rng, "random"), rng.randint(1, 12)))
        wanted[len(lines)] = expected(case)
        lines.append(line(case, 0))
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "cases.hex"), "w") as f:
        f.write("\n".join(lines) + "\n")
    with open(os.path.join(directory, "expected.txt"), "w") as f:
        for index, value in wanted.items():
            f.write(f"{index} {value:x}\n")
    with open(os.path.join(directory, "counts"), "w") as f:
        f.write(f"+count={len(lines)}\n")
    print(f"{len(cases)} cases, {len(lines) - len(cases)} abandoned starts")


def field(value, cand, name):
    model = value >> (110 * (cand - 5))
    shift = {"cb0": 85, "cr0": 60, "cb1": 35, "cr1": 10}.get(name)
    if shift is None:
        return model & 1023
    lm = (model >> shift) & ((1 << 25) - 1)
    a = (lm >> 20) - 32 * ((lm >> 24) & 1)
    b = (lm & 0xFFFF) - 65536 * ((lm >> 15) & 1)
    return (a, (lm >> 16) & 15, b)


def check(directory):
    wanted = {}
    with open(os.path.join(directory, "expected.txt")) as f:
        for text in f:
            index, value = text.split()
            wanted[int(index)] = int(value, 16)
    errors = []
    seen = 0
    longest = 0
    with open(os.path.join(directory, "result.txt")) as f:
        for text in f:
            index, cycles, dones, value = text.split()
            index, cycles, dones, value = int(index), int(cycles), int(dones), int(value, 16)
            seen += 1
            longest = max(longest, cycles)
            if cycles > DONE_LIMIT:
                errors.append(f"case {index}: model_done after {cycles} cycles")
            if dones != 1:
                errors.append(f"case {index}: {dones} model_done pulses")
            if value != wanted.get(index):
                for cand in range(5, 11):
                    for name in ("cb0", "cr0", "cb1", "cr1", "thr"):
                        got, want = field(value, cand, name), field(wanted[index], cand, name)
                        if got != want:
                            errors.append(f"case {index}: candidate {cand} {name} {got} expected {want}")
    if seen != len(wanted):
        errors.append(f"{seen} results, {len(wanted)} expected")
    for e in errors[:20]:
        print("FAIL", e)
    print(f"{seen} cases, model_done after at most {longest} cycles, {len(errors)} errors")
    return 1 if errors or not seen else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("generate", "check"))
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.command == "check":
        sys.exit(check(args.directory))
    generate(args.directory, args.seed)


if __name__ == "__main__":
    main()
