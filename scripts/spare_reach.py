#!/usr/bin/env python3
"""Spare-cell reach of a final layout"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from def_reader import TURNED, Layout, Unparsed, read_lef

MEMBER = re.compile(r"spare_(\d+)_(\d+)_([a-z]+?)(\d*)$")
NOT_COUNTED = ("CORE SPACER", "CORE WELLTAP", "BLOCK")


def fail(reason):
    print(f"spare reach: FAIL, {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell and macro LEFs, for sizes and classes")
    parser.add_argument("--types", nargs="+", required=True, help="member types that every cluster must hold, such as inv tie")
    parser.add_argument("--max-um", type=float, required=True, help="largest distance from a placed cell to a cluster centre")
    arguments = parser.parse_args()

    # Read the kit and the layout
    print(f"spare reach: reading {arguments.def_file}")
    try:
        masters = read_lef(arguments.lef)
        layout = Layout(arguments.def_file)
    except Unparsed as error:
        fail(error)
    units = layout.units

    # Sort the components into cluster members, other spares and counted cells
    clusters = defaultdict(list)
    other_spares = []
    cells = []
    unplaced = []
    by_type = Counter()
    for name, component in layout.components.items():
        master = masters.get(component.master)
        if master is None:
            fail(f"no LEF gives master {component.master} of {name}")
        if component.status == "UNPLACED":
            unplaced.append(name)
            continue
        match = MEMBER.match(name)
        if match:
            column, row, kind, _ = match.groups()
            clusters[f"spare_{column}_{row}"].append((component, master, kind))
            by_type[kind] += 1
        elif name.startswith("spare_"):
            other_spares.append(name)
        elif master.kind not in NOT_COUNTED:
            cells.append((name, component))
    if unplaced:
        fail(f"{len(unplaced)} components are not placed, first {unplaced[0]}")
    if not clusters:
        fail(f"no spare cluster (spare_COLUMN_ROW_MEMBER) in {arguments.def_file}")
    if not cells:
        fail(f"no placed standard cell in {arguments.def_file}")
    members = sum(len(group) for group in clusters.values())
    print(f"spare reach: {len(clusters)} clusters of {members} cells, {len(other_spares)} other spare cells")
    for name in sorted(other_spares):
        component = layout.components[name]
        print(f"spare reach: {name} ({component.master}) at ({component.x / units:.3f}, {component.y / units:.3f})")
    print("spare reach: cells by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_type.items())))

    # Find the types that each cluster lacks
    problems = []
    lacking = 0
    for cluster in sorted(clusters, key=lambda key: [int(n) for n in key.split("_")[1:]]):
        kinds = {kind for _, _, kind in clusters[cluster]}
        missing = [kind for kind in arguments.types if kind not in kinds]
        if missing:
            lacking += 1
            print(f"spare reach: {cluster} lacks {' '.join(missing)}")
    if lacking:
        problems.append(f"{lacking} of {len(clusters)} clusters lack a type")
    else:
        print(f"spare reach: every cluster holds {' '.join(arguments.types)}")
    extra = sorted(set(by_type) - set(arguments.types))
    if extra:
        print(f"spare reach: types beyond the list: {' '.join(extra)}")

    # Centre each cluster on the box around its members, since detailed placement spreads them over rows
    centres = {}
    for cluster, group in clusters.items():
        boxes = []
        for component, master, _ in group:
            width, height = (master.height, master.width) if component.orient in TURNED else (master.width, master.height)
            x, y = component.x / units, component.y / units
            boxes.append((x, y, x + width, y + height))
        centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # Measure each cell origin to its nearest cluster centre
    worst = (-1.0, None, None)
    beyond = 0
    for name, component in cells:
        x, y = component.x / units, component.y / units
        distance, cluster = min((math.hypot(x - cx, y - cy), key) for key, (cx, cy) in centres.items())
        if distance > arguments.max_um:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, cluster)
    distance, name, cluster = worst
    component = layout.components[name]
    print(f"spare reach: {len(cells)} placed standard cells (fill, taps, macros and spares left out); largest distance "
          f"{distance:.2f} um, {name} at ({component.x / units:.3f}, {component.y / units:.3f}) to {cluster} "
          f"at ({centres[cluster][0]:.3f}, {centres[cluster][1]:.3f})")
    if beyond:
        problems.append(f"{beyond} cells farther than {arguments.max_um:g} um from a cluster, the farthest {distance:.2f} um")

    if problems:
        fail(" and ".join(problems))
    print(f"spare reach: PASS, {len(clusters)} clusters with every type, every cell within {distance:.2f} um "
          f"of at most {arguments.max_um:g} um")


if __name__ == "__main__":
    main()
