# Slot picture
#
# Usage: klayout -zz -r scripts/slot_picture.py -rd table=TABLE -rd png=PNG [-rd width=PIXELS]
# Draws the table of scripts/slot_cells.tcl: cells coloured by slot, the SRAMs and the pins by interface.

import collections
import pya

width = int(globals().get("width", "1600"))
slot_colours = ["#0072b2", "#e69f00", "#009e73", "#cc79a7", "#56b4e9", "#d55e00"]
shared_colour = "#7a5c3a"
none_colour = "#b4b4b4"
pin_colours = {
    "sample": "#d00000",
    "trigger": "#6a3d9a",
    "record": "#1b7f1b",
    "ring": "#c89000",
    "control": "#000000",
}
pin_titles = {
    "sample": "sample input",
    "trigger": "trigger",
    "record": "record stream",
    "ring": "ring",
    "control": "clocks, resets, scan",
}
memory_names = {
    "RM_IHPSG13_1P_256x32_c2_bm_bist": "pattern",
    "RM_IHPSG13_2P_256x32_c2_bm_bist": "record",
}

# Read the table
database = ""
die = None
macros = []
cells = []
pins = []
print(f"slot_picture: reading {table}")
with open(table) as lines:
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "database":
            database = fields[1]
        elif fields[0] == "die":
            values = [float(value) for value in fields[1:]]
            die = pya.DPolygon([pya.DPoint(x, y) for x, y in zip(values[0::2], values[1::2])])
        elif fields[0] == "macro":
            macros.append((fields[1], fields[2], fields[3], pya.DBox(*[float(value) for value in fields[4:8]])))
        elif fields[0] == "cell":
            cells.append((fields[1], fields[2], pya.DBox(*[float(value) for value in fields[3:7]])))
        elif fields[0] == "pin":
            pins.append((fields[1], fields[2], pya.DBox(*[float(value) for value in fields[3:7]])))
if die is None or not cells:
    raise RuntimeError(f"slot_picture: FAIL, {table} holds no die or no cells")
slots = sorted({label for label, _, _ in cells if label.isdigit()}, key=int)
print(f"slot_picture: {len(cells)} cells, {len(macros)} SRAMs, {len(pins)} pins, slots {' '.join(slots)}")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("slots")
layer_order = []


def layer(name, colour, frame=None):
    index = layout.layer(len(layer_order) + 1, 0)
    layer_order.append((index, name, colour, frame or colour))
    return index


def colour_of(label):
    if label.isdigit():
        return slot_colours[int(label) % len(slot_colours)]
    return shared_colour if label == "shared" else none_colour


def text(target, string, x, y, height):
    region = pya.TextGenerator.default_generator().text(string, layout.dbu, height / 0.7)
    top.shapes(target).insert(region.moved(int(round(x / layout.dbu)), int(round(y / layout.dbu))))


# Die and cells
die_layer = layer("die", "#f6f6f6", "#000000")
top.shapes(die_layer).insert(die)
cell_layers = {}
for label in slots + ["shared", "none"]:
    cell_layers[label] = layer(f"cells {label}", colour_of(label))
for label, _, box in cells:
    if label != "patch":
        top.shapes(cell_layers.get(label, cell_layers["none"])).insert(box)

# Revision B's patch cells, drawn larger and on top, so that they show at the picture's scale
patch_cells = [box for label, _, box in cells if label == "patch"]
if patch_cells:
    patch_layer = layer("revision B patch", "#ff0000", "#000000")
    for box in patch_cells:
        top.shapes(patch_layer).insert(pya.DBox(box.center(), box.center()).enlarged(5, 5))
    print(f"slot_picture: {len(patch_cells)} patch cells marked")

