# ============================================================================
# ir_map.py    IR drop map with its colour scale, as a PNG
# ============================================================================
# Usage: klayout -z -nc -rx -r scripts/ir_map.py -rd boxes=FILE -rd png=FILE
#        -rd scale_mv=MV -rd title=TEXT [-rd marks=X,Y,LABEL;...]
#        [-rd keepout=X1,Y1,X2,Y2] [-rd width=PIXELS]
#
# The boxes file is picture.tcl's, with the heat tiles of flow/ir.tcl made
# at HEAT_MV equal to scale_mv, so that a tile's value times scale_mv is its
# drop in mV.
import pya

HEAT_BINS = 10
# Drawing order, last on top; a dither of 1 leaves a shape hollow
OUTLINES = [
    ("die",   0x808080, 1),
    ("core",  0x808080, 1),
    ("pad",   0x505050, 0),
    ("macro", 0xffffff, 1),
]


def heat_colour(index):
    fraction = index / (HEAT_BINS - 1)
    red = int(255 * fraction)
    blue = int(255 * (1 - fraction))
    green = int(200 * (1 - abs(2 * fraction - 1)))
    return (red << 16) | (green << 8) | blue


def add_style(view, source, fill, frame, dither, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("ir_map")
outline_layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(OUTLINES)}
heat_layers = [layout.layer(100 + index, 0) for index in range(HEAT_BINS)]
keepout_layer = layout.layer(20, 0)
mark_layer = layout.layer(21, 0)
text_layer = layout.layer(22, 0)

# Layout outline and heat tiles
die = None
with open(boxes, "r") as source:
    for line in source:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        box = pya.DBox(*(float(value) for value in fields[1:5]))
        if kind == "heat":
            value = min(max(float(fields[5]), 0.0), 1.0)
            top.shapes(heat_layers[min(int(value * HEAT_BINS), HEAT_BINS - 1)]).insert(box)
        elif kind in outline_layers:
            top.shapes(outline_layers[kind]).insert(box)
        if kind == "die":
            die = box

if "keepout" in globals():
    top.shapes(keepout_layer).insert(pya.DBox(*(float(value) for value in keepout.split(","))))

# Worst points as crosses with their labels
size = die.width() / 80
if "marks" in globals() and marks:
    for mark in marks.split(";"):
        x, y, label = mark.split(",", 2)
        x, y = float(x), float(y)
        top.shapes(mark_layer).insert(pya.DBox(x - size, y - size / 6, x + size, y + size / 6))
        top.shapes(mark_layer).insert(pya.DBox(x - size / 6, y - size, x + size / 6, y + size))
        top.shapes(text_layer).insert(pya.DText(label, pya.DTrans(x + 1.5 * size, y - size)))

# Colour scale east of the die, from 0 at the bottom to scale_mv at the top
full_scale = float(scale_mv)
step = die.height() * 0.8 / HEAT_BINS
left = die.right + die.width() * 0.04
bottom = die.bottom + die.height() * 0.1
for index in range(HEAT_BINS):
    top.shapes(heat_layers[index]).insert(
        pya.DBox(left, bottom + index * step, left + step, bottom + (index + 1) * step))
for index in range(0, HEAT_BINS + 1, 2):
    label = "%.1f mV" % (full_scale * index / HEAT_BINS)
    top.shapes(text_layer).insert(
        pya.DText(label, pya.DTrans(left + 1.3 * step, bottom + index * step - step / 3)))
top.shapes(text_layer).insert(pya.DText(title, pya.DTrans(die.left, die.top + die.height() * 0.02)))

# View
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("default-text-size", "%g" % (die.height() / 40))
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.clear_layers()

for index, (name, colour, dither) in enumerate(OUTLINES[:3]):
    add_style(view, "%d/0" % (index + 1), colour, colour, dither)
for index in range(HEAT_BINS):
    add_style(view, "%d/0" % (100 + index), heat_colour(index), heat_colour(index), 0)
add_style(view, "4/0", OUTLINES[3][1], OUTLINES[3][1], OUTLINES[3][2])
add_style(view, "20/0", 0xffffff, 0xffffff, 1, 2)
add_style(view, "21/0", 0xffffff, 0xffffff, 0)
add_style(view, "22/0", 0xffffff, 0xffffff, 1)

view.max_hier()
margin = die.width() * 0.02
view.zoom_box(pya.DBox(die.left - margin, die.bottom - margin,
                       die.right + die.width() * 0.36, die.top + die.height() * 0.08))
pixels = int(globals().get("width", "800"))
view.save_image(png, pixels, int(pixels * (die.height() * 1.1) / (die.width() * 1.38)))
