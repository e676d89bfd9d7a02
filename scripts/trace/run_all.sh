#!/bin/bash
# Makes r11_CORNER.rpt and r12_CORNER.rpt: the endpoints of endpoints.txt re-timed in OpenROAD, one corner a session
# Usage: scripts/trace/run_all.sh RUN_1.1 CHECKOUT_1.1 RUN_1.2 CHECKOUT_1.2 OUT_DIR   (CORNERS="TT FF SS" by default)
set -eu
if [ $# -ne 5 ]; then
    echo "usage: run_all.sh RUN_1.1 CHECKOUT_1.1 RUN_1.2 CHECKOUT_1.2 OUT_DIR" >&2
    exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
out=$5
mkdir -p "$out"

retime() {
    local tag=$1 run=$2 root=$3 corner=$4
    RUN=$run ROOT=$root CORNER=$corner MODE=func400 ENDPOINTS=$here/endpoints.txt OUT=$out/${tag}_$corner.rpt \
        openroad -no_splash -no_init -threads 2 -exit "$here/paths.tcl" >"$out/${tag}_$corner.log" 2>&1
}

for corner in ${CORNERS:-TT FF SS}; do
    retime r11 "$1" "$2" "$corner"
    retime r12 "$3" "$4" "$corner"
done
