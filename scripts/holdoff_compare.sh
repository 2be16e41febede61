#!/bin/bash
# Release 1.1 at HOLDOFF 0 against release 1.0
set -uo pipefail

say() { echo "holdoff compare: $*"; }
fail() { say "FAIL, $*"; exit 1; }

cd "$(dirname "$0")/.." || fail "no repository root"
ECO_SRC=${ECO_SRC:-build/eco/holdoff/src}
NEW_RTL=${NEW_RTL:-$ECO_SRC/rtl}
OLD_RTL=${OLD_RTL:-rtl}
WORK=${WORK:-build/checks/holdoff_compare}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
DESIGN=build/eco/holdoff/design.json
RUNS=("+test=workload" "+test=detector" "+test=random +seed=1")
# A case that writes a nonzero hold-off announces it with this line, and the compare ends there,
# since release 1.0 has no hold-off to take it (the detector run's settings behind a stopped
# boundary row write HOLDOFF 3)
CUT='HOLDOFF [1-9][0-9]* written'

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

# List the sources of one build: the patched bench and model with the RTL of one release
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

# List the 1.1 bench with each release's RTL
for build in new old; do
    if [ $build = new ]; then rtl=$NEW_RTL; else rtl=$OLD_RTL; fi
    file_list "$rtl" "$WORK/$build.f" || fail "the $build build lacks sources"
    sed -i "1i $WORK/cells.v" "$WORK/$build.f"
done

# Run each test with the trace on both builds, from registers at 0 as sign-off's simulator starts
for run in "${RUNS[@]}"; do
    name=$(echo "$run" | tr -d + | tr ' ' ,)
    for build in new old; do
        say "$name on the $build build"
        log=$WORK/$build.$name.log
        timeout 300 $SIM_ZERO "$top" trigger_aligner "$WORK/$build.f" $run +period_ns="$period" +trace \
            < /dev/null > "$log" 2>&1
        status=$?
        [ $status -eq 124 ] && fail "$build build, $name timed out"
        grep "^TRACE " "$log" > "$WORK/$build.$name.trace"
        [ -s "$WORK/$build.$name.trace" ] || fail "$build build, $name wrote no trace"
        if [ $build = old ] && grep -q "$CUT" "$WORK/new.$name.log"; then
            grep -q "$CUT" "$log" || fail "old build, $name stopped before its first nonzero hold-off (exit $status)"
        else
            [ "$(tail -1 "$WORK/$build.$name.trace")" = "TRACE end" ] || fail "$build build, $name did not finish (exit $status)"
        fi
    done

    # Cut both traces at the first nonzero hold-off, where the run has one
    cut=no
    if grep -q "$CUT" "$WORK/new.$name.log"; then
        cut=yes
        for build in new old; do
            awk -v cut="$CUT" '$0 ~ cut {exit} /^TRACE / {print}' "$WORK/$build.$name.log" > "$WORK/$build.$name.trace"
        done
        say "$name compared up to its first nonzero hold-off, at line $(grep -n "$CUT" "$WORK/new.$name.log" | head -1 | cut -d: -f1) of its log"
    fi
    # Compare the traces line by line. A line may differ only where both carry the acknowledge of a read of
    # address 0000 (ID), with 5445_0002 from 1.1 and 5445_0001 from 1.0. A cut trace may end before the
    # run's ID read, and the other runs show that the builds differ.
    python3 - "$WORK/new.$name.trace" "$WORK/old.$name.trace" "$name" "$cut" << 'EOF'
import sys
new_path, old_path, name, cut = sys.argv[1:5]
new = open(new_path).read().splitlines()
old = open(old_path).read().splitlines()
if len(new) != len(old):
    print(f"holdoff compare: {name}: {len(new)} trace lines from 1.1, {len(old)} from 1.0")
    sys.exit(1)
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
            and fields[5] == "54450002" and fields_old[5] == "54450001"):
        identity += 1
        continue
    print(f"holdoff compare: {name}: trace line {number} differs")
    print(f"holdoff compare:   1.1: {line_new}")
    print(f"holdoff compare:   1.0: {line_old}")
    sys.exit(1)
if identity == 0 and cut == "no":
    print(f"holdoff compare: {name}: no ID read differs, so both builds may hold one release")
    sys.exit(1)
print(f"holdoff compare: {name}: {cycles['core']} core and {cycles['reg']} register cycles compared, "
      f"{identity} ID read differs as expected")
EOF
    [ $? -eq 0 ] || fail "$name differs between the releases"

    # The 1.1 bench checks the 1.1 RTL in full, while on 1.0 it must fail at the ID read, so only its trace counts
    grep -q "^BENCH PASS" "$WORK/new.$name.log" && ! grep -q "BENCH FAIL" "$WORK/new.$name.log" \
        || fail "$name does not pass on $NEW_RTL"
done

say "PASS, ${#RUNS[@]} runs equal at every output port apart from the ID read"
