#!/usr/bin/env bash
# Deskew unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
simulator=${1:-verilator}
shift || true
if [ "$simulator" != verilator ] && [ "$simulator" != simulator ]; then
  echo "usage: run.sh [verilator|simulator] [case ...]" >&2
  exit 2
fi
unit_build=${BUILD_DIR:-$root/build/units/deskew}
build=$unit_build/$simulator
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(skew_a_leads skew_b_leads slip trailing_late trailing_blockage leading_blockage both_lost
         trailing_joins half_frame_b_leads half_frame_a_leads half_frame_b_trails half_frame_a_trails
         half_frame_below_b_leads half_frame_below_a_leads half_frame_tie half_frame_phase_b_leads
         half_frame_phase_a_leads half_frame_age half_frame_age_leader_last half_frame_early_b_leads
         half_frame_early_a_leads near_band_287_leads near_band_288_leads near_band_287_trails
         near_band_288_trails near_check_pass near_check_move near_check_both_wrong near_check_other_lost
         near_check_threshold near_check_port near_check_repeat near_check_part near_check_jump
         near_check_jump_waiting near_check_lock_jump near_check_move_outside late_after_loss blind_half
         blind_far blind_wrong_side blind_band blind_handover)
fi
# the SRAM wrapper runs on the kit's behavioral model
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=("$root/rtl/srx_pkg.sv" "$root/rtl/deskew.sv" "$root/rtl/deskew_writer.sv" "$root/rtl/deskew_reader.sv"
         "$root/rtl/pairing_check.sv" "$root/rtl/delay_tracker.sv" "$root/rtl/sram_512x64.sv"
         "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$root/tests/units/deskew/deskew_tb.sv")
mkdir -p "$build"

# generate the vectors when missing or older than the generator or the model
generator=$root/tests/cases/deskew/generate.py
vectors_dir=${CASES_DIR:-$unit_build/cases}
stamp=$vectors_dir/.generated
stale=0
if [ ! -f "$stamp" ] || [ "$generator" -nt "$stamp" ] || [ "$root/model/deskew.py" -nt "$stamp" ]; then
  stale=1
fi
for name in "${cases[@]}"; do
  [ -f "$vectors_dir/$name.txt" ] || stale=1
done
if [ "$stale" -eq 1 ]; then
  echo "generating the vectors in $vectors_dir (about a minute)"
  rm -f "$vectors_dir/failures"
  if ! python3 "$generator" "$vectors_dir" > "$unit_build/generate.log" 2>&1; then
    # a case that failed its own checks still has vectors; anything else stops the run
    if [ ! -s "$vectors_dir/failures" ]; then
      cat "$unit_build/generate.log"
      exit 1
    fi
  fi
  touch "$stamp"
fi

# build once
if [ "$simulator" = verilator ]; then
  echo "building with Verilator in $build"
  verilator --binary --timing -j 3 -DFUNCTIONAL --top-module deskew_tb -Wno-fatal -Mdir "$build/obj" \
    -o deskew_tb "${sources[@]}" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
fi

passed=0
failed=0
for name in "${cases[@]}"; do
  vectors=$vectors_dir/$name.txt
  echo "running $name"
  if [ "$simulator" = verilator ]; then
    command=("$build/obj/deskew_tb" "+case=$vectors")
  else
    command=("$root/tools/simulate.sh" --top deskew_tb --define FUNCTIONAL "${sources[@]}" -- "+case=$vectors")
  fi
  if "${command[@]}" > "$build/$name.log" 2>&1 && grep -q "PASS" "$build/$name.log"; then
    grep -E "after the last symbol|checked|PASS" "$build/$name.log"
    if grep -qsx "$name" "$vectors_dir/failures"; then
      failed=$((failed + 1))
      grep -s "^$name: FAIL" "$unit_build/generate.log" || echo "$name: FAIL in the generator's checks"
    else
      passed=$((passed + 1))
    fi
  else
    failed=$((failed + 1))
    tail -n 20 "$build/$name.log"
    grep -s "^$name: FAIL" "$unit_build/generate.log" || true
  fi
done
echo "deskew $simulator: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
