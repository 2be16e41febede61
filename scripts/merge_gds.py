# GDS merge of the final DEF with the kit's cell layouts

import os
import re
import sys

import pya

environment = os.environ

# Read the DEF with the layer map of the kit's technology file and the flow's own LEF files, since
# the technology file names its LEF relative to the DEF's folder
technology = pya.Technology()
technology.load(environment["LAYER_TECH"])
options = technology.load_layout_options
lefs = [environment["TECH_LEF"]] + environment["CELL_LEFS"].split() + environment["MACRO_LEFS"].split()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"merge: reading {environment['DEF_FILE']}")
layout.read(environment["DEF_FILE"], options)
top = layout.top_cell()

# Replace each LEF macro's abstract with its layout from the kit; the DEF's own vias stay, and
# macros without a layout stay empty
masters = set()
for path in lefs:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
wanted = {layout.cell(index).name: index for index in top.called_cells() if layout.cell(index).name in masters}
empty = set(environment["EMPTY_CELLS"].split())
drawn = set()
for path in environment["CELL_GDS"].split():
    library = pya.Layout()
    library.read(path)
    for name, index in wanted.items():
        if name in drawn or name in empty or not library.has_cell(name):
            continue
        cell = layout.cell(index)
        cell.clear()
        cell.copy_tree(library.cell(name))
        drawn.add(name)
for name in empty & wanted.keys():
    layout.cell(wanted[name]).clear()
    print(f"merge: {name} has no layout in the kit and stays empty")
missing = sorted(wanted.keys() - drawn - empty)
if missing:
    print(f"merge: FAIL, no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    sys.exit(1)

# Drop cells that nothing places, then write the merged layout
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
# Write no timestamps, so that a GDS rebuilt from the same DEF is the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(environment["GDS_FILE"], save_options)
print(f"merge: wrote {environment['GDS_FILE']} with {len(drawn)} cell layouts, top cell {top.name}")
