#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog"
work=build/bench/xprop
bench=${XPROP_BENCH:-tests/xprop/tb_xprop.sv}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
rm -f "$work/sim" "$work/xprop.log"

files=$($python -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "XPROP FAIL: $file of design.json is missing"
    exit 1
  fi
done

# kit cells and macros that the RTL instantiates, taken from the kit at run time
$python - "$kit" "$work" $files <<'PY' || exit 1
import glob, os, re, sys
kit, work, files = sys.argv[1], sys.argv[2], sys.argv[3:]
text = "".join(open(f).read() for f in files)
cells = sorted(set(re.findall(r"\b(\w+_ASAP7_75t_[RLS])\b", text)))
rams = sorted(set(re.findall(r"\b(fakeram\w*)\b", text)))
pattern = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end(?:module|primitive)", re.M | re.S)
modules = {}
primitives = {}
for path in sorted(glob.glob(os.path.join(kit, "stdcell", "asap7sc7p5t_*.v"))):
    for match in pattern.finditer(open(path).read()):
        table = primitives if match.group(1) == "primitive" else modules
        table.setdefault(match.group(2), match.group(0))
missing = [cell for cell in cells if cell not in modules]
if missing:
    sys.exit("XPROP FAIL: no kit model for " + " ".join(missing))
boxes = []
with open(os.path.join(work, "cells.v"), "w") as out:
    out.write("`timescale 1ns/10ps\n")
    for body in primitives.values():
        out.write(body + "\n")
    for cell in cells:
        out.write(modules[cell] + "\n")
        header = modules[cell].split(";")[0]
        ports = re.findall(r"^\s*(input|output)\s+([^;]+);", modules[cell], re.M)
        boxes.append("(* blackbox *)\n" + header + ";\n")
        for direction, names in ports:
            boxes.append("  %s %s;\n" % (direction, names))
        boxes.append("endmodule\n")
for ram in rams:
    path = os.path.join(kit, ram + ".v")
    if not os.path.exists(path):
        sys.exit("XPROP FAIL: no kit model for " + ram)
    # the kit model ORs a write into the old word, and icarus cannot parse its timing placeholders
    source = open(path).read().replace("(wd_in) | (mem[addr_in])", "wd_in")
    source = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", source, flags=re.M | re.S)
    open(os.path.join(work, ram + ".v"), "w").write(source)
    ports = re.search(r"module\s+\w+\s*\((.*?)\);", source, re.S).group(1)
    body = "\n".join(line for line in source.splitlines() if re.match(r"\s*(parameter|input|output)\b", line))
    boxes.append("(* blackbox *)\nmodule %s (%s);\n%s\nendmodule\n" % (ram, ports, body.replace("output reg", "output")))
open(os.path.join(work, "boxes.v"), "w").write("".join(boxes))
print("cells: " + " ".join(cells) + "; macros: " + " ".join(rams))
PY

rams=$(ls "$work"/fakeram*.v 2>/dev/null)
sources="$files"
if ! iverilog -g2012 -o "$work/sim" -s tb_xprop "$bench" $files "$work/cells.v" $rams > "$work/iverilog.log" 2>&1; then
  grep -v "warning" "$work/iverilog.log" | head -5

  # icarus cannot read the sources, so simulate the RTL as yosys elaborates it, kit models kept
  echo "iverilog cannot read the RTL sources; simulating the design as read_slang elaborates it"
  if ! yosys -q -p "read_verilog -lib $work/boxes.v; read_slang --allow-use-before-declare $files --top blackbuck_cmd; hierarchy -top blackbuck_cmd; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/rtl.v" > "$work/yosys.log" 2>&1; then
    tail -5 "$work/yosys.log"
    echo "XPROP FAIL: yosys did not elaborate the design"
    exit 1
  fi
  sources="$work/rtl.v"
  if ! iverilog -g2012 -o "$work/sim" -s tb_xprop "$bench" $sources "$work/cells.v" $rams > "$work/iverilog.log" 2>&1; then
    grep -v "warning" "$work/iverilog.log" | head -20
    echo "XPROP FAIL: iverilog did not build the design"
    exit 1
  fi
fi
vvp -n "$work/sim" "$@" > "$work/xprop.log" 2>&1
grep -v "^warning: ce_in" "$work/xprop.log" | tail -8
grep -q "^XPROP PASS" "$work/xprop.log"
