#!/usr/bin/env python3
"""Scan chain neighbours and scan wire of a final layout"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from def_reader import Layout, Unparsed, centre, read_lef

HEADER = re.compile(r"# chain (\d+), clock (\S+), .*, (\d+) flops$")


def fail(reason):
    print(f"scan wire: FAIL, {reason}")
    sys.exit(1)


def read_chains(folder):
    """Flops of each chain_N.txt in scan order, with the chain's clock."""
    if not os.path.isdir(folder):
        fail(f"no folder {folder}")
    files = sorted((name for name in os.listdir(folder) if re.fullmatch(r"chain_\d+\.txt", name)),
                   key=lambda name: int(re.findall(r"\d+", name)[0]))
    if not files:
        fail(f"no chain_N.txt in {folder}")
    chains = []
    for file_name in files:
        path = os.path.join(folder, file_name)
        text = open(path).read()
        lines = text.splitlines()
        header = HEADER.match(lines[0]) if lines else None
        if not header:
            fail(f"{path} does not begin with its chain line (# chain N, clock C, ..., N flops)")
        flops = [line.strip() for line in lines if line.strip() and not line.startswith("#")]

        # Take the header's count as the length, so that a file cut short is found
        if len(flops) != int(header.group(3)) or not text.endswith("\n"):
            fail(f"{path} lists {len(flops)} flops where its header gives {header.group(3)}, or is cut short")
        chains.append((int(header.group(1)), header.group(2), flops))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--chains", required=True, help="folder of the layout's chain_N.txt files")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs, for cell sizes")
    arguments = parser.parse_args()

    # Read the chains, the kit and the layout with its nets
    chains = read_chains(arguments.chains)
    print(f"scan wire: {len(chains)} chains in {arguments.chains}, reading {arguments.def_file}")
    try:
        masters = read_lef(arguments.lef)
        layout = Layout(arguments.def_file, nets=True)
    except Unparsed as error:
        fail(error)
    units = layout.units
    print(f"scan wire: {len(layout.components)} components and {len(layout.pins)} nets read")

    # Check every chain flop against the layout
    chain_of = {}
    for number, _, flops in chains:
        for flop in flops:
            if flop in chain_of:
                fail(f"{flop} stands in chains {chain_of[flop]} and {number}")
            chain_of[flop] = number
    missing = [flop for flop in chain_of if flop not in layout.components]
    if missing:
        fail(f"{len(missing)} of {len(chain_of)} chain flops missing from {arguments.def_file}, first {missing[0]}")
    unknown = {layout.components[flop].master for flop in chain_of} - set(masters)
    if unknown:
        fail(f"no LEF gives {' '.join(sorted(unknown))}")

    # Find each flop's clock net and the nets whose loads are all scan inputs
    def outputs_of(instance):
        component = layout.components.get(instance)
        if component is None:
            fail(f"a net connects {instance}, which is not among the components")
        if component.master not in masters:
            fail(f"no LEF gives the pins of {component.master}")
        return masters[component.master].outputs

    clock_net = {}
    scan_nets = defaultdict(list)
    unrouted = []
    for net, pins in layout.pins.items():
        loads = []
        for instance, pin in pins:
            if pin == "CLK" and instance in chain_of:
                clock_net[instance] = net
            if instance == "PIN":
                if layout.ports.get(pin, "INPUT") != "INPUT":
                    loads.append((instance, pin))
            elif pin not in outputs_of(instance):
                loads.append((instance, pin))
        if loads and all(pin == "SI" for _, pin in loads):
            owners = {chain_of.get(instance) for instance, _ in loads}
            scan_nets[owners.pop() if len(owners) == 1 else None].append(net)
            if net not in layout.routed:
                unrouted.append(net)
    no_clock = [flop for flop in chain_of if flop not in clock_net]
    if no_clock:
        fail(f"{len(no_clock)} chain flops have no net on CLK, first {no_clock[0]}")
    if unrouted:
        fail(f"{len(unrouted)} scan nets carry no routing, first {unrouted[0]}, so the DEF is not a routed layout")

    # Measure each chain: neighbours centre to centre, shared clock nets, and its scan-only wire
    totals = Counter()
    for number, clock, flops in chains:
        points = [centre(layout.components[flop], masters[layout.components[flop].master], units) for flop in flops]
        distance = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        shared = sum(clock_net[a] == clock_net[b] for a, b in zip(flops, flops[1:]))
        pairs = max(len(flops) - 1, 0)
        nets = scan_nets.get(number, [])
        wire = sum(layout.wire[net] for net in nets) / units
        print(f"scan wire: chain {number} ({clock}): {len(flops)} flops, neighbour distance {distance:.1f} um, "
              f"{shared} of {pairs} pairs on one clock net, scan wire {wire:.1f} um in {len(nets)} nets")
        totals.update(flops=len(flops), distance=distance, shared=shared, pairs=pairs, wire=wire, nets=len(nets))
    print(f"scan wire: total: {totals['flops']} flops, neighbour distance {totals['distance']:.1f} um, "
          f"{totals['shared']} of {totals['pairs']} pairs on one clock net, scan wire {totals['wire']:.1f} um "
          f"in {totals['nets']} nets")

    # Name scan-only nets that no chain file accounts for
    stray = scan_nets.get(None, [])
    if stray:
        wire = sum(layout.wire[net] for net in stray) / units
        print(f"scan wire: {len(stray)} more nets load only scan inputs outside the listed chains or across two, "
              f"{wire:.1f} um, first {stray[0]}")
    print(f"scan wire: PASS, {len(chains)} chains measured, every chain flop placed (figures only, no limit)")


if __name__ == "__main__":
    main()
