# ============================================================================
# wire_shapes.py    Shapes of a routed wire, its patches included
# ============================================================================

import odb


def wire_shapes(wire):
    """Every shape of a routed wire: ('via', via, x, y) or ('box', layer, rect)."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                if via is None:
                    raise ValueError(f"a via of {wire.getNet().getName()} has no definition")
                shapes.append(("via", via, x, y))
            else:
                shapes.append(("box", shape.getTechLayer(), shape.getBox()))
    return shapes + patch_shapes(wire)


# The path iterator leaves out the router's rectangle patches. The decoder
# gives each patch's layer and point, and the wire's own items its offsets
# (opcode 14 and four values), in the same order; the decoder's rectangle
# reads into reference arguments that Python cannot pass.
def patch_shapes(wire):
    offsets = [[wire.getData(index + k) for k in range(4)]
               for index in range(wire.length()) if (wire.getOpcode(index) & 31) == 14]
    if not offsets:
        return []
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if layer is not None and via.getBottomLayer().getName() == layer.getName():
                layer = via.getTopLayer()
            else:
                layer = via.getBottomLayer()
        elif op == odb.dbWireDecoder.RECT:
            if not offsets or layer is None or point is None:
                raise ValueError(f"a patch of {wire.getNet().getName()} cannot be placed")
            x1, y1, x2, y2 = offsets.pop(0)
            x, y = point
            shapes.append(("box", layer, odb.Rect(x + x1, y + y1, x + x2, y + y2)))
    if offsets:
        raise ValueError(f"{wire.getNet().getName()}: {len(offsets)} patches left over")
    return shapes
