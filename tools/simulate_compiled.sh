#!/bin/bash
# Testbench compiled into a program with Poppy's Verilator interface
set -euo pipefail
usage() {
    echo "usage: tools/simulate_compiled.sh build TOP FILELIST DIR"
    echo "       tools/simulate_compiled.sh run DIR TOP zero|ones SEED [+PLUSARG ...]"
    exit 1
}
[ $# -ge 1 ] || usage
mode=$1
shift

case $mode in
build)
    [ $# -eq 3 ] || usage
    top=$1
    filelist=$2
    dir=$3
    # Build a program of one thread. Lint warnings stop nothing, as in sign-off's bench.
    exec poppy verilate --binary --timing --timescale 1ns/1ps -j "${THREADS:-1}" --top-module "$top" \
        -Wno-fatal -Wno-lint -Wno-style --Mdir "$dir" -f "$filelist"
    ;;
run)
    [ $# -ge 4 ] || usage
    dir=$1
    top=$2
    start=$3
    seed=$4
    shift 4
    case $start in
    zero) fill=0 ;;
    ones) fill=1 ;;
    *) usage ;;
    esac
    # Registers, memories and unset variables start at all zeros or all ones, and SEED draws
    # the testbench's random numbers
    exec "$dir/V$top" +verilator+rand+reset+"$fill" +verilator+seed+"$seed" "$@"
    ;;
*)
    usage
    ;;
esac
