# GDS merge of the top

import os
import re
import sys

import pya

# Cells of the memories' bit kit that carry no shapes of their own
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")

# Read the DEF with the given LEFs and layer map
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(layer_map)
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"gds: no cell {design} in the DEF")
    sys.exit(1)
print(f"gds: read {def_file}")

# Empty the cells that the LEFs drew, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Fill the cells from the kit's layouts
for path in layouts.split():
    layout.read(path)
    print(f"gds: read {path}")

# Copy each hardened block with its own cells. Its cells and vias can share names with
# the top's, so they are copied under new names rather than read into the same layout.
for item in blocks.split():
    name, path = item.split("=", 1)
    target = layout.cell(name)
    if target is None:
        print(f"gds: no cell {name} in the DEF")
        sys.exit(1)
    block_layout = pya.Layout()
    block_layout.read(path)
    source = block_layout.cell(name)
    if source is None:
        print(f"gds: no cell {name} in {path}")
        sys.exit(1)
    target.clear()
    target.copy_tree(source)
    print(f"gds: copied {name} from {path}")

# Every cell under the top must now have a layout, except the black boxes
black = set(black_boxes.split())
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in black or cell.name.startswith("VIA") or ALLOWED_EMPTY.fullmatch(cell.name):
        continue
    if cell.is_empty():
        missing.append(cell.name)
if missing:
    print(f"gds: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)
for name in sorted(black):
    if layout.cell(name) is not None:
        print(f"gds: {name} left empty as a black box")

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"gds: wrote {out} with {len(top.called_cells())} cells under {design}")
