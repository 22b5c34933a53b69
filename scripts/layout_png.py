"""Picture of a layout, for the run records.

Usage: $PYTHON_EXE scripts/layout_png.py LAYOUT.gds LAYERS.lyp PICTURE.png [WIDTH]

PYTHON_EXE is a Python with the klayout module.

The GDS is drawn whole, with the layer colours of the given layer
properties file (the platform's), over a white background. The script
fails when the GDS has other than one top cell, draws nothing, or the PNG is not
written.
"""

import os
import sys

import klayout.db as db  # noqa: F401  (loads the module that lay needs)
import klayout.lay as lay

if len(sys.argv) not in (4, 5):
    sys.exit(__doc__)
gds, lyp, out = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) == 5 else 1600
for path in (gds, lyp):
    if not os.path.isfile(path):
        sys.exit(f"layout_png: no file {path}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
if len(layout.top_cells()) != 1:
    sys.exit(f"layout_png: {gds} has {len(layout.top_cells())} top cells, not one")
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
if box.empty():
    sys.exit(f"layout_png: {gds} draws nothing")
height = max(1, int(width * box.height() / box.width()))
view.save_image(out, width, height)
if not os.path.isfile(out) or os.path.getsize(out) == 0:
    sys.exit(f"layout_png: {out} not written")
print(f"layout_png: {out} {width} x {height} from {gds}")
