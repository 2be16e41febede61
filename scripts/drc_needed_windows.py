#!/usr/bin/env python3
"""DRC windows that a new layout's draws must judge"""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402
from def_reader import TURNED, Layout, Unparsed, read_lef  # noqa: E402

BANK_MASTER = "fakeram_256x64"
SPARE_MEMBER = re.compile(r"spare_(\d+)_(\d+)_[a-z]+\d*$")
SCREEN_LINE = re.compile(r"seed (\S+): (\d+) (\d+) (.*)$")
CONGESTION_ENTRY = re.compile(r"violation type: (\w+) congestion\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                              r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+")


def say(text):
    print(f"drc needed windows: {text}", flush=True)


def fail(reason):
    say(f"FAIL, {reason}")
    sys.exit(1)


def overlapped(grid, box):
    """Windows whose area a box (x0, y0, x1, y1 in um) overlaps by more than an edge."""
    columns = [c for c in range(grid.columns) if box[0] < grid.xs[c + 1] and box[2] > grid.xs[c]]
    lines = [l for l in range(grid.lines) if box[1] < grid.ys[l + 1] and box[3] > grid.ys[l]]
    return [(c, l) for c in columns for l in lines]


def outline(component, masters, units):
    master = masters.get(component.master)
    if master is None:
        fail(f"no LEF gives master {component.master}")
    width, height = master.width, master.height
    if component.orient in TURNED:
        width, height = height, width
    x, y = component.x / units, component.y / units
    return (x, y, x + width, y + height)


def group_name(windows):
    return "/".join(drc_windows.name(*window) for window in windows)


