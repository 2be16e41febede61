#!/usr/bin/env python3
"""Hold buffers between scan chain neighbours, by clock tree position"""
import argparse
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

COLUMNS = ["flop", "master", "x_um", "y_um", "clock_early_ps", "clock_late_ps", "clock_path", "launch", "launch_pin", "buffers",
           "shared_buffers", "other_cells", "si_slack_ps", "si_arrival_ps", "launch_arrival_ps"]
CLASSES = ["same leaf", "same branch", "other branch"]


def fail(reason):
    print(f"hold chains: FAIL, {reason}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


parser = argparse.ArgumentParser()
parser.add_argument("--flops", required=True, help="table written by scripts/hold_chains.tcl")
parser.add_argument("--tree", required=True, help="early and late arrival of each clock net, from the same script")
parser.add_argument("--chains", required=True, help="folder of chain_N.txt, scan input to scan output")
parser.add_argument("--power", help="sign-off's power per instance (instances.tsv)")
parser.add_argument("--no-power", action="store_true", help="state that no power table exists")
parser.add_argument("--pairs", help="write every neighbour pair here")
parser.add_argument("--bin-ps", type=float, default=2.0, help="width of the deficit bins of the fit")
arguments = parser.parse_args()
if not arguments.power and not arguments.no_power:
    fail("give --power, or --no-power where sign-off wrote none")

# Read the flops
if not os.path.isfile(arguments.flops):
    fail(f"no file {arguments.flops}")
flops = {}
with open(arguments.flops) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != COLUMNS:
        fail(f"{arguments.flops}: unexpected header {header}")
    for line_number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        where = f"{arguments.flops}:{line_number}"
        if not line.endswith("\n"):
            fail(f"{where}: the last line is cut short")
        if len(fields) != len(COLUMNS):
            fail(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        for key in ("x_um", "y_um", "clock_early_ps", "clock_late_ps", "si_slack_ps", "si_arrival_ps"):
            row[key] = number(row[key], where)
        row["launch_arrival_ps"] = number(row["launch_arrival_ps"], where) if row["launch_arrival_ps"] else None
        row["shared_buffers"] = int(number(row["shared_buffers"], where))
        row["clock_path"] = row["clock_path"].split(",")
        row["buffers"] = row["buffers"].split(",") if row["buffers"] else []
        flops[row["flop"]] = row
if not flops:
    fail(f"{arguments.flops} lists no flop")
print(f"hold chains: {len(flops)} scan flops read from {arguments.flops}")

# Read the clock nets
if not os.path.isfile(arguments.tree):
    fail(f"no file {arguments.tree}")
tree = {}
with open(arguments.tree) as table:
    if table.readline().rstrip("\n").split("\t") != ["net", "driver", "early_ps", "late_ps"]:
        fail(f"{arguments.tree}: unexpected header")
    for line_number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        where = f"{arguments.tree}:{line_number}"
        if not line.endswith("\n"):
            fail(f"{where}: the last line is cut short")
        if len(fields) != 4:
            fail(f"{where}: {len(fields)} fields, not 4")
        tree[fields[0]] = (number(fields[2], where), number(fields[3], where))
missing = {net for row in flops.values() for net in row["clock_path"]} - set(tree)
if missing:
    fail(f"{arguments.tree} has no arrival for {sorted(missing)[0]}")
print(f"hold chains: {len(tree)} clock nets read from {arguments.tree}")

# Read the chains in shift order
if not os.path.isdir(arguments.chains):
    fail(f"no folder {arguments.chains}")
chain_files = sorted((name for name in os.listdir(arguments.chains) if re.fullmatch(r"chain_\d+\.txt", name)),
                     key=lambda name: int(re.findall(r"\d+", name)[0]))
if not chain_files:
    fail(f"no chain_N.txt in {arguments.chains}")
chains = []
for file_name in chain_files:
    path = os.path.join(arguments.chains, file_name)
    members = []
    clock = None
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            match = re.match(r"# chain \d+, clock (\w+),", line)
            if match:
                clock = match.group(1)
            if not line or line.startswith("#"):
                continue
            if line not in flops:
                fail(f"{path}: {line} is not a scan flop of the database")
            members.append(line)
    if clock is None or not members:
        fail(f"{path}: no clock line or no flops")
    chains.append((file_name, clock, members))
chained = sum(len(members) for _, _, members in chains)
if chained != len(flops):
    fail(f"the chains hold {chained} flops, the database {len(flops)}")
print(f"hold chains: {len(chains)} chains of {min(len(m) for _, _, m in chains)} to "
      f"{max(len(m) for _, _, m in chains)} flops")

# Read the power of each hold buffer
power = {}
if arguments.power:
    if not os.path.isfile(arguments.power):
        fail(f"no file {arguments.power}")
    with open(arguments.power) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{arguments.power}: unexpected header {header}")
        total_column = header.index("total_w")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{arguments.power}:{line_number}: {len(fields)} fields, not {len(header)}")
            power[fields[0]] = number(fields[total_column], f"{arguments.power}:{line_number}")
    print(f"hold chains: power of {len(power)} instances read from {arguments.power}")
else:
    print("hold chains: no power table given, so power is not reported")


def buffer_power(names):
    if not arguments.power:
        return 0.0
    missing = [name for name in names if name not in power]
    if missing:
        fail(f"{arguments.power} has no power for {missing[0]}")
    return sum(power[name] for name in names)


def clock_class(launch, capture):
    first, second = launch["clock_path"], capture["clock_path"]
    shared = 0
    while shared < min(len(first), len(second)) and first[shared] == second[shared]:
        shared += 1
    if first[-1] == second[-1]:
        return "same leaf", shared - 1
    if first[:-1] == second[:-1]:
        return "same branch", shared - 1
    return "other branch", shared - 1


def pair(launch_name, capture_name):
    launch, capture = flops[launch_name], flops[capture_name]
    kind, level = clock_class(launch, capture)
    common_early, common_late = tree[launch["clock_path"][level]]
    middle = (launch["clock_early_ps"] + launch["clock_late_ps"] - capture["clock_early_ps"]
              - capture["clock_late_ps"]) / 2
    # The hold check takes the early launch clock and the late capture clock, less the common path
    seen = launch["clock_early_ps"] - capture["clock_late_ps"] + (common_late - common_early)
    return {"launch": launch_name, "capture": capture_name, "class": kind, "level": level,
            "skew_ps": middle, "hold_skew_ps": seen,
            "distance_um": abs(launch["x_um"] - capture["x_um"]) + abs(launch["y_um"] - capture["y_um"])}


# Pair every flop with the neighbour that shifts into it
pairs = []
port_buffers = []
for file_name, clock, members in chains:
    first = flops[members[0]]
    if first["launch_pin"] != "port":
        fail(f"{file_name}: {members[0]} is fed from {first['launch']}, not from a scan input port")
    port_buffers += first["buffers"]
    for launch_name, capture_name in zip(members, members[1:]):
        capture = flops[capture_name]
        if capture["launch"] != launch_name or capture["launch_pin"] != "QN":
            fail(f"{file_name}: {capture_name} is fed from {capture['launch']}/{capture['launch_pin']}, "
                 f"not from {launch_name}/QN")
        if capture["launch_arrival_ps"] is None:
            fail(f"{capture_name}: no arrival at the QN of {launch_name}")
        entry = pair(launch_name, capture_name)
        entry["chain"] = file_name
        entry["buffers"] = len(capture["buffers"])
        entry["shared"] = capture["shared_buffers"]
        entry["power_w"] = buffer_power(capture["buffers"])
        # Bare slack: hold slack without the delay from QN to SI
        entry["bare_slack_ps"] = capture["si_slack_ps"] - (capture["si_arrival_ps"] - capture["launch_arrival_ps"])
        entry["need_ps"] = entry["hold_skew_ps"] - entry["bare_slack_ps"]
        pairs.append(entry)
if not pairs:
    fail("no neighbour pairs")
buffered = [entry for entry in pairs if entry["buffers"]]
print(f"hold chains: {len(pairs)} neighbour pairs, {len(buffered)} with hold buffers, "
      f"{sum(entry['buffers'] for entry in pairs)} hold buffers, {len(port_buffers)} more behind the scan input ports")
shared = sum(entry["shared"] for entry in pairs)
if shared:
    print(f"hold chains: {shared} of these buffers also drive other loads")

# Table by clock tree class
print("hold chains:")
print(f"hold chains: {'class':13s} {'pairs':>6s} {'buffered':>8s} {'buffers':>7s} {'power_uW':>8s} "
      f"{'skew_ps mean/min/max':>20s} {'hold_skew_ps mean/min':>21s} {'distance_um mean/max':>20s}")
for kind in CLASSES:
    group = [entry for entry in pairs if entry["class"] == kind]
    if not group:
        print(f"hold chains: {kind:13s} {0:6d}")
        continue
    skews = [entry["skew_ps"] for entry in group]
    seen = [entry["hold_skew_ps"] for entry in group]
    distances = [entry["distance_um"] for entry in group]
    print(f"hold chains: {kind:13s} {len(group):6d} {sum(1 for e in group if e['buffers']):8d} "
          f"{sum(e['buffers'] for e in group):7d} {sum(e['power_w'] for e in group) * 1e6:8.2f} "
          f"{statistics.mean(skews):6.1f} {min(skews):6.1f} {max(skews):6.1f} "
          f"{statistics.mean(seen):13.1f} {min(seen):7.1f} "
          f"{statistics.mean(distances):12.1f} {max(distances):7.1f}")
for kind in CLASSES:
    group = [entry for entry in buffered if entry["class"] == kind]
    if group:
        print(f"hold chains: buffered {kind}: skew {statistics.mean(e['skew_ps'] for e in group):.1f} ps mean, "
              f"hold check skew {statistics.mean(e['hold_skew_ps'] for e in group):.1f} ps mean, "
              f"{min(e['hold_skew_ps'] for e in group):.1f} lowest; distance "
              f"{statistics.mean(e['distance_um'] for e in group):.1f} um mean")
levels = Counter(entry["level"] for entry in pairs if entry["class"] == "other branch")
level_buffers = Counter()
for entry in pairs:
    if entry["class"] == "other branch":
        level_buffers[entry["level"]] += entry["buffers"]
print("hold chains: other branches by the level of the last shared net (0 is the clock port's): "
      + ", ".join(f"level {level} {levels[level]} pairs ({level_buffers[level]} buffers)" for level in sorted(levels)))

# Fit buffers against bare slack, none above a knee
need = statistics.median(entry["need_ps"] for entry in pairs)
spread = sorted(entry["need_ps"] for entry in pairs)
print(f"hold chains: hold need (hold check skew minus bare slack) {need:.1f} ps median, "
      f"{spread[len(spread) // 10]:.1f} to {spread[len(spread) * 9 // 10]:.1f} ps for 80 % of the pairs")


def model(bare_slack, knee, step):
    return max(0.0, (knee - bare_slack) / step)


best = None
for knee_tenths in range(-200, 401, 5):
    knee = knee_tenths / 10.0
    deficits = [max(0.0, knee - entry["bare_slack_ps"]) for entry in pairs]
    counts = [entry["buffers"] for entry in pairs]
    product = sum(d * c for d, c in zip(deficits, counts))
    squares = sum(d * d for d in deficits)
    if squares == 0 or product <= 0:
        continue
    rate = product / squares
    error = sum((rate * d - c) ** 2 for d, c in zip(deficits, counts))
    if best is None or error < best[0]:
        best = (error, knee, 1.0 / rate)
if best is None:
    fail("the buffers could not be fitted against the bare slack")
_, knee, step = best
fitted_now = sum(model(entry["bare_slack_ps"], knee, step) for entry in pairs)
print(f"hold chains: fit: no buffer above {knee:.1f} ps of bare slack, then one buffer per {step:.1f} ps below it; "
      f"it gives {fitted_now:.0f} buffers for the present order, against {sum(e['buffers'] for e in pairs)} placed")

# Binned relation
bins = defaultdict(list)
for entry in pairs:
    bins[math.floor(entry["bare_slack_ps"] / arguments.bin_ps)].append(entry["buffers"])
bin_means = {key: statistics.mean(values) for key, values in bins.items()}


def binned(bare_slack):
    key = math.floor(bare_slack / arguments.bin_ps)
    if key in bin_means:
        return bin_means[key]
    nearest = min(bin_means, key=lambda other: abs(other - key))
    return bin_means[nearest]


# Reorder each chain by branch, leaf and place
def reorder(members):
    position = {name: index for index, name in enumerate(members)}
    units = []
    seen = set()
    for name in members:
        if name in seen:
            continue
        # A synchronizer's first stage stays in front of its second
        unit = [name]
        match = re.match(r"^(.*)\.meta_q(\$.*)$", name)
        if match:
            second = f"{match.group(1)}.sync_q{match.group(2)}"
            if second in position:
                unit.append(second)
        elif re.search(r"\.sync_q\$", name):
            first = name.replace(".sync_q$", ".meta_q$", 1)
            if first in position:
                continue
        seen.update(unit)
        units.append(unit)
    leaves = defaultdict(list)
    for unit in units:
        leaves[flops[unit[0]]["clock_path"][-1]].append(unit)
    branches = defaultdict(list)
    for leaf, leaf_units in leaves.items():
        branches[tuple(flops[leaf_units[0][0]]["clock_path"][:-1])].append(leaf)

    def mean_position(names):
        return statistics.mean(position[name] for name in names)

    order = []
    branch_order = sorted(branches, key=lambda branch: mean_position(
        [unit[0] for leaf in branches[branch] for unit in leaves[leaf]]))
    for branch in branch_order:
        for leaf in sorted(branches[branch], key=lambda leaf: mean_position([unit[0] for unit in leaves[leaf]])):
            left = list(leaves[leaf])
            # Start from the unit nearest the previous flop, then take the nearest each time
            while left:
                if order:
                    last = flops[order[-1]]
                    chosen = min(left, key=lambda unit: abs(flops[unit[0]]["x_um"] - last["x_um"])
                                 + abs(flops[unit[0]]["y_um"] - last["y_um"]))
                else:
                    chosen = min(left, key=lambda unit: position[unit[0]])
                left.remove(chosen)
                order.extend(chosen)
    if sorted(order) != sorted(members):
        fail("the reordered chain does not hold the same flops")
    return order


need_of = {entry["capture"]: entry["need_ps"] for entry in pairs}
new_pairs = []
for file_name, clock, members in chains:
    order = reorder(members)
    for launch_name, capture_name in zip(order, order[1:]):
        entry = pair(launch_name, capture_name)
        entry["bare_slack_ps"] = entry["hold_skew_ps"] - need
        entry["own_bare_slack_ps"] = entry["hold_skew_ps"] - need_of.get(capture_name, need)
        new_pairs.append(entry)
if len(new_pairs) != len(pairs):
    fail(f"the new order has {len(new_pairs)} pairs, not {len(pairs)}")

# Compare the two orders
old_classes = Counter(entry["class"] for entry in pairs)
new_classes = Counter(entry["class"] for entry in new_pairs)
old_wire = sum(entry["distance_um"] for entry in pairs)
new_wire = sum(entry["distance_um"] for entry in new_pairs)
placed = sum(entry["buffers"] for entry in pairs)
estimates = {
    "fit, median need": (sum(model(e["hold_skew_ps"] - need, knee, step) for e in pairs),
                         sum(model(e["bare_slack_ps"], knee, step) for e in new_pairs)),
    "binned, median need": (sum(binned(e["hold_skew_ps"] - need) for e in pairs),
                            sum(binned(e["bare_slack_ps"]) for e in new_pairs)),
    "fit, capture's need": (fitted_now, sum(model(e["own_bare_slack_ps"], knee, step) for e in new_pairs)),
}
print("hold chains:")
print(f"hold chains: {'order':8s} {'same leaf':>9s} {'same branch':>11s} {'other branch':>12s} {'wire_um':>8s}")
print(f"hold chains: {'present':8s} {old_classes['same leaf']:9d} {old_classes['same branch']:11d} "
      f"{old_classes['other branch']:12d} {old_wire:8.0f}")
print(f"hold chains: {'by leaf':8s} {new_classes['same leaf']:9d} {new_classes['same branch']:11d} "
      f"{new_classes['other branch']:12d} {new_wire:8.0f}")
mean_power = (sum(entry["power_w"] for entry in pairs) / placed) if placed else 0.0
savings = []
for label, (present, by_leaf) in estimates.items():
    saved = max(0.0, present - by_leaf) * placed / present if present else 0.0
    savings.append(saved)
    text = f", {saved * mean_power * 1e6:.1f} uW" if arguments.power else ""
    print(f"hold chains: estimate ({label}): {present:.0f} buffers now, {by_leaf:.0f} by leaf, "
          f"so {saved:.0f} of the {placed} placed would go{text}")
if arguments.power:
    all_hold = [name for name in power if re.fullmatch(r"hold\d+", name)]
    total = sum(power.values())
    hold_total = sum(power[name] for name in all_hold)
    print(f"hold chains: power at the workload: {len(all_hold)} hold buffers {hold_total * 1e6:.2f} uW "
          f"({100 * hold_total / total:.2f} % of {total * 1e3:.2f} mW in the table), the {placed} on scan inputs "
          f"{placed * mean_power * 1e6:.2f} uW, {mean_power * 1e9:.1f} nW each")
saved_low, saved_high = min(savings), max(savings)

# Write the pairs
if arguments.pairs:
    with open(arguments.pairs, "w") as table:
        table.write("chain\tlaunch\tcapture\tclass\tlevel\tskew_ps\thold_skew_ps\tdistance_um\tbuffers\t"
                    "bare_slack_ps\tpower_w\n")
        for entry in pairs:
            table.write(f"{entry['chain']}\t{entry['launch']}\t{entry['capture']}\t{entry['class']}\t{entry['level']}\t"
                        f"{entry['skew_ps']:.2f}\t{entry['hold_skew_ps']:.2f}\t{entry['distance_um']:.2f}\t{entry['buffers']}\t"
                        f"{entry['bare_slack_ps']:.2f}\t{entry['power_w']:.4g}\n")
    print(f"hold chains: pairs written to {arguments.pairs}")

by_class = ", ".join(f"{kind} {old_classes[kind]} pairs with "
                     f"{sum(e['buffers'] for e in pairs if e['class'] == kind)} buffers" for kind in CLASSES)
print(f"hold chains: PASS, {placed} hold buffers on {len(buffered)} of {len(pairs)} scan neighbour pairs ({by_class}); "
      f"an order by leaf leaves {new_classes['same branch'] + new_classes['other branch']} pairs across leaves "
      f"against {old_classes['same branch'] + old_classes['other branch']}, {saved_low:.0f} to {saved_high:.0f} "
      f"buffers fewer")
