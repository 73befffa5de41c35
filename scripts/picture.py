#!/usr/bin/env python3
"""Placement picture"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200

# Layers to draw, bottom first: source, fill, frame, dither pattern
STYLE = [
    ("DIE", 0xFFFFFF, 0x202020, 1),
    ("PLACEMENT_BLK", 0xF2E6C9, 0xD9C9A3, 0),
    ("CELLS", 0x3B6EA8, 0x3B6EA8, 0),
    ("met3.OBS", 0x9A9A9A, 0x505050, 0),
    ("PORT", 0xD0342C, 0xD0342C, 0),
]
PORT_MARKER = 6.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py LAYOUT.def OUT.png")
    def_file, png_file = sys.argv[1:]
    lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()

    # Read the placed layout
    print(f"picture: reading {def_file}", flush=True)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Draw each standard cell as its outline
    # The LEF views give the cells no shapes on drawn layers, so each instance gets a box of
    # its LEF size. Taps cover the core on a 14 um raster and would hide the logic, so they
    # are left out.
    sizes = {}
    for lef in lefs:
        with open(lef) as text:
            for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.S):
                sizes[name] = (float(width), float(height))
    cells = layout.layer(db.LayerInfo("CELLS"))
    drawn = 0
    for inst in top.each_inst():
        name = inst.cell.name
        if name not in sizes or "tapvpwrvgnd" in name or not inst.cell.is_empty():
            continue
        width, height = sizes[name]
        top.shapes(cells).insert(db.DBox(0, 0, width, height).transformed(inst.dcplx_trans))
        drawn += 1
    print(f"picture: {drawn} standard cells drawn", flush=True)

    # Mark the die and the ports
    # Port shapes are under a micron wide, so each gets a larger marker to show at this scale.
    die = layout.layer(db.LayerInfo("DIE"))
    ports = layout.layer(db.LayerInfo("PORT"))
    outline = layout.find_layer(db.LayerInfo(15, 0, "OUTLINE"))
    top.shapes(die).insert(top.dbbox())
    if outline is not None:
        top.shapes(outline).clear()
    marker = round(PORT_MARKER / layout.dbu)
    for name in ("met3.PIN", "met4.PIN"):
        layer = layout.find_layer(db.LayerInfo(name))
        if layer is None:
            continue
        for shape in top.shapes(layer).each():
            center = shape.bbox().center()
            top.shapes(ports).insert(db.Box(center.x - marker, center.y - marker, center.x + marker, center.y + marker))

    # Draw
    # Drawing stays in this thread, so that the image is complete when it is saved.
    view = lay.LayoutView()
    view.set_config("drawing-workers", "0")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    numbers = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        numbers[info.name] = f"{info.layer}/{info.datatype}" if info.layer >= 0 else info.name
    for name, fill, frame, dither in STYLE:
        if name not in numbers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{numbers[name]}@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = round(WIDTH * box.height() / box.width())
    view.save_image(png_file, WIDTH, height)
    print(f"picture: wrote {png_file}, {WIDTH} x {height} pixels", flush=True)


if __name__ == "__main__":
    main()
