#!/usr/bin/env bash
# ==============================================================================
# poppy_sim.sh  Simulator command line for the project's own checks
# ==============================================================================

# Usage: poppy_sim.sh WORK_DIR TOP FILE... [+PLUSARG...]
# Four states throughout, timing checks off, at most SIM_THREADS threads.
set -euo pipefail

work=${1:?work folder}
top=${2:?top module}
shift 2
threads=${SIM_THREADS:-4}
if [ "$threads" -gt 4 ]; then
    threads=4
fi
mkdir -p "$work"

exec poppy sim --threads "$threads" --build-threads "$threads" --cache "$work/cache" \
    --timescale 1ns/1ps -nospecify --top "$top" --seed 1 "$@"
