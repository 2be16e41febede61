#!/bin/bash
# Run CI's steps in lanes side by side
#
# Usage: scripts/ci_lanes.sh MAKE LOG_DIR "STEPS OF LANE 1" "STEPS OF LANE 2" ...
#
# Each lane runs its make targets in order, every one of them, with its output in LOG_DIR/laneN.log
# and the time of each step. When all lanes have ended, the logs are printed lane by lane and the
# steps counted. The run fails if any step failed or left no result (a lane that died).
set -u
make_command=$1; log_dir=$2; shift 2
mkdir -p "$log_dir"
rm -f "$log_dir"/lane*.log "$log_dir"/lane*.result
lane=0
for steps in "$@"; do
    lane=$((lane + 1))
    (
        for step in $steps; do
            start=$(date +%s)
            echo "ci: lane $lane: $step"
            if $make_command --no-print-directory "$step"; then
                echo "ci: lane $lane: $step passed in $(( $(date +%s) - start )) s"
                echo "passed $step" >> "$log_dir/lane$lane.result"
            else
                echo "ci: lane $lane: $step FAILED after $(( $(date +%s) - start )) s"
                echo "failed $step" >> "$log_dir/lane$lane.result"
            fi
        done
    ) > "$log_dir/lane$lane.log" 2>&1 &
done
wait

passed=0; failed=0; lane=0
for steps in "$@"; do
    lane=$((lane + 1))
    cat "$log_dir/lane$lane.log"
    for step in $steps; do
        if grep -qx "passed $step" "$log_dir/lane$lane.result" 2> /dev/null; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            grep -qx "failed $step" "$log_dir/lane$lane.result" 2> /dev/null \
                || echo "ci: lane $lane: $step left no result"
        fi
    done
done
for log in "$log_dir"/lane*.log; do grep -h "^ci: lane [0-9]*: .* \(passed in\|FAILED\)" "$log"; done
echo "$passed passed, $failed failed"
test "$failed" -eq 0 -a "$passed" -gt 0
