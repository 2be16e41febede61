#!/usr/bin/env python3
# Mask comparison of two GDS files
#
# Every layer up to V0 (wells, fins, gate, gate cut, active, selects, LIG, LISD, V0, the threshold and
# SRAM markers and the cell boundary) is front-end, because the kit draws it only inside its cells
# and the technology LEF routes from M1 up. M1 to M9, V1 to V9, their pins and labels, the die area and
# the placement blockages are back-end.

import argparse
import collections
import csv
import os
import re
import sys
import time

import klayout.db as db

FRONT_END_LAYERS = {1, 2, 3, 7, 8, 10, 11, 12, 13, 16, 17, 18, 88, 97, 98, 99, 100, 110}
BACK_END_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95, 101, 235}

# The DEF reader of merge_gds.py puts the placement blockages on a layer that has a name but no
# number, and it arrives as 31/0 in the flow's GDS files. It is a marker for the placer, not a mask.
FLOW_LAYERS = {(31, 0): "PLACEMENT_BLK"}

MAX_THREADS = 4


def fail(reason):
    print(f"mask compare: FAIL, {reason}")
    sys.exit(1)


def read_layer_names(kit_table, technology):
    names = dict(FLOW_LAYERS)

    # Kit's layer table: name, purpose, layer, datatype
    with open(kit_table) as table:
        for line in table:
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#"):
                names[(int(words[2]), int(words[3]))] = f"{words[0]} {words[1]}"

    # DEF layer map of the flow's technology file, for the die area
    with open(technology) as file:
        text = file.read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path} ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout


def layer_keys(layout, path):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            fail(f"unreadable layer {info} in {path}")
        keys[(info.layer, info.datatype)] = index
    return keys


def flat_multiplicity(layout):
    top = layout.top_cell()
    multiplicity = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = multiplicity[index]
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            multiplicity[instance.cell_index] += count * instance.cell_inst.size()
    return multiplicity


def flat_shape_count(layout, multiplicity, index):
    total = 0
    for cell_index, count in multiplicity.items():
        shapes = layout.cell(cell_index).shapes(index)
        if shapes.is_empty():
            continue
        texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
        total += count * (shapes.size() - texts)
    return total


def flat_labels(layout, index):
    labels = collections.Counter()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        labels[(text.string, text.x, text.y)] += 1
        iterator.next()
    return labels


