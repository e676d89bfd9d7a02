#!/usr/bin/env bash
# Timed rate mux simulation: the clock path of the routed netlist with its SDF
# Usage: tests/mux/run_timed.sh NETLIST SDF_DIR [seed ...]
#   SDF_DIR holds replay_engine_CORNER.sdf. MUX_CORNERS (default "ss ff"), MUX_FAULT=1 or 2
#   for a faulty clock path, MUX_BUILD.
set -euo pipefail

usage="usage: run_timed.sh NETLIST SDF_DIR [seed ...]"
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:?$usage}
sdf_dir=${2:?$usage}
shift 2
build=${MUX_BUILD:-$root/build/mux_timed}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
read -r -a corners <<< "${MUX_CORNERS:-ss ff}"
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi
clock_path() { python3 "$root/tests/mux/clock_path.py" "$@"; }

# clock path and its SDF at each corner
mkdir -p "$build"
clock_path cut --netlist "$netlist" --cells "$cells" --out "$build/clock_path.v" \
  --instances "$build/clock_path.txt" > "$build/cut.log" || { cat "$build/cut.log"; exit 1; }
path=$build/clock_path.v
if [ -n "${MUX_FAULT:-}" ]; then
  path=$build/clock_path_fault$MUX_FAULT.v
  clock_path fault --fault "$MUX_FAULT" "$build/clock_path.v" "$path"
fi
for corner in "${corners[@]}"; do
  clock_path sdf --instances "$build/clock_path.txt" "$sdf_dir/replay_engine_$corner.sdf" "$build/clock_path_$corner.sdf" \
    > "$build/sdf_$corner.log" || { cat "$build/sdf_$corner.log"; exit 1; }
done

# The kit has RVT models only, and its LVT and SLVT cells share their logic, so each
# model is copied under the other names. The copies run at 1 fs, because the kit's 10 ps
# precision would round every delay of the SDF.
mkdir -p "$build/models"
for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's#^`timescale 1ns/10ps$#`timescale 1ns/1fs#' \
      "$model" > "$build/models/$(basename "$model" .v)_$vt.v"
  done
done
if grep -q 'timescale 1ns/10ps' "$build"/models/*.v; then
  echo "run_timed.sh: a cell model kept the kit's precision" >&2
  exit 1
fi

# A pulse already in flight when rst_n falls still reaches replay_clk, within 0.6 ns at
# the slow corner, so one rising edge is allowed in that time.
failed=0
for corner in "${corners[@]}"; do
  for seed in "${seeds[@]}"; do
    run=$build/$corner/seed$seed
    status=0
    "$root/tools/netsim.sh" "$run.log" tb_rate_mux --define MUX_NETLIST \
      --sdf "max:tb_rate_mux.u_path=$build/clock_path_$corner.sdf" --sdf-port-wires \
      --timing-violations "$run.violations" --seed "$seed" \
      "$root/tests/mux/tb_rate_mux.sv" "$root/rtl/reset_sync.sv" "$path" "$build"/models/*.v \
      "+seed=$seed" +reset_stop_ps=600 +pulse_rule=steady || status=$?
    checks=0
    if [ -f "$run.violations" ]; then
      clock_path checks --log "$run.log" --violations "$run.violations" > "$run.checks" 2>&1 || checks=1
    else
      echo "no timing check report" > "$run.checks"
      checks=1
    fi
    if [ $status -eq 0 ] && [ $checks -eq 0 ] && grep -q '^MUX PASS' "$run.log"; then
      echo "$corner seed $seed: pass"
    else
      echo "$corner seed $seed: FAIL ($run.log)"
      failed=1
    fi
    grep -E '^(seed|switches|pulse rule|mux output|replay_clk|MUX)' "$run.log" | sed 's/^/  /'
    sed 's/^/  /' "$run.checks"
  done
done
exit $failed
