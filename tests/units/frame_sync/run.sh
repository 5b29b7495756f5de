#!/usr/bin/env bash
# Frame synchronizer unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
simulator=${1:-verilator}
shift || true
if [ "$simulator" != verilator ] && [ "$simulator" != simulator ]; then
  echo "usage: run.sh [verilator|simulator] [case ...]" >&2
  exit 2
fi
unit_build=${BUILD_DIR:-$root/build/units/frame_sync}
build=$unit_build/$simulator
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(acquire_rotation0 acquire_rotation1 acquire_rotation2 acquire_rotation3 fade_mid_frame slip blockage
         default_length)
fi
sources=("$root/rtl/srx_pkg.sv" "$root/rtl/frame_sync.sv" "$root/tests/units/frame_sync/frame_sync_tb.sv")
mkdir -p "$build"

# generate the vectors when missing or older than the generator or the model
generator=$root/tests/cases/frame_sync/generate.py
vectors_dir=${CASES_DIR:-$unit_build/cases}
stamp=$vectors_dir/.generated
stale=0
if [ ! -f "$stamp" ] || [ "$generator" -nt "$stamp" ] || [ "$root/model/frame_sync.py" -nt "$stamp" ]; then
  stale=1
fi
for name in "${cases[@]}"; do
  [ -f "$vectors_dir/$name.txt" ] || stale=1
done
if [ "$stale" -eq 1 ]; then
  echo "generating the vectors in $vectors_dir"
  python3 "$generator" "$vectors_dir" > "$unit_build/generate.log" 2>&1 || { cat "$unit_build/generate.log"; exit 1; }
  touch "$stamp"
fi

# build once
if [ "$simulator" = verilator ]; then
  echo "building with Verilator in $build"
  verilator --binary --timing -j 3 --top-module frame_sync_tb -Wno-fatal -Mdir "$build/obj" \
    -o frame_sync_tb "${sources[@]}" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
fi

passed=0
failed=0
for name in "${cases[@]}"; do
  vectors=$vectors_dir/$name.txt
  echo "running $name"
  if [ "$simulator" = verilator ]; then
    command=("$build/obj/frame_sync_tb" "+case=$vectors")
  else
    command=("$root/tools/simulate.sh" --top frame_sync_tb "${sources[@]}" -- "+case=$vectors")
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
