#!/usr/bin/env python3
"""Workload power by group of cells, with the activity behind it"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from hold_buffers import chain_ends, is_hold_buffer, read_netlist

UNITS = ["u_sample_input", "u_trigger_fir", "u_tap_store", "u_edge_detector", "u_delay_line", "u_bank_crossbar",
         "u_lane_rotator", "u_delay_tracker", "u_register_port"]
CLOCKS = ["clk_core", "clk_reg"]
MEMORIES = {"fakeregfile_128x64": "bank memories", "fakeram_256x64": "bank memories", "fakeram7_64x256": "tap memories"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
OUTPUT_PINS = {"Y", "CON", "SN", "H", "L", "Q", "QN", "GCLK"}
REGISTER_PREFIXES = ("SDF", "DFF", "ASYNC")
TOP_LEVEL_KINDS = [
    (re.compile(r"rebuffer\d+$"), "rebuffers"),
    (re.compile(r"split\d+$"), "splits"),
    (re.compile(r"(input|output)\d+$"), "port buffers"),
    (re.compile(r"load_slew\d+$"), "slew buffers"),
    (re.compile(r"wire\d+$"), "wire buffers"),
    (re.compile(r"remap\d+$"), "remapped logic"),
    (re.compile(r"eco_\w+$"), "ECO cells"),
    (re.compile(r"_\d+_$"), "synthesized glue"),
]
COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = (["clock tree buffers", "clock gates", "registers, free-running clock", "registers, behind clock gates"]
          + [f"logic, {unit}" for unit in UNITS]
          + ["logic, top level", "hold buffers, functional", "hold buffers, shift", "spare cells and ties",
             "bank memories", "tap memories", "fill and tap cells"])

# A register counts as quiet when its output toggles on fewer than one in this many clock edges.
QUIET_EDGES = 1000
# Largest difference between the groups' sum and the table's total
TOLERANCE_W = 0.1e-6
# Supply of the kit's typical libraries, at which sign-off's power runs. The switching power of a
# net is C V^2 f / 2, so a clock net's load follows from its driver's switching power.
SUPPLY_V = 0.7

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(reason):
    print(f"power groups: FAIL, {reason}")
    sys.exit(1)


def say(text):
    print(f"power groups: {text}", flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_lines(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not text:
        fail(f"{path} is empty")
    if not text.endswith("\n"):
        fail(f"{path}:{text.count(chr(10)) + 1}: the last line is cut short")
    return text.splitlines()


def read_table(path):
    lines = read_lines(path)
    reader = csv.reader(lines, delimiter="\t")
    header = next(reader)
    missing = [column for column in ["instance", "cell", *COLUMNS] if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    rows = {}
    for number, fields in enumerate(reader, start=2):
        if len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line, {len(fields)} fields of {len(header)}")
        row = dict(zip(header, fields))
        try:
            values = [float(row[column]) for column in COLUMNS]
        except ValueError:
            fail(f"{path}:{number}: unparsed power in '{lines[number - 1][:100]}'")
        if row["instance"] in rows:
            fail(f"{path}:{number}: {row['instance']} is listed twice")
        rows[row["instance"]] = (row["cell"], values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(path):
    """Toggles a second and duty of every port and pin, by instance"""
    lines = read_lines(path)
    ports = {}
    pins = defaultdict(dict)
    closing = None
    for number, line in enumerate(lines, start=1):
        if line.startswith("foreach "):
            closing = number
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line '{line[:100]}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: unparsed activity '{line[:100]}'")
        instance, dot, pin = name.rpartition(".")
        if dot:
            pins[instance][pin] = (rate, duty)
        else:
            ports[name] = (rate, duty)
    # The file ends with the block that applies its figures, so a file without it was cut.
    if closing is None or not any("::so::activity(" in line for line in lines[closing - 1:]):
        fail(f"{path} ends before the block that applies the activity")
    return ports, pins


def trace_clocks(masters, outputs, loads):
    """Clock tree cells, clock gates and sinks reached from each clock port"""
    tree = {}
    gates = {}
    sinks = {}
    leaves = defaultdict(list)
    stray = []
    for clock in CLOCKS:
        if clock not in loads:
            fail(f"the netlist has no load on clock port {clock}")
        stack = [(clock, None, False)]
        while stack:
            net, driver, gated = stack.pop()
            for load, pin in loads.get(net, []):
                master = masters[load]
                name = plain(load)
                if master.startswith("ICG") and pin == "CLK":
                    gates[name] = (clock, gated)
                    leaves[driver].append(name)
                    stack.append((outputs.get(load, ""), name, True))
                elif pin in CLOCK_PINS:
                    sinks[(name, pin)] = (clock, gated, driver)
                    leaves[driver].append(name)
                elif master.startswith(("BUF", "INV")) and not is_hold_buffer(load):
                    tree[name] = (clock, gated)
                    stack.append((outputs.get(load, ""), name, gated))
                elif pin not in ("SE", "ENA"):
                    stray.append((name, pin))
    return tree, gates, sinks, leaves, stray


def register_group(name):
    """Register name without its bit index and the synthesis suffix, with array indices as [*]"""
    base = name.split("$", 1)[0]
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def power_row(label, count, values, width=34):
    return (f"{label:{width}} {count:7d} " + " ".join(f"{1e3 * value:9.4f}" for value in values))


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def main():
    parser = argparse.ArgumentParser(description="Workload power by group of cells")
    parser.add_argument("signoff_dir", help="sign-off run folder with power/ and activity/")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--quiet-list", type=int, default=0,
                        help="print only this many quiet register groups (0 prints all)")
    arguments = parser.parse_args()
    run = Path(arguments.signoff_dir)

    # Read the power table, the activity and the netlist
    table_path = run / "power" / "instances.tsv"
    rows = read_table(table_path)
    say(f"{len(rows)} instances in {table_path}")
    activity_path = run / "activity" / "activity.tcl"
    ports, pins = read_activity(activity_path)
    say(f"activity of {len(ports)} ports and {sum(len(p) for p in pins.values())} pins in {activity_path}")
    if not Path(arguments.netlist).is_file():
        fail(f"no netlist {arguments.netlist}")
    masters, outputs, loads = read_netlist(arguments.netlist)
    if not masters:
        fail(f"no cell instance in {arguments.netlist}")
    say(f"{len(masters)} instances in {arguments.netlist}")

    # Hold the netlist to the table
    netlist_cells = {plain(name): master for name, master in masters.items()}
    for name, master in netlist_cells.items():
        if name not in rows:
            fail(f"{name} of the netlist is not in the power table")
        if rows[name][0] != master:
            fail(f"{name} is a {master} in the netlist and a {rows[name][0]} in the power table")
    for name, (cell, _) in rows.items():
        if name not in netlist_cells and not cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            fail(f"{name} of the power table is not in the netlist")

    # Trace both clocks from their ports
    tree, gates, sinks, leaves, stray = trace_clocks(masters, outputs, loads)
    register_clocks = {name: value for (name, pin), value in sinks.items() if pin == "CLK"}
    say(f"clock trace: {len(tree)} tree cells, {len(gates)} clock gates, {len(sinks)} sinks"
        + (f", {len(stray)} other loads on clock nets: {', '.join(f'{n}/{p}' for n, p in stray[:5])}" if stray else ""))
    for clock in CLOCKS:
        if clock not in ports or ports[clock][0] <= 0.0:
            fail(f"no activity for clock port {clock}")

    # Sort hold buffers by the end of their chain
    shift_buffers = set()
    endless = 0
    for name in masters:
        if is_hold_buffer(name):
            ends = chain_ends(name, masters, outputs, loads)
            if ends["scan input (SI)"]:
                shift_buffers.add(plain(name))
            if not ends:
                endless += 1

    # Put every instance into its group
    groups = {group: [] for group in GROUPS}
    top_level_kinds = defaultdict(list)
    for name, (cell, values) in rows.items():
        if cell in MEMORIES:
            group = MEMORIES[cell]
        elif cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            group = "fill and tap cells"
        elif name.startswith("spare_") or cell.startswith(("TIEHI", "TIELO")):
            group = "spare cells and ties"
        elif name in tree:
            group = "clock tree buffers"
        elif cell.startswith("ICG"):
            if name not in gates:
                fail(f"clock gate {name} is not reached from a clock port")
            group = "clock gates"
        elif is_hold_buffer(name):
            group = "hold buffers, shift" if name in shift_buffers else "hold buffers, functional"
        elif cell.startswith(REGISTER_PREFIXES):
            if name not in register_clocks:
                fail(f"register {name} is not reached from a clock port")
            gated = register_clocks[name][1]
            group = "registers, behind clock gates" if gated else "registers, free-running clock"
        else:
            unit = name.split(".", 1)[0]
            kind = next((label for pattern, label in TOP_LEVEL_KINDS if pattern.match(name)), None)
            if unit in UNITS and "." in name:
                group = f"logic, {unit}"
            elif kind:
                group = "logic, top level"
                top_level_kinds[kind].append(name)
            else:
                fail(f"no group takes {name} ({cell})")
        groups[group].append(name)

    # Sum each group and hold the sum to the table's total
    sums = {}
    total = [0.0] * 4
    for group, names in groups.items():
        sums[group] = [0.0] * 4
        for name in names:
            add(sums[group], rows[name][1])
    for values in (rows[name][1] for name in rows):
        add(total, values)
    grouped = [sum(sums[group][index] for group in GROUPS) for index in range(4)]
    print()
    say(f"{'group':34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}")
    for group in GROUPS:
        share = 100 * sums[group][3] / total[3]
        say(power_row(group, len(groups[group]), sums[group]) + f" {share:5.1f}%")
    say(power_row("sum of the groups", sum(len(names) for names in groups.values()), grouped))
    say(power_row("power table", len(rows), total))
    difference_w = abs(grouped[3] - total[3])
    say(f"difference between the groups and the table: {1e6 * difference_w:.6f} uW")
    if sum(len(names) for names in groups.values()) != len(rows):
        fail(f"the groups hold {sum(len(names) for names in groups.values())} instances, not the table's {len(rows)}")
    if difference_w > TOLERANCE_W:
        fail(f"the groups sum to {1e3 * grouped[3]:.4f} mW, not the table's {1e3 * total[3]:.4f} mW")

    # Rank the kinds of group
    families = defaultdict(float)
    for group in GROUPS:
        families[group.split(",")[0]] += sums[group][3]
    ranked = sorted(families.items(), key=lambda item: -item[1])
    say("largest: " + ", ".join(f"{family} {1e3 * power:.2f} mW" for family, power in ranked[:5]))

    # Break down the top level and the spare cells
    print()
    for kind, names in sorted(top_level_kinds.items()):
        values = [0.0] * 4
        for name in names:
            add(values, rows[name][1])
        say(power_row(f"top level, {kind}", len(names), values))

        # Name the unit that most of each cell's loads belong to
        by_unit = defaultdict(lambda: [0, 0.0])
        for name in names:
            units = Counter(plain(load).split(".", 1)[0] for load, _ in loads.get(outputs.get(name, ""), []))
            unit = units.most_common(1)[0][0] if units else "a port"
            unit = unit if unit in UNITS or unit == "a port" else "top level"
            by_unit[unit][0] += 1
            by_unit[unit][1] += rows[name][1][3]
        say(f"top level, {kind}, by the unit of their loads: "
            + ", ".join(f"{unit} {1e3 * power:.3f} mW ({count})"
                        for unit, (count, power) in sorted(by_unit.items(), key=lambda item: -item[1][1])))
    spare_parts = defaultdict(list)
    for name in groups["spare cells and ties"]:
        cell = rows[name][0]
        used = name.startswith("spare_") and any(load for load in loads.get(outputs.get(name, ""), []))
        if cell.startswith(("TIEHI", "TIELO")):
            part = "ties"
        elif cell.startswith(REGISTER_PREFIXES):
            part = "spare flops, in use" if used else "spare flops, unused"
        else:
            part = "spare logic, in use" if used else "spare logic, unused"
        spare_parts[part].append(name)
    for part, names in sorted(spare_parts.items()):
        values = [0.0] * 4
        for name in names:
            add(values, rows[name][1])
        say(power_row(part, len(names), values))
    if endless:
        say(f"{endless} hold buffers reach no load in the netlist and count as functional")

    # Registers: clock rate and quiet flops
    print()
    edges = {clock: ports[clock][0] / 2 for clock in CLOCKS}
    core_cycles = edges["clk_core"]
    for clock in CLOCKS:
        say(f"registers: {clock} toggles {ports[clock][0]:.4g} times a second, {edges[clock] / 1e6:.1f} MHz")
    quiet = defaultdict(lambda: [0, [0.0] * 4])
    groups_quiet = defaultdict(lambda: {"flops": 0, "quiet": 0, "quiet_w": 0.0, "all_w": 0.0})
    unread = []
    register_units = defaultdict(lambda: [0, [0.0] * 4])
    for group in ("registers, free-running clock", "registers, behind clock gates"):
        for name in groups[group]:
            clock = register_clocks[name][0]
            values = rows[name][1]
            unit = name.split(".", 1)[0]
            label = (unit if unit in UNITS else "other") + (", gated" if group.endswith("gates") else "")
            register_units[label][0] += 1
            add(register_units[label][1], values)
            output = [pins[name][pin][0] for pin in ("Q", "QN") if pin in pins.get(name, {})]
            if not output:
                unread.append(name)
                continue
            is_quiet = max(output) * QUIET_EDGES < edges[clock]
            key = (group, clock, is_quiet)
            quiet[key][0] += 1
            add(quiet[key][1], values)
            if group == "registers, free-running clock":
                entry = groups_quiet[register_group(name)]
                entry["flops"] += 1
                entry["all_w"] += values[3]
                if is_quiet:
                    entry["quiet"] += 1
                    entry["quiet_w"] += values[3]
    if unread:
        fail(f"{len(unread)} registers have no output activity, such as {unread[0]}")
    for group in ("registers, free-running clock", "registers, behind clock gates"):
        for clock in CLOCKS:
            count_all = quiet[(group, clock, True)][0] + quiet[(group, clock, False)][0]
            if not count_all:
                continue
            count, values = quiet[(group, clock, True)]
            power_all = quiet[(group, clock, True)][1][3] + quiet[(group, clock, False)][1][3]
            say(f"registers: {group[11:]}, {clock}: {count_all} flops, {1e3 * power_all:.4f} mW; "
                f"{count} ({100 * count / count_all:.1f} %) toggle on fewer than 1 in {QUIET_EDGES} edges, "
                f"{1e3 * values[3]:.4f} mW ({100 * values[3] / max(power_all, 1e-30):.1f} %)")
    for label, (count, values) in sorted(register_units.items(), key=lambda item: -item[1][1][3]):
        say(power_row(f"registers of {label}", count, values))

    # Clock tree: rate, sinks and leaf load
    print()
    for clock in CLOCKS:
        cells = [name for name, (root, _) in tree.items() if root == clock]
        for gated in (False, True):
            part = [name for name in cells if tree[name][1] == gated]
            if not part:
                continue
            values = [0.0] * 4
            for name in part:
                add(values, rows[name][1])
            where = "behind clock gates" if gated else "from the port"
            say(power_row(f"clock tree {clock}, {where}", len(part), values, 44))
            sizes = Counter(rows[name][0].split("_")[0] for name in part)
            say(f"clock tree {clock}, {where}: " + ", ".join(f"{count} {cell}" for cell, count in sizes.most_common()))
        kinds = Counter()
        for (name, pin), (root, gated, _) in sinks.items():
            if root != clock:
                continue
            if pin == "CLK":
                kinds["flops behind gates" if gated else "flops"] += 1
            else:
                kinds["memory pins behind gates" if gated else "memory pins"] += 1
        kinds["clock gates"] = sum(1 for root, _ in gates.values() if root == clock)
        rate = ports[clock][0]
        say(f"clock tree {clock}: {rate:.4g} toggles a second, sinks: "
            + ", ".join(f"{count} {kind}" for kind, count in kinds.items() if count))
        for gated in (False, True):
            loads_f = []
            fanouts = []
            for driver, names in leaves.items():
                if driver is None or driver not in tree or tree[driver] != (clock, gated):
                    continue
                toggles = pins.get(driver, {}).get("Y", (0.0, 0.0))[0]
                switching = rows[driver][1][1]
                fanouts.append(len(names))
                if toggles > 0.0:
                    loads_f.append(2e15 * switching / (SUPPLY_V ** 2 * toggles))
            if not fanouts:
                continue
            where = "behind clock gates" if gated else "from the port"
            load_text = (f", load {sum(loads_f) / len(loads_f):.1f} fF mean, {max(loads_f):.1f} fF max "
                         f"(from switching power at {SUPPLY_V} V)" if loads_f else ", no toggles")
            say(f"clock tree {clock}, {where}: {len(fanouts)} leaf buffers, {sum(fanouts) / len(fanouts):.1f} sinks "
                f"each (at most {max(fanouts)}){load_text}")

    # Logic: output toggles per core cycle, by unit
    print()
    say(f"logic: mean output toggles per core cycle ({core_cycles / 1e6:.1f} MHz), by unit")
    for group in GROUPS:
        if not group.startswith("logic, "):
            continue
        toggles = []
        silent = 0
        for name in groups[group]:
            rates = [rate for pin, (rate, _) in pins.get(name, {}).items() if pin in OUTPUT_PINS]
            if not rates:
                silent += 1
            toggles.extend(rate / core_cycles for rate in rates)
        mean = sum(toggles) / len(toggles) if toggles else 0.0
        power = sums[group][3]
        say(f"{group[7:]:22} {len(groups[group]):6d} cells {len(toggles):6d} outputs {mean:7.4f} toggles a cycle, "
            f"{1e6 * power / max(len(groups[group]), 1):7.3f} uW a cell"
            + (f", {silent} cells with no output activity" if silent else ""))

    # Memories: clock pins and enables
    print()
    for cell, group in MEMORIES.items():
        names = [name for name in groups[group] if rows[name][0] == cell]
        if not names:
            continue
        clock_rates = Counter()
        for name in names:
            for pin, (rate, duty) in pins.get(name, {}).items():
                if pin in CLOCK_PINS:
                    clock_rates[pin] += rate / 2 / core_cycles / len(names)
        enables = Counter()
        for name in names:
            for pin, (rate, duty) in pins.get(name, {}).items():
                if pin in ("ren_in", "wen_in", "ce_in", "we_in"):
                    enables[pin] += duty / len(names)
        say(f"{group}: {len(names)} of {cell}, {1e3 * sums[group][3] / max(len(names), 1):.4f} mW each; "
            "clock edges per core cycle " + ", ".join(f"{pin} {value:.3f}" for pin, value in sorted(clock_rates.items()))
            + "; enable duty " + ", ".join(f"{pin} {value:.3f}" for pin, value in sorted(enables.items())))

    # Quiet registers on the free-running clock, by register group
    print()
    listed = sorted(((name, entry) for name, entry in groups_quiet.items() if entry["quiet"]),
                    key=lambda item: -item[1]["quiet_w"])
    quiet_flops = sum(entry["quiet"] for _, entry in listed)
    quiet_w = sum(entry["quiet_w"] for _, entry in listed)
    say(f"quiet registers on a free-running clock: {len(listed)} groups, {quiet_flops} flops, {1e3 * quiet_w:.4f} mW")
    say(f"{'register group':52} {'flops':>6} {'quiet':>6} {'quiet mW':>9} {'group mW':>9}")
    shown = listed[:arguments.quiet_list] if arguments.quiet_list else listed
    for name, entry in shown:
        say(f"{name:52} {entry['flops']:6d} {entry['quiet']:6d} {1e3 * entry['quiet_w']:9.4f} {1e3 * entry['all_w']:9.4f}")
    if len(shown) < len(listed):
        rest = listed[len(shown):]
        say(f"{len(rest)} more groups: {sum(e['quiet'] for _, e in rest)} quiet flops, "
            f"{1e3 * sum(e['quiet_w'] for _, e in rest):.4f} mW")

    print()
    say(f"PASS, {len(rows)} instances in {len(GROUPS)} groups, {1e3 * total[3]:.4f} mW, "
        f"difference {1e6 * difference_w:.6f} uW")


if __name__ == "__main__":
    main()
