#!/usr/bin/env bash
# Rate mux simulation on the RTL with zero-delay cell models, one run a seed
# Usage: tests/mux/run.sh [seed ...]   (MUX_FAULT=1 or 2 for a faulty mux)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MUX_BUILD:-$root/build/mux}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5)
fi

models=()
for model in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  models+=("$cells/asap7sc7p5t_$model.v")
done
for model in "${models[@]}"; do
  test -f "$model" || { echo "missing cell model $model" >&2; exit 1; }
done

defines=()
if [ -n "${MUX_FAULT:-}" ]; then
  defines=(--define "MUX_FAULT=$MUX_FAULT")
fi

mkdir -p "$build"
failed=0
for seed in "${seeds[@]}"; do
  log=$build/seed$seed.log
  if "$root/tools/netsim.sh" "$log" tb_rate_mux --nospecify "${defines[@]}" --seed "$seed" \
       "$root/tests/mux/tb_rate_mux.sv" "$root/tests/mux/rate_mux_faulty.sv" \
       "$root/rtl/sync_cell.sv" "$root/rtl/clock_gate.sv" "$root/rtl/clock_or.sv" \
       "$root/rtl/clock_mux.sv" "$root/rtl/clock_buf.sv" "$root/rtl/reset_sync.sv" \
       "$root/rtl/rate_mux.sv" "${models[@]}" "+seed=$seed" \
     && grep -q '^MUX PASS' "$log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL ($log)"
    failed=1
  fi
  grep -E '^(seed|switches|pulse rule|mux output|replay_clk|MUX)' "$log" | sed 's/^/  /'
done
exit $failed
