# ============================================================================
# picture.py    Renders the outline from picture.tcl to a PNG
# ============================================================================

# Usage: klayout -z -nc -rx -r picture.py -rd boxes=FILE -rd png=FILE
#        [-rd width=PIXELS] [-rd window=X1,Y1,X2,Y2]
import pya

# Drawing order and colours; heat tiles run from blue (0) to red (1)
STYLES = [
    ("die",         0x000000, 0x808080, 0),
    ("core",        0x101010, 0x808080, 0),
    ("padfill",     0x606060, 0x606060, 0),
    ("pad",         0x8c8c8c, 0xc8c8c8, 0),
    ("hard",        0x3a1a1a, 0x703030, 0),
    ("soft",        0x1a2a3a, 0x4080a0, 0),
    ("obstruction", 0xff4040, 0xff4040, 2),
    ("site0",       0x3a7bd5, 0x3a7bd5, 0),
    ("site1",       0x00a0a0, 0x00a0a0, 0),
    ("site2",       0x5cb85c, 0x5cb85c, 0),
    ("site3",       0xa0c040, 0xa0c040, 0),
    ("spine",       0xf0ad4e, 0xf0ad4e, 0),
    ("fifo",        0xd9534f, 0xd9534f, 0),
    ("host",        0xb05cd0, 0xb05cd0, 0),
    ("clock",       0xffffff, 0xffffff, 0),
    ("other",       0x909090, 0x909090, 0),
    ("macro",       0x505080, 0x9090d0, 0),
    ("macropin",    0xffff00, 0xffff00, 0),
    ("Metal5",      0x808000, 0x808000, 1),
    ("TopMetal1",   0x6060a0, 0x6060a0, 1),
    ("TopMetal2",   0xa06060, 0xa06060, 1),
]
HEAT_BINS = 10


def heat_colour(index):
    fraction = index / (HEAT_BINS - 1)
    red = int(255 * fraction)
    blue = int(255 * (1 - fraction))
    green = int(200 * (1 - abs(2 * fraction - 1)))
    return (red << 16) | (green << 8) | blue


layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")

layers = {}
for index, (name, fill, frame, dither) in enumerate(STYLES):
    layers[name] = layout.layer(index + 1, 0, name)
heat_layers = [layout.layer(100 + index, 0, "heat%d" % index) for index in range(HEAT_BINS)]

with open(boxes, "r") as source:
    for line in source:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        x1, y1, x2, y2 = (float(value) for value in fields[1:5])
        box = pya.DBox(x1, y1, x2, y2)
        if kind == "heat":
            value = min(max(float(fields[5]), 0.0), 1.0)
            top.shapes(heat_layers[min(int(value * HEAT_BINS), HEAT_BINS - 1)]).insert(box)
        elif kind in layers:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)

for index, (name, fill, frame, dither) in enumerate(STYLES):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (index + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

for index in range(HEAT_BINS):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (100 + index)
    properties.fill_color = heat_colour(index)
    properties.frame_color = heat_colour(index)
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
if "window" in globals():
    x1, y1, x2, y2 = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()
size = int(globals().get("width", "1000"))
view.save_image(png, size, size)
