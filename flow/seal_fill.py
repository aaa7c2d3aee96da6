# ============================================================================
# seal_fill.py    Seal ring, keep-out marks and fill of the chip
# ============================================================================
# klayout -n sg13g2 -zz -r flow/seal_fill.py -rd input_gds=IN -rd output_gds=OUT
#     -rd die="X0 Y0 X1 Y1" -rd core="X0 Y0 X1 Y1" -rd keepout=300 -rd threads=4
# with PDK=ihp-sg13g2 and KLAYOUT_PATH at the kit's libs.tech/klayout.
import os
import runpy
import time

import pya

started = time.time()


def log(text):
    print("[seal_fill %6.1f s] %s" % (time.time() - started, text), flush=True)


def box_values(text):
    return [float(value) for value in text.split()]


die_x0, die_y0, die_x1, die_y1 = box_values(die)
core_x0, core_y0, core_x1, core_y1 = box_values(core)
keepout_side = float(keepout)
thread_count = int(globals().get("threads", "4"))

# ============================================================================
# Seal ring
# ============================================================================
# The kit's own script puts its sealring PCell over the whole die, as an
# instance in the design's top cell.
kit_scripts = os.path.join(os.environ["PDK_ROOT"], os.environ["PDK"], "libs.tech/klayout/tech/scripts")
sealed_gds = output_gds + ".seal.gds"
runpy.run_path(os.path.join(kit_scripts, "sealring.py"), init_globals={
    "width":    die_x1 - die_x0,
    "height":   die_y1 - die_y0,
    "offset_x": die_x0,
    "offset_y": die_y0,
    "input":    input_gds,
    "output":   sealed_gds,
})
log("seal ring added")

layout = pya.Layout()
layout.read(sealed_gds)
os.remove(sealed_gds)
top = layout.top_cell()
dbu = layout.dbu
log("read %s, top cell %s" % (input_gds, top.name))


def to_dbu(microns):
    return int(round(microns / dbu))


def layer_region(*layers, skip=()):
    region = pya.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells(list(skip))
        region.insert(shapes)
    return region


# ============================================================================
# Keep-out marks
# ============================================================================
# The kit's no-fill layers cover the analog square at the core's north-east
# corner on every layer that is filled.
FILLER = 22
NOFILL = 23
SLIT = 24

keep_out = pya.DBox(core_x1 - keepout_side, core_y1 - keepout_side, core_x1, core_y1)
for number in (1, 5, 8, 10, 30, 50, 67, 126, 134):
    top.shapes(layout.layer(number, NOFILL)).insert(keep_out)
log("no-fill marks over %s" % keep_out)

