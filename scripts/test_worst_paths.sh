#!/bin/bash
# worst_paths.py on a copy of a sign-off output folder and on seven broken copies of it
# Usage: scripts/test_worst_paths.sh RUN_FOLDER   (build/signoff/full of a finished run)
set -u

if [ $# -ne 1 ]; then
    echo "usage: test_worst_paths.sh RUN_FOLDER" >&2
    exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
run=$1
if [ ! -f "$run/report.json" ] || [ ! -d "$run/timing" ]; then
    echo "test_worst_paths: $run holds no report.json and timing folder" >&2
    exit 1
fi
work=$(mktemp -d "${TMPDIR:-/tmp}/worst_paths_test.XXXXXX")
trap 'rm -rf "$work"' EXIT
failures=0

# Only report.json and the path reports are read
make_copy() {
    local copy=$work/$1
    mkdir -p "$copy"
    cp "$run/report.json" "$copy/"
    (cd "$run" && find timing -name 'setup.rpt' -o -name 'hold.rpt') | while read -r report; do
        mkdir -p "$copy/$(dirname "$report")"
        cp "$run/$report" "$copy/$report"
    done
    echo "$copy"
}

expect() {
    local want=$1 name=$2 copy=$3
    python3 "$here/worst_paths.py" "$copy" >"$work/$name.out" 2>"$work/$name.err"
    local got=$?
    if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
        echo "ok    $name: exit $got, $(tail -n 2 "$work/$name.err" | head -n 1)"
    else
        echo "WRONG $name: expected $want, exit $got"
        failures=$((failures + 1))
    fi
}

good=$(make_copy good)
expect pass good "$good"

copy=$(make_copy truncated)
report=$copy/timing/func400/SS/setup.rpt
head -n $(( $(wc -l <"$report") / 2 )) "$report" >"$report.cut" && mv "$report.cut" "$report"
expect fail truncated "$copy"

copy=$(make_copy no_mode)
rm -r "$copy/timing/shift"
expect fail no_mode "$copy"

copy=$(make_copy no_report)
rm "$copy/timing/func400/FF/hold.rpt"
expect fail no_report "$copy"

copy=$(make_copy empty_report)
: >"$copy/timing/func200/SS/setup.rpt"
expect fail empty_report "$copy"

# One delay changed by 5 ps, so its row no longer adds up
copy=$(make_copy edited_delay)
report=$copy/timing/func400/FF/hold.rpt
python3 - "$report" <<'EOF'
import re, sys
path = sys.argv[1]
lines = open(path).read().split("\n")
pins = [index for index, line in enumerate(lines) if re.search(r"\d\.\d{4} [v^] ", line)]
lines[pins[2]] = re.sub(r"(\d\.\d{4})( +\d\.\d{4} [v^] )",
                        lambda match: f"{float(match.group(1)) + 0.005:.4f}" + match.group(2), lines[pins[2]], count=1)
open(path, "w").write("\n".join(lines))
EOF
expect fail edited_delay "$copy"

# report.json's figure moved by 1 ps
copy=$(make_copy figure_moved)
python3 - "$copy/report.json" <<'EOF'
import json, sys
path = sys.argv[1]
data = json.load(open(path))
data["figures"]["setup_slack_func400_SS_ns"] += 0.001
json.dump(data, open(path, "w"))
EOF
expect fail figure_moved "$copy"

copy=$(make_copy unknown_line)
sed -i '0,/clock uncertainty/s//clock jitter/' "$copy/timing/shift/FF/hold.rpt"
expect fail unknown_line "$copy"

if [ $failures -ne 0 ]; then
    echo "test_worst_paths: FAIL, $failures cases"
    exit 1
fi
echo "test_worst_paths: PASS"
