#!/bin/bash
# Screen sign-off DRC draws for windows that earlier draws missed
#
# Usage: scripts/drc_screen.sh CONFIG GDS OUT_PREFIX FIRST_SEED LAST_SEED WINDOW...
#
# For each seed in turn, start the drc check of CONFIG with --seed N and its own output folder
# OUT_PREFIX<N>, wait until its clips are written, and read their windows with
# scripts/drc_clip_windows.py. A draw that holds one of the WINDOWs runs on to its end; any other is
# stopped and its folder removed. With no WINDOW every draw is stopped, which screens a range of seeds
# for a new layout. Each seed's windows and outcome are appended to OUT_PREFIX.screen, so several
# screens with one prefix can run side by side on separate seed ranges. The draws that ran are then
# joined by scripts/drc_windows.py.
set -u
config=$1; gds=$2; prefix=$3; first=$4; last=$5; shift 5; wanted="$*"
log=$prefix.screen
python=${PYTHON_EXE:-python3}
for n in $(seq "$first" "$last"); do
    out=$prefix$n
    setsid signoff run "$config" --only drc --seed "$n" -j 2 --out "$out" > "$out.log" 2>&1 &
    pid=$!
    start=$(date +%s)
    # The check writes every clip before the deck starts on the first window
    while sleep 5; do
        clips=$(ls "$out"/drc/window*.gds 2> /dev/null | wc -l)
        logs=$(ls "$out"/drc/window*.log 2> /dev/null | wc -l)
        [ "$clips" -ge 1 ] && [ "$logs" -ge 1 ] && break
        kill -0 $pid 2> /dev/null || { echo "seed $n: the draw ended before its clips were read" >> "$log"; break; }
        [ $(( $(date +%s) - start )) -gt 900 ] && { echo "seed $n: no clips after 900 s" >> "$log"; break; }
    done
    if ! windows=$("$python" scripts/drc_clip_windows.py "$gds" "$out"); then
        echo "seed $n: FAIL, $windows" >> "$log"
        kill -- -$pid 2> /dev/null
        exit 1
    fi
    echo "seed $n: $windows" >> "$log"
    hit=""
    for window in $wanted; do
        case " $windows " in *" $window "*) hit="$hit $window" ;; esac
    done
    if [ -n "$hit" ]; then
        echo "seed $n kept:$hit" >> "$log"
    else
        kill -- -$pid 2> /dev/null; sleep 2; kill -9 -- -$pid 2> /dev/null
        wait $pid 2> /dev/null
        rm -rf "$out" "$out.log"
        echo "seed $n stopped" >> "$log"
    fi
done
wait
