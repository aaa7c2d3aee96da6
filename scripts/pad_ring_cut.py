# ============================================================================
# pad_ring_cut.py    The pad ring of a sealed GDS, as a GDS of its own
# ============================================================================
# Usage: klayout -b -r scripts/pad_ring_cut.py -rd input=GDS -rd topcell=TOP
#          -rd core="X1 Y1 X2 Y2" -rd output=GDS [-rd kit_only=1]
#
# Writes a top cell PAD_RING_CUT that holds, from the input's top cell, every
# instance (pads, corners, I/O fillers, via cells) and every shape that
# overlaps the band between the die edge and the core (um), each whole:
# nothing is clipped, so the cut makes no edge of its own. The core's cells
# stay out. The kit's rule decks can then read the pads' own cuts and metal
# beside the straps and the ring, on a layout small enough for the full
# decks. Exits 1 when no pad instance is found.
#
# With kit_only=1 the cell holds only the kit's I/O cells (pads, corners and
# I/O fillers) and the bond pads, placed as in the chip, with none of the
# chip's own wiring: the markers that the kit's cells make on their own.

KIT_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
kit_only = globals().get("kit_only", "0") == "1"

import sys

import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.cell(topcell)
if top is None:
    print(f"pad_ring_cut: no cell {topcell} in {input}")
    sys.exit(1)

dbu = layout.dbu
core_box = [float(v) for v in core.split()]
die = top.bbox()
core_dbu = db.Box(
    round(core_box[0] / dbu), round(core_box[1] / dbu),
    round(core_box[2] / dbu), round(core_box[3] / dbu),
)

# Four bands from the die edge to the core edge, 1 um short of the core,
# so that no row of the core is touched
margin = round(1.0 / dbu)
corners = [
    (die.left, die.bottom, core_dbu.left - margin, die.top),
    (core_dbu.right + margin, die.bottom, die.right, die.top),
    (die.left, die.bottom, die.right, core_dbu.bottom - margin),
    (die.left, core_dbu.top + margin, die.right, die.top),
]
bands = [db.Box(*c) for c in corners if c[2] > c[0] and c[3] > c[1]]
band_region = db.Region()
for band in bands:
    band_region.insert(band)
band_region.merge()

cut = layout.create_cell("PAD_RING_CUT")


def in_band(box):
    return any(box.overlaps(band) for band in bands)


pads = 0
instances = 0
for inst in top.each_inst():
    if not in_band(inst.bbox()):
        continue
    name = layout.cell(inst.cell_index).name
    if kit_only and not name.startswith(KIT_CELLS):
        continue
    if name.startswith("sg13g2_IOPad"):
        pads += 1
    cut.insert(inst.cell_inst)
    instances += 1

# Shapes of the top cell, each whole, that overlap a band
shapes = 0
for layer in ([] if kit_only else layout.layer_indexes()):
    region = db.Region(top.shapes(layer))
    region.merged_semantics = False
    selected = region.interacting(band_region)
    cut.shapes(layer).insert(selected)
    shapes += selected.count()

print(f"pad_ring_cut: {instances} instances ({pads} pads) and {shapes} shapes of {topcell}")
if pads == 0:
    print("pad_ring_cut: no pad instance in the band")
    sys.exit(1)

options = db.SaveLayoutOptions()
options.select_cell(cut.cell_index())
layout.write(output, options)
