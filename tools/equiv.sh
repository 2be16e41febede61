#!/bin/bash
# Equivalence of a layout netlist to the RTL with eqcheck, scan held off
#
# Usage: tools/equiv.sh [--final] NETLIST
# Reads DESIGN, RTL_FILES, SYNTH_LIBS, MACRO_LIBS, SYNTH_DIR, BUILD and THREADS from make, and the
# wall budget in seconds from EQUIV_WALL_S (3600 unless set).
set -euo pipefail

# A final netlist must leave no compare point undecided and no cell dropped
final=""
if [ "${1:-}" = "--final" ]; then
    final=--final
    shift
fi
netlist=$1
name=$(basename "$netlist" .v)
wall=${EQUIV_WALL_S:-3600}

# eqcheck refuses paths through links and inputs in its own folder: work in the real folder,
# with the inputs one folder below.
mkdir -p "$BUILD/equiv_$name"
work=$(realpath "$BUILD/equiv_$name")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
libs=""
for lib in $SYNTH_LIBS $MACRO_LIBS; do
    libs="$libs --lib $lib"
done

# Write the reference from the RTL, without the scan outputs, which the layout will stitch
echo "equiv: reference from the RTL"
gatesyn ref --top "$DESIGN" $libs --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
    $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist with its scan outputs turned into plain wires
echo "equiv: netlist $netlist without scan outputs"
sed -e '/^module /,/);/s/\bscan_out, *//' -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
    "$netlist" > "$work/in/net.v"
cp -r "$SYNTH_DIR/stages" "$work/in/stages"

# Don't-care findings (x, undriven) let any value of the netlist pass
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
fi
lib_list=$(printf "'%s', " $SYNTH_LIBS $MACRO_LIBS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_reg']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
EOF

# Stop the run 5 minutes after its own budget, in case eqcheck does not end it
echo "equiv: eqcheck in $work, $wall s budget"
tools=$(realpath "$(dirname "$0")")
cd "$work"
status=0
timeout $((wall + 300)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
report=0
python3 "$tools/equiv_report.py" $final report.json || report=1
if [ $status -eq 124 ]; then
    echo "equiv: FAIL, eqcheck still ran $((wall + 300)) s after its start and was stopped"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "equiv: FAIL, eqcheck exit $status (1 not equivalent, 2 no answer, 3 to 5 refused or could not run)"
    exit 1
fi
if [ $report -ne 0 ]; then
    echo "equiv: FAIL, eqcheck exit 0, but its report does not show a full proof"
    exit 1
fi
echo "equiv: PASS, $netlist equals the RTL with scan_en at 0"
