#!/usr/bin/env bash
# Replay clock insertion and skew in both rates at both corners, one openroad run each.
# Usage: scripts/check_clock_tree.sh LAYOUT.def OUT_DIR   (CLOCK_RUNS="func400:ss ..." picks runs)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
layout=${1:?usage: check_clock_tree.sh LAYOUT.def OUT_DIR}
out=${2:?usage: check_clock_tree.sh LAYOUT.def OUT_DIR}
runs=${CLOCK_RUNS:-func400:ss func400:ff func200:ss func200:ff}

if [ ! -f "$layout" ]; then
  echo "FAIL clock: missing $layout"
  exit 1
fi
layout=$(realpath "$layout")
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out"/*.log "$out/replay_engine.spef"
cd "$root"

# Parasitics of a routed layout, extracted once for all runs
if ! LAYOUT_DEF=$layout CLOCK_STEP=extract CLOCK_SPEF=$out/replay_engine.spef \
    openroad -threads 4 -no_init -exit scripts/check_clock_tree.tcl > "$out/extract.log" 2>&1; then
  grep -E '^FAIL|Error' "$out/extract.log" || tail -5 "$out/extract.log"
  echo "FAIL clock: no parasitics for $layout"
  exit 1
fi
grep '^parasitics' "$out/extract.log"
spef=""
[ -f "$out/replay_engine.spef" ] && spef=$out/replay_engine.spef

# The runs are single-threaded, so four of them go side by side
for run in $runs; do
  mode=${run%:*}
  corner=${run#*:}
  LAYOUT_DEF=$layout CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_SPEF=$spef \
    openroad -threads 1 -no_init -exit scripts/check_clock_tree.tcl > "$out/$mode.$corner.log" 2>&1 &
done
wait

failed=0
for run in $runs; do
  log=$out/${run%:*}.${run#*:}.log
  echo
  sed -n '/^layout /,$p' "$log" | grep -vE '^\[|^Error' | sed '/^PASS\|^FAIL/d'
  if grep -q '^PASS clock' "$log" && ! grep -q '^FAIL' "$log"; then
    grep '^PASS clock' "$log"
  else
    failed=1
    grep '^FAIL' "$log" || { grep -E 'Error' "$log" | tail -3; echo "FAIL clock ${run%:*} ${run#*:}: no verdict, see $log"; }
  fi
done
exit $failed
