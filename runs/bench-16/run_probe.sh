#!/bin/bash
# bench-16: the workload test on variant cases, one case root a line of the plan given
set -u
cd "$(dirname "$0")/../.."
probe=build/probe
here=runs/bench-16
bench=$probe/obj_monitor/tb_blackbuck_cmd

# bench build with plain models of the two kit cells that the RTL uses
if [ ! -x $bench ]; then
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  mkdir -p $probe
  python3 tests/capacity/kit_models.py "$FLOW_HOME/platforms/asap7/verilog" $probe $files
  verilator --binary --timing --build-jobs 3 -MAKEFLAGS "OPT_FAST=-O1" --timescale 1ns/1ps -Wno-fatal -Wno-lint \
    -Wno-style -Wno-SPECIFYIGN --x-initial unique --x-assign unique -Itb --top-module tb_blackbuck_cmd \
    -Mdir $probe/obj_monitor -o tb_blackbuck_cmd tb/tb_blackbuck_cmd.sv $files $here/cells_functional.v \
    $probe/fakeram*.v $here/dec_monitor.sv > $probe/verilator.log 2>&1 || { echo "bench build failed"; exit 1; }
fi

# one case root: tag, seed, CTU list, quadrant count and the shapes that take the variant
run_root() {
  local tag=$1 seed=$2 ctus=$3 quadrants=$4
  shift 4
  local root=$probe/roots/$tag
  local shapes=()
  [ "$quadrants" = - ] || shapes+=(--quadrants "$quadrants")
  for shape in "$@"; do
    shapes+=(--shape "$shape")
  done
  python3 $here/probe_cases.py "$root" --seed "$seed" --ctus "$ctus" "${shapes[@]}" > "$root.gen.log" 2>&1 || { echo "$tag GENERATION FAILED"; return; }
  $bench +verilator+seed+1 +test=workload +case_root="$root" +period_ns=0.952 > "$root.log" 2>&1
  grep -q "^BENCH PASS$" "$root.log" || echo "$tag BENCH FAILED"
}
export -f run_root
export probe here bench

mkdir -p $probe/roots
xargs -P 3 -L 1 bash -c 'run_root "$@"' _ < "$1"
(cd $probe && python3 "$OLDPWD/$here/summarize.py" "$OLDPWD/$1")
