#!/usr/bin/env bash
# Stuck-at capture simulation of a stitched layout against the RTL.
# Usage: tests/capture/run.sh LAYOUT.def STITCH.log [CORNER=SDF ...]
#   Zero delay always runs, then one timed run for each CORNER=SDF (ss=... ff=...).
#   CAPTURE_BUILD, CAPTURE_PATTERNS (4), CAPTURE_SEED (1), and CAPTURE_BREAK with the words
#   gate (a clock gate forced open in capture), flip (one captured bit flipped) and late
#   (scan_en falls with the capture edge).
set -euo pipefail

usage="usage: run.sh LAYOUT.def STITCH.log [CORNER=SDF ...]"
root=$(cd "$(dirname "$0")/../.." && pwd)
layout=${1:?$usage}
stitch=${2:?$usage}
shift 2
build=${CAPTURE_BUILD:-$root/build/own/capture}
patterns=${CAPTURE_PATTERNS:-4}
seed=${CAPTURE_SEED:-1}
breaks=${CAPTURE_BREAK:-}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
chains=16
break_gate=u_pacer.g_queue[1].u_entry_gate.u_icg
break_flop='u_walker.u_parse.p1_caplen[5]$_DFFE_PP_'

fail() {
  echo "FAIL capture: $*"
  exit 1
}

runs=(zero)
declare -A sdf
for argument in "$@"; do
  [[ $argument =~ ^([a-z]+)=(.+)$ ]] || fail "cannot read '$argument' ($usage)"
  runs+=("${BASH_REMATCH[1]}")
  sdf[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
done
for file in "$layout" "$stitch" "${sdf[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
prepare_options=()
compare_options=()
bench_options=()
for word in $breaks; do
  case $word in
    gate) prepare_options+=(--break-gate "$break_gate") ;;
    flip) compare_options+=(--flip "$break_flop") ;;
    late) bench_options+=(+late_scan_en) ;;
    *) fail "unknown CAPTURE_BREAK word $word" ;;
  esac
done

