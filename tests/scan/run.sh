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
rm -f "$build/netlist.v" "$build/netlist_rvt.v" "$build/lengths.txt" "$build/sim.vvp" "$build/sim.log"

# Chain lengths as the stitch traced them
for ((index = 0; index < chains; index++)); do
  count=$(grep -cE "^chain $index traced: [0-9]+ flops$" "$stitch" || true)
  [ "$count" -eq 1 ] || fail "the stitch report has $count lengths for chain $index"
  sed -nE "s/^chain $index traced: ([0-9]+) flops$/\1/p" "$stitch" >> "$build/lengths.txt"
done

# Netlist from the layout
SCAN_DEF=$(realpath "$layout") SCAN_NETLIST="$build/netlist.v" \
  openroad -threads 4 -no_init -exit "$root/tests/scan/write_netlist.tcl" > "$build/netlist.log" 2>&1 \
  || { tail -20 "$build/netlist.log"; fail "netlist not written from $layout"; }
grep -E '^chain [0-9]+: (skip|open)' "$build/netlist.log" || true

# The kit has models for its RVT cells only, and the LVT and SLVT cells share their logic
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$build/netlist.v" > "$build/netlist_rvt.v"

# Icarus runs the kit's primitive tables, which Verilator does not take. The kit's
# specify blocks hold edge paths with ifnone that Icarus skips with a note.
iverilog -g2012 -o "$build/sim.vvp" -s tb_scan_shift \
  "$root/tests/scan/tb_scan_shift.sv" "$root/tests/scan/fakeram_stub.v" "$build/netlist_rvt.v" \
  "${models[@]}" > "$build/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$build/compile.log" | tail -20; fail "the netlist does not compile"; }

status=0
vvp -n "$build/sim.vvp" "+lengths=$build/lengths.txt" > "$build/sim.log" 2>&1 || status=$?
grep -E '^(shift|chain|SCAN)' "$build/sim.log" || true
if [ $status -ne 0 ] || [ "$(grep -c '^chain .*: pass$' "$build/sim.log")" -ne $chains ] \
   || ! grep -q '^SCAN PASS' "$build/sim.log"; then
  fail "see $build/sim.log (exit $status)"
fi
