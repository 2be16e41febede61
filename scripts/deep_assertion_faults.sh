#!/bin/bash
# Delay line assertions against planted faults
set -uo pipefail

say() { echo "deep assertion faults: $*"; }
fail() { say "FAIL, $*"; exit 1; }

cd "$(dirname "$0")/.." || fail "no repository root"
SOURCE=${SOURCE:-build/deep/src}
DESIGN_FILE=${DESIGN_FILE:-build/deep/design.json}
CONFIG=${CONFIG:-signoff/trigger_aligner_deep.toml}
FAULTS=${FAULTS:-tests/cases/deep_assertion_faults.txt}
PATCH_DIR=${PATCH_DIR:-${FAULTS%.txt}}
WORK=${WORK:-build/checks/deep_assertion_faults}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
TOP=deep_cases_tb
started=$(date +%s)

# Check the inputs
[ -n "${SIM_ZERO:-}" ] || fail "SIM_ZERO is not set"
[ -f "$DESIGN_FILE" ] && [ -d "$SOURCE" ] || fail "no $SOURCE, run make deep_sources first"
[ -f "$CONFIG" ] || fail "no $CONFIG"
[ -f "$FAULTS" ] || fail "no fault list $FAULTS"
rm -rf "$WORK"
mkdir -p "$WORK" || fail "cannot make $WORK"

# Read the design top and clock period, and the bench's files and runs from the sign-off configuration
python3 - "$DESIGN_FILE" "$CONFIG" "$TOP" "$WORK" << 'EOF' || fail "no $TOP bench in $CONFIG or no design in $DESIGN_FILE"
import json, sys, tomllib
design_path, config_path, top, work = sys.argv[1:5]
design = json.load(open(design_path))
benches = [bench for bench in tomllib.load(open(config_path, "rb")).get("extra_bench", []) if bench.get("top") == top]
if len(benches) != 1 or not benches[0].get("files") or not benches[0].get("plusargs"):
    sys.exit(f"{config_path} holds {len(benches)} benches with top {top}, and needs one with files and plusargs")
open(f"{work}/design.txt", "w").write(f"{design['top']} {design['clocks'][0]['period_ns']}\n")
open(f"{work}/files.txt", "w").write("\n".join(design["files"] + benches[0]["files"]) + "\n")
open(f"{work}/runs.txt", "w").write("\n".join(benches[0]["plusargs"]) + "\n")
EOF
read -r part period < "$WORK/design.txt"

# Read the list: patch, run and message on each line
patches=()
runs=()
messages=()
number=0
while IFS= read -r line; do
    number=$((number + 1))
    [ -z "${line// /}" ] || [ "${line:0:1}" = "#" ] && continue
    IFS=$'\t' read -r patch run message extra <<< "$line"
    [ -n "$patch" ] && [ -n "$run" ] && [ -n "$message" ] && [ -z "${extra:-}" ] \
        || fail "line $number of $FAULTS is not a patch, a run and a message separated by tabs"
    [ -f "$PATCH_DIR/$patch" ] || fail "line $number of $FAULTS names $PATCH_DIR/$patch, which is missing"
    grep -qxF -- "$run" "$WORK/runs.txt" || fail "line $number of $FAULTS names $run, which is not a run of $TOP in $CONFIG"
    patches+=("$patch")
    runs+=("$run")
    messages+=("$message")
