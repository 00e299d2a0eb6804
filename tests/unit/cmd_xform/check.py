#!/usr/bin/env python3
import sys


def units(lines, keep):
    out, current = [], None
    for line in lines:
        f = line.split()
        if not f or f[0] not in keep:
            continue
        if f[0] == "unit":
            current = {"unit": " ".join(f[1:]), "rc": [], "cw": [], "tw": [], "sse": []}
            out.append(current)
            continue
        if current is None or f[0] == "rc" and keep == "sim":
            pass
        current[f[0]].append(" ".join(f[1:]))
    return out


def main():
    expected = [l for l in open("expected.txt")]
    sim = [l for l in open(sys.argv[1])]
    # the transcript prints rc lines before the unit line, so regroup them
    got, pending, cycles, errors_seen = [], [], [], []
    for line in sim:
        f = line.split()
        if not f:
            continue
        if f[0] == "rc":
            pending.append(" ".join(f[1:]))
        elif f[0] == "win":
            cycles.append(int(f[3]))
        elif f[0] == "error":
            print(line.strip())
            errors_seen.append(line)
        elif f[0] == "unit":
            got.append({"unit": " ".join(f[1:]), "rc": pending, "cw": [], "tw": []})
            pending = []
        elif f[0] in ("cw", "tw") and got:
            got[-1][f[0]].append(" ".join(f[1:]))
    want = units(expected, ("unit", "rc", "cw", "tw", "sse"))
    errors = len(errors_seen)
    if len(got) != len(want):
        print("unit count %d, expected %d" % (len(got), len(want)))
        errors += 1
    for i, (g, w) in enumerate(zip(got, want)):
        for key in ("unit", "cw", "tw"):
            if g[key] != w[key]:
                errors += 1
                print("unit %d %s differs: %s" % (i, key, w["unit"]))
                if key == "unit":
                    print("  got %s want %s" % (g[key], w[key]))
                else:
                    for a, b in zip(g[key], w[key]):
                        if a != b:
                            print("  got  %s\n  want %s" % (a, b))
                            break
        if sorted(g["rc"]) != sorted(w["rc"]):
            errors += 1
            print("unit %d rc differs (%d rows, expected %d)" % (i, len(g["rc"]), len(w["rc"])))
    print("%d units, %d mismatches" % (len(got), errors))
    print("PASS" if errors == 0 and got else "FAIL")
    return 1 if errors or not got else 0


if __name__ == "__main__":
    sys.exit(main())
