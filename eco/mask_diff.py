# ============================================================================
# mask_diff.py    Mask layers that differ between two sealed chips
# ============================================================================
# klayout -b -r eco/mask_diff.py -rd before=OLD_GDS -rd after=NEW_GDS
#     -rd report=OUT [-rd threads=4]
#
# Each metal, via and fill layer of the two chips is compared by XOR over
# the whole die, in tiles. The report lists every layer with its differing
# area, and the number of masks that change.
import pya

LAYERS = [("Activ fill", 1, 22), ("GatPoly fill", 5, 22),
          ("Metal1", 8, 0), ("Metal1 fill", 8, 22), ("Via1", 19, 0),
          ("Metal2", 10, 0), ("Metal2 fill", 10, 22), ("Via2", 29, 0),
          ("Metal3", 30, 0), ("Metal3 fill", 30, 22), ("Via3", 49, 0),
          ("Metal4", 50, 0), ("Metal4 fill", 50, 22), ("Via4", 66, 0),
          ("Metal5", 67, 0), ("Metal5 fill", 67, 22), ("TopVia1", 125, 0),
          ("TopMetal1", 126, 0), ("TopMetal1 fill", 126, 22), ("TopVia2", 133, 0),
          ("TopMetal2", 134, 0), ("TopMetal2 fill", 134, 22)]

thread_count = int(globals().get("threads", "4"))

old_layout = pya.Layout()
old_layout.read(before)
new_layout = pya.Layout()
new_layout.read(after)
old_top = old_layout.top_cell()
new_top = new_layout.top_cell()
frame = old_top.bbox() + new_top.bbox()


class Area(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, column, row, tile, value, dbu, clip):
        self.total += value


masks = {}
lines = []
for name, number, datatype in LAYERS:
    old_index = old_layout.find_layer(number, datatype)
    new_index = new_layout.find_layer(number, datatype)
    if old_index is None and new_index is None:
        lines.append("%-16s %3d/%-3d absent in both" % (name, number, datatype))
        continue
    processor = pya.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.threads = thread_count
    processor.tile_size(200.0, 200.0)
    processor.frame = frame.to_dtype(old_layout.dbu)
    if old_index is not None:
        processor.input("old", old_top.begin_shapes_rec(old_index))
    else:
        processor.input("old", pya.Region())
    if new_index is not None:
        processor.input("new", new_top.begin_shapes_rec(new_index))
    else:
        processor.input("new", pya.Region())
    area = Area()
    processor.output("area", area)
    processor.queue("_output(area, (old ^ new).area(_tile.bbox))")
    processor.execute("xor %s" % name)
    differing = area.total * old_layout.dbu * old_layout.dbu
    mask = name.replace(" fill", "")
    masks[mask] = masks.get(mask, False) or differing > 0
    lines.append("%-16s %3d/%-3d %14.3f um2 differ" % (name, number, datatype, differing))

changed = sorted(mask for mask, differs in masks.items() if differs)
with open(report, "w") as stream:
    for line in lines:
        stream.write(line + "\n")
    stream.write("masks changed: %d (%s)\n" % (len(changed), ", ".join(changed) or "none"))
print(open(report).read())