done < "$FAULTS"
[ ${#patches[@]} -gt 0 ] || fail "$FAULTS lists no fault"

# Write the kit's cell models, of which the RTL takes the clock gate and the tie cells
python3 scripts/cell_models.py "$PLATFORM_DIR/verilog/stdcell" "$WORK/cells.v" > /dev/null \
    || fail "no cell models from $PLATFORM_DIR"

# Copy the sources into FOLDER/src and list the build there
copy() {
    local folder=$1 path
    mkdir -p "$folder/src"
    cp -r "$SOURCE/." "$folder/src/" || return 1
    {
        echo "$WORK/cells.v"
        while IFS= read -r path; do
            [ "${path#"$SOURCE"/}" != "$path" ] || { echo "$path lies outside $SOURCE" >&2; return 1; }
            echo "$folder/src/${path#"$SOURCE"/}"
        done < "$WORK/files.txt"
    } > "$folder/files.f"
}

# Run one case of the bench in FOLDER from registers at 0, as sign-off's simulator starts them
simulate() {
    local folder=$1 run=$2 log=$3
    timeout 600 $SIM_ZERO "$TOP" "$part" "$folder/files.f" $run +period_ns="$period" < /dev/null > "$log" 2>&1
}

# Count the lines of a log that hold TEXT once the bench has started, so that a build error which
# quotes the assertion's source is never taken for the assertion
count_after_start() {
    awk -v text="$2" 'running && index($0, text) { count++ } /^test [^ ]+ seed / { running = 1 } END { print count + 0 }' "$1"
}

# Run the unpatched copy on every case that the list names, each of which must pass
copy "$WORK/clean" || fail "cannot copy $SOURCE to $WORK/clean"
cases=()
for run in "${runs[@]}"; do
    known=0
    for taken in "${cases[@]}"; do
        [ "$taken" = "$run" ] && known=1
    done
    [ $known -eq 1 ] || cases+=("$run")
done
passed=()
for run in "${cases[@]}"; do
    name=$(echo "${run#+}" | tr -d + | tr ' ' ,)
    log=$WORK/clean/$(echo "$name" | tr =, __).log
    begun=$(date +%s)
    simulate "$WORK/clean" "$run" "$log"
    status=$?
    seconds=$(( $(date +%s) - begun ))
    if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
        grep -m 3 -E "^(MISMATCH|BENCH)" "$log" | sed 's/^/  /'
        fail "the unpatched copy fails $name (exit $status, see $log), so no fault can be judged"
    fi
    say "unpatched copy, $name: passes, $(grep "checked against the samples in" "$log" | tail -n 1), $seconds s"
    passed+=("$name")
done

# Plant each fault in its own copy and run its case. A fault is caught when its assertion's message
# appears and the run fails; a run that passes, fails without that message, or gives no verdict
# fails the check.
caught=0
missed=()
for index in "${!patches[@]}"; do
    patch=${patches[$index]}
    run=${runs[$index]}
    message=${messages[$index]}
    name=$(echo "${run#+}" | tr -d + | tr ' ' ,)
    folder=$WORK/fault_$((index + 1))_${patch%.patch}
    log=$folder/$(echo "$name" | tr =, __).log
    copy "$folder" || fail "cannot copy $SOURCE to $folder"

    # Apply the patch exactly, and require that it changes the sources
    if ! patch -p1 -s --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$folder/src" \
        < "$PATCH_DIR/$patch" > "$folder/patch.log" 2>&1; then
        say "$patch, $name: MISSED, the patch does not apply to $SOURCE (see $folder/patch.log)"
        missed+=("$patch on $name")
        continue
    fi
    if diff -rq "$SOURCE" "$folder/src" > /dev/null; then
        say "$patch, $name: MISSED, the patch changes nothing in $SOURCE"
        missed+=("$patch on $name")
        continue
    fi

    # Run the case and judge it
    begun=$(date +%s)
    simulate "$folder" "$run" "$log"
    status=$?
    seconds=$(( $(date +%s) - begun ))
    fired=$(count_after_start "$log" "$message")
    mismatches=$(grep -c "^MISMATCH" "$log")
    verdict=$(grep -m 1 -o -E "^BENCH (PASS|FAIL)" "$log" || echo "no verdict")
    if [ $status -eq 124 ]; then
        outcome="MISSED, the run timed out"
    elif ! grep -q "^test [^ ]* seed " "$log"; then
        outcome="MISSED, the bench did not start (exit $status, see $log)"
    elif [ $status -ne 0 ] && [ "$fired" -gt 0 ]; then
        outcome="caught, the assertion fired $fired times and the run failed ($verdict, $mismatches mismatch lines)"
    elif [ $status -eq 0 ]; then
        outcome="MISSED, the run passes ($verdict, $mismatches mismatch lines)"
    else
        outcome="MISSED, the run fails without the assertion (exit $status, $verdict, $mismatches mismatch lines)"
    fi
    say "$patch, $name: $outcome, $seconds s"
    if [[ $outcome == caught* ]]; then
        caught=$((caught + 1))
    else
        say "  expected: $message"
        grep -o "delay line: .*" "$log" | sort | uniq -c | sed 's/^ */  seen /'
        grep -q "^test [^ ]* seed " "$log" || grep -m 2 -i "error" "$log" | sed 's/^/  /'
        missed+=("$patch on $name")
    fi
done

seconds=$(( $(date +%s) - started ))
if [ ${#missed[@]} -gt 0 ]; then
    list=$(printf '%s, ' "${missed[@]}")
    fail "$caught of ${#patches[@]} faults caught by their assertions, missed ${list%, } ($seconds s)"
fi
list=$(printf '%s, ' "${passed[@]}")
say "PASS, $caught of ${#patches[@]} faults caught by their assertions, and the unpatched copy passes ${list%, }" \
    "($seconds s)"
