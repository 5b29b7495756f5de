#!/usr/bin/env bash
# Receiver chain test
# usage: run.sh [extra model options]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/units/receiver}
mkdir -p "$build"

# both satellites, then A blocked long enough to lose frame lock
names=(diversity blockage_a)
options=("--frame 1056 --frames 6 --skew 100 --es-n0 10 --seed 1"
         "--frame 1056 --frames 12 --skew 100 --es-n0 10 --seed 1 --block a --block-first 3300 --block-length 5000 --silent")

passed=0
failed=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  echo "running $name: ${options[$index]} $*"
  # shellcheck disable=SC2086
  if python3 "$root/model/receiver.py" ${options[$index]} "$@" > "$build/$name.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(stream|pairs|core|frame lock|decoded|first|byte errors|PASS|FAIL)" "$build/$name.log"
done
echo "receiver: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
