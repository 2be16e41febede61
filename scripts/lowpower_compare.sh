#!/bin/bash
# Release 1.5 against release 1.4
set -uo pipefail

say() { echo "lowpower compare: $*"; }
fail() { say "FAIL, $*"; exit 1; }

cd "$(dirname "$0")/.." || fail "no repository root"
OLD_DESIGN=${OLD_DESIGN:-build/eco/inhibit/design.json}
NEW_DESIGN=${NEW_DESIGN:-build/eco/lowpower/design.json}
OLD_RTL=${OLD_RTL:-build/eco/inhibit/src/rtl}
NEW_RTL=${NEW_RTL:-build/eco/lowpower/src/rtl}
WORK=${WORK:-build/checks/lowpower_compare}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

# ID of each release: a read of address 0000 is the one place where the ports may differ
OLD_ID=54450006
NEW_ID=54450007

# Check the inputs
[ -n "${SIM_ZERO:-}" ] || fail "SIM_ZERO is not set"
for design in "$OLD_DESIGN" "$NEW_DESIGN"; do
    [ -f "$design" ] || fail "no $design, run make lowpower_sources first"
done

# The trace leaves out scan_out, so both tops must tie it low
for folder in "$OLD_RTL" "$NEW_RTL"; do
    [ -f "$folder/trigger_aligner.sv" ] || fail "no RTL in $folder"
    grep -q "^ *assign scan_out = '0;" "$folder/trigger_aligner.sv" || fail "scan_out is not tied low in $folder"
done
rm -rf "$WORK"
mkdir -p "$WORK" || fail "cannot make $WORK"

