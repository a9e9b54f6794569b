"""Layer density of the block over its own outline, the notch left out

Run as: $PYTHON_EXE scripts/layer_density.py GDS DEF
The kit's density rules measure over the layout's bounding box, which for this block holds the neighbour's notch.
This gives each layer's drawn and fill shapes (datatypes 0, 2 and 22), merged, over the area of the DEF's
DIEAREA polygon, SRAMs included. It prints one line a layer and fails if the GDS or the polygon can't be read.
A second line a layer gives the density of each 800 x 800 um window of the kit's deck (a 400 um step from the
bounding box's lower left, with a last row and column at its upper and right edges) that lies wholly inside the
outline, where the architecture's density rule binds.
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
box = top.bbox()
box_area = box.area()

# Place the deck's windows
size = int(round(800.0 / layout.dbu))
step = int(round(400.0 / layout.dbu))


def origins(low, length):
    count = max(1 + (length - size) // step, 1)
    places = [low + index * step for index in range(count)]
    if length > size + (count - 1) * step:
        places.append(low + length - size)
    return places


windows = []
for x in origins(box.left, box.width()):
    for y in origins(box.bottom, box.height()):
        window = db.Region(db.Box(x, y, x + size, y + size))
        if (window - outline).is_empty():
            windows.append(((x - box.left) * layout.dbu, (y - box.bottom) * layout.dbu, window))
if not windows:
    sys.exit("layer_density: FAIL, no 800 um window lies wholly inside the outline")
for name, number in (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                     ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)):
    region = db.Region()
    for datatype in (0, 2, 22):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    region.merge()
    drawn = (region & outline).area()
    print(f"layer_density: {name} {100.0 * drawn / area:.2f}% of the outline, "
          f"{100.0 * drawn / box_area:.2f}% of the bounding box")
    figures = [f"x {x:.0f} y {y:.0f} um {100.0 * (region & window).area() / window.area():.2f}%"
               for x, y, window in windows]
    print(f"layer_density: {name} windows wholly inside the outline: {', '.join(figures)}")
