#!/usr/bin/env bash
# Rate mux simulation: builds the testbench once and runs it for each seed.
# Usage: tests/mux/run.sh [seed ...]   (MUX_DEFINES=+define+MUX_FAULT=1 or =2 for a faulty mux)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MUX_BUILD:-$root/build/mux}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5)
fi

# The platform's dff.v goes first and wins over the kit's flop models, whose zero-delay
# primitives let Verilator pass data through both stages of a synchronizer in one edge.
models=("$cells/dff.v")
for model in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  models+=("$cells/asap7sc7p5t_$model.v")
done
for model in "${models[@]}"; do
  test -f "$model" || { echo "missing cell model $model" >&2; exit 1; }
done

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --timescale 1ns/1ps \
  ${MUX_DEFINES:-} --top-module tb_rate_mux -Mdir "$build/obj" -o tb_rate_mux \
  "$root/tests/mux/tb_rate_mux.sv" "$root/tests/mux/rate_mux_faulty.sv" \
  "$root/rtl/sync_cell.sv" "$root/rtl/clock_gate.sv" "$root/rtl/clock_or.sv" \
  "$root/rtl/clock_mux.sv" "$root/rtl/clock_buf.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/rate_mux.sv" \
  "${models[@]}" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

failed=0
for seed in "${seeds[@]}"; do
  log="$build/seed$seed.log"
  if "$build/obj/tb_rate_mux" "+seed=$seed" "+verilator+seed+$seed" > "$log" 2>&1 && grep -q '^MUX PASS' "$log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL"
    failed=1
  fi
  grep -E '^(seed|switches|mux output|replay_clk|MUX)' "$log" | sed 's/^/  /'
done
exit $failed
