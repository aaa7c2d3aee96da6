# ============================================================================
# tm2_wide_space.py    The kit's wide-line TopMetal2 space (TM2.bR), measured
# ============================================================================
# Usage: klayout -b -r scripts/tm2_wide_space.py -rd input=GDS -rd topcell=TOP
#          -rd output=LYRDB
#
# The kit's rule TM2.bR: TopMetal2 lines stand at least 5.0 um apart where
# at least one of them is wider than 5.0 um and their parallel run is more
# than 50.0 um. The kit's own deck, in the form it has on this machine
# (a two-layer separation with a projection limit), gives no marker on KLayout
# 0.30.8 even for two 12 um lines 3 um apart over 400 um (seen on the check
# case of scripts/check_cases.sh), so it is measured here: a space check of
# the merged TopMetal2 drawing layer with a projection of more than 50.0 um,
# keeping the pairs in which an edge lies on a part wider than 5.0 um (the
# layer sized in by 2.5 um and out again, as the kit derives it).
#
# Writes a report database with category TM2.bR, one item per pair, which
# scripts/drc_markers.py reads. Exits 1 when the top cell is missing or the
# layout has no TopMetal2 drawing shape.

import sys

import klayout.db as db
import klayout.rdb as rdb

TOPMETAL2 = (134, 0)
SPACE = 5.0          # um
HALF_WIDTH = 2.5     # um: parts wider than 5.0 um survive sizing in by this
RUN = 50.0           # um: parallel run that must be exceeded

layout = db.Layout()
layout.read(input)
top = layout.cell(topcell)
if top is None:
    print(f"tm2_wide_space: no cell {topcell} in {input}")
    sys.exit(1)

dbu = layout.dbu
um = lambda value: round(value / dbu)
layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    print(f"tm2_wide_space: no TopMetal2 layer in {input}")
    sys.exit(1)
metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    print(f"tm2_wide_space: no TopMetal2 shape under {topcell}")
    sys.exit(1)

wide = metal.sized(-um(HALF_WIDTH)).sized(um(HALF_WIDTH))
wide_edges = wide.edges()
pairs = metal.space_check(um(SPACE), False, db.Metrics.Euclidian, None, um(RUN) + 1, None)


def on_wide(edge):
    return not (db.Edges([edge]) & wide_edges).is_empty()


kept = [pair for pair in pairs.each() if on_wide(pair.first) or on_wide(pair.second)]

report = rdb.ReportDatabase("TM2.bR")
report.top_cell_name = topcell
cell = report.create_cell(topcell)
category = report.create_category("TM2.bR")
category.description = (f"Min. space of TopMetal2 lines if at least one line is wider than "
                        f"{2 * HALF_WIDTH} um and the parallel run is more than {RUN} um is {SPACE} um "
                        "(measured by scripts/tm2_wide_space.py)")
for pair in kept:
    item = report.create_item(cell.rdb_id(), category.rdb_id())
    item.add_value(pair.to_dtype(dbu))
report.save(output)

print(f"tm2_wide_space: {metal.count()} TopMetal2 polygons, {wide.count()} wider parts, "
      f"{pairs.count()} pairs under {SPACE} um over more than {RUN} um, {len(kept)} beside a wide part")
for pair in kept[:10]:
    box = pair.to_dtype(dbu).bbox()
    print(f"tm2_wide_space: TM2.bR at ({box.center().x:.2f}, {box.center().y:.2f}), "
          f"space {pair.distance() * dbu:.2f} um")
