#!/usr/bin/env bash
# Output port unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
simulator=${1:-verilator}
shift || true
if [ "$simulator" != verilator ] && [ "$simulator" != simulator ]; then
  echo "usage: run.sh [verilator|simulator] [case ...]" >&2
  exit 2
fi
build=${BUILD_DIR:-$root/build/units/out_port}/$simulator
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(steady steady_phase5 burst_overflow enable dp_reset)
fi
sources=("$root/rtl/out_port.sv" "$root/rtl/byte_fifo.sv" "$root/rtl/sync_bit.sv" "$root/tests/units/out_port/out_port_tb.sv")
mkdir -p "$build"

# build once
if [ "$simulator" = verilator ]; then
  echo "building with Verilator in $build"
  verilator --binary --timing -j 3 --top-module out_port_tb -Wno-fatal -Mdir "$build/obj" \
    -o out_port_tb "${sources[@]}" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
fi

passed=0
failed=0
for name in "${cases[@]}"; do
  vectors=${CASES_DIR:-$root/tests/cases/out_port}/$name.txt
  echo "running $name"
  if [ "$simulator" = verilator ]; then
    command=("$build/obj/out_port_tb" "+case=$vectors")
  else
    command=("$root/tools/simulate.sh" --top out_port_tb "${sources[@]}" -- "+case=$vectors")
  fi
  if "${command[@]}" > "$build/$name.log" 2>&1 && grep -q "PASS" "$build/$name.log"; then
    passed=$((passed + 1))
    grep -E "checked|cleared|PASS" "$build/$name.log"
  else
    failed=$((failed + 1))
    tail -n 20 "$build/$name.log"
  fi
done
echo "out_port $simulator: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
