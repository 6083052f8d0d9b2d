#!/usr/bin/env python3
# ============================================================================
# gds_picture.py    PNG of a block's GDS, every drawn layer shown
# ============================================================================
# Usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds OUT.png [WIDTH]
# Renders the top cell with klayout's layout view, showing only the signal
# routing layers M2 to M7 (GDS layers 20 to 70 of the ASAP7 map), so that the
# routing density shows; the rails and M8/M9 mesh would cover it.
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit("usage: gds_picture.py LAYOUT.gds OUT.png [WIDTH]")
source, target = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(source, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
if top is None:
    sys.exit(f"gds_picture: no top cell in {source}")
shown = {20, 30, 40, 50, 60, 70}
layers = view.begin_layers()
count = 0
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    count += node.visible
    layers.next()
if count == 0:
    sys.exit(f"gds_picture: none of the layers {sorted(shown)} is in {source}")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
if box.empty():
    sys.exit(f"gds_picture: {source} is empty")
height = int(width * box.height() / box.width())
view.save_image(target, width, height)
print(f"gds_picture: {target} written, {width} x {height} pixels of {box.width():.2f} x {box.height():.2f} um")
