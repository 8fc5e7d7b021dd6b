#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as kdb
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a layout picture of a GDS with the kit's layer colors.")
parser.add_argument("gds")
parser.add_argument("--layers", required=True, help="the kit's .lyp layer properties")
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, default=1600, help="pixels along the longer side")
parser.add_argument("--hide", default="", help="words of layer names, or layer/datatype, to leave out, with commas between them")
parser.add_argument("--lef", nargs="*", default=[], help="LEF files whose macros have no layout in the GDS, drawn as their outlines")
args = parser.parse_args()

for path in [args.gds, args.layers] + args.lef:
    if not pathlib.Path(path).is_file():
        sys.exit(f"picture: no file {path}")

view = lay.LayoutView()
view.load_layout(args.gds, True)
layout = view.cellview(0).layout()

# outlines of macros without layout, such as the SRAMs' abstracts
sizes = {}
for lef in args.lef:
    macro = None
    for line in open(lef):
        found = re.match(r"\s*MACRO (\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))
outline = layout.layer(236, 0)
drawn = 0
for cell in layout.each_cell():
    if cell.bbox().empty() and cell.name in sizes:
        width, height = sizes[cell.name]
        cell.shapes(outline).insert(kdb.DBox(0, 0, width, height))
        drawn += 1
if args.lef and not drawn:
    sys.exit("picture: no macro of the LEF files stands empty in the GDS")

view.load_layer_props(args.layers)
macros = lay.LayerPropertiesNode()
macros.source = "236/0"
macros.name = "macro outline"
macros.fill_color = 0x404040
macros.frame_color = 0x000000
macros.dither_pattern = 0
view.insert_layer(view.end_layers(), macros)

# Cell outlines go first, under the wiring, in light grey.
cells = lay.LayerPropertiesNode()
cells.source = "100/0"
cells.name = "cells"
cells.fill_color = 0xe0e0e0
cells.frame_color = 0xe0e0e0
cells.dither_pattern = 0
view.insert_layer(view.begin_layers(), cells)

view.max_hier()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")

# The kit's stipples fade to one tint at this scale, so each routing layer gets a solid color of its own.
routing = {"20/0": 0x3060c0, "30/0": 0x30a030, "40/0": 0xd08020, "50/0": 0xc03030, "60/0": 0x8040a0, "70/0": 0x606060}
hidden = {word for word in args.hide.split(",") if word}
shown = 0
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    source = node.source.split("@")[0]
    words = set(node.name.split()) if node.name else set()
    node.visible = node.name in ("cells", "macro outline") or not ((words | {source}) & hidden)
    if source in routing:
        node.fill_color = routing[source]
        node.frame_color = routing[source]
        node.dither_pattern = 0
    shown += node.visible
    layer.next()

if shown == 0:
    sys.exit("picture: no layer left to draw")

box = layout.top_cell().dbbox()
if box.width() >= box.height():
    width, height = args.size, max(1, round(args.size * box.height() / box.width()))
else:
    width, height = max(1, round(args.size * box.width() / box.height())), args.size
view.resize(width, height)
view.zoom_box(box)
view.save_image(args.out, width, height)
print(f"picture: {args.out} ({width} x {height})")