def congested(paths, grid):
    """Windows that hold a gcell that the router's congestion reports give as over capacity."""
    found = defaultdict(list)
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no congestion report {path}")
        text = open(path).read()
        entries = CONGESTION_ENTRY.findall(text)
        if len(entries) != text.count("violation type:"):
            fail(f"{path}: {len(entries)} of {text.count('violation type:')} entries read")
        if not entries:
            fail(f"{path} holds no congested gcell")
        below = 0
        for direction, capacity, usage, _, *box in entries:
            box = [float(value) for value in box]
            below += int(usage) < int(capacity)
            for window in overlapped(grid, box):
                found[window].append((direction, int(capacity), int(usage), tuple(box)))
        say(f"congestion: {len(entries)} gcells in {path}, {below} of them with usage below capacity but an overflow")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's final DEF")
    parser.add_argument("--gds", help="the layout's GDS, whose outline must be the DEF's die")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell and macro LEFs")
    parser.add_argument("--congestion", nargs="+", required=True, help="the router's congestion reports of global routing")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_reg"], help="clock ports whose root buffers are needed")
    parser.add_argument("--spare-cells", type=int, default=7, help="cells of a spare cluster that a window must hold to count")
    parser.add_argument("--channel-windows", type=int, help="take only this many of each channel's windows, those with the most wire")
    parser.add_argument("--screen", nargs="+", default=[], help="screen logs of drc_screen.sh to choose seeds from")
    parser.add_argument("--first", nargs="+", default=[], help="seeds of the screen logs taken before any choice")
    parser.add_argument("--least", type=int, help="windows that the chosen seeds must reach together")
    arguments = parser.parse_args()

    # Read the layout
    say(f"reading {arguments.def_file}")
    try:
        masters = read_lef(arguments.lef)
        layout = Layout(arguments.def_file, nets=True)
    except Unparsed as error:
        fail(error)
    units = layout.units
    die = [value / units for value in layout.die]
    grid = drc_windows.Grid(db.DBox(*die))
    say(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {grid.columns} columns x {grid.lines} lines "
        f"of {grid.xs[1] - grid.xs[0]:.3f} x {grid.ys[1] - grid.ys[0]:.3f} um, {grid.count} windows")
    if arguments.gds:
        gds = db.Layout()
        gds.read(arguments.gds)
        box = gds.top_cell().dbbox()
        if not np.allclose([box.left, box.bottom, box.right, box.top], die):
            fail(f"the GDS outline {box} is not the DEF's die {die}")
        say(f"the outline of {arguments.gds} is the DEF's die")

    # Count the signal wire segments in each window, which the draw favours
    _, _, routing, _, _ = drc_windows.read_def(arguments.def_file)
    columns, lines = grid.locate(routing["NETS"][0])
    wire = np.zeros((grid.columns, grid.lines), dtype=int)
    np.add.at(wire, (columns, lines), 1)
    groups = {}

    # Congestion at global route
    hot = congested(arguments.congestion, grid)
    groups["congestion"] = [[window] for window in sorted(hot)]
    for window in sorted(hot):
        entries = hot[window]
        gcells = len({box for *_, box in entries})
        worst = max(u / max(c, 1) for _, c, u, _ in entries)
        say(f"  congestion {drc_windows.name(*window):7} {gcells:3} gcells, highest usage {100 * worst:.0f} % of capacity, "
            f"{wire[window]} wire segments")

    # Bank pin channels between the mirrored banks of each row
    banks = [outline(c, masters, units) for c in layout.components.values() if c.master == BANK_MASTER]
    if len(banks) < 4:
        fail(f"{len(banks)} {BANK_MASTER} banks in the DEF")
    middle = (die[1] + die[3]) / 2
    channels = []
    for row in ([b for b in banks if b[1] < middle], [b for b in banks if b[1] >= middle]):
        row.sort()
        for left, right in zip(row, row[1:]):
            if right[0] > left[2] + 1e-6:
                channels.append((left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
    if not channels:
        fail("no pin channel between the banks")
    groups["channels"] = []
    for box in channels:
        windows = sorted(overlapped(grid, box), key=lambda w: -wire[w])
        kept = windows[:arguments.channel_windows] if arguments.channel_windows else windows
        groups["channels"].extend([window] for window in kept if [window] not in groups["channels"])
        say(f"  channel {box[0]:.3f} {box[1]:.3f} to {box[2]:.3f} {box[3]:.3f} um ({box[2] - box[0]:.3f} um wide): "
            + ", ".join(f"{drc_windows.name(*w)} {wire[w]}" + ("" if w in kept else " (left out)") for w in windows))

    # Clock tree root buffers, the one cell that each clock port drives
    groups["clock roots"] = []
    for port in arguments.clocks:
        nets = [net for net, pins in layout.pins.items() if ("PIN", port) in pins]
        if len(nets) != 1:
            fail(f"{len(nets)} nets connect the port {port}")
        cells = [cell for cell, _ in layout.pins[nets[0]] if cell != "PIN"]
        if len(cells) != 1:
            fail(f"the net {nets[0]} of {port} drives {len(cells)} cells, not one root buffer")
        component = layout.components[cells[0]]
        box = outline(component, masters, units)
        windows = overlapped(grid, box)
        groups["clock roots"].append(windows)
        say(f"  clock root {cells[0]} ({component.master}) at {box[0]:.3f} {box[1]:.3f} um in {group_name(windows)}")

    # Spare clusters. A window stands for a cluster only when it holds at least --spare-cells of its
    # cells (or the most that any window holds), so that a window that a few cells graze is not enough.
    clusters = defaultdict(Counter)
    for name, component in layout.components.items():
        found = SPARE_MEMBER.match(name)
        if found:
            for window in overlapped(grid, outline(component, masters, units)):
                clusters[f"spare_{found.group(1)}_{found.group(2)}"][window] += 1
    if not clusters:
        fail("no spare cluster (spare_COLUMN_ROW_MEMBER) in the DEF")
    groups["spare clusters"] = []
    for cluster in sorted(clusters, key=lambda key: [int(n) for n in key.split("_")[1:]]):
        cells = clusters[cluster]
        least = min(arguments.spare_cells, max(cells.values()))
        windows = sorted(window for window, count in cells.items() if count >= least)
        groups["spare clusters"].append(windows)
        say(f"  {cluster:11} " + ", ".join(f"{count} in {drc_windows.name(*w)}" for w, count in sorted(cells.items()))
            + f": needs {group_name(windows)}")

    # Merge the groups, dropping any group that another one's windows always meet
    needed = []
    for kind, entries in groups.items():
        for windows in entries:
            if windows not in needed:
                needed.append(windows)
    needed = [g for g in needed if not any(set(other) < set(g) for other in needed)]
    single = {w[0] for w in needed if len(w) == 1}
    for kind, entries in groups.items():
        say(f"{kind}: {len(entries)} groups, {len({w for g in entries for w in g})} windows")
    say(f"needed: {len(needed)} groups, {len({w for g in needed for w in g})} windows ({len(single)} needed alone)")
    say("need: " + " ".join(group_name(g) for g in needed))
    if not arguments.screen:
        return

    # Read the screened seeds
    seeds = {}
    for path in arguments.screen:
        if not os.path.isfile(path):
            fail(f"no screen log {path}")
        screened = []
        for text in open(path):
            found = SCREEN_LINE.match(text.strip())
            if found and "FAIL" not in found.group(4):
                windows = set()
                for window in found.group(4).split():
                    parsed = re.fullmatch(r"x(\d+)y(\d+)", window)
                    if not parsed:
                        fail(f"{path}: unparsed window {window} of seed {found.group(1)}")
                    windows.add((int(parsed.group(1)), int(parsed.group(2))))
                if len(windows) != int(found.group(3)):
                    fail(f"{path}: seed {found.group(1)} lists {len(windows)} windows, not {found.group(3)}")
                screened.append((found.group(1), int(found.group(2)), windows))

        # Skip a draw that ended before all its clips were written, since its windows are only a part
        size = max((clips for _, clips, _ in screened), default=0)
        for seed, clips, windows in screened:
            if clips < size:
                say(f"{path}: seed {seed} skipped, {clips} clips of {size}")
                continue
            if seed in seeds and seeds[seed] != windows:
                fail(f"seed {seed} is screened twice with other windows")
            seeds[seed] = windows
    if not seeds:
        fail("the screen logs hold no seed")
    union = set().union(*seeds.values())
    say(f"screened: {len(seeds)} seeds reach {len(union)} of {grid.count} windows")
    for windows in sorted(needed, key=lambda g: sum(any(w in s for w in g) for s in seeds.values()))[:12]:
        reach = sorted((s for s, drawn in seeds.items() if any(w in drawn for w in windows)), key=lambda s: (not s.isdigit(), int(s) if s.isdigit() else 0))
        say(f"  fewest: {group_name(windows):15} {wire[windows[0]]:5} wire segments, reached by {len(reach)}: {' '.join(reach) or 'none'}")
    unreached = [g for g in needed if not any(w in union for w in g)]
    if unreached:
        fail(f"{len(unreached)} needed groups reached by no screened seed: {' '.join(group_name(g) for g in unreached)}")

    # Choose greedily: needed groups first, new windows next, the lowest seed last
    chosen, reached, met = [], set(), set()
    for seed in arguments.first:
        if seed not in seeds:
            fail(f"the first seed {seed} is not in the screen logs")
    order = sorted(seeds, key=lambda s: (not s.isdigit(), int(s) if s.isdigit() else 0))
    say("seed, needed groups (added), new windows, union")
    while len(met) < len(needed) or arguments.least and len(reached) < arguments.least:
        left = [s for s in order if s not in chosen]
        if not left:
            fail(f"the screened seeds reach {len(reached)} windows and {len(met)} of {len(needed)} needed groups")
        if len(chosen) < len(arguments.first):
            seed = arguments.first[len(chosen)]
        else:
            seed = max(left, key=lambda s: (len({i for i, g in enumerate(needed) if i not in met and any(w in seeds[s] for w in g)}),
                                             len(seeds[s] - reached), -order.index(s)))
        hits = {i for i, g in enumerate(needed) if any(w in seeds[seed] for w in g)}
        added, new = len(hits - met), len(seeds[seed] - reached)
        chosen.append(seed)
        met |= hits
        reached |= seeds[seed]
        say(f"  {seed:8} {len(hits):4} ({added}) {new:4} {len(reached):4}")
    missed = np.ones((grid.columns, grid.lines), dtype=bool)
    for window in reached:
        missed[window] = False
    say(f"chosen: {' '.join(chosen)}; {len(met)} of {len(needed)} needed groups, {len(reached)} of {grid.count} windows, "
        f"{int(missed.sum())} never, holding {int(wire[missed].sum())} of {int(wire.sum())} signal wire segments "
        f"({100 * wire[missed].sum() / wire.sum():.1f} %)")


if __name__ == "__main__":
    main()
