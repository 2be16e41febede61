#!/bin/bash
# Testbench from a zero start with Poppy
set -euo pipefail
[ $# -ge 3 ] || { echo "usage: tools/simulate_zero.sh TOP PART FILELIST [+PLUSARG ...]"; exit 1; }
top=$1
part=$2
filelist=$3
shift 3

# Run every instance of PART in two states with its registers and memories at 0, as sign-off's
# simulator starts them, and the testbench in four states
exec poppy sim -f "$filelist" --top "$top" -nospecify --timescale 1ns/1ps --seed 1 --threads "${THREADS:-1}" \
    --two-state=0 --two-state-module "$part" "$@"
