#!/bin/bash
# Release 1.4 at INHIBIT 0 against release 1.3
set -uo pipefail

say() { echo "inhibit compare: $*"; }
fail() { say "FAIL, $*"; exit 1; }

cd "$(dirname "$0")/.." || fail "no repository root"
NEW_RTL=${NEW_RTL:-build/eco/inhibit/src/rtl}
OLD_RTL=${OLD_RTL:-build/eco/holdoff/src/rtl}
WORK=${WORK:-build/checks/inhibit_compare}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
DESIGN=build/eco/holdoff/design.json

# Every run of the 1.1 bench but test=registers, which writes CONTROL bit 2 (the register check writes
# all ones and a5a5a5a5) and is compared up to its first read of that bit below
RUNS=("+test=workload" "+test=banks" "+test=tracker" "+test=events" "+test=detector" "+test=taps"
    "+test=core_reset" "+test=reg_reset" "+test=random +seed=1" "+test=random +seed=2" "+test=holdoff")
INHIBIT_RUN="+test=registers"

# Check the inputs
[ -n "${SIM_ZERO:-}" ] || fail "SIM_ZERO is not set"
[ -f "$DESIGN" ] || fail "no $DESIGN, run make eco_sources first"
for folder in "$NEW_RTL" "$OLD_RTL"; do
    [ -f "$folder/trigger_aligner.sv" ] || fail "no RTL in $folder"
done
rm -rf "$WORK"
mkdir -p "$WORK" || fail "cannot make $WORK"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$DESIGN") \
    || fail "no clock period in $DESIGN"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$DESIGN") \
    || fail "no bench top in $DESIGN"

# Write the kit's cell models, of which the RTL takes only the clock gate
python3 scripts/cell_models.py "$PLATFORM_DIR/verilog/stdcell" "$WORK/cells.v" > /dev/null \
    || fail "no cell models from $PLATFORM_DIR"

# List the sources of one build: the 1.1 bench and model with the RTL of one release
file_list() {
    python3 - "$DESIGN" "$1" "$2" << 'EOF'
import json, os, sys
design, rtl, output = sys.argv[1:4]
data = json.load(open(design))
names = [os.path.basename(path) for path in data["files"]]
files = [os.path.join(rtl, name) for name in names]
for path in data["bench"]["files"]:
    name = os.path.basename(path)
    if name in names:
        continue
    files.append(path)
missing = [path for path in files if not os.path.exists(path)]
if missing:
    sys.exit("missing " + " ".join(missing))
open(output, "w").write("\n".join(files) + "\n")
EOF
}

for build in new old; do
    if [ $build = new ]; then rtl=$NEW_RTL; else rtl=$OLD_RTL; fi
    file_list "$rtl" "$WORK/$build.f" || fail "the $build build lacks sources"
    sed -i "1i $WORK/cells.v" "$WORK/$build.f"
done

# Run one test with the trace on both builds, from registers at 0 as sign-off's simulator starts. The
# 1.4 trace may end early, since the 1.1 bench stops on 1.4's CONTROL bit 2.
trace_both() {
    local run=$1 name=$2 build log status
    for build in new old; do
        say "$name on the $build build"
        log=$WORK/$build.$name.log
        timeout 300 $SIM_ZERO "$top" trigger_aligner "$WORK/$build.f" $run +period_ns="$period" +trace \
            < /dev/null > "$log" 2>&1
        status=$?
        [ $status -eq 124 ] && fail "$build build, $name timed out"
        grep "^TRACE " "$log" > "$WORK/$build.$name.trace"
        [ -s "$WORK/$build.$name.trace" ] || fail "$build build, $name wrote no trace"
    done
    [ "$(tail -1 "$WORK/old.$name.trace")" = "TRACE end" ] || fail "old build, $name did not finish"
}

# The 1.1 bench checks the 1.3 RTL in full
old_passes() {
    grep -q "^BENCH PASS" "$WORK/old.$1.log" && ! grep -q "BENCH FAIL" "$WORK/old.$1.log" \
        || fail "$1 does not pass on $OLD_RTL"
}

for run in "${RUNS[@]}"; do
    name=$(echo "$run" | tr -d + | tr ' ' ,)
    trace_both "$run" "$name"

    # Compare the traces line by line. A line may differ only where both carry the acknowledge of a read of
    # address 0000 (ID), with 5445_0006 from 1.4 and 5445_0002 from 1.3.
    python3 - "$WORK/new.$name.trace" "$WORK/old.$name.trace" "$name" << 'EOF'
