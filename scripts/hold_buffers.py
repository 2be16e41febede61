#!/usr/bin/env python3
"""Hold buffers of a netlist, by the pin at the end of their chain"""
import argparse
import re
import sys
from collections import Counter

INSTANCE_PATTERN = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN_PATTERN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK")


def read_netlist(path):
    """Master, output net and the loads of every net, for each cell instance"""
    text = open(path).read()
    loads = {}
    outputs = {}
    masters = {}
    for master, name, body in INSTANCE_PATTERN.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        masters[name] = master
        for pin, net in PIN_PATTERN.findall(body):
            if not net:
                continue
            if pin in OUTPUT_PINS:
                outputs[name] = net
                continue

            # Split a bus concatenation, as on the macros' data pins, into its bits
            for bit in net.strip("{}").split(","):
                if bit.strip():
                    loads.setdefault(bit.strip(), []).append((name, pin))
    return masters, outputs, loads


def is_hold_buffer(name):
    return re.match(r"hold\d+$", name) is not None


def kind(master, pin):
    if master.startswith("fake"):
        return "macro input"
    if pin == "SI":
        return "scan input (SI)"
    if pin == "SE":
        return "scan enable (SE)"
    if master.startswith(("DFF", "SDF", "ASYNC")):
        return "register data (D)"
    return "logic input"


def chain_ends(start, masters, outputs, loads):
    """Kinds of the last loads of the hold buffer chain that starts at start"""
    ends = Counter()
    stack = [start]
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        for load, pin in loads.get(outputs.get(name, ""), []):
            if is_hold_buffer(load):
                stack.append(load)
            else:
                ends[kind(masters[load], pin)] += 1
    return ends


def main():
    parser = argparse.ArgumentParser(usage="hold_buffers.py [--max N] NETLIST")
    parser.add_argument("netlist")
    parser.add_argument("--max", type=int, help="fail above this many hold buffers")
    arguments = parser.parse_args()

    # Read every cell instance and its pin connections
    try:
        masters, outputs, loads = read_netlist(arguments.netlist)
    except OSError as error:
        sys.exit(f"hold buffers: FAIL, {error}")
    hold_buffers = [name for name in masters if is_hold_buffer(name)]
    if not masters or not hold_buffers:
        sys.exit(f"hold buffers: FAIL, read {len(masters)} instances and {len(hold_buffers)} hold buffers")
    print(f"hold buffers: {len(hold_buffers)} of {len(masters)} instances in {arguments.netlist}")

    # Follow each chain to its last loads and name their kind
    ends = Counter()
    for start in hold_buffers:
        ends.update(chain_ends(start, masters, outputs, loads))
    for end_kind, count in ends.most_common():
        print(f"hold buffers: {count:6d} chain ends at a {end_kind}")

    # Hold the count to its limit
    if arguments.max is not None:
        verdict = "PASS" if len(hold_buffers) <= arguments.max else "FAIL"
        print(f"hold buffers: {verdict}, {len(hold_buffers)} of at most {arguments.max}")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
