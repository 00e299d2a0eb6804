import re
import sys
from collections import defaultdict

SHAPES = ["16x4", "4x16", "8x16", "16x8"]
LINE = re.compile(r"^shape (\S+): (\d+) units, longest interval (\d+) cycles before unit (\d+) "
                  r"\(CTU (\d+) quadrant (\d+) at (\d+), (\d+)\), mean ([\d.]+)$")
DEC = re.compile(r"^DEC work(\S+) unit (\d+) interval (\d+) \(CTU (\d+) quadrant (\d+) at (\d+), (\d+)\)$")

plan = [line.split() for line in open(sys.argv[1]) if line.strip()]
rows = []
for tag, seed, ctus, quadrants, *shapes in plan:
    log = f"roots/{tag}.log"
    text = open(log).read().splitlines()
    if "BENCH PASS" not in text:
        sys.exit(f"{log}: no BENCH PASS")
    shape_lines = {m.group(1): m for m in map(LINE.match, text) if m}
    decs = defaultdict(list)
    for m in map(DEC.match, text):
        if m:
            decs[m.group(1)].append(m)
    for shape in shapes:
        m = shape_lines.get(shape)
        if m is None:
            sys.exit(f"{log}: no shape line for {shape}")
        intervals = decs[shape]
        if not intervals or max(int(d.group(3)) for d in intervals) != int(m.group(3)):
            sys.exit(f"{log}: the monitor's longest {shape} interval differs from the bench's")

        # the interval that ends at (0, 16) of each quadrant
        ninth = [f"q{d.group(5)}:{d.group(3)}" for d in intervals if (d.group(6), d.group(7)) == ("0", "16")]
        rows.append((shape, tag, seed, ctus, quadrants, m.group(2), m.group(3), m.group(4), m.group(5),
                     m.group(6), m.group(7), m.group(8), m.group(9), " ".join(ninth)))

print("| shape | root | seed | CTUs | quadrants | units | longest | unit | CTU | quadrant | x | y | mean | at (0, 16) |")
print("|---|---|---|---|---|---|---|---|---|---|---|---|---|---|")
for shape in SHAPES:
    for row in rows:
        if row[0] == shape:
            print("| " + " | ".join(row) + " |")