# Read the clock, the bench top and every bench run of release 1.4
design_value() {
    python3 - "$OLD_DESIGN" "$@" << 'EOF'
import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[int(key) if key.isdigit() else key]
print("\n".join(value) if isinstance(value, list) else value)
EOF
}
period=$(design_value clocks 0 period_ns) || fail "no clock period in $OLD_DESIGN"
top=$(design_value bench top) || fail "no bench top in $OLD_DESIGN"
mapfile -t RUNS < <(design_value bench plusargs)
[ ${#RUNS[@]} -gt 0 ] || fail "no bench runs in $OLD_DESIGN"

# Write the kit's cell models, of which the RTL takes the clock gate and the tie cells
python3 scripts/cell_models.py "$PLATFORM_DIR/verilog/stdcell" "$WORK/cells.v" > /dev/null \
    || fail "no cell models from $PLATFORM_DIR"

# List one build: release 1.4's bench and model with the RTL files that a release's design file names,
# taken from that release's RTL folder
file_list() {
    python3 - "$OLD_DESIGN" "$1" "$2" "$3" << 'EOF'
import json, os, sys
bench_design, rtl_design, rtl, output = sys.argv[1:5]
names = [os.path.basename(path) for path in json.load(open(rtl_design))["files"]]
files = [os.path.join(rtl, name) for name in names]
files += [path for path in json.load(open(bench_design))["bench"]["files"] if os.path.basename(path) not in names]
missing = [path for path in files if not os.path.exists(path)]
if missing:
    sys.exit("missing " + " ".join(missing))
open(output, "w").write("\n".join(files) + "\n")
EOF
}

file_list "$OLD_DESIGN" "$OLD_RTL" "$WORK/old.f" || fail "release 1.4 lacks sources"
file_list "$NEW_DESIGN" "$NEW_RTL" "$WORK/new.f" || fail "release 1.5 lacks sources"
sed -i "1i $WORK/cells.v" "$WORK/old.f" "$WORK/new.f"
say "release 1.5: $(grep -c "^$NEW_RTL/" "$WORK/new.f") RTL files from $NEW_RTL, with release 1.4's bench and model"

# Run one test with the trace, from registers at 0 as sign-off's simulator starts
trace_run() {
    local build=$1 run=$2 name=$3 log status
    log=$WORK/$build.$name.log
    timeout 600 $SIM_ZERO "$top" trigger_aligner "$WORK/$build.f" $run +period_ns="$period" +trace \
        < /dev/null > "$log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "$build build, $name timed out"
    grep "^TRACE " "$log" > "$WORK/$build.$name.trace"
    [ -s "$WORK/$build.$name.trace" ] || fail "$build build, $name wrote no trace (exit $status)"
}

# Count the bench's mismatches on release 1.5 and those that are ID reads, in both of its forms
mismatch_counts() {
    local log=$WORK/new.$1.log
    echo "$(grep -c "^MISMATCH" "$log")" \
        "$(grep -cE "^MISMATCH .*read 0000 gave $NEW_ID, (expected $OLD_ID|the test expects $OLD_ID under mask ffffffff)$" "$log")"
}

# Compare two traces line by line. A line may differ only where both carry the acknowledge of an ID
# read. A trace of release 1.5 that stops early must still reach the last ID read of release 1.4's.
compare_traces() {
    python3 - "$WORK/new.$1.trace" "$WORK/old.$1.trace" "$1" "$NEW_ID" "$OLD_ID" "$2" << 'EOF'
import sys
new_path, old_path, name, new_id, old_id, stopped = sys.argv[1:7]
new = open(new_path).read().splitlines()
old = open(old_path).read().splitlines()
identity = 0
cycles = {"core": 0, "reg": 0}
differing = []
for number, (line_new, line_old) in enumerate(zip(new, old), 1):
    fields_new, fields_old = line_new.split(), line_old.split()
    if len(fields_old) > 1 and fields_old[1] in cycles:
        cycles[fields_old[1]] += 1
    if line_new == line_old:
        continue
    if (len(fields_new) == 8 and fields_new[1] == "reg" and fields_new[:5] == fields_old[:5] and fields_new[4] == "1"
            and fields_new[6:] == fields_old[6:] == ["read", "0000"]
            and fields_new[5] == new_id and fields_old[5] == old_id):
        identity += 1
        continue
    differing.append(number)
if differing:
    first = differing[0]
    print(f"lowpower compare: {name}: {len(differing)} trace lines differ, the first is line {first}")
    print(f"lowpower compare:   1.5: {new[first - 1]}")
    print(f"lowpower compare:   1.4: {old[first - 1]}")
    sys.exit(1)
if old[-1] != "TRACE end":
    print(f"lowpower compare: {name}: the run on release 1.4 did not finish")
    sys.exit(1)
if identity == 0:
    print(f"lowpower compare: {name}: no ID read differs, so both builds may hold one release")
    sys.exit(1)
tail = ""
if len(new) != len(old):
    reads = [number for number, line in enumerate(old, 1) if line.endswith(" read 0000")]
    if stopped != "stopped" or len(new) > len(old) or reads[-1] > len(new):
        print(f"lowpower compare: {name}: {len(new)} trace lines from 1.5, {len(old)} from 1.4")
        sys.exit(1)
    left = old[len(new):-1]
    tail = (f"; the bench stopped on 1.5 at its eighth ID mismatch, so the last {sum(' core ' in line for line in left)}"
            f" core and {sum(' reg ' in line for line in left)} register cycles, after the last ID read, are not compared")
print(f"lowpower compare: {name}: {cycles['core']} core and {cycles['reg']} register cycles equal, "
      f"{identity} ID reads differ as expected{tail}")
EOF
}

for run in "${RUNS[@]}"; do
    name=$(echo "$run" | tr -d + | tr ' ' ,)
    say "$name"
    trace_run old "$run" "$name"
    trace_run new "$run" "$name"

    # Release 1.4's bench stops at its eighth mismatch, which test=registers reaches at its last ID read
    stopped=finished
    grep -q "^BENCH FAIL stopped after" "$WORK/new.$name.log" && stopped=stopped
    compare_traces "$name" "$stopped" || fail "$name differs between the releases"

    # The bench passes on release 1.4, and on release 1.5 fails at the ID reads alone
    grep -q "^BENCH PASS" "$WORK/old.$name.log" && ! grep -q "BENCH FAIL" "$WORK/old.$name.log" \
        || fail "$name does not pass on $OLD_RTL"
    read -r mismatches identity < <(mismatch_counts "$name")
    [ "$mismatches" -gt 0 ] && [ "$identity" -eq "$mismatches" ] || fail "$name on $NEW_RTL fails on more than the ID read"
    grep -qE "^BENCH FAIL (stopped after )?$mismatches mismatches" "$WORK/new.$name.log" \
        || fail "$name on $NEW_RTL gives no verdict of its mismatches"
done

say "PASS, all ${#RUNS[@]} runs of release 1.4's bench equal at every output port on releases 1.4 and 1.5 but the ID reads"
