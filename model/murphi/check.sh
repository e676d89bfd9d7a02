#!/usr/bin/env bash
# Build one Murphi model with rumur and run it under a time limit.
#
# usage: check.sh NAME MODEL OUTDIR pass|fail PATCH|- CONSTANT=VALUE...
#
# With "pass" the verifier must finish and find no error. With "fail" it must finish
# with an error trace, which is how a deliberate test bug is shown to be caught. A
# time-out, a build failure or an output that is not understood fails in both cases.
set -euo pipefail

name=$1
model=$2
outdir=$3
expect=$4
patch_file=$5
shift 5

limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}

if ! command -v rumur > /dev/null; then
  echo "model: rumur not found (install the Debian package rumur)" >&2
  exit 1
fi

# patch refuses an output path through a symbolic link, and build/ is one
mkdir -p "$outdir"
outdir=$(realpath "$outdir")
source_copy=$outdir/$name.m
log=$outdir/$name.log

# copy, patch and size
if [ "$patch_file" = - ]; then
  cp "$model" "$source_copy"
else
  patch --quiet --output="$source_copy" "$model" < "$patch_file"
fi

for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source_copy"; then
    echo "model: $name: no constant $constant in $model" >&2
    exit 1
  fi
  sed -i "s/^  $constant: .*/  $constant: $value;/" "$source_copy"
done

# generate and compile
rumur --quiet --threads "$threads" --output "$outdir/$name.c" "$source_copy"
cc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread

# run
start=$(date +%s)
set +e
timeout "$limit" "$outdir/$name" > "$log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))

states=$(grep -Eo '^[[:space:]]*[0-9]+ states,' "$log" | tail -n 1 | tr -dc '0-9' || true)
summary="$name ($*): ${states:-no count of} states, ${seconds} s"

if [ $status -eq 124 ]; then
  echo "FAIL $summary, stopped at the ${limit} s limit" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
    echo "PASS $summary"
    exit 0
  fi
  echo "FAIL $summary, see $log" >&2
  grep -A 2 -E "error trace for|not hit" "$log" >&2 || true
  exit 1
fi

if [ $status -eq 1 ] && grep -q "error trace for the error" "$log"; then
  reason=$(grep -A 2 "error trace for the error" "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  echo "PASS $summary, caught: $reason"
  exit 0
fi
echo "FAIL $summary, the deliberate bug was not caught, see $log" >&2
exit 1
