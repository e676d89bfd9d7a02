#!/bin/bash
# Bad inputs for scripts/views_effective_cap.py, made from one built view
#   run_bad.sh LUMPED_VIEW VIEW TIMING_TABLE SCRATCH_DIR
set -u
lumped=$1
view=$2
timing=$3
scratch=$4
script=$(dirname "$0")/../../scripts/views_effective_cap.py
port='axi_rdata[0]'
mkdir -p "$scratch"
failed=0

# name, expected message, then the command
expect_fail() {
    local name=$1 message=$2
    shift 2
    if "$@" > "$scratch/$name.log" 2>&1; then
        echo "the script passed bad input $name"
        failed=1
    elif grep -q Traceback "$scratch/$name.log" || ! grep -q "^FAIL" "$scratch/$name.log" \
            || ! grep -q "$message" "$scratch/$name.log"; then
        echo "the script failed bad input $name for another reason:"
        head -5 "$scratch/$name.log"
        failed=1
    else
        echo "the script fails bad input $name: $(grep -m1 "$message" "$scratch/$name.log" | sed 's/^ *//')"
    fi
}

# The built view passes, so that each failure below comes from its own change
if ! python3 "$script" check --lumped "$lumped" --view "$view" > "$scratch/good.log" 2>&1; then
    echo "the built view fails its check:"
    cat "$scratch/good.log"
    exit 1
fi

# One input pin given 1 fF more than its lumped load
python3 - "$lumped" "$view" "$port" "$scratch/above.lib" <<'EOF'
import re, sys
lumped, view, port, out = sys.argv[1:]
old = open(lumped).read().splitlines(keepends=True)
new = open(view).read().splitlines(keepends=True)
start = next(i for i, line in enumerate(old) if line.strip() == f'pin("{port}") {{')
count = 0
for index in range(start, start + 12):
    if re.match(r"\s*(rise_|fall_)?capacitance(_range)?\b", old[index]):
        new[index] = re.sub(r"\d+\.\d+", lambda m: "%.*f" % (len(m.group(0).split(".")[1]), float(m.group(0)) + 1), old[index])
        count += 1
assert count == 5, count
open(out, "w").write("".join(new))
EOF
expect_fail above "above the lumped" python3 "$script" check --lumped "$lumped" --view "$scratch/above.lib"

# A timing value changed outside any pin capacitance
sed '0,/values("[0-9]/s/values("\([0-9]\)/values("9\1/' "$view" > "$scratch/outside.lib"
expect_fail outside "changed outside" python3 "$script" check --lumped "$lumped" --view "$scratch/outside.lib"

# The routed driver delay of one port raised 30 ps, above its delay into the lumped load
awk -v port="$port" '
    $0 == "trace delay_calc: seed driver slew " port { seen = 1 }
    seen && !done && match($0, /gate delay = [0-9.]+/) {
        value = substr($0, RSTART + 13, RLENGTH - 13)
        $0 = substr($0, 1, RSTART + 12) (value + 30) substr($0, RSTART + RLENGTH)
        done = 1
    }
    { print }' "$timing" > "$scratch/slow.txt"
expect_fail slow "above the lumped value" \
    python3 "$script" rewrite --lumped "$lumped" --timing "$scratch/slow.txt" --out "$scratch/slow.lib"

# A table line that the script cannot read
sed "0,/^cap /s/^cap \(\S*\) .*/cap \1 lots/" "$timing" > "$scratch/garbled.txt"
expect_fail garbled "cannot parse" \
    python3 "$script" rewrite --lumped "$lumped" --timing "$scratch/garbled.txt" --out "$scratch/garbled.lib"

# One port's driver delays left out of the trace
awk -v port="$port" '
    $0 == "trace delay_calc: seed driver slew " port { skip = 1; next }
    skip && /^trace delay_calc: (find delays|seed driver slew)/ { skip = 0 }
    !skip { print }' "$timing" > "$scratch/untimed.txt"
expect_fail untimed "no driver delay for input" \
    python3 "$script" rewrite --lumped "$lumped" --timing "$scratch/untimed.txt" --out "$scratch/untimed.lib"

# A missing table
expect_fail missing "no file" \
    python3 "$script" rewrite --lumped "$lumped" --timing "$scratch/none.txt" --out "$scratch/missing.lib"

for name in slow garbled untimed missing; do
    if [ -e "$scratch/$name.lib" ]; then
        echo "bad input $name left a view behind"
        failed=1
    fi
done
exit $failed
