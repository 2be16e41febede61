#!/bin/bash
# Release 1.6 against release 1.5
set -uo pipefail

say() { echo "deep compare: $*"; }
fail() { say "FAIL, $*"; exit 1; }

cd "$(dirname "$0")/.." || fail "no repository root"
OLD_DESIGN=${OLD_DESIGN:-build/eco/lowpower/design.json}
NEW_DESIGN=${NEW_DESIGN:-build/deep/design.json}
WORK=${WORK:-build/checks/deep_compare}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

# ID of each release: a read of address 0000 is the one place where the ports may differ in the
# compared window
OLD_ID=54450007
NEW_ID=54450008

# Check the inputs
[ -n "${SIM_ZERO:-}" ] || fail "SIM_ZERO is not set"
[ -f "$OLD_DESIGN" ] || fail "no $OLD_DESIGN, run make lowpower_sources first"
[ -f "$NEW_DESIGN" ] || fail "no $NEW_DESIGN, run make deep_sources first"

# Read a value of a design file
design_value() {
    python3 - "$@" << 'EOF'
import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[int(key) if key.isdigit() else key]
print("\n".join(value) if isinstance(value, list) else value)
EOF
}

# The trace leaves out scan_out, so both tops must tie it low
for design in "$OLD_DESIGN" "$NEW_DESIGN"; do
    top=$(design_value "$design" files | grep "/trigger_aligner.sv$") || fail "$design names no top file"
    [ -f "$top" ] || fail "no $top"
    grep -q "^ *assign scan_out = '0;" "$top" || fail "scan_out is not tied low in $top"
done
rm -rf "$WORK"
mkdir -p "$WORK" || fail "cannot make $WORK"

