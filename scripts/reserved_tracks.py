#!/usr/bin/env python3
"""Block metal on the reserved M7 tracks"""

import argparse
import math
import os
import re
import sys

import klayout.db as db

LAYER = "M7"
GDS_LAYER = 70
PERIOD = 3


def fail(reason):
    print(f"reserved tracks: FAIL, {reason}")
    sys.exit(1)


def def_tracks(path):
    """Die box and the M7 track grid (start, step, count) of a DEF, in its database units."""
    die = tracks = units = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("TRACKS X") and f"LAYER {LAYER} " in line + " ":
                words = line.split()
                tracks = (int(words[2]), int(words[6]), int(words[4]))
            elif line.startswith("COMPONENTS"):
                break
    if None in (die, tracks, units):
        fail(f"{path} has no UNITS, DIEAREA or {LAYER} TRACKS X line before its components")
    return units, die, tracks


def lef_rules(path):
    """Width, spacing and the wide-wire spacing of M7 from the technology LEF, in microns."""
    text = open(path).read()
    block = re.search(rf"^LAYER {LAYER}\b(.*?)^END {LAYER}\b", text, re.M | re.S)
    if not block:
        fail(f"{path} has no layer {LAYER}")
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", block.group(1), re.M).group(1))
    spacing = float(re.search(r"^\s*SPACING\s+([\d.]+)", block.group(1), re.M).group(1))
    table = re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", block.group(1))
    wide = max((float(s) for _, s in table), default=spacing)
    return width, spacing, wide


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF; gives the track grid, and the metal without --gds")
    parser.add_argument("--gds", help="final GDS, read for the metal in place of the DEF")
    arguments = parser.parse_args()
    for path in [arguments.def_file] + ([arguments.gds] if arguments.gds else []):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if arguments.gds and os.path.getmtime(arguments.gds) < os.path.getmtime(arguments.def_file):
        fail(f"{arguments.gds} is older than {arguments.def_file}, so it may not hold the final layout")
    for variable in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set")

    # Take the track grid from the DEF and the spacing rules from the technology LEF
    units, die, (start, step, count) = def_tracks(arguments.def_file)
    width, spacing, wide_spacing = lef_rules(os.environ["TECH_LEF"])
    reserved = [start + k * step for k in range(0, count, PERIOD)]
    print(f"reserved tracks: {len(reserved)} of {count} {LAYER} tracks, every {PERIOD}rd from x = {start / units:.3f} um, "
          f"pitch {PERIOD * step / units:.3f} um, over the die {die[0] / units:g} to {die[2] / units:g} um")
    if die[0] != 0 or die[1] != 0:
        fail(f"the die does not start at the block origin: {die}")

    # Read the block's metal
    layout = db.Layout()
    if arguments.gds:
        layout.read(arguments.gds)
        source = arguments.gds
        layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer == GDS_LAYER]
    else:
        options = db.LoadLayoutOptions()
        options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + \
            os.environ["MACRO_LEFS"].split()
        layout.read(arguments.def_file, options)
        source = arguments.def_file
        # Leave out blockages and labels, since the reserved tracks carry blockages on purpose
        layers = [index for index in layout.layer_indexes()
                  if re.fullmatch(rf"{LAYER}(\.(PIN|VIA|OBS|FILL))?", layout.get_info(index).name or "")]
    names = ", ".join(str(layout.get_info(index)) for index in layers)
    print(f"reserved tracks: metal read from {source}, layers {names or 'none'}")
    top = layout.top_cell()
    if top is None or not layers:
        fail(f"no {LAYER} layer in {source}")
    scale = units * layout.dbu

    # Test each shape against the track's keep-out: half a wire and the spacing that its width needs
    shapes = 0
    hits = []
    half = width / 2 * units
    for index in layers:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                box = shape.bbox().transformed(iterator.trans())
                shapes += 1
                x0, x1 = box.left * scale, box.right * scale
                narrow = min(box.width(), box.height()) * layout.dbu
                clearance = half + (wide_spacing if narrow > width + 1e-6 else spacing) * units
                first = math.floor((x0 - clearance - start) / (PERIOD * step))
                for k in range(max(first, 0), first + 3):
                    track = start + k * PERIOD * step
                    if k * PERIOD < count and x0 < track + clearance and x1 > track - clearance:
                        hits.append((track / units, x0 / units, x1 / units, box.bottom * layout.dbu, box.top * layout.dbu,
                                     layout.get_info(index)))
            iterator.next()
    print(f"reserved tracks: {shapes} {LAYER} shapes checked")
    if shapes == 0:
        fail(f"no {LAYER} shape was read from {source}, so the layer map or the reader is wrong")
    for track, x0, x1, y0, y1, layer in hits[:10]:
        print(f"reserved tracks: {layer} shape x {x0:.3f}..{x1:.3f} um, y {y0:.3f}..{y1:.3f} um on the track at {track:.3f} um")
    if hits:
        fail(f"{len(hits)} {LAYER} shapes on reserved tracks")
    print(f"reserved tracks: PASS, no block metal on the {len(reserved)} reserved {LAYER} tracks")


if __name__ == "__main__":
    main()
