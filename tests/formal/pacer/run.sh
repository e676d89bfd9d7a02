#!/bin/bash
# Runs the pacer's proof (proof) or the same proof on a bad copy of the MAC stage (bad).
set -euo pipefail

mode=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)

command -v sby > /dev/null || { echo "pacer proof: sby not found" >&2; exit 1; }

rm -rf "$work"
mkdir -p "$work"
cp "$here/pacer.sby" "$here/pacer_bound.sv" "$here/clock_gate.sv" "$repo/rtl/pacer.sv" "$repo/rtl/mac_out.sv" "$work/"

# The bad copy keeps out_ready high, so the gate stays open while the skid is full.
case $mode in
  proof)
    tasks="prove reach"
    ;;
  bad)
    sed -i 's/^  assign out_ready  = !skid_full;$/  assign out_ready  = 1'"'"'b1;/' "$work/mac_out.sv"
    if cmp -s "$repo/rtl/mac_out.sv" "$work/mac_out.sv"; then
      echo "pacer proof: the bad copy's edit did not apply to rtl/mac_out.sv" >&2
      exit 1
    fi
    tasks="prove"
    ;;
  *)
    echo "usage: $0 proof|bad WORK_DIR" >&2
    exit 2
    ;;
esac

cd "$work"
start=$SECONDS
set +e
sby -j 2 -f pacer.sby $tasks > sby.log 2>&1
status=$?
set -e
seconds=$((SECONDS - start))

prove_log=pacer_prove/logfile.txt
reach_log=pacer_reach/logfile.txt
[ -f "$prove_log" ] || { echo "pacer proof: no log from the prove task ($work/sby.log)" >&2; exit 1; }

if [ "$mode" = proof ]; then
  [ -f "$reach_log" ] || { echo "pacer proof: no log from the reach task ($work/sby.log)" >&2; exit 1; }
  verdict=pass
  grep -q 'DONE (PASS, rc=0)' "$prove_log" || verdict=fail
  grep -q 'DONE (PASS, rc=0)' "$reach_log" || verdict=fail
  for cover in c_three_waiting c_gate_at_three c_parked_pass; do
    grep -q "reached cover statement pacer_bound.$cover " "$reach_log" || verdict=fail
  done
  [ "$status" -eq 0 ] || verdict=fail
  grep -h 'DONE\|reached cover' "$prove_log" "$reach_log" | sed 's/^SBY [0-9:]* //'
  if [ "$verdict" != pass ]; then
    echo "pacer proof: FAIL after $seconds s (sby returned $status, logs in $work)"
    exit 1
  fi
  echo "pacer proof: PASS in $seconds s"
else
  if ! grep -q 'DONE (FAIL, rc=2)' "$prove_log" \
      || ! grep -q 'failed assertion pacer_bound\.a_\(count_exact\|count_bound\|slot_bound\) ' "$prove_log"; then
    grep -h 'DONE\|failed assertion' "$prove_log" | sed 's/^SBY [0-9:]* //'
    echo "pacer proof on the bad copy: no counterexample after $seconds s (sby returned $status, logs in $work)"
    exit 1
  fi
  grep -h 'failed assertion\|counterexample trace' "$prove_log" | sed 's/^SBY [0-9:]* //'
  echo "pacer proof on the bad copy: counterexample found in $seconds s, as it must be"
fi
