#!/usr/bin/env bash
# Demodulator unit test
# usage: run.sh [verilator|simulator] [cases folder]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
simulator=${1:-verilator}
cases=${2:-$root/tests/cases/demodulator}
build=${BUILD_DIR:-$root/build/units/demodulator}/$simulator
mkdir -p "$build"
cd "$root"

# build and run
if [ "$simulator" = verilator ]; then
  echo "building with Verilator in $build"
  verilator --binary --timing -j 3 -Wno-fatal --top-module tb_demodulator -Mdir "$build/obj" \
    -f tests/units/demodulator/files.f > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
  command=("$build/obj/Vtb_demodulator" "+cases=$cases")
else
  command=("$root/tools/simulate.sh" --top tb_demodulator --filelist tests/units/demodulator/files.f -- "+cases=$cases")
fi
echo "running the six cases with $simulator"
if "${command[@]}" 2>&1 | tee "$build/run.log" | grep -E "^case|FAIL|PASS"; then :; fi
if grep -q "^PASS: demodulator" "$build/run.log"; then
  echo "demodulator $simulator: 1 passed, 0 failed"
else
  echo "demodulator $simulator: 0 passed, 1 failed"
  exit 1
fi
