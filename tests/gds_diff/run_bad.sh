#!/bin/bash
# gds_layer_diff.py on a routed GDS and on altered copies of it
# Usage: tests/gds_diff/run_bad.sh GDS SCRATCH_FOLDER
set -u

if [ $# -ne 2 ]; then
    echo "usage: run_bad.sh GDS SCRATCH_FOLDER" >&2
    exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
compare=$here/../../scripts/gds_layer_diff.py
gds=$1
work=$2
python=${PYTHON_EXE:-python3}
if [ ! -f "$gds" ]; then
    echo "run_bad: no GDS at $gds" >&2
    exit 1
fi
if ! "$python" -c "import klayout.db" 2>/dev/null; then
    echo "run_bad: $python has no klayout module" >&2
    exit 1
fi
mkdir -p "$work"
top=replay_engine
metals_and_vias=M1,M2,M3,M4,M5,M6,M7,M8,M9,V0,V1,V2,V3,V4,V5,V6,V7,V8,V9
failures=0

# One altered copy of the GDS. Each edit checks that it really changes the layout, so a
# case cannot pass on an edit that fell onto shapes already there.
alter() {
    local kind=$1 out=$2
    "$python" - "$gds" "$out" "$kind" "$top" >"$work/$kind.build.log" 2>&1 <<'EOF'
import sys
import klayout.db as db

source, target, kind, top_name = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
outline = top.dbbox()


def add_box(layer, datatype, box):
    index = layout.layer(layer, datatype)
    region = db.Region(box.to_itype(layout.dbu))
    existing = db.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
    if (region - existing).is_empty():
        sys.exit(f"{kind}: the new box {box} lies under shapes already on {layer}/{datatype}")
    top.shapes(index).insert(box)
    print(f"{kind}: added {box} um on {layer}/{datatype}")


def logic_instance(inside):
    core = outline.enlarged(-inside, -inside)
    for instance in top.each_inst():
        name = instance.cell.name
        if "_ASAP7_75t_" in name and not name.startswith(("FILLER", "TAPCELL", "DECAP")):
            if instance.dbbox().inside(core):
                return instance
    sys.exit(f"{kind}: no standard cell found")


if kind == "unchanged":
    print("unchanged: read and written again")

# The router writes M3 wires as paths. One of them becomes two overlapping boxes that
# cover exactly its area.
elif kind == "split":
    index = layout.layer(30, 0)
    shape = next(shape for shape in top.shapes(index).each()
                 if shape.is_path() and shape.path.polygon().is_box() and shape.path.polygon().bbox().height() > 4000)
    box = shape.path.polygon().bbox()
    middle = box.bottom + box.height() // 2
    top.shapes(index).insert(db.Box(box.left, box.bottom, box.right, middle + 4))
    top.shapes(index).insert(db.Box(box.left, middle - 4, box.right, box.top))
    top.shapes(index).erase(shape)
    print(f"split: M3 wire {box.to_dtype(layout.dbu)} um replaced by two overlapping boxes")

# 30 um long, so it crosses at least one of the comparison's 20 um tiles
elif kind == "m3_added":
    add_box(30, 0, db.DBox(0.3, 0.3, 30.3, 0.336))

elif kind == "active_added":
    add_box(11, 0, db.DBox(0.3, 0.3, 0.6, 0.354))

elif kind == "outline_grown":
    box = db.DBox(outline.left - 1.0, outline.bottom + 0.3, outline.left - 0.7, outline.bottom + 0.336)
    add_box(30, 0, box)

elif kind == "unknown_layer":
    add_box(250, 0, db.DBox(0.3, 0.3, 0.6, 0.336))

elif kind == "cell_moved":
    instance = logic_instance(5.0)
    before = instance.dcplx_trans
    instance.transform(db.DTrans(0.054, 0.0))
    print(f"cell_moved: {instance.cell.name} {instance.property(1)} from {before} to {instance.dcplx_trans}")

elif kind == "cell_swapped":
    for instance in top.each_inst():
        name = instance.cell.name
        if name.endswith("_ASAP7_75t_R") and not name.startswith(("FILLER", "TAPCELL", "DECAP")):
            twin = layout.cell(name[:-1] + "L")
            if twin is not None:
                instance.cell_index = twin.cell_index()
                print(f"cell_swapped: {instance.property(1)} from {name} to {twin.name} in place")
                break
    else:
        sys.exit("cell_swapped: no cell with a low-Vt twin in the layout")

elif kind == "filler_removed":
    instance = next(instance for instance in top.each_inst() if instance.cell.name.startswith("FILLER"))
    print(f"filler_removed: {instance.cell.name} at {instance.dcplx_trans}")
    instance.delete()

else:
    sys.exit(f"unknown alteration {kind}")

layout.write(target)
EOF
    local status=$?
    cat "$work/$kind.build.log"
    return $status
}

# Expected verdict and a line that the output must hold, such as the reason for a
# failure. A crash also exits non-zero, so a failure counts only with that line and the
# closing verdict.
expect() {
    local want=$1 line=$2 name=$3
    shift 3
    "$python" "$compare" --top "$top" "$@" >"$work/$name.out" 2>&1
    local got=$?
    local verdict
    verdict=$(tail -n 1 "$work/$name.out")
    local status=1
    [ "$want" = pass ] && status=0
    if [ $got -eq $status ] && [[ $verdict == "${want^^} gds_layer_diff"* ]] &&
        { [ -z "$line" ] || grep -Eq "$line" "$work/$name.out"; }; then
        echo "ok    $name: ${want}ed, $(grep -E -m 1 "${line:-^(PASS|FAIL) gds_layer_diff}" "$work/$name.out")"
    else
        echo "WRONG $name: expected $want${line:+ with '$line'}, exit $got, $verdict"
        grep '^FAIL' "$work/$name.out" | head -n 5
        failures=$((failures + 1))
    fi
}

# Arguments of the comparison
copy=$work/unchanged.gds
if alter unchanged "$copy"; then
    expect pass "" unchanged --base "$gds" --eco "$copy"
    expect fail "^FAIL top" wrong_top --base "$gds" --eco "$copy" --top no_such_cell
else
    echo "WRONG unchanged: copy not built"
    failures=$((failures + 1))
fi
rm -f "$copy"
expect fail "^FAIL file" missing_file --base "$gds" --eco "$work/missing.gds"
expect fail "^FAIL may-change" unknown_mask --base "$gds" --eco "$gds" --may-change M3,M33

# Altered copies
run_case() {
    local kind=$1
    shift
    local copy=$work/$kind.gds
    if alter "$kind" "$copy"; then
        while [ $# -gt 0 ]; do
            local want=$1 line=$2 name=$3 allowed=$4
            shift 4
            expect "$want" "$line" "$name" --base "$gds" --eco "$copy" ${allowed:+--may-change "$allowed"}
        done
    else
        echo "WRONG $kind: copy not built"
        failures=$((failures + 1))
    fi
    rm -f "$copy"
}

run_case split pass "^30/0 +M3 drawing( +0 +0\.000000 +0){2} +same$" split ""
run_case m3_added \
    fail "^FAIL layers: changed masks not allowed: M3$" m3_added "" \
    pass "^30/0 +M3 drawing +0 +0\.000000 +0 +1 +1\.080000 +0 +changed$" m3_added_allowed M3
run_case active_added fail "^FAIL layers: changed masks not allowed: Active$" active_added "$metals_and_vias"
run_case cell_moved fail "^FAIL instances: 1 only in base, 1 only in ECO" cell_moved "$metals_and_vias"
run_case cell_swapped fail "^FAIL instances: 1 only in base, 1 only in ECO" cell_swapped "$metals_and_vias"
run_case filler_removed fail "^FAIL instances: 1 only in base, 0 only in ECO" filler_removed "$metals_and_vias"
run_case outline_grown fail "^FAIL bbox" outline_grown M3
run_case unknown_layer fail "^FAIL layer map" unknown_layer "$metals_and_vias"

if [ $failures -ne 0 ]; then
    echo "run_bad: FAIL, $failures cases"
    exit 1
fi
echo "run_bad: PASS"
