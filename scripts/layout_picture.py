#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py  PNG picture of a routed GDS
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.lay as lay
except ImportError:
    raise SystemExit("layout_picture: no klayout module in this Python (run it with $PYTHON_EXE)")

LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

# The view draws the last entry on top
#   kit layer name          colour    stipple  frame
STYLES = (
    ("prBoundary.boundary", 0x383838, 1,       True),
    ("Activ.drawing",       0x1c3a1c, 0,       False),
    ("GatPoly.drawing",     0x4a1c1c, 0,       False),
    ("Metal1.drawing",      0x2850b0, 2,       False),
    ("Metal2.drawing",      0xe03040, 2,       False),
    ("Metal3.drawing",      0x30c040, 2,       False),
    ("Metal4.drawing",      0xff9c20, 2,       False),
    ("SRAM.drawing",        0x505058, 0,       True),
    ("Metal5.drawing",      0x30d0f0, 2,       False),
    ("TopMetal1.drawing",   0xc0a020, 5,       False),
    ("TopMetal2.drawing",   0xb050e0, 9,       False),
)

BACKGROUND = 0x000000

# One sample per pixel keeps the PNG near 150 kB at 800 px. Oversampling blends
# the stipples into noise that compresses badly (590 kB at 2, 830 kB at 3).
OVERSAMPLING = 1

DRAWING_THREADS = 2


def kit_layers(path):
    if not os.path.isfile(path):
        raise SystemExit(f"layout_picture: layer table {path} not found (is PDK_ROOT set?)")
    layers = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source:
            number, datatype = source.split("@")[0].split("/")
            layers[name] = (int(number), int(datatype))
    return layers


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        raise SystemExit(f"layout_picture: {path} has {len(tops)} top cells ({names}), expected one")
    top = tops[0]
    if top.bbox().empty():
        raise SystemExit(f"layout_picture: top cell {top.name} of {path} is empty")
    return top


def layer_node(name, number, datatype, colour, stipple, frame):
    node = lay.LayerPropertiesNode()
    node.name = name
    node.source = f"{number}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = stipple
    node.width = 1 if frame else 0
    return node


def main():
    parser = argparse.ArgumentParser(description="Draw the whole top cell of a GDS file as a PNG picture.")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("width", type=int)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        raise SystemExit(f"layout_picture: {arguments.gds} not found")
    if arguments.width < 16:
        raise SystemExit(f"layout_picture: width {arguments.width} is too small")

    layers = kit_layers(LAYER_PROPERTIES)
    missing = [style[0] for style in STYLES if style[0] not in layers]
    if missing:
        raise SystemExit(f"layout_picture: layers {', '.join(missing)} not in {LAYER_PROPERTIES}")

    view = lay.LayoutView()
    cellview = view.load_layout(arguments.gds, False)
    top = top_cell(view.cellview(cellview).layout(), arguments.gds)
    box = top.dbbox()
    height = max(1, round(arguments.width * box.height() / box.width()))

    # View setup
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("drawing-workers", str(DRAWING_THREADS))
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("no-stipple", "false")

    view.cellview(cellview).set_cell_name(top.name)
    view.clear_layers()
    for name, colour, stipple, frame in STYLES:
        number, datatype = layers[name]
        view.insert_layer(view.end_layers(), layer_node(name, number, datatype, colour, stipple, frame))

    view.max_hier()
    view.zoom_box(box)

    # Picture
    if os.path.exists(arguments.png):
        os.remove(arguments.png)
    view.save_image_with_options(arguments.png, arguments.width, height, 0, OVERSAMPLING, 0, box, False)
    if not os.path.isfile(arguments.png) or os.path.getsize(arguments.png) == 0:
        raise SystemExit(f"layout_picture: no picture written to {arguments.png}")
    print(f"layout_picture: {top.name} {box.width():.2f} x {box.height():.2f} um -> {arguments.png} ({arguments.width} x {height} px)")


if __name__ == "__main__":
    sys.exit(main())
