import argparse
import os
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_cases as g


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root")
    parser.add_argument("--shape", action="append", required=True, help="WxH")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--ctus", required=True, help="x:row,x:row")
    parser.add_argument("--quadrants", type=int, help="quadrant count, the committed entry's if left out")
    args = parser.parse_args()
    ctus = [tuple(int(v) for v in pair.split(":")) for pair in args.ctus.split(",")]
    committed = os.path.join(REPOSITORY, "tests", "cases")
    os.makedirs(args.root, exist_ok=True)

    # committed cases of every other shape, since the workload test runs them all
    for name in g.SHAPE_WORKLOADS.values():
        link = os.path.join(args.root, name)
        if not os.path.lexists(link):
            os.symlink(os.path.join(committed, name), link)
    for name in ("work8", "work16", "work32"):
        link = os.path.join(args.root, name)
        if not os.path.lexists(link):
            os.symlink(os.path.join(committed, name), link)

    for text in args.shape:
        shape = tuple(int(v) for v in text.split("x"))
        name = g.SHAPE_WORKLOADS[shape]
        original = dict(g.CASES[name])
        case = dict(original, seed=args.seed, ctus=ctus)
        if args.quadrants:
            case["quadrant_count"] = args.quadrants
        g.CASES[name] = case
        try:
            _, config, quadrants, words, records, dec, coef, rec = g.build(name)
        finally:
            g.CASES[name] = original
        directory = os.path.join(args.root, name)
        if os.path.islink(directory):
            os.unlink(directory)
        g.write_case(directory, name, case, config, quadrants, words, dec, coef, rec)
        print(f"{name}: seed {args.seed} ctus {args.ctus}, {len(words)} units")


if __name__ == "__main__":
    main()
