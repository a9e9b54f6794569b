"""Trial fill of the block's own outline with the kit's fill patterns

Run as: $PYTHON_EXE scripts/fill.py IN.gds IN.def OUT.gds OUT_rects.txt [OUT_summary.txt]

The patterns, steps and keep-out distances are those of the kit's KLayout fill macros (sg13g2_filler_Metal,
sg13g2_filler_TopMetal and sg13g2_filler_ActGatP in the kit's KLayout technology), applied to the block:
- The fill area is the block's L-shaped outline, 1 um inside its edges (half the largest fill-to-fill distance,
  so that a neighbour's fill at its own edge keeps the spacing), and never the notch, which is the neighbour's.
- Each SRAM's outline, 1 um out (3 um on TopMetal1), is kept clear on every layer: the macro is the kit's.
- Metal1 to Metal5: squares of 1 + d + 1 um on a step of 1 + 2d + 1 um, then 1 um squares on a step of 1 + d
  in what is left, d = 1.5 um on Metal1 and Metal2 and 2.0 um on Metal3 to Metal5; keep-out 0.42 um from drawn
  metal and pins (the kit's M*Fil.b and M*Fil.c minimum).
- TopMetal1: 5 x 10 um on a step of 8.05 x 13.05 um, 3 um from drawn TopMetal1. TopMetal2 is the chip grid's
  and gets no fill here.
- Activ 3.4 x 3.4 um on a 5 um step and GatPoly 5 x 1.4 um on a 10 x 2.5 um step, with the kit's keep-outs from
  Activ, GatPoly, Cont and the NWell edge; the outline of every cell is kept clear too, so that no device layer
  lies over a cell.
Fill shapes are on the kit's fill datatype (22), in fill cells placed in the block's top cell. The rectangle list
gives each fill shape in database units as 'LAYER x1 y1 x2 y2', for the database copy that extraction reads.
FILL_SPACING_UM sets d for a denser fill: one distance for Metal1 to Metal5, then any layer of its own, as in
'1.0 Metal2=0.7' (the integration notes' fill).
FILL_LAYERS (a comma list of Metal1 to Metal5, TopMetal1 and Activ, which brings GatPoly) fills only those
layers, so that several processes can share one fill; OUT.gds '-' writes no GDS.
"""
import os
import sys
import time

import klayout.db as db

from outline import die_outline

if len(sys.argv) < 5:
    sys.exit("fill: FAIL, usage: fill.py IN.gds IN.def OUT.gds OUT_rects.txt [OUT_summary.txt]")
source, die_def, target, rects_file = sys.argv[1:5]
summary_file = sys.argv[5] if len(sys.argv) > 5 else None

