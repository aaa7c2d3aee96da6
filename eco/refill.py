# ============================================================================
# refill.py    Release fill kept on the layers a metal-only ECO leaves
# ============================================================================
# klayout -b -r eco/refill.py -rd filled=NEW_SEALED -rd released=OLD_SEALED
#     -rd output=OUT -rd kept="1 5 67 126 134"
#
# The patched chip is sealed and filled as a whole first. On every layer
# that the ECO must not change, its fill is then replaced by the released
# chip's own, so only the changed layers carry new fill. The count of fill
# shapes that a full refill would have changed on a kept layer is printed.
import pya

FILLER = 22

new_layout = pya.Layout()
new_layout.read(filled)
old_layout = pya.Layout()
old_layout.read(released)
new_top = new_layout.top_cell()
old_top = old_layout.top_cell()
if new_top.name != old_top.name:
    raise RuntimeError("top cells differ: %s and %s" % (new_top.name, old_top.name))

changed_total = 0
for number in [int(value) for value in kept.split()]:
    new_index = new_layout.find_layer(number, FILLER)
    old_index = old_layout.find_layer(number, FILLER)
    if old_index is None:
        raise RuntimeError("the released chip has no fill on layer %d" % number)
    old_fill = pya.Region(old_top.begin_shapes_rec(old_index))
    new_fill = pya.Region()
    if new_index is not None:
        new_fill = pya.Region(new_top.begin_shapes_rec(new_index))
    changed = (new_fill ^ old_fill).count()
    if new_index is not None:
        new_top.shapes(new_index).clear()
    else:
        new_index = new_layout.layer(number, FILLER)
    changed_total += changed
    new_top.shapes(new_index).insert(old_fill)
    print("[refill] layer %d/%d: %d fill shapes from the released chip, %d differed from a full refill"
          % (number, FILLER, old_fill.count(), changed))

new_layout.write(output)
print("[refill] wrote %s; %d fill shapes on kept layers differed from a full refill" % (output, changed_total))
