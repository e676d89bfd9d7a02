#!/bin/bash
# Builds the walker, pacer and MAC stage testbench with Verilator and runs every test.
# Usage: tests/unit/back/run.sh [seeds]   (from the repository root)
set -u
out=${BUILD_DIR:-build/unit_back}
seeds=${1:-"1 2 3 4"}
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --top-module tb_back -f tests/unit/back/files.f --Mdir "$out/obj" -o tb_back > "$out/build.log" 2>&1 || {
  echo "build failed, see $out/build.log"
  exit 1
}

passed=0
failed=0
for test in latency tput random small large pace paceslow paceexact pacezero pacecopy pacetight pacefine pacestarve paceslack paceline paceline5 pacepairs pacequads abort \
            err_length err_max err_trunc err_trunc_hdr err_bad corrupt; do
  for seed in $seeds; do
    log="$out/$test.$seed.log"
    timeout 600 "$out/obj/tb_back" +test=$test +seed=$seed > "$log" 2>&1
    if grep -q "^1 passed, 0 failed" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "failed: $test seed $seed ($log)"
    fi
    grep "^FIGURE" "$log" | sort -u
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
