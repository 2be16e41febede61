#!/usr/bin/env python3
"""Scan chains of a stitched netlist"""

import argparse
import re
import sys

from netlist import Netlist, lef_directions

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
SPARE = re.compile(r"^spare_")
TIE_NET = re.compile(r"^spare_\d+_\d+_low$")
TIE_NETS = re.compile(r"^spare_\d+_\d+_(low|high)$")
RESET_GATE = re.compile(r"^AND2")


def follow(netlist, net, seen):
    """Scan inputs and outputs reached from a net through buffers and inverters, with their inversions."""
    ends = []
    stack = [(net, 0)]
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    ends.append((None, pin, inversions))
                continue
            cell, pins = netlist.instances[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                ends.append((instance, pin, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins:
                stack.append((pins["Y"], inversions + (1 if INVERTER.match(cell) else 0)))
    return ends


def clock_source(netlist, net):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance is None:
            return pin
        cell, pins = netlist.instances[instance]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = pins["A"]
        elif CLOCK_GATE.match(cell):
            net = pins["CLK"]
        else:
            return f"{cell} {instance}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plusargs", help="write the chains as simulator plusargs to this file")
    parser.add_argument("--order", help="folder of the layout's chain_N.txt files, compared with the traced chains")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, lef_directions(arguments.lef))
    inputs = sorted((p for p in netlist.ports if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    if not inputs:
        sys.exit("scan chains: FAIL, the netlist has no scan_in port")
    print(f"scan chains: {arguments.netlist}, {len(netlist.instances)} instances, {len(inputs)} scan inputs")

    # Walk each chain from its scan input to a scan output
    problems = []
    chains = []
    traced = {}
    on_chain = set()
    for index, port in enumerate(inputs):
        seen = set()
        net = netlist.net(port)
        flops = []
        inversions = 0
        clocks = set()
        end = None
        while True:
            ends = follow(netlist, net, seen)
            if len(ends) != 1:
                names = [f"{i or 'port'}/{p}" for i, p, _ in ends[:4]]
                problems.append(f"chain {index}: after {len(flops)} flops the scan path reaches {len(ends)} ends {names}")
                break
            instance, pin, count = ends[0]
            inversions += count
            if instance is None:
                end = pin
                break
            if instance in on_chain:
                problems.append(f"chain {index}: {instance} is on a chain twice")
                break
            on_chain.add(instance)
            flops.append(instance)
            cell, pins = netlist.instances[instance]
            clocks.add(clock_source(netlist, pins["CLK"]))
            if "QN" in pins:
                inversions += 1
                net = pins["QN"]
            else:
                net = pins["Q"]
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index}: ends at {end}")
        if len(clocks) > 1:
            problems.append(f"chain {index}: mixes clocks {sorted(map(str, clocks))}")
        clock = next(iter(clocks)) if len(clocks) == 1 else None
        chains.append((index, len(flops), inversions % 2, clock))
        traced[index] = flops
        print(f"scan chains: chain {index} on {clock}, {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}")

    # Every scan flop must be on exactly one chain. Unused spare flops are counted apart: D still on
    # their cluster's tie net, or, for the flop with synchronous reset, on its cluster's spare AND2
    # whose inputs are still on the cluster's tie nets. A spare that an ECO has put to use counts as a
    # scan flop.
    def unused_spare(name, pins):
        if not SPARE.match(name):
            return False
        data = pins.get("D", "")
        if TIE_NET.match(data):
            return True
        gate, pin = netlist.drivers.get(data, (None, None))
        if gate is None or not SPARE.match(gate) or not RESET_GATE.match(netlist.instances[gate][0]):
            return False
        inputs = [net for gate_pin, net in netlist.instances[gate][1].items() if gate_pin != "Y"]
        return len(inputs) == 2 and all(TIE_NETS.match(net) for net in inputs)
    scan_flops = [name for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.match(cell) and not unused_spare(name, pins)]
    spares = [name for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.match(cell) and unused_spare(name, pins)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[:3]}")
    plain = [name for name, (cell, _) in netlist.instances.items() if re.match(r"^(DFF|DHL|DLL)", cell)]
    if plain:
        problems.append(f"{len(plain)} flops without scan, first {plain[:3]}")
    spare_set = set(spares)
    chained = len([name for name in on_chain if name not in spare_set])
    used = [name for name in scan_flops if SPARE.match(name)]
    print(f"scan chains: {chained} of {len(scan_flops)} scan flops on {len(chains)} chains, {len(used)} of them used spares")
    if spares:
        print(f"scan chains: {len(spares)} unused spare flops apart, {len(on_chain) - chained} of them on a chain")

    # Compare with the order that the layout wrote
    if arguments.order:
        for index in traced:
            path = f"{arguments.order}/chain_{index}.txt"
            try:
                with open(path) as order_file:
                    listed = [line.strip().replace("\\", "") for line in order_file if line.strip() and not line.startswith("#")]
            except OSError:
                problems.append(f"chain {index}: no order file {path}")
                continue
            if listed != traced[index]:
                first = next((n for n, (a, b) in enumerate(zip(listed, traced[index])) if a != b), min(len(listed), len(traced[index])))
                problems.append(f"chain {index}: {len(traced[index])} flops traced, {len(listed)} in {path}, first difference at {first}")
        print(f"scan chains: traced order compared with {arguments.order}")

    if arguments.plusargs:
        clock_ports = {"clk_core": 0, "clk_reg": 1}
        with open(arguments.plusargs, "w") as output:
            output.write(f"+chains={len(chains)}\n")
            for index, length, invert, clock in chains:
                output.write(f"+length{index}={length} +invert{index}={invert} +clock{index}={clock_ports.get(clock, 9)}\n")

    for problem in problems:
        print(f"scan chains: {problem}")
    if problems:
        print(f"scan chains: FAIL, {len(problems)} problems")
        return 1
    print(f"scan chains: PASS, {len(chains)} chains, longest {max(c[1] for c in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