def layer_class(key):
    if key[0] in FRONT_END_LAYERS:
        return "front-end"
    if key[0] in BACK_END_LAYERS or key in FLOW_LAYERS:
        return "back-end"
    return None


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files of one top cell")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("report", help="CSV file with one row a layer")
    parser.add_argument("--layer-table", required=True, help="the kit's layer map")
    parser.add_argument("--technology", required=True, help="the flow's KLayout technology file")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    options = parser.parse_args()
    start = time.time()

    # Layer names
    for path in (options.layer_table, options.technology):
        if not os.path.isfile(path):
            fail(f"no layer map {path}")
    names = read_layer_names(options.layer_table, options.technology)

    # Read both layouts
    print(f"masks: reading {options.before}")
    before = read_layout(options.before)
    print(f"masks: reading {options.after}")
    after = read_layout(options.after)
    if before.top_cell().name != after.top_cell().name:
        fail(f"top cell {before.top_cell().name} against {after.top_cell().name}")
    if before.dbu != after.dbu:
        fail(f"database unit {before.dbu} against {after.dbu}")
    before_keys = layer_keys(before, options.before)
    after_keys = layer_keys(after, options.after)
    keys = sorted(before_keys.keys() | after_keys.keys())
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys
               if (layer, datatype) not in names or layer_class((layer, datatype)) is None]
    if unnamed:
        fail(f"layer(s) {', '.join(unnamed)} not in the kit's layer map")
    read_time = time.time() - start
    print(f"masks: {len(keys)} layers, top cell {before.top_cell().name}, read in {read_time:.1f} s")

    # Add each missing layer empty, so that both sides have every layer
    for key in keys:
        if key not in before_keys:
            before_keys[key] = before.layer(*key)
        if key not in after_keys:
            after_keys[key] = after.layer(*key)

    # Tiled XOR of every layer in one pass
    threads = min(options.threads, MAX_THREADS)
    print(f"masks: XOR of {len(keys)} layers in {options.tile:g} um tiles on {threads} threads")
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = before.dbu
    processor.tile_size(options.tile, options.tile)
    outputs = {}
    statements = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", before.top_cell().begin_shapes_rec(before_keys[key]))
        processor.input(f"b{number}", after.top_cell().begin_shapes_rec(after_keys[key]))
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        statements.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(statements))
    try:
        processor.execute("mask XOR")
    except RuntimeError as error:
        fail(f"XOR did not complete ({error})")
    xor_time = time.time() - start - read_time
    print(f"masks: XOR done in {xor_time:.1f} s")

    # Shape and label counts, flattened
    print("masks: counting shapes and labels")
    before_multiplicity = flat_multiplicity(before)
    after_multiplicity = flat_multiplicity(after)
    area_unit = before.dbu * before.dbu
    rows = []
    for key in keys:
        layer, datatype = key
        try:
            xor = outputs[key].merged()
            before_labels = flat_labels(before, before_keys[key])
            after_labels = flat_labels(after, after_keys[key])
            row = {
                "layer": f"{layer}/{datatype}",
                "name": names[key],
                "class": layer_class(key),
                "shapes_before": flat_shape_count(before, before_multiplicity, before_keys[key]),
                "shapes_after": flat_shape_count(after, after_multiplicity, after_keys[key]),
                "labels_before": sum(before_labels.values()),
                "labels_after": sum(after_labels.values()),
                "xor_area_um2": xor.area() * area_unit,
                "xor_shapes": xor.count(),
                "labels_changed": sum(((before_labels - after_labels) + (after_labels - before_labels)).values()),
            }
        except RuntimeError as error:
            fail(f"unreadable layer {layer}/{datatype} ({error})")
        row["changed"] = "yes" if row["xor_shapes"] or row["labels_changed"] else "no"
        rows.append(row)

    # Table and CSV
    header = f"{'layer':>7}  {'name':<16} {'class':<9} {'shapes 1':>9} {'shapes 2':>9} {'labels 1':>8} " \
             f"{'labels 2':>8} {'XOR um2':>12} {'XOR shapes':>10} {'labels diff':>11}  changed"
    print(header)
    for row in rows:
        print(f"{row['layer']:>7}  {row['name']:<16} {row['class']:<9} {row['shapes_before']:>9} "
              f"{row['shapes_after']:>9} {row['labels_before']:>8} {row['labels_after']:>8} "
              f"{row['xor_area_um2']:>12.4f} {row['xor_shapes']:>10} {row['labels_changed']:>11}  {row['changed']}")
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w", newline="") as report:
        writer = csv.DictWriter(report, fieldnames=list(rows[0].keys()), lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, "xor_area_um2": f"{row['xor_area_um2']:.6f}"})
    print(f"masks: wrote {options.report}")
    print(f"masks: read {read_time:.1f} s, XOR {xor_time:.1f} s, total {time.time() - start:.1f} s")

    # Verdict
    changed = [row for row in rows if row["changed"] == "yes"]
    front_end = [f"{row['name']} {row['layer']}" for row in changed if row["class"] == "front-end"]
    if front_end:
        print(f"mask compare: FAIL, front-end layer(s) {', '.join(front_end)} changed")
        sys.exit(1)
    listed = ", ".join(f"{row['name']} {row['layer']}" for row in changed) or "none"
    noun = "layer" if len(changed) == 1 else "layers"
    print(f"mask compare: PASS, {len(changed)} {noun} changed ({listed}), no front-end change")


if __name__ == "__main__":
    main()
