# ============================================================================
# antenna_faults.py    An inverter's input on a long wire, with a diode
# ============================================================================
# Usage: klayout -b -r tests/cases/antenna_faults.py -rd clean=GDS -rd faulty=GDS
#
# Writes two layouts of one sg13g2_inv_1, read from the kit's cell GDS at
# run time, whose input A takes a Metal2 wire of 120 um2 (ratio near 500
# on its 0.24 um2 gate) and an sg13g2_antennanp. In the clean one the diode
# joins the wire on Metal2. In the faulty one it joins only through a Metal3
# jumper, so the wire is on the bare gate while Metal2 is laid: the kit's
# antenna deck passes that (a diode anywhere on the net), and
# scripts/antenna_gds.sh must fail it on Ant.b_Metal2.

import os

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def build(path, late_diode):
    layout = db.Layout()
    layout.read(kit)
    dbu = layout.dbu
    um = lambda value: round(value / dbu)
    top = layout.create_cell("antenna_case")
    top.insert(db.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(layout.cell("sg13g2_antennanp").cell_index(), db.Trans(um(10.0), 0)))

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))

    # The inverter's pin A (Metal1 0.31-0.625 x 1.52-1.85) onto a long Metal2 wire
    box(VIA1, 0.38, 1.59, 0.57, 1.78)
    box(METAL2, 0.30, 1.50, 300.30, 1.90)
    # The diode's pin A (Metal1 0.405-1.05 x 0.57-1.16 in the cell) up to Metal2
    box(VIA1, 10.50, 0.70, 10.69, 0.89)
    if not late_diode:
        box(METAL2, 10.45, 0.65, 10.75, 1.90)
    else:
        # A Metal2 island over the diode, apart from the wire, and a Metal3
        # jumper from it to the wire
        box(METAL2, 10.45, 0.65, 10.75, 1.00)
        box(VIA2, 10.51, 0.72, 10.70, 0.91)
        box(VIA2, 10.51, 1.61, 10.70, 1.80)
        box(METAL3, 10.45, 0.65, 10.75, 1.86)
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(path, options)


build(clean, False)
build(faulty, True)
