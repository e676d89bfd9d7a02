#!/usr/bin/env bash
# Spare report on a layout with spares, and on bad copies of it that it must refuse.
# Usage: tests/spares/run_bad.sh LAYOUT.def [WORK_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
layout=${1:?usage: run_bad.sh LAYOUT.def [WORK_DIR]}
work=${2:-$root/build/own/spares}
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
cell_lefs=("$lef_dir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)
macro_lefs=("$lef_dir"/fakeram_256x{128,64}.lef)

fail() {
  echo "FAIL spares: $*"
  exit 1
}

[ -f "$layout" ] || fail "missing $layout"
for lef in "${cell_lefs[@]}" "${macro_lefs[@]}"; do
  [ -f "$lef" ] || fail "missing $lef"
done
mkdir -p "$work"
bad=$work/bad.def

report() {
  local def=$1
  shift
  local options=()
  for lef in "$@"; do options+=(--lef "$lef"); done
  python3 "$root/scripts/spare_report.py" --def "$def" "${options[@]}"
}

# A bad input must be refused with its own message
refused() {
  local name=$1 message=$2 def=$3
  shift 3
  report "$def" "$@" > "$work/$name.log" 2>&1 && fail "$name: the report passed"
  grep -q "$message" "$work/$name.log" || { cat "$work/$name.log"; fail "$name: refused, but not with '$message'"; }
  echo "$name: refused ($(tail -1 "$work/$name.log"))"
}

changed() {
  cmp -s "$bad" "$layout" && fail "$1: the copy is the same as the layout"
}

# Good layout
start=$(date +%s%N)
report "$layout" "${cell_lefs[@]}" "${macro_lefs[@]}" > "$work/good.log" 2>&1 \
  || { tail -5 "$work/good.log"; fail "the report refused the good layout"; }
milliseconds=$((($(date +%s%N) - start) / 1000000))
grep -qE '^all +[0-9]+ ' "$work/good.log" || fail "no spare total in $work/good.log"
grep -q '^Farthest register' "$work/good.log" || fail "no distance table in $work/good.log"
echo "good: $(awk '$1 == "all" {print $2}' "$work/good.log") spares, report in $milliseconds ms"

first=$(grep -m1 -E '^ *- \\?spare_' "$layout") || fail "$layout has no spare component"
first_master=$(awk '{print $3}' <<< "$first")
spares=$(sed -n '/^COMPONENTS /,/^END COMPONENTS/p' "$layout" | grep -cE '^ *- \\?spare_')
components=$(grep -m1 -E '^COMPONENTS [0-9]+ ;' "$layout" | awk '{print $2}')

# Bad layouts
awk '/^COMPONENTS /{inside=1} /^END COMPONENTS/{inside=0} !(inside && /^ *- \\?spare_/)' "$layout" \
  | sed -E "s/^COMPONENTS $components ;/COMPONENTS $((components - spares)) ;/" > "$bad"
changed no_spares
refused no_spares "no spare found" "$bad" "${cell_lefs[@]}" "${macro_lefs[@]}"

sed -E "0,/^( *- \\\\?spare_[^ ]+ [^ ]+ )\+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \) [A-Z]+/s//\1+ UNPLACED/" "$layout" > "$bad"
changed unplaced
refused unplaced "not PLACED or FIXED" "$bad" "${cell_lefs[@]}" "${macro_lefs[@]}"

sed -E "0,/^( *- \\\\?spare_[^ ]+ )[^ ]+/s//\1BUFx4f_ASAP7_75t_R/" "$layout" > "$bad"
changed unknown_master
refused unknown_master "not a spare master" "$bad" "${cell_lefs[@]}" "${macro_lefs[@]}"

sed -E '/^COMPONENTS /,/^END COMPONENTS/ s/^( *- )\\?u_pacer([./])/\1x_pacer\2/' "$layout" > "$bad"
changed no_register
refused no_register "unit u_pacer has no register" "$bad" "${cell_lefs[@]}" "${macro_lefs[@]}"

sed -E '/^ *UNITS DISTANCE MICRONS/d' "$layout" > "$bad"
changed no_units
refused no_units "no UNITS" "$bad" "${cell_lefs[@]}" "${macro_lefs[@]}"

sed -E '/^COMPONENTS /,/^END COMPONENTS/d' "$layout" > "$bad"
changed no_components
refused no_components "no COMPONENTS" "$bad" "${cell_lefs[@]}" "${macro_lefs[@]}"

# A cell LEF in which the first spare's master has lost its size
broken=$work/broken.lef
rm -f "$broken"
others=()
for lef in "${cell_lefs[@]}"; do
  if grep -q "^MACRO $first_master\$" "$lef" && [ ! -f "$broken" ]; then
    awk -v macro="$first_master" '$1 == "MACRO" { inside = ($2 == macro) } !(inside && $1 == "SIZE")' "$lef" > "$broken"
    cmp -s "$broken" "$lef" && fail "lef_size: $lef has no SIZE of $first_master to remove"
  else
    others+=("$lef")
  fi
done
[ -f "$broken" ] || fail "lef_size: $first_master is in none of the cell LEFs"
refused lef_size "$first_master has no readable SIZE" "$layout" "$broken" "${others[@]}" "${macro_lefs[@]}"

rm -f "$bad" "$broken"
echo "SPARES PASS good layout and 7 refusals"
