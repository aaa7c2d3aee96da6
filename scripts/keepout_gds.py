#!/usr/bin/env python3
# ============================================================================
# keepout_gds.py    Empty analog square in the final GDS
# ============================================================================
import argparse
import sys

import klayout.db as db

# Layers that must hold no shape in the square, every datatype but no-fill
LAYERS = [
    ("Activ",    1),
    ("GatPoly",  5),
    ("Cont",     6),
    ("Metal1",   8),
    ("Via1",     19),
    ("Metal2",   10),
    ("Via2",     29),
    ("Metal3",   30),
    ("Via3",     49),
    ("Metal4",   50),
    ("Via4",     66),
    ("Metal5",   67),
    ("TopVia1",  125),
]
NOFILL = 23

parser = argparse.ArgumentParser(description="Counts shapes in the analog square of a GDS")
parser.add_argument("gds")
parser.add_argument("--core", required=True, help="core area in um: X0 Y0 X1 Y1")
parser.add_argument("--side", type=float, default=300.0, help="side of the square in um")
parser.add_argument("--top", help="top cell, by default the only one")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
if arguments.top:
    top = layout.cell(arguments.top)
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("FAIL  top_cell  %d top cells in %s" % (len(tops), arguments.gds))
    top = tops[0]
if top is None:
    sys.exit("FAIL  top_cell  no cell %s in %s" % (arguments.top, arguments.gds))

# ----------------------------------------------------------------------------
# Square at the core's north-east corner
# ----------------------------------------------------------------------------
x0, y0, x1, y1 = [float(value) for value in arguments.core.split()]
square = db.DBox(x1 - arguments.side, y1 - arguments.side, x1, y1)
square_dbu = square.to_itype(layout.dbu)
square_region = db.Region(square_dbu)
print("square %s in %s, top cell %s" % (square, arguments.gds, top.name))

# ----------------------------------------------------------------------------
# Shapes per layer
# ----------------------------------------------------------------------------
# A shape counts when it overlaps the square with some area. One that only
# touches its edge, such as a rail ending on it, does not.
failures = 0
for name, number in LAYERS:
    count = 0
    datatypes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or info.datatype == NOFILL:
            continue
        shapes = db.Region(top.begin_shapes_rec_overlapping(index, square_dbu))
        shapes.merged_semantics = False
        found = shapes.overlapping(square_region).count()
        if found:
            datatypes.append("%d/%d: %d" % (number, info.datatype, found))
        count += found
    state = "PASS" if count == 0 else "FAIL"
    failures += count != 0
    detail = " (%s)" % ", ".join(datatypes) if datatypes else ""
    print("%-4s  %-10s %d shapes in the square%s" % (state, name, count, detail))

if failures:
    print("keep-out: %d layers hold shapes" % failures)
    sys.exit(1)
print("keep-out: empty on every layer")