import sys
new_path, old_path, name = sys.argv[1:4]
new = open(new_path).read().splitlines()
old = open(old_path).read().splitlines()
identity = 0
cycles = {"core": 0, "reg": 0}
for number, (line_new, line_old) in enumerate(zip(new, old), 1):
    fields = line_new.split()
    if len(fields) > 1 and fields[1] in cycles:
        cycles[fields[1]] += 1
    if line_new == line_old:
        continue
    fields_old = line_old.split()
    if (len(fields) == 8 and len(fields_old) == 8 and fields[:5] == fields_old[:5] and fields[1] == "reg"
            and fields[4] == "1" and fields[6:] == ["read", "0000"] and fields_old[6:] == ["read", "0000"]
            and fields[5] == "54450006" and fields_old[5] == "54450002"):
        identity += 1
        continue
    print(f"inhibit compare: {name}: trace line {number} differs")
    print(f"inhibit compare:   1.4: {line_new}")
    print(f"inhibit compare:   1.3: {line_old}")
    sys.exit(1)
if len(new) != len(old):
    print(f"inhibit compare: {name}: {len(new)} trace lines from 1.4, {len(old)} from 1.3")
    sys.exit(1)
if identity == 0:
    print(f"inhibit compare: {name}: no ID read differs, so both builds may hold one release")
    sys.exit(1)
print(f"inhibit compare: {name}: {cycles['core']} core and {cycles['reg']} register cycles compared, "
      f"{identity} ID read differs as expected")
EOF
    [ $? -eq 0 ] || fail "$name differs between the releases"
    old_passes "$name"

    # On 1.4 the 1.1 bench must fail at the ID read alone
    mismatches=$(grep -c "^MISMATCH" "$WORK/new.$name.log")
    identity=$(grep -c "^MISMATCH .*read 0000 gave 54450006, expected 54450002$" "$WORK/new.$name.log")
    grep -q "^BENCH FAIL $mismatches mismatches" "$WORK/new.$name.log" && [ "$identity" -eq "$mismatches" ] \
        && [ "$mismatches" -gt 0 ] || fail "$name on $NEW_RTL fails on more than the ID read"
done

# test=registers: equal up to the first read of CONTROL after the bench wrote bit 2, where 1.4 reads the
# bit and 1.3 ignores it. The 1.1 bench then stops on 1.4, so the rest of the run is not compared.
name=$(echo "$INHIBIT_RUN" | tr -d + | tr ' ' ,)
trace_both "$INHIBIT_RUN" "$name"
python3 - "$WORK/new.$name.trace" "$WORK/old.$name.trace" "$name" << 'EOF'
import sys
new_path, old_path, name = sys.argv[1:4]
new = open(new_path).read().splitlines()
old = open(old_path).read().splitlines()
for number, (line_new, line_old) in enumerate(zip(new, old), 1):
    if line_new == line_old:
        continue
    fields = line_new.split()
    fields_old = line_old.split()
    same_place = (len(fields) == 8 and len(fields_old) == 8 and fields[:5] == fields_old[:5]
                  and fields[1] == "reg" and fields[4] == "1" and fields[6:] == fields_old[6:])
    if same_place and fields[6:] == ["read", "0000"] and fields[5] == "54450006" and fields_old[5] == "54450002":
        continue
    if same_place and fields[6:] == ["read", "0004"]:
        value_new, value_old = int(fields[5], 16), int(fields_old[5], 16)
        if value_new == value_old | 4 and not value_old & 4:
            print(f"inhibit compare: {name}: equal for {number - 1} trace lines apart from the ID read; line {number} "
                  f"reads CONTROL {fields[5]} from 1.4 and {fields_old[5]} from 1.3, the INHIBIT bit that the bench "
                  f"wrote, so the rest of this run is not compared")
            sys.exit(0)
    print(f"inhibit compare: {name}: trace line {number} differs")
    print(f"inhibit compare:   1.4: {line_new}")
    print(f"inhibit compare:   1.3: {line_old}")
    sys.exit(1)
print(f"inhibit compare: {name}: no CONTROL read differs, so 1.4 did not keep the INHIBIT bit that the bench wrote")
sys.exit(1)
EOF
[ $? -eq 0 ] || fail "$name is not equal up to its read of the INHIBIT bit"
old_passes "$name"

say "PASS, ${#RUNS[@]} runs equal at every output port apart from the ID read, and $name up to its write of INHIBIT"
