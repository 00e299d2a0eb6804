import glob
import os
import re
import sys

kit, work, files = sys.argv[1], sys.argv[2], sys.argv[3:]
rtl = "".join(open(path).read() for path in files)
wanted = set(re.findall(r"\b(\w+_ASAP7_75t_[RLS])\b", rtl))
macros = set(re.findall(r"\b(fakeram\w*)\b", rtl))

# every primitive, since the cell models share them
found = {}
blocks = re.compile(r"^(?:module|primitive)\s+(\w+)\b.*?^end(?:module|primitive)\b", re.M | re.S)
for path in sorted(glob.glob(os.path.join(kit, "stdcell", "asap7sc7p5t_*.v"))):
    for block in blocks.finditer(open(path).read()):
        name = block.group(1)
        if name not in found and (block.group(0).startswith("primitive") or name in wanted):
            found[name] = block.group(0)
if wanted - set(found):
    sys.exit("CAPACITY FAIL: no kit model for " + " ".join(sorted(wanted - set(found))))
with open(os.path.join(work, "cells.v"), "w") as out:
    out.write("`timescale 1ns/10ps\n" + "\n".join(found.values()) + "\n")

# the kit macro model ORs a write into the old word, so the write is made plain
for macro in sorted(macros):
    path = os.path.join(kit, macro + ".v")
    if not os.path.exists(path):
        sys.exit("CAPACITY FAIL: no kit model for " + macro)
    source = open(path).read()
    if "(wd_in) | (mem[addr_in])" not in source:
        sys.exit(f"CAPACITY FAIL: the write of {path} is not the one this script corrects")
    with open(os.path.join(work, macro + ".v"), "w") as out:
        out.write(source.replace("(wd_in) | (mem[addr_in])", "wd_in"))
print("kit models: " + " ".join(sorted(wanted | macros)))