# With zero delay a late scan_en races the capture edge, so only the timed runs judge it
if [ ${#bench_options[@]} -gt 0 ]; then
  runs=("${runs[@]:1}")
  [ ${#runs[@]} -gt 0 ] || fail "CAPTURE_BREAK=late needs an SDF file"
fi
mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.txt "$build"/*.sv "$build"/netlist.v

# Netlist, chain order and sequential cells of the layout
SCAN_DEF=$(realpath "$layout") SCAN_NETLIST="$build/netlist.v" CAPTURE_CELLS="$build/cells.txt" SCAN_BREAK= \
  openroad -threads 2 -no_init -exit "$root/tests/capture/write_netlist.tcl" > "$build/netlist.log" 2>&1 \
  || { tail -20 "$build/netlist.log"; fail "netlist not written from $layout"; }

# The chains as traced must have the stitched lengths
for ((index = 0; index < chains; index++)); do
  stitched=$(sed -nE "s/^chain $index traced: ([0-9]+) flops$/\1/p" "$stitch")
  traced=$(sed -nE "s/^chain $index order: ([0-9]+) flops$/\1/p" "$build/netlist.log")
  [ "$(wc -w <<< "$stitched")" -eq 1 ] || fail "the stitch report has no single length for chain $index"
  [ "$stitched" = "$traced" ] || fail "chain $index: stitched $stitched flops, traced ${traced:-none}"
done

# Probes of the netlist and the RTL
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/${CAPTURE_DESIGN:-design.json}")
python3 "$root/tests/capture/capture.py" prepare --cells "$build/cells.txt" --rtl "${rtl[@]/#/$root/}" \
  --netlist-probe "$build/netlist_probe.sv" --rtl-probe "$build/rtl_probe.sv" --longest "$build/longest.txt" \
  "${prepare_options[@]}" || fail "no probes"
longest=$(cat "$build/longest.txt")
flops=$(grep -c '^seq ' "$build/cells.txt")

# The kit has RVT models only, and its LVT and SLVT cells share their logic, so each
# model is copied under the other names, at 1 fs so that no SDF delay is rounded
mkdir -p "$build/models"
for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's#^`timescale 1ns/10ps$#`timescale 1ns/1fs#' \
      "$model" > "$build/models/$(basename "$model" .v)_$vt.v"
  done
done
! grep -q 'timescale 1ns/10ps' "$build"/models/*.v || fail "a cell model kept the kit's precision"
rtl_cells=()
for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  rtl_cells+=("$cells/asap7sc7p5t_$model.v")
done

failed=0
for run in "${runs[@]}"; do
  out=$build/$run
  mkdir -p "$out"
  rm -f "$out"/*
  timing=(--nospecify)
  if [ "$run" != zero ]; then
    # The slow corner's late delays, and the fast corner's early ones
    edge=max
    [ "$run" = ff ] && edge=min
    timing=(--sdf "$edge:tb_capture.dut=${sdf[$run]}" --sdf-port-wires --timing-violations "$out/violations.txt")
  fi
  start=$SECONDS
  status=0
  "$root/tools/netsim.sh" "$out/netlist.log" tb_capture "${timing[@]}" --timescale 1ns/1ps --seed "$seed" \
    "$root/tests/capture/tb_capture.sv" "$build/netlist_probe.sv" "$root/tests/capture/fakeram_timed.v" \
    "$build/netlist.v" "$build"/models/*.v \
    "+patterns=$patterns" "+longest=$longest" "+seed=$seed" "+dump=$out/dump.txt" "${bench_options[@]}" || status=$?
  if [ $status -ne 0 ] || ! grep -q '^capture run done' "$out/netlist.log"; then
    tail -20 "$out/netlist.log"
    echo "$run: FAIL, the netlist run ended with status $status"
    failed=1
    continue
  fi
  echo "$run: macro clock edges with unknown control: $(grep -c '^fakeram.*unknown control' "$out/netlist.log" || true)"

  python3 "$root/tests/capture/capture.py" passes --cells "$build/cells.txt" --dump "$out/dump.txt" \
    --out "$out/passes.txt" > "$out/passes.log" || { cat "$out/passes.log"; failed=1; continue; }
  status=0
  "$root/tools/netsim.sh" "$out/rtl.log" tb_capture --nospecify --timescale 1ns/1ps --define CAPTURE_RTL \
    --define "CAPTURE_SEQ=$flops" "$root/tests/capture/tb_capture.sv" "$build/rtl_probe.sv" \
    "${rtl[@]/#/$root/}" "$root/model/fakeram_256x128.v" "$root/model/fakeram_256x64.v" "${rtl_cells[@]}" \
    "+passes=$out/passes.txt" "+results=$out/results.txt" || status=$?
  if [ $status -ne 0 ] || ! grep -q '^RTL capture done' "$out/rtl.log"; then
    tail -20 "$out/rtl.log"
    echo "$run: FAIL, the RTL run ended with status $status"
    failed=1
    continue
  fi

  status=0
  python3 "$root/tests/capture/capture.py" compare --cells "$build/cells.txt" --dump "$out/dump.txt" \
    --results "$out/results.txt" --patterns "$patterns" --x-list "$out/x_list.txt" "${compare_options[@]}" \
    > "$out/compare.log" || status=$?
  sed "s/^/$run: /" "$out/passes.log" "$out/compare.log"

  # Any timing check that fires within half a period of a capture edge fails the run
  if [ "$run" != zero ]; then
    [ -f "$out/violations.txt" ] || { echo "$run: FAIL, no timing check report"; failed=1; continue; }
    near=0
    while read -r pattern time; do
      awk -v edge="$time" -v prefix="$run: capture $pattern violation:" \
        '$1 > edge - 5000 && $1 < edge + 5000 && shown++ < 5 { print prefix, $0 }' "$out/violations.txt"
      count=$(awk -v edge="$time" '$1 > edge - 5000 && $1 < edge + 5000 { count++ } END { print count + 0 }' \
        "$out/violations.txt")
      near=$((near + count))
    done < <(sed -n 's/^capture \([0-9]*\) \([0-9]*\)$/\1 \2/p' "$out/dump.txt")
    total=$(wc -l < "$out/violations.txt")
    echo "$run: timing check violations: $near within 5 ns of a capture edge, $total in the whole run"
    [ "$near" -eq 0 ] || status=1
  fi
  echo "$run: $((SECONDS - start)) s"
  if [ $status -ne 0 ]; then
    echo "$run: FAIL"
    failed=1
  else
    echo "$run: pass"
  fi
done
[ $failed -eq 0 ] || fail "see $build"
echo "CAPTURE PASS ${runs[*]}"
