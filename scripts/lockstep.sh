#!/bin/bash
# Two releases in lockstep
set -uo pipefail

say() { echo "lockstep: $*"; }
fail() { say "FAIL, $*"; exit 1; }

cd "$(dirname "$0")/.." || fail "no repository root"
OLDER_DESIGN=${OLDER_DESIGN:-build/eco/inhibit/design.json}
NEWER_DESIGN=${NEWER_DESIGN:-build/eco/lowpower/design.json}
OLDER_ID=${OLDER_ID:-54450006}
NEWER_ID=${NEWER_ID:-54450007}
WORK=${WORK:-build/checks/lowpower_lockstep}
FAULTS=${FAULTS:-}
PLUSARGS=${LOCKSTEP_PLUSARGS:-}
JOBS=${JOBS:-4}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

# Eight runs: seed, start state of registers and memories, and core cycles
RUNS=(
    "1 zero 400000" "2 ones 400000" "3 zero 600000" "4 ones 600000"
    "5 zero 800000" "6 ones 800000" "7 zero 1000000" "8 ones 1000000"
)

# Check the inputs
[ -n "${SIM_COMPILED:-}" ] || fail "SIM_COMPILED is not set"
for design in "$OLDER_DESIGN" "$NEWER_DESIGN"; do
    [ -f "$design" ] || fail "no $design, make the patched sources first"
done
[ -z "$FAULTS" ] || [ -f "$FAULTS" ] || fail "no fault list $FAULTS"
rm -rf "$WORK"
mkdir -p "$WORK" || fail "cannot make $WORK"

# Write the kit's cell models, of which the RTL takes the clock gate and the tie cells
python3 scripts/cell_models.py "$PLATFORM_DIR/verilog/stdcell" "$WORK/cells.v" > /dev/null \
    || fail "no cell models from $PLATFORM_DIR"

# Copy the older release with every module and package name prefixed, so that both releases
# can stand in one testbench
python3 - "$OLDER_DESIGN" "$WORK/older" << 'EOF' || fail "the older release could not be copied"
import json, os, re, sys
design, folder = json.load(open(sys.argv[1])), sys.argv[2]
os.makedirs(folder)
texts = {path: open(path).read() for path in design["files"]}
names = sorted({name for text in texts.values() for name in re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.M)})
pattern = re.compile(r"\b(" + "|".join(names) + r")\b")
for path, text in texts.items():
    open(os.path.join(folder, os.path.basename(path)), "w").write(pattern.sub(r"older_\1", text))
print(f"lockstep: {len(texts)} RTL files of {sys.argv[1]} copied with {len(names)} names prefixed")
EOF

# List one build: cells, every macro model of both releases, the newer RTL from FOLDER, the older
# copy and the testbench
file_list() {
    python3 - "$OLDER_DESIGN" "$NEWER_DESIGN" "$1" "$WORK/older" "$2" << 'EOF'
import json, os, sys
older_design, newer_design, newer_rtl, older_rtl, output = sys.argv[1:6]
models = {}
for path in (older_design, newer_design):
    design = json.load(open(path))
    for name in design["macros"]:
        found = [file for file in design["bench"]["files"] if os.path.basename(file) == name + ".sv"]
        if not found:
            sys.exit(f"{path} names no model of {name}")
        models.setdefault(name, found[0])
newer = [os.path.join(newer_rtl, os.path.basename(path)) for path in json.load(open(newer_design))["files"]]
older = [os.path.join(older_rtl, os.path.basename(path)) for path in json.load(open(older_design))["files"]]
files = list(models.values()) + newer + older + ["scripts/lockstep_tb.sv"]
missing = [path for path in files if not os.path.exists(path)]
if missing:
    sys.exit("missing " + " ".join(missing))
open(output, "w").write("\n".join(files) + "\n")
EOF
}

# Build one testbench program in FOLDER from the newer RTL in RTL_FOLDER
build() {
    local folder=$1 rtl_folder=$2
    mkdir -p "$folder"
    file_list "$rtl_folder" "$folder/files.f" || return 1
    sed -i "1i $WORK/cells.v" "$folder/files.f"
    timeout 1200 $SIM_COMPILED build lockstep_tb "$folder/files.f" "$folder/program" > "$folder/build.log" 2>&1 \
        && [ -x "$folder/program/Vlockstep_tb" ]
}

