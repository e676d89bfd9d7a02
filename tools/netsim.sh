#!/usr/bin/env bash
# Compile and run one bench in the Poppy simulator, four-state, for the netlist and clock runs.
# Usage: tools/netsim.sh LOG TOP [option]... FILE... [+PLUSARG]...
#   --sdf min|typ|max:SCOPE=FILE   annotate the delays of FILE under SCOPE (may repeat)
#   --sdf-port-wires               an INTERCONNECT that ends at a port of SCOPE is annotated too
#   --timing-violations FILE       one line per timing check violation: time in ps, instance, check
#   --nospecify                    cells' paths and checks off (zero-delay run)
#   --define NAME[=VALUE]          a macro (may repeat)
#   --timescale UNIT/PRECISION     where a file sets none
#   --seed N
#   --build-threads N              threads that compile the bench (default 2)
# The exit status is the simulator's, which is 1 on $error, $fatal or a failed assertion.
# Timing checks only report. A violation never turns a flop or latch output to X.
set -euo pipefail

log=${1:?usage: netsim.sh LOG TOP [option]... FILE... [+PLUSARG]...}
top=${2:?usage: netsim.sh LOG TOP [option]... FILE... [+PLUSARG]...}
shift 2

options=(--top "$top" --threads 1)
seed=1
build_threads=2
files=()
plusargs=()
violations=
while [ $# -gt 0 ]; do
  case $1 in
    --sdf) options+=(-sdf "$2"); shift 2 ;;
    --sdf-port-wires) options+=(-sdf_port_wires); shift ;;
    --timing-violations) violations=$2; shift 2 ;;
    --nospecify) options+=(-nospecify); shift ;;
    --define) options+=(-D "$2"); shift 2 ;;
    --timescale) options+=(--timescale "$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --build-threads) build_threads=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    -*) echo "netsim.sh: unknown option $1" >&2; exit 2 ;;
    *) [ -f "$1" ] || { echo "netsim.sh: missing file $1" >&2; exit 2; }
       files+=("$1"); shift ;;
  esac
done
[ ${#files[@]} -gt 0 ] || { echo "netsim.sh: no source files" >&2; exit 2; }

mkdir -p "$(dirname "$log")"
report=$violations.tsv
if [ -n "$violations" ]; then
  rm -f "$report" "$violations"
  options+=(-tchk_report "$report")
fi
status=0
poppy sim "${options[@]}" --build-threads "$build_threads" --seed "$seed" "${files[@]}" "${plusargs[@]}" > "$log" 2>&1 || status=$?

# Every SDF must annotate in full: each cell found with its type, each path and wire
# applied, nothing unparsed
for sdf in $(printf '%s\n' "${options[@]}" | sed -n 's/^\(min\|typ\|max\):.*=//p'); do
  summary=$(grep -F "[sdf] $sdf " "$log" | tail -1)
  if ! [[ $summary =~ cells\ ([0-9]+)/([0-9]+)\ matched\ \(0\ not\ found,\ 0\ CELLTYPE\ mismatch\) ]] \
      || [ "${BASH_REMATCH[1]}" != "${BASH_REMATCH[2]}" ] \
      || ! [[ $summary =~ IOPATH\ ([0-9]+)\ \(([0-9]+)\ applied\) ]] || [ "${BASH_REMATCH[1]}" != "${BASH_REMATCH[2]}" ] \
      || ! [[ $summary =~ \ 0\ unresolved\) ]] || ! [[ $summary =~ parse\ errors\ 0\; ]]; then
    echo "netsim.sh: $sdf did not annotate in full: ${summary:-no summary}" >&2
    exit 2
  fi
done
[ -n "$violations" ] || exit $status

# The report gives times in the simulation's precision, which the summary line names
unit=$(sed -n 's/^\[tchk\] .*unit \([0-9]*[fpn]s\)).*/\1/p' "$log" | tail -1)
case $unit in
  1fs) scale=0.001 ;;
  10fs) scale=0.01 ;;
  100fs) scale=0.1 ;;
  1ps) scale=1 ;;
  *) echo "netsim.sh: no timing check summary with a known unit in $log" >&2; exit 2 ;;
esac
[ -f "$report" ] || { echo "netsim.sh: no timing check report from the run" >&2; exit 2; }
awk -v scale="$scale" 'NR > 1 { printf "%.3f %s %s\n", $1 * scale, $2, $4 }' "$report" > "$violations"
exit $status
