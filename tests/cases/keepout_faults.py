#!/usr/bin/env python3
# ============================================================================
# keepout_faults.py    Plants shapes in the analog square of a GDS copy
# ============================================================================
# Usage: python3 tests/cases/keepout_faults.py IN.gds OUT.gds --core "X0 Y0 X1 Y1"
# scripts/keepout_gds.py must then fail on Activ, GatPoly, Cont, Metal1,
# Metal2 and Metal3, and pass Metal4, Metal5 and their vias.
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--core", required=True)
parser.add_argument("--side", type=float, default=300.0)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cell()
x0, y0, x1, y1 = [float(value) for value in arguments.core.split()]
left = x1 - arguments.side
bottom = y1 - arguments.side

# A Metal3 wire from the host strip running 20 um into the square
top.shapes(layout.layer(30, 0)).insert(db.DBox(left + 100.0, bottom - 40.0, left + 100.4, bottom + 20.0))

# Fill squares left inside it on Metal2 and Activ
top.shapes(layout.layer(10, 22)).insert(db.DBox(left + 150.0, bottom + 150.0, left + 153.0, bottom + 153.0))
top.shapes(layout.layer(1, 22)).insert(db.DBox(left + 160.0, bottom + 150.0, left + 163.4, bottom + 153.4))

# A standard cell placed in the square brings Activ, GatPoly, Cont and Metal1
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    raise SystemExit("no sg13g2_inv_1 in %s" % arguments.source)
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(left + 200.0, bottom + 200.0)))

# A Metal4 strap that ends exactly on the square's west edge only touches it
top.shapes(layout.layer(50, 0)).insert(db.DBox(left - 10.0, bottom + 50.0, left, bottom + 52.0))

layout.write(arguments.target)
