#!/usr/bin/env bash
# Scan shift simulation of a stitched layout.
# Usage: tests/scan/run.sh LAYOUT.def STITCH.log [BUILD_DIR]   (SCAN_BREAK="3:skip 9:open" plants faults)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
layout=${1:?usage: run.sh LAYOUT.def STITCH.log [BUILD_DIR]}
stitch=${2:?usage: run.sh LAYOUT.def STITCH.log [BUILD_DIR]}
build=${3:-$root/build/own/scan}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
chains=16

fail() {
  echo "FAIL scan: $*"
  exit 1
}

for file in "$layout" "$stitch"; do
  [ -f "$file" ] || fail "missing $file"
done
models=()
for model in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  models+=("$cells/asap7sc7p5t_$model.v")
done
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing cell model $model"
done
mkdir -p "$build"
rm -f "$build/netlist.v" "$build/netlist_rvt.v" "$build/lengths.txt" "$build/sim.log"

# Chain lengths as the stitch traced them
for ((index = 0; index < chains; index++)); do
  count=$(grep -cE "^chain $index traced: [0-9]+ flops$" "$stitch" || true)
  [ "$count" -eq 1 ] || fail "the stitch report has $count lengths for chain $index"
  sed -nE "s/^chain $index traced: ([0-9]+) flops$/\1/p" "$stitch" >> "$build/lengths.txt"
done

# Netlist from the layout
SCAN_DEF=$(realpath "$layout") SCAN_NETLIST="$build/netlist.v" \
  openroad -threads 2 -no_init -exit "$root/tests/scan/write_netlist.tcl" > "$build/netlist.log" 2>&1 \
  || { tail -20 "$build/netlist.log"; fail "netlist not written from $layout"; }
grep -E '^chain [0-9]+: (skip|open)' "$build/netlist.log" || true

# The kit has models for its RVT cells only, and the LVT and SLVT cells share their logic
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$build/netlist.v" > "$build/netlist_rvt.v"

status=0
"$root/tools/netsim.sh" "$build/sim.log" tb_scan_shift --nospecify --timescale 1ns/1ps \
  "$root/tests/scan/tb_scan_shift.sv" "$root/tests/scan/fakeram_stub.v" "$build/netlist_rvt.v" \
  "${models[@]}" "+lengths=$build/lengths.txt" || status=$?
grep -E '^(shift|chain|SCAN)' "$build/sim.log" || tail -20 "$build/sim.log" || true
if [ $status -ne 0 ] || [ "$(grep -c '^chain .*: pass$' "$build/sim.log")" -ne $chains ] \
   || ! grep -q '^SCAN PASS' "$build/sim.log"; then
  fail "see $build/sim.log (exit $status)"
fi
