#!/usr/bin/env bash
# The team's tools that the build calls, which come with the machine image and no package
set -euo pipefail

for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "required tool '$tool' is not installed" >&2
    exit 1
  fi
done
