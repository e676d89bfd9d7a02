#!/bin/sh
# Load rates of the registers over the workload run: build the bench with the probe, run, tabulate.
# Usage: scripts/load_rate.sh POWER_TABLE WORK_DIR [SOURCE_DIR]
set -eu

table=$1
work=$2
source=${3:-.}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
scripts=$(cd "$(dirname "$0")" && pwd)
test -f "$table"
mkdir -p "$work"

python3 "$scripts/load_rate.py" probe "$table" "$work/load_probe.sv"

cd "$source"
files() { python3 -c "import json, sys; print(' '.join(json.load(open('design.json'))$1))"; }
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --top-module tb_top \
  --x-initial unique --x-assign unique --build-jobs 4 -Mdir "$work/obj" \
  $(files "['bench']['files']") $(files "['files']") \
  model/fakeram_256x128.v model/fakeram_256x64.v \
  "$kit_cells/dff.v" \
  "$kit_cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$kit_cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$kit_cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$work/load_probe.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

"$work/obj/Vtb_top" +test=workload +period_ns=0.8 > "$work/run.log" 2>&1
python3 "$scripts/load_rate.py" report "$work/run.log" "$table"
