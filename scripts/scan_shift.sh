#!/bin/bash
# Scan shift simulation of a stitched netlist
set -uo pipefail
[ $# -ge 1 ] || { echo "usage: scripts/scan_shift.sh NETLIST [WORK_DIR]"; exit 1; }
netlist=$1
work=${2:-build/checks/scan_shift}
started=$(date +%s)

fail() {
    echo "scan shift: FAIL, $1"
    exit 1
}

# Check the inputs
for variable in CELL_LEFS MACRO_LEFS PLATFORM_DIR SIM_GATES; do
    [ -n "${!variable:-}" ] || fail "$variable is not set"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work"
echo "scan shift: netlist $netlist"
design_file=${DESIGN_FILE:-design.json}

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

# Write the cell models in every threshold flavour
python3 scripts/cell_models.py "$PLATFORM_DIR/verilog/stdcell" "$work/cells.v" || fail "no cell models"

# Trace the chains, and compare them with the layout's chain order files where SCAN_DIR is set
order=()
[ -n "${SCAN_DIR:-}" ] && order=(--order "$SCAN_DIR")
python3 scripts/scan_chains.py "$netlist" --lef $CELL_LEFS $MACRO_LEFS --plusargs "$work/chains.args" "${order[@]}" \
    || fail "the chains are broken or differ from the layout's order"

# Flush a pattern through every chain
cat > "$work/files.f" <<FILES
$work/cells.v
$models
$netlist
scripts/scan_shift_tb.sv
-f $work/chains.args
FILES
echo "scan shift: simulating, log in $work/simulation.log"
timeout 1800 $SIM_GATES scan_shift_tb "$work/files.f" > "$work/simulation.log" 2>&1
status=$?
grep "^scan shift:" "$work/simulation.log"
grep -m 5 -i "error" "$work/simulation.log"
seconds=$(( $(date +%s) - started ))
[ $status -eq 124 ] && fail "the simulation timed out after $seconds s"
verdict=$(grep -o -E "SCAN (PASS|FAIL).*" "$work/simulation.log" | tail -1)
if [ $status -ne 0 ] || [[ "$verdict" != "SCAN PASS"* ]]; then
    fail "simulator exit $status, ${verdict:-no verdict} ($seconds s)"
fi
echo "scan shift: PASS, $(grep -c 'bits returned' "$work/simulation.log") chains returned their pattern ($seconds s)"
