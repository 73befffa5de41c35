#!/usr/bin/env python3
# GDS merge

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", action="append", required=True, help="layouts of the standard cells and macros")
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--picture", help="PNG of the merged layout")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Read the routed DEF
# The LEF files are named here with full paths, because the reader finds LEF files relative to
# the DEF, and a DEF read from another folder then loses its vias and macros.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"GDS merge: reading {args.def_file}", flush=True)
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"GDS merge: top cell {top.name}, {layout.cells()} cells", flush=True)

# Empty the cell abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Read the cell layouts into the same cells
for gds in args.gds:
    print(f"GDS merge: reading {gds}", flush=True)
    layout.read(gds)

# Check every placed cell has a layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    print(f"GDS merge: FAIL {len(empty)} placed cells have no layout: {' '.join(empty[:10])}", flush=True)
    sys.exit(1)

# Copy pin shapes onto drawing
# Ports come out of the DEF on the pin datatype only, so wires that meet them at the next level
# would end short of any drawn metal.
copied = 0
for name, number in METAL_LAYERS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_DATATYPE)
    shapes = top.shapes(pin_layer)
    region = db.Region(shapes)
    top.shapes(drawing_layer).insert(region)
    copied += region.count()
print(f"GDS merge: copied {copied} pin shapes to the drawing datatype", flush=True)

# Write the merged layout
layout.write(args.output)
print(f"GDS merge: wrote {args.output}", flush=True)

# Draw the picture
# Only met2 to met4 and the cell outlines are shown, since fill, wells and the met1 rails would
# cover the core in one colour at this scale.
PICTURE_LAYERS = [
    ("met2", 69, 20, "#ff00ff"),
    ("met3", 70, 20, "#00a000"),
    ("met4", 71, 20, "#ff8000"),
    ("outline", 235, 4, "#000000"),
]
if args.picture:
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.output)
    view.clear_layers()
    for name, number, datatype, color in PICTURE_LAYERS:
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = f"{number}/{datatype}@1"
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = 0 if name != "outline" else 1
        node.transparent = False
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.picture, 1200, 800)
    print(f"GDS merge: wrote {args.picture}", flush=True)
