#!/usr/bin/env python3
"""Logic copy of a routed netlist"""

import os
import re
import sys
from collections import Counter

from netlist import Netlist, lef_directions

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|L|R)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
TIE = re.compile(r"^TIE(LO|HI)")
EMPTY_INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(\s*\)\s*;\s*$")


def spare_use(netlist, directions):
    """Spare cells whose outputs reach a cell outside the spares or a port."""
    in_use = []
    for name, (cell, pins) in netlist.instances.items():
        if not name.startswith("spare_"):
            continue
        for pin, net in pins.items():
            if directions[cell].get(pin) != "OUTPUT":
                continue
            loads = netlist.loads.get(net, [])
            if any(load is None or not load.startswith("spare_") for load, _ in loads):
                in_use.append(name)
                break
    return in_use


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: logic_netlist.py NETLIST COPY")
    path, copy = sys.argv[1], sys.argv[2]
    lefs = os.environ.get("CELL_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split()
    directions = lef_directions(lefs)
    try:
        netlist = Netlist(path, directions)
    except (OSError, ValueError) as error:
        print(f"logic netlist: FAIL, {error}")
        return 1
    print(f"logic netlist: {path}, {len(netlist.instances)} instances")

    # Fill, tap and decap cells carry no logic, and must have no pin connected
    physical = Counter()
    wired = []
    for name, (cell, pins) in netlist.instances.items():
        if PHYSICAL.match(cell):
            physical[cell] += 1
            if pins:
                wired.append(name)
    if wired:
        print(f"logic netlist: FAIL, {len(wired)} fill, tap or decap cells have pins connected, such as {wired[:3]}")
        return 1

    # Spare cells and ties stay in the copy, so that the proof reads them
    spares = [name for name in netlist.instances if name.startswith("spare_")]
    spare_flops = [name for name in spares if SEQUENTIAL.match(netlist.instances[name][0])]
    spare_ties = [name for name in spares if TIE.match(netlist.instances[name][0])]
    in_use = spare_use(netlist, directions)
    print(f"logic netlist: {len(spares)} spare cells kept, {len(spare_flops)} of them flip-flops and "
          f"{len(spare_ties)} ties; {len(in_use)} drive a cell outside the spares"
          + (f", such as {in_use[:3]}" if in_use else ""))
    ties = [name for name, (cell, _) in netlist.instances.items() if TIE.match(cell) and name not in spare_ties]
    rtl_ties = [name for name in ties if ".u_tie." in name]
    print(f"logic netlist: {len(ties)} ties outside the spares kept, {len(rtl_ties)} of them from the RTL's tie "
          f"wrapper" + (f", such as {rtl_ties[0]}" if rtl_ties else ""))

    # Write the copy without the cells that have no pins
    dropped = Counter()
    os.makedirs(os.path.dirname(copy) or ".", exist_ok=True)
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            match = EMPTY_INSTANCE.match(line)
            if match and PHYSICAL.match(match.group(1)):
                dropped[match.group(1)] += 1
                continue
            target.write(line)
    if dropped != physical:
        print(f"logic netlist: FAIL, {sum(dropped.values())} fill, tap and decap cells left out of the copy, "
              f"but the netlist holds {sum(physical.values())}")
        return 1
    summary = ", ".join(f"{cell} {count}" for cell, count in sorted(physical.items()))
    print(f"logic netlist: left out {sum(physical.values())} fill, tap and decap cells ({summary or 'none'})")
    print(f"logic netlist: wrote {copy}, {len(netlist.instances) - sum(physical.values())} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
