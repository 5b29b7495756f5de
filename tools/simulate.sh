#!/usr/bin/env bash
# Simulator entry for the tests
set -euo pipefail

usage() {
  echo "usage: simulate.sh --top TOP [--define NAME[=VALUE]]... [--param NAME=VALUE]... [--seed N]" >&2
  echo "                   [--threads N] [--filelist FILE] [--no-specify] [--sdf SCOPE=FILE] [--sdf-delays min|typ|max]" >&2
  echo "                   [--timing-x] [--timing-report FILE] [--log FILE] FILES... [-- +PLUSARG...]" >&2
  exit 2
}

simulator=${SIM:-poppy}
top=
seed=1
threads=3
log=
sdf_delays=typ
sdf_files=()
timing_report=
options=()
sources=()
plusargs=()

# translate the options
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --define) options+=("-D$2"); shift 2 ;;
    --param) options+=("-G$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --filelist) options+=(-f "$2"); shift 2 ;;
    --no-specify) options+=(-nospecify); shift ;;
    --sdf) sdf_files+=("$2"); shift 2 ;;
    --sdf-delays) sdf_delays=$2; shift 2 ;;
    --timing-x) options+=(-tchk_xgen); shift ;;
    --timing-report) timing_report=$2; options+=(-tchk_report "$2"); shift 2 ;;
    --log) log=$2; shift 2 ;;
    --) shift; plusargs=("$@"); break ;;
    -*) usage ;;
    *) sources+=("$1"); shift ;;
  esac
done
[ -n "$top" ] || usage

# annotate each scope with the chosen value of every delay triple
for sdf in "${sdf_files[@]}"; do
  options+=(-sdf "$sdf_delays:$sdf")
done

command=("$simulator" sim --threads "$threads" --build-threads "$threads" --seed "$seed" --top "$top"
         "${options[@]}" "${sources[@]}" "${plusargs[@]}")

# run, keeping the simulator's exit status through the log
if [ -z "$log" ]; then
  exec "${command[@]}"
fi
mkdir -p "$(dirname "$log")"
[ -z "$timing_report" ] || rm -f "$timing_report"
status=0
"${command[@]}" 2>&1 | tee "$log" || status=$?

# restate the annotation and the timing checks in the tests' own words
summary=$(
  for sdf in "${sdf_files[@]}"; do
    file=${sdf#*=}
    pattern="cells ([0-9]+)/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\); "
    pattern+="IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\); "
    pattern+="TIMINGCHECK ([0-9]+) \(([0-9]+) applied\);.* skipped constructs ([0-9]+); parse errors ([0-9]+);"
    found=
    while IFS= read -r line; do
      if [[ $line == "[sdf] $file "* && $line =~ $pattern ]]; then
        m=("${BASH_REMATCH[@]}")
        echo "simulate: sdf $file: cells $((m[1] - m[4])) of ${m[2]}, paths ${m[6]} of ${m[5]}," \
             "checks ${m[11]} of ${m[10]}, wires ${m[8]} of ${m[7]} (${m[9]} unresolved)," \
             "${m[13]} parse errors, ${m[12]} entries skipped"
        found=1
      fi
      negative="([0-9]+) check offsets \(([0-9]+) looser than their own limit from sharing\), ([0-9]+) infeasible"
      if [[ $line == "[sdf] $file "* && $line =~ $negative ]]; then
        echo "simulate: sdf $file: delayed signals for ${BASH_REMATCH[1]} checks," \
             "${BASH_REMATCH[2]} looser than the file, ${BASH_REMATCH[3]} infeasible"
      fi
    done < "$log"
    [ -n "$found" ] || echo "simulate: sdf $file: no annotation summary"
  done
  if [ -n "$timing_report" ]; then
    if [ -f "$timing_report" ]; then
      echo "simulate: $(tail -n +2 "$timing_report" | grep -c . || true) timing violations"
    else
      echo "simulate: no timing report"
    fi
  fi
)
[ -z "$summary" ] || echo "$summary" | tee -a "$log"
exit $status
