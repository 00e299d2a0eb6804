import sys

HELD = ("dec", "rec", "coef")
SIZES = ("8x8", "16x16", "32x32")


def read(path, fields):
    rows = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != fields or words[0] not in HELD or words[1] not in SIZES or not words[2].isdigit():
            sys.exit(f"CAPACITY FAIL: {path} line {number} is not a row of held stream, unit size and count: {line.strip()}")
        if (words[0], words[1]) in rows:
            sys.exit(f"CAPACITY FAIL: {path} line {number} repeats {words[0]} {words[1]}")
        rows[(words[0], words[1])] = int(words[2])
    missing = [f"{held} {size}" for held in HELD for size in SIZES if (held, size) not in rows]
    if missing:
        sys.exit(f"CAPACITY FAIL: {path} has no row for " + ", ".join(missing))
    return rows


expected = read(sys.argv[1], 3)
measured = read(sys.argv[2], 5)
misses = 0
for held in HELD:
    for size in SIZES:
        key = (held, size)
        if measured[key] != expected[key]:
            print(f"CAPACITY MISS {held} held, {size}: {measured[key]} units, the table gives {expected[key]}")
            misses += 1
if misses:
    sys.exit(f"CAPACITY FAIL: {misses} of {len(expected)} counts differ from {sys.argv[1]}")
print(f"CAPACITY PASS: {len(expected)} counts as {sys.argv[1]} gives them")
