#!/bin/bash
# Four-state simulation of the control outputs after reset
set -uo pipefail
[ $# -ge 1 ] || { echo "usage: scripts/four_state.sh rtl|NETLIST [WORK_DIR]"; exit 1; }
design=$1
work=${2:-build/checks/four_state_$(basename "$design" .v)}
started=$(date +%s)

fail() {
    echo "four state: FAIL, $1"
    exit 1
}

# Check the inputs
for variable in PLATFORM_DIR SIM_GATES; do
    [ -n "${!variable:-}" ] || fail "$variable is not set"
done
mkdir -p "$work"
design_file=${DESIGN_FILE:-design.json}
if [ "$design" = rtl ]; then
    sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file") \
        || fail "$design_file lists no RTL"
else
    [ -s "$design" ] || fail "no netlist $design"
    sources=$design
fi
echo "four state: design $design"

# Take each macro's model from the design file's bench files
models=$(python3 - "$design_file" << 'MODELS'
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = {os.path.basename(path): path for path in design["bench"]["files"]}
missing = [name for name in design["macros"] if name + ".sv" not in bench]
if missing or not design["macros"]:
    sys.exit("no bench model of " + (" ".join(missing) or "any macro"))
print("\n".join(bench[name + ".sv"] for name in design["macros"]))
MODELS
) || fail "$design_file lists no model of its macros"

# Write the cell models, which the RTL needs for its clock gates
python3 scripts/cell_models.py "$PLATFORM_DIR/verilog/stdcell" "$work/cells.v" || fail "no cell models"

# Simulate from unknown registers and memories
printf '%s\n' "$work/cells.v" $models $sources scripts/four_state_tb.sv \
    > "$work/files.f"
echo "four state: simulating, log in $work/simulation.log"
timeout 1800 $SIM_GATES four_state_tb "$work/files.f" > "$work/simulation.log" 2>&1
status=$?
grep "^four state:" "$work/simulation.log"
seconds=$(( $(date +%s) - started ))
[ $status -eq 124 ] && fail "the simulation timed out after $seconds s"
verdict=$(grep -o -E "FOUR STATE (PASS|FAIL).*" "$work/simulation.log" | tail -1)
if [ $status -ne 0 ] || [[ "$verdict" != "FOUR STATE PASS"* ]]; then
    grep -m 5 -i "error" "$work/simulation.log"
    fail "simulator exit $status, ${verdict:-no verdict} ($seconds s)"
fi
echo "four state: PASS, no unknown control output after reset ($seconds s)"
