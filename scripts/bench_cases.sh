#!/bin/bash
# Extra bench cases on the RTL or a netlist
set -uo pipefail
[ $# -ge 1 ] || { echo "usage: BENCH_TOP=TOP DESIGN_FILE=JSON SIGNOFF_CONFIG=TOML scripts/bench_cases.sh rtl|NETLIST [WORK_DIR]"; exit 1; }
design=$1
bench_top=${BENCH_TOP:-}
label=$(echo "${bench_top%_tb}" | tr _ " ")
work=${2:-build/checks/${bench_top%_tb}_$(basename "$design" .v)}
design_file=${DESIGN_FILE:-}
config=${SIGNOFF_CONFIG:-}
case_timeout=${CASE_TIMEOUT:-600}
started=$EPOCHREALTIME

say() { echo "${label:-bench cases}: $*"; }
since() { awk -v from="$1" -v to="$EPOCHREALTIME" 'BEGIN { printf "%.1f", to - from }'; }
fail() {
    say "FAIL, $1"
    exit 1
}

# Check the inputs
for variable in BENCH_TOP DESIGN_FILE SIGNOFF_CONFIG PLATFORM_DIR SIM_GATES; do
    [ -n "${!variable:-}" ] || fail "$variable is not set"
done
[ -s "$design_file" ] || fail "no design file $design_file, make the sources first"
[ -s "$config" ] || fail "no sign-off configuration $config"
if [ "$design" != rtl ]; then
    [ -s "$design" ] || fail "no netlist $design"
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
say "design $design, bench $bench_top of $config"

# Write the cell models, which the netlist needs and the RTL takes its clock gates and ties from
python3 scripts/cell_models.py "$PLATFORM_DIR/verilog/stdcell" "$work/cells.v" > /dev/null || fail "no cell models"

# Write a monitor that prints the model's core cycle count at the end of a case, since not every
# bench prints one. It is bound into the bench, so the bench's own file stays as it is.
cat > "$work/end_count.sv" << COUNT || fail "cannot write the cycle monitor"
module bench_end_count;
  final \$display("end of case: %0d core cycles", $bench_top.model.cycle);
endmodule

bind $bench_top bench_end_count end_count ();
COUNT

# List the files and runs of the extra bench in the sign-off configuration. The RTL brings its own
# package, and a netlist takes it from the RTL's list, since the bench and the model import it.
# A case is named by its test, with its seed where it has one.
python3 - "$design" "$design_file" "$config" "$bench_top" "$work" "$label" << 'LIST' || fail "the file list could not be made"
import json, os, re, sys, tomllib
design, design_file, config, top, work, label = sys.argv[1:7]
sources = json.load(open(design_file))
benches = [bench for bench in tomllib.load(open(config, "rb")).get("extra_bench", []) if bench["top"] == top]
if len(benches) != 1:
    sys.exit(f"{label}: {config} has {len(benches)} extra benches of {top}")
bench = benches[0]
if not bench["plusargs"]:
    sys.exit(f"{label}: {config} lists no run of {top}")
if design == "rtl":
    design_files = sources["files"]
else:
    packages = [path for path in sources["files"] if re.search(r"^\s*package\s", open(path).read(), re.M)]
    design_files = packages + [design]
files = [os.path.join(work, "cells.v")] + design_files + bench["files"] + [os.path.join(work, "end_count.sv")]
missing = [path for path in files if not os.path.isfile(path)]
if missing:
    sys.exit(f"{label}: missing " + " ".join(missing))
period = sources["clocks"][0]["period_ns"]
runs = []
for number, plusargs in enumerate(bench["plusargs"], 1):
    test = re.search(r"\+test=(\S+)", plusargs)
    seed = re.search(r"\+seed=(\S+)", plusargs)
    name = (test.group(1) if test else f"case_{number}") + (f"_seed{seed.group(1)}" if seed else "")
    runs.append((name, plusargs))
names = [name for name, _ in runs]
if len(set(names)) != len(names):
    sys.exit(f"{label}: two runs of {top} share a name in " + " ".join(names))
open(os.path.join(work, "files.f"), "w").write("\n".join(files) + "\n")
open(os.path.join(work, "runs.txt"), "w").write("".join(f"{name} {plusargs} +period_ns={period}\n" for name, plusargs in runs))
LIST
say "$(wc -l < "$work/runs.txt") cases, files in $work/files.f"

# Run every case from unknown registers and memories, and judge each by its exit, its verdict and
# its closing count. A bench that prints its own count of checked words gives both figures, and any
# other bench gives the monitor's cycle count.
total=0
failed=()
words_total=0
words_cases=0
cycles_total=0
while read -r name plusargs; do
    log=$work/$name.log
    case_started=$EPOCHREALTIME
    timeout "$case_timeout" $SIM_GATES "$bench_top" "$work/files.f" $plusargs < /dev/null > "$log" 2>&1
    status=$?
    seconds=$(since "$case_started")
    total=$((total + 1))
    counts=$(grep -o -E "^[0-9]+ words checked against the samples in [0-9]+ core cycles" "$log" | tail -1)
    words=$(echo "$counts" | awk '{print $1}')
    cycles=$(echo "$counts" | awk '{print $8}')
    if [ -z "$counts" ]; then
        cycles=$(grep -o -E "^end of case: [0-9]+ core cycles" "$log" | tail -1 | awk '{print $4}')
    fi
    verdict=$(grep -o -E "^BENCH (PASS|FAIL).*" "$log" | tail -1)
    if [ $status -eq 124 ]; then
        result="FAIL, timed out after $case_timeout s"
    elif [ $status -ne 0 ]; then
        result="FAIL, simulator exit $status, ${verdict:-no verdict}"
    elif grep -q -E "^BENCH FAIL|^ERROR" "$log"; then
        result="FAIL, ${verdict:-an error without a verdict}"
    elif [ "$verdict" != "BENCH PASS" ]; then
        result="FAIL, no BENCH PASS"
    elif [ -z "$cycles" ]; then
        result="FAIL, the case reported no end count"
    else
        result=PASS
    fi
    if [ "$result" = PASS ] && [ -n "$words" ]; then
        say "$name PASS, $words words checked in $cycles core cycles ($seconds s)"
        words_total=$((words_total + words))
        words_cases=$((words_cases + 1))
        cycles_total=$((cycles_total + cycles))
    elif [ "$result" = PASS ]; then
        say "$name PASS, $cycles core cycles ($seconds s)"
        cycles_total=$((cycles_total + cycles))
    else
        say "$name $result ($seconds s)"
        grep -E "^MISMATCH|^ERROR|^STIMULUS|^BENCH FAIL" "$log" | awk '!seen[$0]++' | head -4 | sed 's/^/    /'
        failed+=("$name")
    fi
done < "$work/runs.txt"

seconds=$(since "$started")
[ $total -gt 0 ] || fail "no case ran ($seconds s)"
[ ${#failed[@]} -eq 0 ] || fail "${#failed[@]} of $total cases on $design: ${failed[*]} ($seconds s)"
if [ $words_cases -eq $total ]; then
    say "PASS, $total cases on $design, $words_total words checked in $cycles_total core cycles ($seconds s)"
else
    say "PASS, $total cases on $design, $cycles_total core cycles ($seconds s)"
fi