# ============================================================================
# Cell outlines
# ============================================================================
# Activ and GatPoly fill stay outside every cell, and metal fill stays out of
# the SRAMs below Metal5. Via cells from the DEF count as wiring.
seal_cell = layout.cell("sealring")
vias = set(cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA"))

placed_cells = set()
sram_cells = set()
cell_outlines = pya.Region()
sram_outlines = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index in vias or (seal_cell is not None and index == seal_cell.cell_index()):
        continue
    placed_cells.add(index)
    cell_outlines.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13"):
        sram_cells.add(index)
        sram_outlines.insert(instance.bbox())
cell_outlines.merge()
sram_outlines.merge()
log("outlines merged: %d cell groups, %d SRAMs" % (cell_outlines.count(), sram_outlines.count()))

# Fill lies inside the seal ring, as far from it as the kit asks of Activ
edge_seal = layer_region((39, 0))
edge_seal.merge()
inside_seal = edge_seal.holes()
if inside_seal.is_empty():
    raise RuntimeError("no seal ring hole found on EdgeSeal (39/0)")
inside_seal = inside_seal.sized(-to_dbu(4.9))
keep_region = pya.Region(keep_out.to_itype(dbu))

# ============================================================================
# Fill patterns
# ============================================================================
# Sizes in um. Each pattern has a pitch and its shapes inside one pitch. The
# Activ square and the GatPoly bar lie 0.45 um apart and never overlap, so no
# filler gate is formed; the pair keeps 1.1 um from every drawn device shape.
FRONT = [{"pitch": (4.6, 6.1), "shapes": [((1, FILLER), (0.0, 0.0, 3.8, 3.8)),
                                          ((5, FILLER), (0.0, 4.25, 3.8, 5.65))]},
         {"pitch": (2.4, 3.3), "shapes": [((1, FILLER), (0.0, 0.0, 1.6, 1.6)),
                                          ((5, FILLER), (0.0, 2.05, 1.6, 2.85))]}]

# Metal squares on a 3.6 um pitch, sized per tile to bring drawn metal and
# fill together near the target. Where the target needs the largest square,
# 1.0 um squares go into what is left. SRAMs count at their own density.
METAL_TILE = 100.0
METAL_PITCH = 3.6
METAL_SIDES = [round(1.0 + 0.2 * step, 1) for step in range(11)]
LEFTOVER = (1.0, 1.5)
LEFTOVER_SHIFTS = [(0.0, 0.0), (0.75, 0.0), (0.0, 0.75), (0.75, 0.75)]
LEFTOVER_SPACE = 0.5

# Share of a tile's free area that a square pattern covers, as measured
PACKING = 0.8
SRAM_METAL = 0.4

# Name, layer, keep-away from drawn metal in um, target density, and whether
# SRAMs take fill. Metal1 has little room between the cells' own shapes, so
# its target only asks for the densest pattern everywhere. The pad ring
# holds Metal3 to Metal5 at about 80%, and their lower target leaves room
# under the kit's 60% for the routing still to come.
METALS = [("Metal1", 8,  0.42, 0.60, False),
          ("Metal2", 10, 0.42, 0.45, False),
          ("Metal3", 30, 0.42, 0.35, False),
          ("Metal4", 50, 0.42, 0.35, False),
          ("Metal5", 67, 0.42, 0.35, True)]

# TopMetal at the kit's 5 x 10 um with 3.05 um spaces
TOP_METALS = [("TopMetal1", 126, 3.0), ("TopMetal2", 134, 3.0)]
TOP_PITCH = (8.05, 13.05)
TOP_SHAPE = (5.0, 10.0)

# ============================================================================
# Allowed area
# ============================================================================
# Boolean work runs in tiles on several threads. The border brings in every
# shape close enough to matter at a tile's edge.
class TileValues(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}
        self.tiles = {}

    def put(self, column, row, tile, value, dbu, clip):
        if isinstance(value, pya.Region):
            value = value & pya.Region(tile) if clip else value.dup()
        self.values[(column, row)] = value
        self.tiles[(column, row)] = tile.dup()


def tiled(statements, inputs, border, tile_size=400.0, outputs=("area",)):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = thread_count
    processor.frame = pya.DBox(die_x0, die_y0, die_x1, die_y1)
    processor.tile_origin(die_x0, die_y0)
    processor.tile_size(tile_size, tile_size)
    processor.tile_border(border, border)
    for name, region in inputs.items():
        processor.input(name, region)
    receivers = {}
    for name in outputs:
        receivers[name] = TileValues()
        processor.output(name, receivers[name])
    processor.queue(statements)
    processor.execute("fill area")
    return receivers


def merged_area(receiver):
    area = pya.Region()
    for region in receiver.values.values():
        area.insert(region)
    area.merge()
    return area


def fill(area, name, pitch, shapes, leftover=None, margin=0.0, origin=pya.Point(0, 0)):
    cell = layout.create_cell(name)
    for (number, datatype), (x0, y0, x1, y1) in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(pya.DBox(x0, y0, x1, y1))
    holder.fill_region(area, cell.cell_index(), cell.bbox(),
                       pya.Vector(to_dbu(pitch[0]), 0), pya.Vector(0, to_dbu(pitch[1])),
                       origin, leftover, pya.Vector(to_dbu(margin), to_dbu(margin)), None)


# Fill goes into a holder cell first and is then copied flat into the top
def flatten_into_top(layers):
    count = 0
    for number, datatype in layers:
        index = layout.layer(number, datatype)
        shapes = top.shapes(index)
        before = shapes.size()
        shapes.insert(holder.begin_shapes_rec(index))
        count += shapes.size() - before
    holder.clear_insts()
    return count


holder = layout.create_cell("fill_holder")

# Devices and markers outside the cells only, since the front-end fill keeps
# clear of the cells by their outlines. SRAM contents are never read.
activ = layer_region((1, 0), (1, 2), skip=placed_cells)
gatpoly = layer_region((5, 0), (5, 2), skip=placed_cells)
cont = layer_region((6, 0), skip=placed_cells)
implants = layer_region((14, 0), (7, 21), (28, 0), skip=placed_cells)
wells = layer_region((31, 0), (32, 0), skip=placed_cells)
pwell_block = layer_region((46, 21), skip=placed_cells)
trans = layer_region((26, 0), skip=sram_cells)
no_metal_fill = layer_region((160, 0), skip=sram_cells)
log("device layers read")

# ============================================================================
# Activ and GatPoly
# ============================================================================
inputs = {"inside": inside_seal, "cells": cell_outlines, "keep": keep_region,
          "nofill": layer_region((1, NOFILL), (5, NOFILL)),
          "activ": activ, "gatpoly": gatpoly, "cont": cont, "implants": implants,
          "wells": wells, "trans": trans, "pwellblock": pwell_block}
statements = ("_output(area, inside - keep - nofill - cells.sized(%d)"
              " - (activ + gatpoly + cont + implants + wells + trans).sized(%d) - pwellblock.sized(%d))"
              % (to_dbu(1.5), to_dbu(1.1), to_dbu(1.5)))
area = merged_area(tiled(statements, inputs, 2.0)["area"])
log("Activ and GatPoly: %.0f um2 free" % (area.area() * dbu * dbu))

leftover = pya.Region()
fill(area, "fill_front", FRONT[0]["pitch"], FRONT[0]["shapes"], leftover, 0.8)
fill(leftover, "fill_front_small", FRONT[1]["pitch"], FRONT[1]["shapes"], origin=None)
added = flatten_into_top([(1, FILLER), (5, FILLER)])
log("Activ and GatPoly: %d shapes" % added)

# ============================================================================
# Metal1 to Metal5
# ============================================================================
for name, number, space, target, over_srams in METALS:
    inputs = {"inside": inside_seal, "keep": keep_region,
              "skipped": pya.Region() if over_srams else sram_outlines,
              "blocked": layer_region((number, NOFILL), (number, SLIT)) + no_metal_fill,
              "metal": layer_region((number, 0), (number, 2), skip=sram_cells),
              "trans": trans}
    statements = ("_output(area, inside - keep - blocked - (skipped + metal).sized(%d) - trans.sized(%d));"
                  " _output(drawn, (metal & _tile).area);"
                  " _output(sram, (skipped & _tile).area)"
                  % (to_dbu(space), to_dbu(1.0)))
    tiles = tiled(statements, inputs, 2.0, METAL_TILE, ("area", "drawn", "sram"))

    by_side = {}
    free_total = 0.0
    for key, free in tiles["area"].values.items():
        tile_area = tiles["area"].tiles[key].area() * dbu * dbu
        free_area = free.area() * dbu * dbu
        free_total += free_area
        if free_area <= 0.0:
            continue
        drawn = (tiles["drawn"].values.get(key, 0.0) + SRAM_METAL * tiles["sram"].values.get(key, 0.0)) * dbu * dbu
        need = (target * tile_area - drawn) / (free_area * PACKING)
        if need <= 0.0:
            continue
        side = next((side for side in METAL_SIDES if side * side >= need * METAL_PITCH ** 2), METAL_SIDES[-1])
        by_side.setdefault(side, pya.Region()).insert(free)

    for side, free in sorted(by_side.items()):
        free.merge()
        pattern = [((number, FILLER), (0.0, 0.0, side, side))]
        if side == METAL_SIDES[-1]:
            # Small squares keep off the tiles of the other square sizes,
            # since their squares may stand right at the border. Each pass puts
            # them on one grid from the die's origin, shifted from pass to
            # pass, because squares placed from the corner of each leftover
            # piece came off the 5 nm grid and too close to those of the next
            # piece.
            margin = METAL_PITCH - side
            leftover = pya.Region()
            fill(free, "fill_%s_%g" % (name, side), (METAL_PITCH, METAL_PITCH), pattern, leftover, margin)
            others = pya.Region()
            for other_side, other_free in by_side.items():
                if other_side != side:
                    others += other_free
            leftover -= others.sized(to_dbu(margin))
            small, small_pitch = LEFTOVER
            for step, (shift_x, shift_y) in enumerate(LEFTOVER_SHIFTS):
                rest = pya.Region()
                fill(leftover, "fill_%s_small_%d" % (name, step), (small_pitch, small_pitch),
                     [((number, FILLER), (0.0, 0.0, small, small))], rest, LEFTOVER_SPACE,
                     pya.Point(to_dbu(shift_x), to_dbu(shift_y)))
                leftover = rest
        else:
            fill(free, "fill_%s_%g" % (name, side), (METAL_PITCH, METAL_PITCH), pattern)
    added = flatten_into_top([(number, FILLER)])
    log("%s: %.0f um2 free, %d shapes, squares %s" % (name, free_total, added,
        " ".join("%g:%d" % (side, free.count()) for side, free in sorted(by_side.items()))))

# ============================================================================
# TopMetal1 and TopMetal2
# ============================================================================
for name, number, space in TOP_METALS:
    inputs = {"inside": inside_seal,
              "blocked": layer_region((number, NOFILL), (number, SLIT)) + no_metal_fill,
              "metal": layer_region((number, 0), (number, 2), skip=sram_cells), "trans": trans}
    statements = ("_output(area, inside - blocked - metal.sized(%d) - trans.sized(%d))"
                  % (to_dbu(space), to_dbu(4.9)))
    area = merged_area(tiled(statements, inputs, 6.0)["area"])
    fill(area, "fill_%s" % name, TOP_PITCH, [((number, FILLER), (0.0, 0.0) + TOP_SHAPE)])
    added = flatten_into_top([(number, FILLER)])
    log("%s: %.0f um2 free, %d shapes" % (name, area.area() * dbu * dbu, added))

# ============================================================================
# Output
# ============================================================================
# The fill lies flat in the top cell, so the holder and its pattern cells go.
holder.prune_cell()
for cell in list(layout.each_cell()):
    if cell.name.startswith("fill_") and cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
        cell.prune_cell()

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_gds, options)
log("wrote %s" % output_gds)
