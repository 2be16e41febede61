#!/bin/bash
# Four-state simulation of a testbench with Poppy
set -euo pipefail
[ $# -ge 2 ] || { echo "usage: tools/simulate.sh TOP FILELIST [+PLUSARG ...]"; exit 1; }
top=$1
filelist=$2
shift 2
# Turn specify blocks off, so that the kit's cell models act at zero delay and their delayed
# timing-check nets follow their pins. Poppy exits 1 on $error or a failed assertion.
# Hold the simulation and its build to THREADS threads where it is set, since Poppy otherwise
# starts one thread a core.
threads=()
[ -n "${THREADS:-}" ] && threads=(--threads "$THREADS" --build-threads "$THREADS")
exec poppy sim -f "$filelist" --top "$top" -nospecify --timescale 1ns/1ps --seed 1 "${threads[@]}" "$@"
