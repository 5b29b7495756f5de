#!/usr/bin/env bash
# Simulator entry for the tests
set -euo pipefail

usage() {
  echo "usage: simulate.sh --top TOP [--define NAME[=VALUE]]... [--param NAME=VALUE]... [--seed N]" >&2
  echo "                   [--threads N] [--filelist FILE] [--no-specify] [--log FILE] FILES... [-- +PLUSARG...]" >&2
  exit 2
}

simulator=${SIM:-poppy}
top=
seed=1
threads=3
log=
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
    --log) log=$2; shift 2 ;;
    --) shift; plusargs=("$@"); break ;;
    -*) usage ;;
    *) sources+=("$1"); shift ;;
  esac
done
[ -n "$top" ] || usage

command=("$simulator" sim --threads "$threads" --build-threads "$threads" --seed "$seed" --top "$top"
         "${options[@]}" "${sources[@]}" "${plusargs[@]}")

# run, keeping the simulator's exit status through the log
if [ -n "$log" ]; then
  mkdir -p "$(dirname "$log")"
  "${command[@]}" 2>&1 | tee "$log"
else
  exec "${command[@]}"
fi
