#!/usr/bin/env python3
"""Congestion map of the global route"""

import argparse
import bisect
import math
import re
import sys

import numpy

MACRO_LAYERS = ("M1", "M2", "M3", "M4")
BANK_MASTERS = ("fakeregfile_128x64", "fakeram_256x64")
TAP_MASTER = "fakeram7_64x256"
BINS = [(0.0, 0.2), (0.2, 0.4), (0.4, 0.6), (0.6, 0.8), (0.8, 1.0), (1.0, math.inf)]
BIN_COLORS = [0x2040ff, 0x20b0ff, 0x30d070, 0xf0e030, 0xff8020, 0xff2020]
ESTIMATE_NOTE = "guides' demand against nominal tracks, an estimate (supply straps not subtracted)"


class ParseError(Exception):
    pass


def fail(reason):
    print(f"congestion map: FAIL, {reason}")
    sys.exit(1)


def read_tech_lef(path):
    """Direction of every routing layer."""
    directions = {}
    layer = kind = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, kind = words[1], None
            elif layer and words[0] == "TYPE":
                kind = words[1]
            elif layer and kind == "ROUTING" and words[0] == "DIRECTION":
                directions[layer] = words[1]
            elif layer and words[0] == "END" and words[1:] == [layer]:
                layer = None
    if not directions:
        raise ParseError(f"{path} has no routing layer with a direction")
    return directions


