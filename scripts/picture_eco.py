#!/usr/bin/env python3
"""Picture of an ECO's layout: die, macros, cells, and the cells that the ECO added."""
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units, die, cells = 1000, None, []
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.strip().startswith("- "):
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    cells.append((name, master, int(x), int(y), orient))
    return units, die, cells


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: picture_eco.py DEF NEW_CELLS IMAGE LEF...")
    def_path, new_path, image = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    units, die, cells = read_def(def_path)
    with open(new_path) as file:
        new = {line.strip().replace("\\", "") for line in file if line.strip()}

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "macro", "cell", "new"])}
    top.shapes(layers["die"]).insert(db.Box(*die))
    drawn = 0
    shown = 0
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        shown += 1
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "macro" if width * height > 100 * units * units else "cell"
        if name.replace("\\", "") in new:
            kind = "new"
            drawn += 1
        top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
    if drawn != len(new):
        sys.exit(f"picture: {len(new) - drawn} new cells are not in {def_path}")

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
    styles = {"die": (0x808080, 0), "macro": (0x9fbfdf, 1), "cell": (0x404040, 1), "new": (0xff3030, 1)}
    for kind, layer in layers.items():
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.frame_color, node.fill_color = styles[kind][0], styles[kind][0]
        node.dither_pattern = styles[kind][1]
        node.width = 3 if kind == "new" else 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1600, 820)
    print(f"picture: {image}, {drawn} new cells in red among {shown} cells and macros")


if __name__ == "__main__":
    main()