# Run the eight runs of one program, JOBS at a time, each to its own log
run_all() {
    local folder=$1 run seed start cycles
    for run in "${RUNS[@]}"; do
        read -r seed start cycles <<< "$run"
        echo "timeout 600 $SIM_COMPILED run $folder/program lockstep_tb $start $seed +cycles=$cycles" \
            "+older_id=$OLDER_ID +newer_id=$NEWER_ID $PLUSARGS > $folder/run_$seed.log 2>&1"
    done | xargs -P "$JOBS" -I {} sh -c {}
}

# Give a run's verdict: PASS, FAIL or no verdict
verdict() {
    grep -o -m 1 -E "^LOCKSTEP (PASS|FAIL)" "$1" | cut -d ' ' -f 2 || echo "no verdict"
}

newer_rtl=$(dirname "$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["files"][0])' "$NEWER_DESIGN")")
say "newer release from $newer_rtl, older from $(dirname "$OLDER_DESIGN"), IDs $NEWER_ID and $OLDER_ID"
[ -z "$PLUSARGS" ] || say "stimulus narrowed by $PLUSARGS"
say "building the testbench"
build "$WORK/clean" "$newer_rtl" || fail "the testbench does not build, see $WORK/clean/build.log"

# Run both releases on every run, and require that every run passes
if [ -z "$FAULTS" ]; then
    started=$(date +%s)
    run_all "$WORK/clean"
    failed=0
    for run in "${RUNS[@]}"; do
        read -r seed start cycles <<< "$run"
        log=$WORK/clean/run_$seed.log
        result=$(verdict "$log")
        say "seed $seed from $start, $cycles cycles: $result"
        grep -E "^lockstep: ([0-9]|IDs|locked)" "$log" | sed 's/^/  /'
        grep -m 3 "MISMATCH" "$log" | sed 's/^/  /'
        [ "$result" = "no verdict" ] && grep -m 2 -i "error" "$log" | sed 's/^/  /'
        [ "$result" = PASS ] || failed=$((failed + 1))
    done
    seconds=$(( $(date +%s) - started ))
    [ $failed -eq 0 ] || fail "$failed of ${#RUNS[@]} runs differ or stopped ($seconds s)"
    say "PASS, ${#RUNS[@]} runs equal at every port but the ID reads ($seconds s)"
    exit 0
fi

# Plant each fault of the list in a copy of the newer RTL and count the runs that catch it. A fault
# counts as caught when a run ends in a mismatch; a build or run that stops fails the target.
run_all "$WORK/clean"
for run in "${RUNS[@]}"; do
    read -r seed start cycles <<< "$run"
    [ "$(verdict "$WORK/clean/run_$seed.log")" = PASS ] || fail "seed $seed fails with no fault planted"
done
say "all ${#RUNS[@]} runs pass with no fault planted"
total=0
caught=0
missed=()
while IFS=$'\t' read -r file original faulty; do
    [ -z "$file" ] || [ "${file:0:1}" = "#" ] && continue
    total=$((total + 1))
    folder=$WORK/fault_$total
    mkdir -p "$folder/rtl"
    cp "$newer_rtl"/*.sv "$folder/rtl/"
    python3 - "$folder/rtl/$file" "$original" "$faulty" << 'EOF' || fail "fault $total does not apply to $file"
import sys
path, original, faulty = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"{path} holds the text {text.count(original)} times")
open(path, "w").write(text.replace(original, faulty))
EOF
    build "$folder" "$folder/rtl" || fail "fault $total does not build, see $folder/build.log"
    run_all "$folder"
    catchers=()
    for run in "${RUNS[@]}"; do
        read -r seed start cycles <<< "$run"
        case $(verdict "$folder/run_$seed.log") in
        PASS) ;;
        FAIL) grep -q "MISMATCH" "$folder/run_$seed.log" && catchers+=("$seed") \
                || fail "fault $total, seed $seed fails with no mismatch" ;;
        *) fail "fault $total, seed $seed gives no verdict, see $folder/run_$seed.log" ;;
        esac
    done
    if [ ${#catchers[@]} -gt 0 ]; then
        caught=$((caught + 1))
        say "fault $total caught by seeds ${catchers[*]}: $file: $faulty"
    else
        missed+=("$total")
        say "fault $total MISSED: $file: $faulty"
    fi
done < "$FAULTS"
[ $total -gt 0 ] || fail "$FAULTS lists no fault"
[ ${#missed[@]} -eq 0 ] || fail "$caught of $total faults caught, missed ${missed[*]}"
say "PASS, $caught of $total faults caught"