def read_macro_lefs(paths):
    """Size in microns of every macro master."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
        if macro is None or macro not in sizes:
            raise ParseError(f"{path} has no MACRO with a SIZE")
    return sizes


def statements(source, first):
    """Statements of a DEF section up to its END line, each joined onto one line."""
    text = []
    for number, line in source:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise ParseError(f"line {number}: statement not closed before {stripped}")
            if stripped != f"END {first}":
                raise ParseError(f"line {number}: {stripped} closes section {first}")
            return
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield number, " ".join(text)
            text = []
    raise ParseError(f"section {first} has no END line")


def skip_section(source, first):
    for number, line in source:
        if line.strip() == f"END {first}":
            return
    raise ParseError(f"section {first} has no END line")


def read_def(path, macro_sizes):
    design = {"units": None, "die": None, "tracks": {}, "gcell": {"X": [], "Y": []}, "macros": [],
              "blockages": [], "components": None, "nets": None}
    header = re.compile(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|TECHNOLOGY)\s.*;$")
    component = re.compile(r"- (\S+) (\S+)(?: \+ (?:SOURCE|WEIGHT|EEQMASTER|REGION|HALO|ROUTEHALO)[^+;]*)*"
                           r"(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)| \+ UNPLACED)?"
                           r"(?: \+ (?:SOURCE|WEIGHT|EEQMASTER|REGION|HALO|ROUTEHALO)[^+;]*)* ;$")
    layer_blockage = re.compile(r"- LAYER (\S+)((?: \+ (?:COMPONENT \S+|SLOTS|FILLS|PUSHDOWN|EXCEPTPGNET|SPACING \d+"
                                r"|DESIGNRULEWIDTH \d+|MASK \d+))*)((?: RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+) ;$")
    placement_blockage = re.compile(r"- PLACEMENT(?: \+ (?:SOFT|PARTIAL [\d.]+|PUSHDOWN|COMPONENT \S+))*"
                                    r"(?: RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+ ;$")
    with open(path) as handle:
        source = enumerate(handle, 1)
        for number, line in source:
            stripped = line.strip()
            if not stripped or stripped.startswith("#") or header.match(stripped):
                continue
            words = stripped.split()
            if words[0] == "UNITS":
                found = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", stripped)
                if not found:
                    raise ParseError(f"line {number}: {stripped}")
                design["units"] = int(found.group(1))
            elif words[0] == "DIEAREA":
                found = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", stripped)
                if not found:
                    raise ParseError(f"line {number}: only a rectangular DIEAREA is read: {stripped}")
                design["die"] = tuple(int(value) for value in found.groups())
            elif words[0] == "ROW":
                if not re.fullmatch(r"ROW \S+ \S+ -?\d+ -?\d+ \S+(?: DO \d+ BY \d+(?: STEP \d+ \d+)?)? ;", stripped):
                    raise ParseError(f"line {number}: {stripped}")
            elif words[0] == "TRACKS":
                found = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)?"
                                     r" LAYER (\S+(?: \S+)*) ;", stripped)
                if not found:
                    raise ParseError(f"line {number}: {stripped}")
                axis, start, count, step, layers = found.groups()
                for layer in layers.split():
                    design["tracks"].setdefault((layer, axis), set()).update(
                        int(start) + k * int(step) for k in range(int(count)))
            elif words[0] == "GCELLGRID":
                found = re.fullmatch(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", stripped)
                if not found:
                    raise ParseError(f"line {number}: {stripped}")
                axis, start, count, step = found.groups()
                design["gcell"][axis].extend(int(start) + k * int(step) for k in range(int(count)))
            elif words[0] == "COMPONENTS":
                design["components"] = 0
                for where, text in statements(source, "COMPONENTS"):
                    found = component.fullmatch(text)
                    if not found:
                        raise ParseError(f"line {where}: component not read: {text[:120]}")
                    design["components"] += 1
                    name, master, status, x, y, orient = found.groups()
                    if master not in macro_sizes:
                        continue
                    if status is None:
                        raise ParseError(f"line {where}: macro {name} is not placed")
                    width, height = (round(size * design["units"]) for size in macro_sizes[master])
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    design["macros"].append((name, master, (int(x), int(y), int(x) + width, int(y) + height)))
            elif words[0] == "BLOCKAGES":
                for where, text in statements(source, "BLOCKAGES"):
                    found = layer_blockage.fullmatch(text)
                    if found:
                        numbers = [int(value) for value in re.findall(r"-?\d+", found.group(3))]
                        for k in range(0, len(numbers), 4):
                            x0, y0, x1, y1 = numbers[k:k + 4]
                            design["blockages"].append((found.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                    elif not placement_blockage.fullmatch(text):
                        raise ParseError(f"line {where}: blockage not read: {text[:120]}")
            elif words[0] == "NETS":
                design["nets"] = int(words[1])
                skip_section(source, "NETS")
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
                              "PINPROPERTIES", "SCANCHAINS", "FILLS", "STYLES"):
                skip_section(source, words[0])
            elif stripped == "END DESIGN":
                design["ended"] = True
                break
            else:
                raise ParseError(f"line {number}: not read: {stripped[:120]}")
    for key, section in (("units", "UNITS"), ("die", "DIEAREA"), ("components", "COMPONENTS"), ("nets", "NETS"),
                         ("ended", "END DESIGN")):
        if design.get(key) is None:
            raise ParseError(f"no {section}")
    if not design["tracks"]:
        raise ParseError("no TRACKS")
    return design


def read_guides(path, layers):
    """Guide boxes of every net, as (net, layer, x0, y0, x1, y1)."""
    boxes = []
    nets = 0
    net = None
    inside = False
    box = re.compile(r"(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)")
    with open(path) as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if not line.endswith("\n"):
                raise ParseError(f"{path} line {number}: file ends inside a line: {stripped[:80]}")
            if inside:
                if stripped == ")":
                    inside, net = False, None
                    continue
                found = box.fullmatch(stripped)
                if not found:
                    raise ParseError(f"{path} line {number}: guide not read: {stripped[:80]}")
                x0, y0, x1, y1 = (int(value) for value in found.groups()[:4])
                layer = found.group(5)
                if layer not in layers:
                    raise ParseError(f"{path} line {number}: layer {layer} is not a routing layer of the LEF")
                if x1 <= x0 or y1 <= y0:
                    raise ParseError(f"{path} line {number}: empty guide box")
                boxes.append((nets, layer, x0, y0, x1, y1))
            elif net is None:
                if not stripped or stripped in ("(", ")") or " " in stripped:
                    raise ParseError(f"{path} line {number}: net name expected, read {stripped[:80]!r}")
                net = stripped
            elif stripped == "(":
                inside = True
                nets += 1
            else:
                raise ParseError(f"{path} line {number}: '(' expected after net {net}")
    if inside or net is not None:
        raise ParseError(f"{path} ends inside the guides of net {net}")
    if not boxes:
        raise ParseError(f"{path} holds no guides")
    return nets, boxes


def grid_lines(lines, low, high):
    """Gcell edges along one axis: the grid lines inside the die, and both die edges."""
    edges = sorted({value for value in lines if low < value < high} | {low, high})
    return numpy.array(edges, dtype=numpy.int64)


def capacity(edges_x, edges_y, tracks, horizontal, blocked):
    """Tracks of one layer crossing every gcell, less the share of each track that a blockage covers."""
    across, along = (edges_y, edges_x) if horizontal else (edges_x, edges_y)
    positions = numpy.array(sorted(tracks), dtype=numpy.int64)
    counts = numpy.histogram(positions, bins=across)[0].astype(float)
    result = numpy.tile(counts[:, None], (1, len(along) - 1))
    for box in blocked:
        low_across, high_across, low_along, high_along = (box[1], box[3], box[0], box[2]) if horizontal else \
            (box[0], box[2], box[1], box[3])
        covered = positions[(positions >= low_across) & (positions <= high_across)]
        if not len(covered):
            continue
        rows = numpy.searchsorted(across, covered, side="right") - 1
        rows = rows[(rows >= 0) & (rows < len(across) - 1)]
        overlap = numpy.clip(numpy.minimum(along[1:], high_along) - numpy.maximum(along[:-1], low_along), 0, None)
        share = overlap / numpy.diff(along)
        numpy.subtract.at(result, rows, share)
    result = numpy.clip(result, 0, None)
    return result if horizontal else result.T


def demand(edges_x, edges_y, boxes, layer):
    """Nets whose guides on a layer cover each gcell, a gcell counted once a net."""
    count = numpy.zeros((len(edges_y) - 1, len(edges_x) - 1))
    edges_x, edges_y = edges_x.tolist(), edges_y.tolist()
    seen = set()
    current = None
    for net, name, x0, y0, x1, y1 in boxes:
        if name != layer:
            continue
        if net != current:
            for row, column in seen:
                count[row, column] += 1
            seen, current = set(), net
        column0 = max(bisect.bisect_right(edges_x, x0) - 1, 0)
        column1 = min(bisect.bisect_left(edges_x, x1) - 1, len(edges_x) - 2)
        row0 = max(bisect.bisect_right(edges_y, y0) - 1, 0)
        row1 = min(bisect.bisect_left(edges_y, y1) - 1, len(edges_y) - 2)
        seen.update((row, column) for row in range(row0, row1 + 1) for column in range(column0, column1 + 1))
    for row, column in seen:
        count[row, column] += 1
    return count


def regions(design):
    """Floorplan regions from the macros: bank rows, their pin channels, tap memories and what they leave."""
    die = design["die"]
    banks = [box for _, master, box in design["macros"] if master in BANK_MASTERS]
    taps = [box for _, master, box in design["macros"] if master == TAP_MASTER]
    if len(taps) != 2 or len(banks) < 4:
        raise ParseError(f"expected two tap memories and two bank rows, read {len(taps)} and {len(banks)} macros")
    taps.sort()
    south = sorted(box for box in banks if box[1] < (die[1] + die[3]) / 2)
    north = sorted(box for box in banks if box[1] >= (die[1] + die[3]) / 2)
    if not south or not north:
        raise ParseError("the banks do not form a south and a north row")
    west_edge = min(box[0] for box in banks)
    east_edge = max(box[2] for box in banks)
    if taps[0][0] == taps[1][0]:
        return stacked_regions(die, taps, south, north, west_edge, east_edge)
    found = {
        "west under the tap memories": [(die[0], die[1], max(box[2] for box in taps), min(box[1] for box in taps))],
        "tap channel": [(taps[0][2], max(box[1] for box in taps), taps[1][0], min(box[3] for box in taps))],
        "centre strip": [(west_edge, max(box[3] for box in south), east_edge, min(box[1] for box in north))],
        "bank pin channels": [],
        "east end": [(east_edge, die[1], die[2], die[3])],
    }
    for row in (south, north):
        for left, right in zip(row, row[1:]):
            if right[0] > left[2]:
                found["bank pin channels"].append((left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
    return found


def stacked_regions(die, taps, south, north, west_edge, east_edge):
    """Regions of a floorplan with the tap memories stacked on the west edge, pins east."""
    taps = sorted(taps, key=lambda box: box[1])
    tap_east = max(box[2] for box in taps)
    found = {
        "between the tap memories": [(die[0], taps[0][3], tap_east, taps[1][1])],
        "filter column": [(tap_east, die[1], west_edge, die[3])],
        "tap memories' pin edges": [(tap_east, box[1], min(tap_east + (box[3] - box[1]) // 5, west_edge), box[3])
                                    for box in taps],
        "centre strip": [(west_edge, max(box[3] for box in south), east_edge, min(box[1] for box in north))],
        "bank pin channels": [],
    }
    if die[2] - east_edge > (die[2] - die[0]) // 50:
        found["east end"] = [(east_edge, die[1], die[2], die[3])]
    for row in (south, north):
        for left, right in zip(row, row[1:]):
            if right[0] > left[2]:
                found["bank pin channels"].append((left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
    return found


def percentile(values, share):
    return float(numpy.percentile(values, share)) if len(values) else float("nan")


def draw(image, design, ratio, edges_x, edges_y, tile):
    import klayout.db as db
    import klayout.lay as lay

    units = design["units"]
    die = design["die"]
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    bin_layers = [layout.layer(index + 1, 0) for index in range(len(BINS))]
    macro_layer = layout.layer(20, 0)
    die_layer = layout.layer(21, 0)
    text_layer = layout.layer(22, 0)

    # Put each tile of gcells on its bin's layer
    rows, columns = ratio[0].shape
    for row in range(0, rows, tile):
        for column in range(0, columns, tile):
            used = ratio[0][row:row + tile, column:column + tile].sum()
            supply = ratio[1][row:row + tile, column:column + tile].sum()
            value = used / supply if supply > 0 else 0.0
            index = next(k for k, (low, high) in enumerate(BINS) if low <= value < high)
            box = db.Box(int(edges_x[column]), int(edges_y[row]), int(edges_x[min(column + tile, columns)]),
                         int(edges_y[min(row + tile, rows)]))
            top.shapes(bin_layers[index]).insert(box)
    for _, _, box in design["macros"]:
        top.shapes(macro_layer).insert(db.Box(*box))
    top.shapes(die_layer).insert(db.Box(*die))

    # Add the legend below the die
    height = die[3] - die[1]
    key = height // 14
    base_y = die[1] - 2 * key
    step_x = (die[2] - die[0]) // (len(BINS) + 1)
    for index, (low, high) in enumerate(BINS):
        x = die[0] + index * step_x
        top.shapes(bin_layers[index]).insert(db.Box(x, base_y, x + key, base_y + key))
        label = f"{low * 100:.0f}-{high * 100:.0f} %" if high != math.inf else f"over {low * 100:.0f} %"
        top.shapes(text_layer).insert(db.Text(label, db.Trans(db.Point(x + key + key // 4, base_y + key // 3))))
    x = die[0] + len(BINS) * step_x + step_x // 3
    top.shapes(macro_layer).insert(db.Box(x, base_y, x + key, base_y + key))
    top.shapes(text_layer).insert(db.Text("macro", db.Trans(db.Point(x + key + key // 4, base_y + key // 3))))
    top.shapes(text_layer).insert(db.Text("Congestion, " + ESTIMATE_NOTE,
                                          db.Trans(db.Point(die[0], base_y - key))))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("congestion").cell_index(), index)
    styles = [(layer, color, 0) for layer, color in zip(bin_layers, BIN_COLORS)]
    styles += [(macro_layer, 0xffffff, 1), (die_layer, 0xa0a0a0, 1), (text_layer, 0xffffff, 1)]
    for layer, color, hollow in styles:
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = 1 if hollow else 0
        node.width = 2 if layer == macro_layer else 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#ffffff")
    view.set_config("default-font-size", "3")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1600, 820)


def main():
    parser = argparse.ArgumentParser(description="Congestion map of the global route's guides")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--layers", default="M2-M7")
    parser.add_argument("--adjustment", type=float, required=True, help="share of the tracks that global routing holds back")
    parser.add_argument("--tile", type=int, default=2, help="gcells a side of a picture tile")
    parser.add_argument("--image", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    try:
        directions = read_tech_lef(arguments.tech_lef)
        macro_sizes = read_macro_lefs(arguments.macro_lef)
        names = list(directions)
        first, last = arguments.layers.split("-")
        if first not in names or last not in names:
            raise ParseError(f"layers {arguments.layers} are not routing layers of {arguments.tech_lef}")
        layers = names[names.index(first):names.index(last) + 1]

        print(f"congestion map: reading {arguments.def_file}")
        design = read_def(arguments.def_file, macro_sizes)
        die = design["die"]
        print(f"congestion map: die {die[2] / design['units']:g} x {die[3] / design['units']:g} um, "
              f"{design['components']} components, {len(design['macros'])} macros, {len(design['blockages'])} layer blockages")

        print(f"congestion map: reading {arguments.guides}")
        nets, boxes = read_guides(arguments.guides, directions)
        print(f"congestion map: {len(boxes)} guide boxes of {nets} nets (the DEF has {design['nets']} nets)")

        # Take the gcell grid from the DEF, else from the smallest guide edge
        if design["gcell"]["X"] and design["gcell"]["Y"]:
            edges_x = grid_lines(design["gcell"]["X"], die[0], die[2])
            edges_y = grid_lines(design["gcell"]["Y"], die[1], die[3])
            source = "GCELLGRID"
        else:
            step = min(min(x1 - x0, y1 - y0) for _, _, x0, y0, x1, y1 in boxes)
            edges_x = grid_lines(range(die[0], die[2], step), die[0], die[2])
            edges_y = grid_lines(range(die[1], die[3], step), die[1], die[3])
            source = "smallest guide"
        print(f"congestion map: {len(edges_x) - 1} x {len(edges_y) - 1} gcells of {edges_x[1] - edges_x[0]} units ({source})")
        area = regions(design)
    except (ParseError, OSError, ValueError) as error:
        fail(error)

    # Count capacity and demand per layer
    supply = {}
    used = {}
    for layer in layers:
        horizontal = directions[layer] == "HORIZONTAL"
        tracks = design["tracks"].get((layer, "Y" if horizontal else "X"))
        if not tracks:
            fail(f"the DEF has no {'Y' if horizontal else 'X'} tracks of {layer}, its preferred direction")
        blocked = [box for name, box in design["blockages"] if name == layer]
        if layer in MACRO_LAYERS:
            blocked += [box for _, _, box in design["macros"]]
        supply[layer] = capacity(edges_x, edges_y, tracks, horizontal, blocked) * (1 - arguments.adjustment)
        used[layer] = demand(edges_x, edges_y, boxes, layer)
        usage = used[layer].sum() / supply[layer].sum()
        print(f"congestion map: {layer} {directions[layer].lower():10s} capacity {supply[layer].sum():9.0f}  "
              f"demand {used[layer].sum():8.0f}  usage {100 * usage:5.1f} %")

    # Form the ratios over all layers and by direction
    groups = {"all": layers,
              "horizontal": [layer for layer in layers if directions[layer] == "HORIZONTAL"],
              "vertical": [layer for layer in layers if directions[layer] == "VERTICAL"]}
    totals = {}
    for group, members in groups.items():
        group_used = sum(used[layer] for layer in members)
        group_supply = sum(supply[layer] for layer in members)
        with numpy.errstate(divide="ignore", invalid="ignore"):
            ratio = numpy.where(group_supply > 0, group_used / group_supply, numpy.where(group_used > 0, numpy.inf, 0.0))
        totals[group] = (group_used, group_supply, ratio)
    ratio_all = totals["all"][2]
    print(f"congestion map: whole die usage {100 * totals['all'][0].sum() / totals['all'][1].sum():.1f} %, "
          f"{100 * numpy.mean(ratio_all > 1):.2f} % of gcells over 100 %")

    # Find the tightest window of 4 x 4 gcells
    window = 4
    kernel_used = numpy.lib.stride_tricks.sliding_window_view(totals["all"][0], (window, window)).sum(axis=(2, 3))
    kernel_supply = numpy.lib.stride_tricks.sliding_window_view(totals["all"][1], (window, window)).sum(axis=(2, 3))
    windowed = kernel_used / numpy.maximum(kernel_supply, 1e-9)
    row, column = numpy.unravel_index(numpy.argmax(windowed), windowed.shape)
    units = design["units"]
    tightest = (f"({edges_x[column] / units:.1f}, {edges_y[row] / units:.1f}) "
                f"({edges_x[column + window] / units:.1f}, {edges_y[row + window] / units:.1f}) um "
                f"at {100 * windowed[row, column]:.0f} %")
    print(f"congestion map: tightest {window} x {window} gcells {tightest}")

    # Write the region table
    centre_x = (edges_x[:-1] + edges_x[1:]) / 2
    centre_y = (edges_y[:-1] + edges_y[1:]) / 2
    lines = [f"Congestion by region: {ESTIMATE_NOTE}",
             f"Guides {arguments.guides}, layers {arguments.layers}, {100 * arguments.adjustment:g} % held back",
             "",
             f"{'Region':30s} {'Gcells':>7s} {'H mean':>7s} {'H p95':>7s} {'V mean':>7s} {'V p95':>7s} {'Over 100%':>9s}"]
    for name, boxes_of_region in area.items():
        inside = numpy.zeros(ratio_all.shape, dtype=bool)
        for x0, y0, x1, y1 in boxes_of_region:
            inside |= ((centre_y[:, None] >= y0) & (centre_y[:, None] < y1) & (centre_x[None, :] >= x0) & (centre_x[None, :] < x1))
        if not inside.any():
            fail(f"region {name} holds no gcell")
        row = [f"{name:30s} {int(inside.sum()):7d}"]
        for group in ("horizontal", "vertical"):
            values = totals[group][2][inside]
            values = values[numpy.isfinite(values)]
            row.append(f"{100 * values.mean():6.1f}% {100 * percentile(values, 95):6.1f}%")
        row.append(f"{100 * numpy.mean(ratio_all[inside] > 1):8.2f}%")
        lines.append(" ".join(row))
    all_h = totals["horizontal"][2][numpy.isfinite(totals["horizontal"][2])]
    all_v = totals["vertical"][2][numpy.isfinite(totals["vertical"][2])]
    lines.append(f"{'whole die':30s} {ratio_all.size:7d} {100 * all_h.mean():6.1f}% {100 * percentile(all_h, 95):6.1f}% "
                 f"{100 * all_v.mean():6.1f}% {100 * percentile(all_v, 95):6.1f}% {100 * numpy.mean(ratio_all > 1):8.2f}%")
    blocked_demand = int(sum((~numpy.isfinite(totals[group][2])).sum() for group in ("horizontal", "vertical")))
    lines += ["", f"Tightest window of {window} x {window} gcells: {tightest}",
              f"Gcells with demand on a direction that has no track left (left out of the means): {blocked_demand}"]
    with open(arguments.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Draw the picture
    try:
        draw(arguments.image, design, (totals["all"][0], totals["all"][1]), edges_x, edges_y, arguments.tile)
    except Exception as error:
        fail(f"picture not drawn: {error}")
    print(f"congestion map: written {arguments.image}")


if __name__ == "__main__":
    main()