started = time.time()
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
um = lambda value: int(round(value / layout.dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# The SRAMs' own shapes are not read: each macro's outline is kept clear as a whole
sram_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13")]


def shapes(number, *datatypes):
    region = db.Region()
    for datatype in datatypes:
        shapes_iter = top.begin_shapes_rec(layer(number, datatype))
        shapes_iter.unselect_cells(sram_cells)
        region += db.Region(shapes_iter)
    return region.merged()


# The outline: the DEF's DIEAREA polygon, the notch left out
die, corners = die_outline(die_def, "fill")
inside = die.sized(-um(1.0))

macros = db.Region()
cell_outlines = db.Region()
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if name.startswith("RM_IHPSG13"):
        macros.insert(inst.bbox())
    else:
        cell_outlines.insert(inst.bbox())
macros.merge()
cell_outlines.merge()

summary = []
rects = []


def fill_cell(name, number, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layer(number, 22)).insert(db.Box(0, 0, um(width), um(height)))
    return cell


def place(area, cell, width, height, step_x, step_y):
    """Fill area with the cell on a step; return the region of the fill shapes on the cell's layer so far"""
    fc_box = db.Box(0, 0, um(width), um(height))
    top.fill_region(area, cell.cell_index(), fc_box, db.Vector(um(step_x), 0), db.Vector(0, um(step_y)),
                    db.Point(0, 0), None, db.Vector(0, 0), None)
    # fill_region places arrays of the fill cell: read the shapes flat
    fill_layer = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()][0]
    return db.Region(top.begin_shapes_rec(fill_layer))


def metal(name, number, distance, keep):
    print(f"fill: {name} at {distance} um between fill shapes", flush=True)
    drawn = shapes(number, 0, 2)
    area = inside - drawn.sized(um(keep)) - macros.sized(um(1.0))
    side = 1.0 + distance + 1.0
    large = fill_cell(f"FILL_{name}_L", number, side, side)
    placed = place(area, large, side, side, side + distance, side + distance)
    rest = area - placed.sized(um(distance))
    small = fill_cell(f"FILL_{name}_S", number, 1.0, 1.0)
    record(name, place(rest, small, 1.0, 1.0, 1.0 + distance, 1.0 + distance))


def record(name, placed):
    print(f"fill: {name} done at {time.time() - started:.0f} s", flush=True)
    count = 0
    for polygon in placed.each():
        box = polygon.bbox()
        if not polygon.is_box():
            sys.exit(f"fill: FAIL, a {name} fill shape is not a rectangle: {polygon}")
        rects.append(f"{name} {box.left} {box.bottom} {box.right} {box.top}")
        count += 1
    summary.append(f"{name}: {count} fill shapes, {placed.area() * layout.dbu ** 2 / 1e6:.4f} mm2")


# Read the distances between metal fill shapes
# The kit's fill macro takes any distance from 0.42 um (M*Fil.b) up, with 1.5 and 2.0 um as its defaults.
distances = {"Metal1": 1.5, "Metal2": 1.5, "Metal3": 2.0, "Metal4": 2.0, "Metal5": 2.0}
spacing = os.environ.get("FILL_SPACING_UM")
if spacing is not None:
    words = spacing.split()
    try:
        if not words or "=" in words[0]:
            raise ValueError
        distances = dict.fromkeys(distances, float(words[0]))
        for word in words[1:]:
            name, value = word.split("=")
            if name not in distances:
                raise ValueError
            distances[name] = float(value)
    except ValueError:
        sys.exit(f"fill: FAIL, FILL_SPACING_UM '{spacing}' is not a distance followed by LAYER=DISTANCE words "
                 f"for {', '.join(distances)}")
    for name, value in distances.items():
        if value < 0.42:
            sys.exit(f"fill: FAIL, FILL_SPACING_UM gives {name} {value} um, under the kit's 0.42 um")
all_layers = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "Activ")
chosen = os.environ.get("FILL_LAYERS")
chosen = all_layers if chosen is None else tuple(chosen.split(","))
if not chosen or any(name not in all_layers for name in chosen):
    sys.exit(f"fill: FAIL, FILL_LAYERS '{os.environ.get('FILL_LAYERS')}' is not a list of {', '.join(all_layers)}")
for name, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    if name in chosen:
        metal(name, number, distances[name], 0.42)

# TopMetal1
if "TopMetal1" in chosen:
    drawn = shapes(126, 0, 2)
    area = inside - drawn.sized(um(3.0)) - macros.sized(um(3.0))
    tm1 = fill_cell("FILL_TopMetal1", 126, 5.0, 10.0)
    record("TopMetal1", place(area, tm1, 5.0, 10.0, 5.0 + 3.05, 10.0 + 3.05))


# Activ and GatPoly, with the kit's keep-outs, outside every cell and macro
def devices_fill():
    activ = shapes(1, 0, 2)
    gatpoly = shapes(5, 0, 2)
    cont = shapes(6, 0)
    nwell = shapes(31, 0, 2)
    nwell_edge = nwell.sized(um(1.0)) - nwell.sized(-um(1.0))
    keep_activ = gatpoly.sized(um(1.1)) + cont.sized(um(1.1)) + activ.sized(um(0.42)) + nwell_edge
    nwell_edge_gp = nwell.sized(um(1.1)) - nwell.sized(-um(1.1))
    keep_gatpoly = (activ.sized(um(1.1)) + gatpoly.sized(um(1.1)) + cont.sized(um(1.1)) + nwell_edge_gp
                    + shapes(14, 0).sized(um(1.1)))
    devices = inside - cell_outlines - macros.sized(um(1.0)) - keep_activ - keep_gatpoly
    act = fill_cell("FILL_Activ", 1, 3.4, 3.4)
    placed = place(devices, act, 3.4, 3.4, 5.0, 5.0)
    record("Activ", placed)
    gp_area = devices - placed.sized(um(1.1))
    gp = fill_cell("FILL_GatPoly", 5, 5.0, 1.4)
    record("GatPoly", place(gp_area, gp, 5.0, 1.4, 10.0, 2.5))


if "Activ" in chosen:
    devices_fill()

if target != "-":
    layout.write(target)
with open(rects_file, "w") as out:
    out.write("# fill rectangles in database units, written by scripts/fill.py from " + source + "\n")
    out.write("\n".join(rects) + "\n")
text = "\n".join(summary)
print(text)
print(f"fill: {len(rects)} rectangles, outline of {corners} corners from {die_def}")
if summary_file:
    with open(summary_file, "w") as out:
        out.write(text + "\n")
