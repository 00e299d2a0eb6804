#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog"
work=build/bench/capacity
table=${1:-tests/capacity/expected.txt}
python=${PYTHON_EXE:-python3}
jobs=${CAPACITY_JOBS:-1}

# the block counts as stalled after this many cycles without a transfer on any port,
# more than twice the longest gap that any of the runs sees otherwise
quiet_cycles=65536

mkdir -p "$work"
rm -f "$work/measured.txt" "$work"/*.log

files=$($python -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# kit models of the cells and macros that the RTL instantiates
$python tests/capacity/kit_models.py "$kit" "$work" $files || exit 1

# -O1 builds in a third of the time of verilator's -Os and simulates as fast
if ! verilator --binary --timing --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O1" --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
    -Itb --top-module tb_capacity -Mdir "$work/obj" -o tb_capacity tests/capacity/tb_capacity.sv $files "$work/cells.v" "$work"/fakeram*.v \
    > "$work/verilator.log" 2>&1; then
  grep -E "%Error" "$work/verilator.log" | head -20
  echo "CAPACITY FAIL: verilator did not build the testbench"
  exit 1
fi

status=0
for size in 8 16 32; do
  for held in dec rec coef; do
    log="$work/capacity${size}_$held.log"
    "$work/obj/tb_capacity" +case=capacity$size +held=$held +quiet_cycles=$quiet_cycles > "$log" 2>&1
    grep -E "^(CAPACITY|ERROR)" "$log"
    if ! grep -q "^CAPACITY PASS" "$log"; then
      echo "CAPACITY FAIL: capacity$size with $held held, see $log"
      status=1
      continue
    fi
    sed -n "s/^CAPACITY case capacity$size held $held units \([0-9]*\) decisions \([0-9]*\) descriptors \([0-9]*\) .*/$held ${size}x$size \1 \2 \3/p" \
      "$log" >> "$work/measured.txt"
  done
done

$python tests/capacity/compare.py "$table" "$work/measured.txt" || status=1
exit $status
