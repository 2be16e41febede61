#!/usr/bin/env python3
"""Scan enable depth of a netlist"""
import argparse
import sys
from collections import Counter

from netlist import Netlist, lef_directions

REPEATERS = ("BUF", "INV", "CKINV", "HB")
ENABLE_CELLS = ("SDF", "ICG")


def fail(message):
    print(f"scan enable levels: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--max", type=int, required=True, help="most buffer and inverter levels to any enable pin")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, after the netlist")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, lef_directions(arguments.lef))
    except (OSError, ValueError) as error:
        fail(str(error))
    if arguments.port not in netlist.ports:
        fail(f"{arguments.netlist} has no port {arguments.port}")

    # Walk from the port through buffers and inverters to the enable pins
    levels = {}
    repeaters = 0
    inverted = []
    strays = []
    queue = [(netlist.net(arguments.port), 0, 0)]
    while queue:
        net, depth, inversions = queue.pop()
        for name, pin in netlist.loads.get(net, []):
            if name is None:
                strays.append(f"port {pin}")
                continue
            cell, pins = netlist.instances[name]
            if cell.startswith(REPEATERS) and pin == "A":
                repeaters += 1
                odd = cell.startswith(("INV", "CKINV"))
                queue.append((pins["Y"], depth + 1, inversions + odd))
            elif cell.startswith(ENABLE_CELLS) and pin == "SE":
                levels[name] = depth
                if inversions % 2:
                    inverted.append(name)
            else:
                strays.append(f"{name}/{pin}")

    # Every enable pin but the spare flops' must be reached
    unreached = [name for name, (cell, pins) in netlist.instances.items()
                 if cell.startswith(ENABLE_CELLS) and "SE" in pins and name not in levels and not name.startswith("spare_")]
    if not levels:
        fail(f"{arguments.port} reaches no enable pin")
    deepest = max(levels, key=levels.get)
    histogram = ", ".join(f"{count} at {depth}" for depth, count in sorted(Counter(levels.values()).items()))
    print(f"scan enable levels: {len(levels)} enable pins behind {repeaters} buffers and inverters: {histogram}")
    problems = []
    if unreached:
        problems.append(f"{len(unreached)} enable pins not on {arguments.port}, first {unreached[0]}")
    if inverted:
        problems.append(f"{len(inverted)} enable pins see an inverted enable, first {inverted[0]}")
    if strays:
        problems.append(f"{arguments.port} also reaches {len(strays)} other pins, first {strays[0]}")
    if levels[deepest] > arguments.max:
        problems.append(f"{deepest}/SE is {levels[deepest]} levels from {arguments.port}, more than {arguments.max}")
    if problems:
        fail("; ".join(problems))
    print(f"scan enable levels: PASS, at most {levels[deepest]} levels ({deepest}/SE), bound {arguments.max}")


if __name__ == "__main__":
    main()
