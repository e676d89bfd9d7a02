#!/bin/bash
# The cut and branch steps on ECO 1's own files and on altered copies of them: each altered
# copy must be refused.
# Usage: tests/eco_branch/run_bad.sh ECO_FLOW_FOLDER BASE_DEF TECH_LEF SCRATCH_FOLDER
set -u

if [ $# -ne 4 ]; then
    echo "usage: run_bad.sh ECO_FLOW_FOLDER BASE_DEF TECH_LEF SCRATCH_FOLDER" >&2
    exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
branch=$here/../../scripts/eco_branch.py
flow=$1
base=$2
lef=$3
work=$4
for file in 1_connect.def 2_held.def 3_route.def 3_route.drc.rpt plan.json touched.txt touched_pins.txt eco1_layers.txt final.def; do
    if [ ! -f "$flow/$file" ]; then
        echo "run_bad: no $file in $flow" >&2
        exit 1
    fi
done
mkdir -p "$work"
failures=0

refused() {
    local name=$1 log=$2 expect=$3
    shift 3
    if "$@" > "$log" 2>&1; then
        echo "FAIL $name: accepted"
        failures=$((failures + 1))
    elif ! grep -q "$expect" "$log"; then
        echo "FAIL $name: refused, but not for the planted fault: $(tail -1 "$log")"
        failures=$((failures + 1))
    else
        echo "PASS $name: $(grep -m1 "$expect" "$log")"
    fi
}

hold() {
    python3 "$branch" hold --base "$base" --def-in "$1" --touched "$2" --pins "$3" \
        --layers "${4:-$flow/eco1_layers.txt}" --lef "$lef" --def-out "$work/held.def" --plan "$work/plan.json"
}
splice() {
    python3 "$branch" splice --def-in "$flow/1_connect.def" --routed "$1" --plan "$2" \
        --report "$3" --def-out "$work/splice.def"
}

# the files as the stage left them pass
if ! splice "$flow/3_route.def" "$flow/plan.json" "$flow/3_route.drc.rpt" > "$work/good.log" 2>&1; then
    echo "FAIL good: the stage's own files are refused: $(tail -1 "$work/good.log")"
    failures=$((failures + 1))
fi

# a marker between two nets away from every tap
cp "$flow/3_route.drc.rpt" "$work/markers.rpt"
printf 'violation type: Short\n\tsrcs: net:eco1_info_not net:_015474_\n\tbbox = (10.0000, 10.0000) - (10.0180, 10.0180) on Layer M3\n' >> "$work/markers.rpt"
refused marker "$work/marker.log" "markers between different nets" splice "$flow/3_route.def" "$flow/plan.json" "$work/markers.rpt"

# a report that cannot be read
printf 'violation type: Short\n\tsrcs: net:a net:b\n' > "$work/unparsed.rpt"
refused unparsed "$work/unparsed.log" "unparsed marker" splice "$flow/3_route.def" "$flow/plan.json" "$work/unparsed.rpt"

# a branch that the router left without wiring
branch_net=$(grep -m1 -o '^    - [^ ]*__eco_branch\|^- [^ ]*__eco_branch' "$flow/3_route.def" | awk '{print $2}')
awk -v net="$branch_net" '
    $1 == "-" && $2 == net { skip = 1; print; next }
    skip && /\+ ROUTED/ { sub(/\+ ROUTED.*/, ";"); print; dropping = 1; if ($0 ~ /;$/) { skip = 0 } ; next }
    dropping { if ($0 ~ /;[ ]*$/) { dropping = 0; skip = 0 } ; next }
    { print }' "$flow/3_route.def" > "$work/unrouted.def"
refused unrouted "$work/unrouted.log" "is not routed\|has no wiring" splice "$work/unrouted.def" "$flow/plan.json" "$flow/3_route.drc.rpt"

# a lost pin that no via reaches: the pin's box moved away from the die
cut=$(python3 -c 'import json, sys
plan = json.load(open(sys.argv[1]))
print(next(" ".join(c["pin"]) for e in plan["nets"].values() for c in e["cuts"]))' "$flow/plan.json")
awk -v inst="${cut% *}" -v pin="${cut#* }" '$2 == inst && $3 == pin { $4 = 1; $5 = 1; $6 = 2; $7 = 2; moved++ } { print }
    END { if (moved != 1) exit 1 }' "$flow/touched_pins.txt" > "$work/pins_moved.txt" \
    || { echo "run_bad: the cut pin $cut is not listed once"; exit 1; }
refused cut_pin "$work/cut_pin.log" "no via onto lost pin" hold "$flow/1_connect.def" "$flow/touched.txt" "$work/pins_moved.txt"

# branches asked for on M1
echo "M1 M2" > "$work/layers_m1.txt"
refused m1 "$work/m1.log" "must be metal above M1" hold "$flow/1_connect.def" "$flow/touched.txt" "$flow/touched_pins.txt" "$work/layers_m1.txt"

# a connected DEF whose touched net's wiring is not the base's
net=$(grep -m1 '^_0' "$flow/touched.txt")
awk -v net="$net" 'found == 1 && /NEW M2 \(/ && !done { sub(/NEW M2 \( /, "NEW M2 ( 1"); done = 1 } $2 == net { found = 1 } { print }' \
    "$flow/1_connect.def" > "$work/connect_changed.def"
refused wiring "$work/wiring.log" "wiring differs from the base" hold "$work/connect_changed.def" "$flow/touched.txt" "$flow/touched_pins.txt"

verify() {
    python3 "$branch" verify --plan "$flow/plan.json" --routed "$flow/3_route.def" --base "$base" --final "$1"
}
if ! verify "$flow/final.def" > "$work/verify_good.log" 2>&1; then
    echo "FAIL verify: the finished layout is refused: $(tail -1 "$work/verify_good.log")"
    failures=$((failures + 1))
fi

# a tie net laid again on M3 rather than cut: one of its M3 wires moved by a track
tie=$(grep -m1 '^spare_' "$flow/touched.txt")
shift_wire() {
    awk -v net="$1" -v layer="$2" '
        $1 == "-" { inside = ($2 == net) }
        inside && !done && $0 ~ ("(ROUTED|NEW) " layer " \\( [0-9]+ [0-9]+ \\) \\( \\* [0-9]+ \\)") {
            match($0, layer " \\( [0-9]+"); x = substr($0, RSTART + length(layer) + 3, RLENGTH - length(layer) - 3)
            sub(layer " \\( " x " ", layer " ( " (x + 36) " "); done = 1 }
        { print }
        END { if (!done) exit 1 }' "$flow/final.def"
}
shift_wire "$tie" M3 > "$work/tie_moved.def" || shift_wire "$tie" M2 > "$work/tie_moved.def" \
    || { echo "run_bad: no wire of $tie to move"; exit 1; }
refused reroute "$work/reroute.log" "differ from the cut and branch plan" verify "$work/tie_moved.def"

# a net that the ECO does not touch, with one wire moved
other=$(awk -v list="$flow/touched.txt" '
    BEGIN { while ((getline name < list) > 0) touched[name] = 1 }
    /^END NETS/ { exit }
    $1 == "-" { net = $2 }
    net != "" && !(net in touched) && /ROUTED M3 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ { print net; exit }' "$flow/final.def")
shift_wire "$other" M3 > "$work/other_moved.def" || { echo "run_bad: no wire of $other to move"; exit 1; }
refused untouched "$work/untouched.log" "changed, and not a touched net" verify "$work/other_moved.def"

if [ $failures -ne 0 ]; then
    echo "run_bad: $failures cases not refused as they should be"
    exit 1
fi
echo "run_bad: every altered case refused"
