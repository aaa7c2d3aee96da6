# ============================================================================
# pad_ring_faults.py    A VDD pad with its strap and the core rings, clean
#                       and with faults
# ============================================================================
# Usage: klayout -b -r tests/cases/pad_ring_faults.py -rd clean=GDS -rd faulty=GDS
#
# Writes two layouts of one sg13g2_IOPadVdd, read from the kit's I/O GDS at
# run time, facing north, with a strap of two 20 um TopMetal2 pieces 5 um
# apart over its TopMetal2 pin, as flow/pad_straps.tcl lays it, into the
# outer of two 12 um TopMetal2 rings 400 um long. In the clean one the rings
# stand 5 um apart, as flow/pdn.tcl lays them. The faulty one
# - adds a TopVia2 array over the pad's VDD bar on the grid's 1.96 um pitch,
#   off the pad's own cuts, as the straps had it before: the kit's TopVia2
#   size and space rules (TV2.a, TV2.b) must then fail;
# - stands the rings 3 um apart, as the ring had it before: the wide-line
#   TopMetal2 space (TM2.bR) must then fail;
# both in scripts/pad_ring_drc.sh. The core box for that script is
# "-200 220 280 600" (um).

import os

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds")


def build(path, faulty):
    layout = db.Layout()
    layout.read(kit)
    dbu = layout.dbu
    pad = layout.cell("sg13g2_IOPadVdd")
    top = layout.create_cell("pad_case")
    top.insert(db.CellInstArray(pad.cell_index(), db.Trans(0, 0)))
    topmetal2 = layout.layer(134, 0)
    topvia2 = layout.layer(133, 0)
    um = lambda value: round(value / dbu)
    # Strap from the pad's pin (y 141.5 to 156.5) up past its inner edge, in
    # two pieces of 20 um, into the outer ring (y 182 to 194)
    for low in (17.5, 42.5):
        top.shapes(topmetal2).insert(db.Box(um(low), um(141.5), um(low + 20.0), um(194.0)))
    top.shapes(topmetal2).insert(db.Box(um(-150.0), um(182.0), um(250.0), um(194.0)))
    inner = 197.0 if faulty else 199.0
    top.shapes(topmetal2).insert(db.Box(um(-150.0), um(inner), um(250.0), um(inner + 12.0)))
    if faulty:
        pitch = 0.9 + 1.06
        for column in range(8):
            for row in range(6):
                x = 20.3 + column * pitch
                y = 142.7 + row * pitch
                top.shapes(topvia2).insert(db.Box(um(x), um(y), um(x + 0.9), um(y + 0.9)))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(path, options)


build(clean, False)
build(faulty, True)