# SRAMs in a light tint of their slot's colour, with the memory named on them
macro_layers = {}
for label in sorted({label for _, _, label, _ in macros}):
    channels = [255 - (255 - int(colour_of(label)[i:i + 2], 16)) * 45 // 100 for i in (1, 3, 5)]
    macro_layers[label] = layer(f"sram {label}", "#%02x%02x%02x" % tuple(channels), "#000000")
label_layer = layer("labels", "#000000")
for name, master, label, box in macros:
    top.shapes(macro_layers[label]).insert(box)
    caption = f"slot {label} {memory_names.get(master, master)}"
    text(label_layer, caption, box.left + 12, box.center().y - 14, 28)

# Pins as bars out of the die, so that each interface shows as a stretch along its edge
pin_layers = {group: layer(f"pins {group}", colour) for group, colour in pin_colours.items()}
pin_sides = collections.defaultdict(collections.Counter)
bar_length = 40.0
bar_width = 3.0
for name, group, box in pins:
    centre = box.center()
    for side, (dx, dy) in {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}.items():
        if not die.inside(pya.DPoint(centre.x + 2 * dx, centre.y + 2 * dy)):
            break
    if dx:
        bar = pya.DBox(centre.x, centre.y - bar_width / 2, centre.x + dx * bar_length, centre.y + bar_width / 2)
    else:
        bar = pya.DBox(centre.x - bar_width / 2, centre.y, centre.x + bar_width / 2, centre.y + dy * bar_length)
    outline = die.bbox()
    on_outline = min(abs(centre.x - outline.left), abs(centre.x - outline.right),
                     abs(centre.y - outline.bottom), abs(centre.y - outline.top)) < 5
    pin_sides[group][side if on_outline else "notch"] += 1
    top.shapes(pin_layers.get(group, pin_layers["control"])).insert(bar)

# Legend below the die
text_layer = layer("text", "#000000")
counts = collections.Counter((label, way) for label, way, _ in cells)
left = die.bbox().left
row_height = 42.0
text_height = 24.0
swatch = 30.0
top_of_legend = die.bbox().bottom - bar_length - 40
text(text_layer, f"{database}: cells by slot, SRAMs, pins by interface (fill left out)", left,
     top_of_legend - 30, 30)
entries = []
for label in slots:
    entries.append((cell_layers[label], f"slot {label}: {counts[(label, 'name')]:,} by name, "
                    f"{counts[(label, 'net')]:,} through nets"))
entries.append((cell_layers["shared"], f"shared units: {counts[('shared', 'name')]:,} by name, "
                f"{counts[('shared', 'net')]:,} through nets"))
entries.append((cell_layers["none"], f"no slot found: {counts[('none', 'none')]:,}"))
if patch_cells:
    entries.append((patch_layer, f"revision B patch: {len(patch_cells):,} cells, drawn 10 um wide"))
for group, sides in pin_sides.items():
    where = ", ".join(f"{side} {count}" for side, count in sides.most_common())
    entries.append((pin_layers[group], f"{pin_titles[group]} pins: {where}"))
columns = 2
column_width = die.bbox().width() / columns
rows = (len(entries) + columns - 1) // columns
for number, (index, caption) in enumerate(entries):
    x = left + (number // rows) * column_width
    y = top_of_legend - 90 - (number % rows) * row_height
    top.shapes(index).insert(pya.DBox(x, y, x + swatch, y + swatch))
    text(text_layer, caption, x + swatch + 12, y + (swatch - text_height) / 2, text_height)
notes = ["Cells that synthesis or repair named afresh take the slot that most of the cells sharing a net",
         "with them carry (nets of up to 16 pins), round by round from the named cells."]
for number, note in enumerate(notes):
    text(text_layer, note, left, top_of_legend - 90 - (rows + number) * row_height - 10, text_height)

# Render every layer solid, in the order drawn
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, name, colour, frame in layer_order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

# Save the picture at the requested width, keeping the aspect
box = top.dbbox().enlarged(20, 20)
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
print(f"slot_picture: wrote {png} ({width} x {height})")
