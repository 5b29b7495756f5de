#!/usr/bin/env bash
# Frame synchronizer unit test
# usage: run.sh [verilator|poppy] [case ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
simulator=${1:-verilator}
shift || true
build=${BUILD_DIR:-$root/build/units/frame_sync}/$simulator
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(acquire_rotation0 acquire_rotation1 acquire_rotation2 acquire_rotation3 fade_mid_frame slip blockage
         default_length)
fi
sources=("$root/rtl/srx_pkg.sv" "$root/rtl/frame_sync.sv" "$root/tests/units/frame_sync/frame_sync_tb.sv")
mkdir -p "$build"

# build once
if [ "$simulator" = verilator ]; then
  echo "building with Verilator in $build"
  verilator --binary --timing -j 3 --top-module frame_sync_tb -Wno-fatal -Mdir "$build/obj" \
    -o frame_sync_tb "${sources[@]}" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
fi

passed=0
failed=0
for name in "${cases[@]}"; do
  vectors=${CASES_DIR:-$root/tests/cases/frame_sync}/$name.txt
  echo "running $name"
  if [ "$simulator" = verilator ]; then
    command=("$build/obj/frame_sync_tb" "+case=$vectors")
  else
    command=(poppy sim --top frame_sync_tb --seed 1 "${sources[@]}" "+case=$vectors")
  fi
  if "${command[@]}" > "$build/$name.log" 2>&1 && grep -q "PASS" "$build/$name.log"; then
    passed=$((passed + 1))
    grep -E "checked|PASS" "$build/$name.log"
  else
    failed=$((failed + 1))
    tail -n 20 "$build/$name.log"
  fi
done
echo "frame_sync $simulator: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