# Read the clock, the bench top and every bench run of release 1.5
period=$(design_value "$OLD_DESIGN" clocks 0 period_ns) || fail "no clock period in $OLD_DESIGN"
top=$(design_value "$OLD_DESIGN" bench top) || fail "no bench top in $OLD_DESIGN"
mapfile -t RUNS < <(design_value "$OLD_DESIGN" bench plusargs)
[ ${#RUNS[@]} -gt 0 ] || fail "no bench runs in $OLD_DESIGN"

# Write the kit's cell models, of which the RTL takes the clock gate and the tie cells
python3 scripts/cell_models.py "$PLATFORM_DIR/verilog/stdcell" "$WORK/cells.v" > /dev/null \
    || fail "no cell models from $PLATFORM_DIR"

# List one build: a release's RTL and macro models, release 1.5's bench and model, and the monitor
# of the compared window. The bench and model take the package of the release under test.
file_list() {
    python3 - "$OLD_DESIGN" "$1" "$2" << 'EOF'
import json, os, sys
bench_path, design_path, output = sys.argv[1:4]
bench, design = json.load(open(bench_path)), json.load(open(design_path))
files = list(design["files"])
for name in design["macros"]:
    found = [path for path in design["bench"]["files"] if os.path.basename(path) == name + ".sv"]
    if not found:
        sys.exit(f"{design_path} names no model of {name}")
    files.append(found[0])
taken = {os.path.basename(path) for path in design["files"]} | {name + ".sv" for name in bench["macros"]}
files += [path for path in bench["bench"]["files"] if os.path.basename(path) not in taken]
files.append("scripts/deep_compare_monitor.sv")
missing = [path for path in files if not os.path.exists(path)]
if missing:
    sys.exit("missing " + " ".join(missing))
open(output, "w").write("\n".join(files) + "\n")
EOF
}

file_list "$OLD_DESIGN" "$WORK/old.f" || fail "release 1.5 lacks sources"
file_list "$NEW_DESIGN" "$WORK/new.f" || fail "release 1.6 lacks sources"
sed -i "1i $WORK/cells.v" "$WORK/old.f" "$WORK/new.f"
say "release 1.6: $(design_value "$NEW_DESIGN" files | wc -l) RTL files of $NEW_DESIGN, with release 1.5's bench and model"

# Run one test with the trace, from registers at 0 as sign-off's simulator starts
trace_run() {
    local build=$1 run=$2 name=$3 log status
    log=$WORK/$build.$name.log
    timeout 600 $SIM_ZERO "$top" trigger_aligner "$WORK/$build.f" $run +period_ns="$period" +trace \
        < /dev/null > "$log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "$build build, $name timed out"
    grep -q "^TRACE " "$log" || fail "$build build, $name wrote no trace (exit $status)"
}

# Compare two runs line by line up to the first COMPARE line, where a DELAY write or a tag takes the
# releases apart. A line may differ only where both carry the acknowledge of an ID read. Inside the
# window every mismatch that the bench reports on release 1.6 must be an ID read, and a run of release
# 1.6 may stop early only at the bench's eighth such mismatch.
compare_runs() {
    python3 - "$WORK/new.$1.log" "$WORK/old.$1.log" "$1" "$NEW_ID" "$OLD_ID" << 'EOF'
import re, sys
new_path, old_path, name, new_id, old_id = sys.argv[1:6]


def read(path):
    trace, window, reason, mismatches = [], None, "", []
    lines = open(path).read().splitlines()
    for line in lines:
        if line.startswith("TRACE "):
            trace.append(line)
        elif line.startswith("COMPARE window ends: ") and window is None:
            window, reason = len(trace), line[len("COMPARE window ends: "):]
        elif line.startswith("MISMATCH ") and window is None:
            mismatches.append(line)
    stopped = any(line.startswith("BENCH FAIL stopped after") for line in lines)
    return trace, window, reason, mismatches, stopped


def say(text):
    print(f"deep compare: {name}: {text}")


new, new_window, new_reason, new_mismatches, new_stopped = read(new_path)
old, old_window, old_reason, _, _ = read(old_path)
if old[-1] != "TRACE end":
    say("the run on release 1.5 did not finish")
    sys.exit(1)
if new[-1] != "TRACE end" and not new_stopped:
    say("the run on release 1.6 did not finish, and the bench did not stop it")
    sys.exit(1)
if new_window is not None and (new_window, new_reason) != (old_window, old_reason):
    say(f"the window ends at trace line {old_window} on 1.5 ({old_reason}) and {new_window} on 1.6 ({new_reason})")
    sys.exit(1)
window = len(old) if old_window is None else old_window

# Compare the window
end = min(window, len(new))
cycles = {"core": 0, "reg": 0}
ids = 0
differing = []
for number in range(end):
    line_new, line_old = new[number], old[number]
    fields_new, fields_old = line_new.split(), line_old.split()
    if len(fields_old) > 1 and fields_old[1] in cycles:
        cycles[fields_old[1]] += 1
    if line_new == line_old:
        continue
    if (len(fields_new) == 8 and fields_new[1] == "reg" and fields_new[:5] == fields_old[:5] and fields_new[4] == "1"
            and fields_new[6:] == fields_old[6:] == ["read", "0000"]
            and fields_new[5] == new_id and fields_old[5] == old_id):
        ids += 1
        continue
    differing.append(number)
if differing:
    first = differing[0]
    say(f"{len(differing)} trace lines differ, the first is line {first + 1}")
    print(f"deep compare:   1.6: {new[first]}")
    print(f"deep compare:   1.5: {old[first]}")
    sys.exit(1)

# Judge the bench's own mismatches on release 1.6 inside the window
identity = re.compile(rf"^MISMATCH .*read 0000 gave {new_id}, (expected {old_id}|the test expects {old_id} under mask ffffffff)$")
unexpected = [line for line in new_mismatches if not identity.match(line)]
if unexpected:
    say(f"the bench reports {len(unexpected)} mismatches on 1.6 inside the window, the first: {unexpected[0]}")
    sys.exit(1)
if new_stopped and len(new) < window and len(new_mismatches) < 8:
    say(f"the run on release 1.6 stopped at trace line {len(new)} of {window} with {len(new_mismatches)} mismatches")
    sys.exit(1)

# Say what was left out
left = old[end:-1]
core_left = sum(" core " in line for line in left)
reg_left = sum(" reg " in line for line in left)
if end == len(old) - 1 or not left:
    tail = "the whole run"
elif end < window:
    tail = (f"up to the bench's eighth ID mismatch on 1.6; the last {core_left} core and {reg_left} register cycles"
            " are not compared")
else:
    tail = f"up to the {old_reason}; the last {core_left} core and {reg_left} register cycles are not compared"
say(f"{cycles['core']} core and {cycles['reg']} register cycles equal, {ids} ID reads differ as expected, {tail}")
print(f"COUNTS {cycles['core']} {cycles['reg']} {core_left} {reg_left} {ids}")
EOF
}

core_equal=0
reg_equal=0
core_left=0
reg_left=0
ids=0
for run in "${RUNS[@]}"; do
    name=$(echo "$run" | tr -d + | tr ' ' ,)
    say "$name"
    trace_run old "$run" "$name"
    trace_run new "$run" "$name"

    # The bench passes on release 1.5
    grep -q "^BENCH PASS" "$WORK/old.$name.log" && ! grep -q "BENCH FAIL" "$WORK/old.$name.log" \
        || fail "$name does not pass on release 1.5"
    grep -q "^BENCH \(PASS\|FAIL\)" "$WORK/new.$name.log" || fail "$name gives no verdict on release 1.6"

    result=$(compare_runs "$name") || { echo "$result"; fail "$name differs between the releases"; }
    echo "$result" | grep -v "^COUNTS "
    read -r core reg core_out reg_out id_reads < <(echo "$result" | sed -n "s/^COUNTS //p")
    core_equal=$((core_equal + core))
    reg_equal=$((reg_equal + reg))
    core_left=$((core_left + core_out))
    reg_left=$((reg_left + reg_out))
    ids=$((ids + id_reads))
done

[ $ids -gt 0 ] || fail "no ID read differs in any run, so both builds may hold one release"
say "PASS, all ${#RUNS[@]} runs of release 1.5's bench equal at every output port but the ID reads:" \
    "$core_equal core and $reg_equal register cycles compared, $core_left core and $reg_left register cycles" \
    "after a setting that the releases take differently not compared"
