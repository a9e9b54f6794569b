"""Layer density of the block over its own outline, the notch left out

Run as: $PYTHON_EXE scripts/layer_density.py GDS DEF
The kit's density rules measure over the layout's bounding box, which for this block holds the neighbour's notch.
This gives each layer's drawn and fill shapes (datatypes 0, 2 and 22), merged, over the area of the DEF's
DIEAREA polygon, SRAMs included. It prints one line a layer and fails if the GDS or the polygon can't be read.
"""
import sys

import klayout.db as db

from outline import die_outline

if len(sys.argv) != 3:
    sys.exit("layer_density: FAIL, usage: layer_density.py GDS DEF")
gds, def_file = sys.argv[1:]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
outline, _ = die_outline(def_file, "layer_density")
area = outline.area()
box_area = top.bbox().area()
for name, number in (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                     ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)):
    region = db.Region()
    for datatype in (0, 2, 22):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    drawn = (region.merged() & outline).area()
    print(f"layer_density: {name} {100.0 * drawn / area:.2f}% of the outline, "
          f"{100.0 * drawn / box_area:.2f}% of the bounding box")
