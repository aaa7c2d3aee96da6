# ============================================================================
# pin_access.py    Free via sites on pins under held routing
# ============================================================================
# Usage: ACCESS_ODB=<database> ACCESS_OUT=<listing> [ACCESS_PINS=<file>]
#        openroad -python -no_splash -exit eco/pin_access.py
#
# A pin keeps its access under held wiring where a Via1 can land on it, on a
# Metal2 column, with its Metal1 and Metal2 pads clear of every other net's
# shapes by the layer's spacing. The listing gives, for each spare cell's
# signal pin (and each INSTANCE/PIN line of ACCESS_PINS), the number of such
# sites and the nets whose wires cover the others. The allocator's and the
# merge queues' groups are left out, since their units lie on the grant path.

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import wire_shapes  # noqa: E402


def fail(message):
    print(f"[ERROR pin_access] {message}", flush=True)
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, "")
    if value == "":
        if default is None:
            fail(f"{name} is not set")
        return default
    return value


tech = Tech()
design = Design(tech)
design.readDb(setting("ACCESS_ODB"))
block = design.getBlock()
db_tech = block.getDataBase().getTech()

# ----------------------------------------------------------------------------
# Pins to look at
# ----------------------------------------------------------------------------
left_out = re.compile(r"^spare_(allocator|site\d_queue)_")
spare_name = re.compile(r"^spare_(.+)_(inverter|nand|nor|mux|and_or|buffer|flip_flop)_\d+$")
pins = []
for inst in block.getInsts():
    match = spare_name.match(inst.getName())
    if not match or left_out.match(inst.getName()):
        continue
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins.append((match.group(1), iterm))

extra = setting("ACCESS_PINS", "")
if extra:
    with open(extra) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            instance, pin = line.rsplit("/", 1)
            inst = block.findInst(instance)
            if inst is None or inst.findITerm(pin) is None:
                fail(f"no pin {line}")
            pins.append(("driver", inst.findITerm(pin)))
if not pins:
    fail("no spare cell found")

# ----------------------------------------------------------------------------
# Shapes of every net near those pins
# ----------------------------------------------------------------------------
BUCKET = 5000
REACH = 20000
regions = set()
for _, iterm in pins:
    box = iterm.getBBox()
    for bx in range((box.xMin() - REACH) // BUCKET, (box.xMax() + REACH) // BUCKET + 1):
        for by in range((box.yMin() - REACH) // BUCKET, (box.yMax() + REACH) // BUCKET + 1):
            regions.add((bx, by))

shapes = {"Metal1": {}, "Metal2": {}}


def add_shape(layer, x0, y0, x1, y1, owner):
    if layer not in shapes:
        return
    for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
        for by in range(y0 // BUCKET, y1 // BUCKET + 1):
            if (bx, by) in regions:
                shapes[layer].setdefault((bx, by), []).append((x0, y0, x1, y1, owner))


def near(box):
    return any((bx, by) in regions
               for bx in range(box.xMin() // BUCKET, box.xMax() // BUCKET + 1)
               for by in range(box.yMin() // BUCKET, box.yMax() // BUCKET + 1))


for net in block.getNets():
    name = net.getName()
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                continue
            if near(sbox):
                add_shape(sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(),
                          sbox.xMax(), sbox.yMax(), name)
    wire = net.getWire()
    if wire is None:
        continue
    # A wire seldom strays far outside its pins' box
    terms = net.getTermBBox()
    terms = odb.Rect(terms.xMin() - REACH, terms.yMin() - REACH, terms.xMax() + REACH, terms.yMax() + REACH)
    if not near(terms):
        continue
    try:
        items = wire_shapes(wire)
    except ValueError as error:
        fail(str(error))
    for shape in items:
        if shape[0] == "via":
            _, via, x, y = shape
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None:
                    add_shape(layer.getName(), x + box.xMin(), y + box.yMin(),
                              x + box.xMax(), y + box.yMax(), name)
        else:
            _, layer, box = shape
            add_shape(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), name)


def blockers(layer, x0, y0, x1, y1, own):
    found = set()
    for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
        for by in range(y0 // BUCKET, y1 // BUCKET + 1):
            for (a0, b0, a1, b1, owner) in shapes[layer].get((bx, by), ()):
                if owner != own and a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1:
                    found.add(owner)
    return found


# ----------------------------------------------------------------------------
# Via sites on each pin
# ----------------------------------------------------------------------------
# A site is a Metal2 column crossing a Metal1 row within the pin's shapes.
# The via's pads are the larger of the kit's Via1 pads, so the count is on
# the safe side.
metal1 = db_tech.findLayer("Metal1")
metal2 = db_tech.findLayer("Metal2")
spacing1 = metal1.getSpacing()
spacing2 = metal2.getSpacing()
columns = block.findTrackGrid(metal2).getGridX()
rows = block.findTrackGrid(metal1).getGridY()
PAD1 = 145
PAD2 = 145


def pin_boxes(iterm):
    return [rect for layer, rect in iterm.getGeometries() if layer.getName() == "Metal1"]


def in_range(values, low, high):
    return [v for v in values if low <= v <= high]


with open(setting("ACCESS_OUT"), "w") as out:
    out.write("# group\tinstance/pin\tnet\tsites\tfree\tcovering nets\n")
    for group, iterm in pins:
        net = iterm.getNet()
        own = net.getName() if net is not None and group != "driver" else ""
        sites = 0
        free = 0
        covering = set()
        for rect in pin_boxes(iterm):
            for x in in_range(columns, rect.xMin(), rect.xMax()):
                for y in in_range(rows, rect.yMin(), rect.yMax()) or [(rect.yMin() + rect.yMax()) // 2]:
                    sites += 1
                    found = blockers("Metal1", x - PAD1 - spacing1, y - PAD1 - spacing1,
                                     x + PAD1 + spacing1, y + PAD1 + spacing1, own)
                    found |= blockers("Metal2", x - PAD2 - spacing2, y - PAD2 - spacing2,
                                      x + PAD2 + spacing2, y + PAD2 + spacing2, own)
                    if found:
                        covering |= found
                    else:
                        free += 1
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        out.write(f"{group}\t{name}\t{net.getName() if net else '-'}\t{sites}\t{free}\t"
                  f"{' '.join(sorted(covering)) or '-'}\n")
print(f"[INFO pin_access] {len(pins)} pins listed in {setting('ACCESS_OUT')}", flush=True)
