# ============================================================================
# held_route.py    Routing of the changed nets with every other net held
# ============================================================================
# Usage: ECO_LEFS="<tech LEF> <cell LEFs>" HELD_DEF=<DEF of the patched chip>
#        HELD_NETS=<file of the nets to route, one name a line>
#        HELD_OUTPUT=<database> HELD_WORK=<folder> HELD_FLOW=<flow folder>
#        [HELD_THREADS=4] [HELD_GUARDED=<file of guarded nets>]
#        [HELD_GUARD_CLEARANCE=<um>]
#        [HELD_ROUTE_OPTIONS=<more options of detailed_route>] [HELD_LAST=1]
#        openroad -python -no_splash -exit eco/held_route.py
#
# The detailed router also moves the wires of nets that it was not asked to
# route, and neither the FIXED wire type nor dont_touch stops it. In this
# scratch session, read from the DEF of the patched chip, every routed net
# but the changed ones becomes special, its wire turned shape by shape into
# special wiring, which the routers keep as it is. Only the changed nets are
# then routed, and the database is written for the patch session to take
# their wiring from. A held net with a wire on Metal1 or Metal2 over a pin of
# a changed net is routed as well, since the pin has no access under it;
# the guarded nets (HELD_GUARDED) are never routed, and around their wires
# the session lays routing blockages, HELD_GUARD_CLEARANCE wide on each
# side, away from the pins to route, so that routed wires keep clear of them.

import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"[ERROR held_route] {message}", flush=True)
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, "")
    if value == "":
        if default is None:
            fail(f"{name} is not set")
        return default
    return value


work = setting("HELD_WORK")
threads = int(setting("HELD_THREADS", "4"))
os.makedirs(work, exist_ok=True)

tech = Tech()
for lef in setting("ECO_LEFS").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(setting("HELD_DEF"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

with open(setting("HELD_NETS")) as stream:
    names = [line.strip() for line in stream if line.strip()]
routed = set()
for name in names:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the DEF")
    if net.isSpecial():
        fail(f"net {name} to be routed is special")
    routed.add(net.getName())
print(f"[INFO held_route] {len(routed)} nets to route", flush=True)


# ----------------------------------------------------------------------------
# Held nets become special wiring
# ----------------------------------------------------------------------------
def held_shapes(wire):
    """Every shape of a routed wire: ('box', layer, rect) or ('via', via, x, y)."""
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
                    fail(f"a via of {wire.getNet().getName()} has no definition")
                shapes.append(("via", via, x, y))
            else:
                shapes.append(("box", shape.getTechLayer(), shape.getBox()))
    return shapes


# Pins of the nets to route, and the boxes around them that a held wire may
# not cross: a held wire on Metal1 or Metal2 within ACCESS of such a pin
# would leave the pin without access, so that net is routed too. Guarded
# nets are never routed: new cells keep clear of them.
ACCESS = int(round(0.3 * dbu))
NEAR_PIN = int(round(2.0 * dbu))
BUCKET = int(round(10 * dbu))


class Boxes:
    """Boxes in buckets of a square grid, for overlap queries."""

    def __init__(self):
        self.buckets = {}

    def add(self, x0, y0, x1, y1):
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                self.buckets.setdefault((bx, by), []).append((x0, y0, x1, y1))

    def hits(self, x0, y0, x1, y1):
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                for (a0, b0, a1, b1) in self.buckets.get((bx, by), ()):
                    if a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1:
                        return True
        return False


access = Boxes()
near_pins = Boxes()
for name in routed:
    for iterm in block.findNet(name).getITerms():
        box = iterm.getBBox()
        access.add(box.xMin() - ACCESS, box.yMin() - ACCESS, box.xMax() + ACCESS, box.yMax() + ACCESS)
        near_pins.add(box.xMin() - NEAR_PIN, box.yMin() - NEAR_PIN,
                      box.xMax() + NEAR_PIN, box.yMax() + NEAR_PIN)

guarded = set()
guarded_file = setting("HELD_GUARDED", "")
if guarded_file:
    with open(guarded_file) as stream:
        for line in stream:
            name = line.strip()
            if not name:
                continue
            if block.findNet(name) is None:
                fail(f"guarded net {name} is not in the DEF")
            guarded.add(name)

low_layers = {"Metal1", "Metal2"}
routing_layers = {"Metal2", "Metal3", "Metal4", "Metal5"}
clearance_um = float(setting("HELD_GUARD_CLEARANCE", "0"))
clearance = int(round(clearance_um * dbu))


def over_pin(shape):
    if shape[0] == "via":
        _, via, x, y = shape
        if via.getBottomLayer().getName() not in low_layers:
            return False
        box = via.getBBox()
        return access.hits(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
    _, layer, rect = shape
    return layer.getName() in low_layers and access.hits(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


held = 0
boxes = 0
vias = 0
blockages = 0
released = []
for net in list(block.getNets()):
    if net.isSpecial() or net.getName() in routed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = held_shapes(wire)
    if not shapes:
        fail(f"net {net.getName()} has a wire without shapes")
    name = net.getName()
    if name not in guarded and any(over_pin(shape) for shape in shapes):
        odb.dbWire_destroy(wire)
        routed.add(name)
        released.append(name)
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            _, via, x, y = shape
            odb.dbSBox_create(swire, via, x, y, "NONE")
            vias += 1
        else:
            _, layer, rect = shape
            odb.dbSBox_create(swire, layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), "NONE")
            boxes += 1
            # The guard keeps clear of the pins of the nets to route
            if clearance > 0 and name in guarded and layer.getName() in routing_layers:
                x0, y0 = rect.xMin() - clearance, rect.yMin() - clearance
                x1, y1 = rect.xMax() + clearance, rect.yMax() + clearance
                if not near_pins.hits(x0, y0, x1, y1):
                    odb.dbObstruction_create(block, layer, x0, y0, x1, y1)
                    blockages += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"[INFO held_route] held {held} nets as special wiring: {boxes} wires, {vias} vias; "
      f"{len(guarded)} guarded nets, {blockages} guard blockages of {clearance_um} um; "
      f"{len(released)} held nets over the pins to route are routed too", flush=True)
with open(os.path.join(work, "held_routed.txt"), "w") as stream:
    for name in sorted(routed):
        stream.write(name + "\n")

unrouted = [name for name in routed if block.findNet(name).getWire() is not None]
if unrouted:
    fail(f"{len(unrouted)} nets to route still have a wire, e.g. {unrouted[0]}")


# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
def tcl(command):
    print(f"[INFO held_route] {command}", flush=True)
    design.evalTclString(command)


# Fill has no pins to route. It goes here, so that antenna repair finds room
# for a diode; the patch session clears fill under any diode that it adds.
fill = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
for inst in fill:
    odb.dbInst_destroy(inst)
print(f"[INFO held_route] {len(fill)} fill cells left out", flush=True)

instances_before = {inst.getName() for inst in block.getInsts()}
tcl(f"set_thread_count {threads}")
tcl(f"source {os.path.join(setting('HELD_FLOW'), 'fastroute.tcl')}")
tcl("global_route -verbose")
drc = os.path.join(work, "route_drc.rpt")
route_options = f"-output_drc {drc} -verbose 1 {setting('HELD_ROUTE_OPTIONS', '')}"
tcl(f"detailed_route {route_options}")

# The nets that the router could not clear, by the check's own report: the
# held ones among them are listed for the patch session, which routes them
# too in its next round
def violations_left():
    count = 0
    held_nets = set()
    with open(drc) as stream:
        for line in stream:
            if line.startswith("violation type"):
                count += 1
            elif line.strip().startswith("srcs:"):
                for source in line.split()[1:]:
                    if not source.startswith("net:"):
                        continue
                    name = source[4:]
                    net = block.findNet(name)
                    if net is None:
                        fail(f"the router's report names a net {name} that is not in the design")
                    if name not in routed and name not in guarded and \
                            net.getSigType() not in ("POWER", "GROUND"):
                        held_nets.add(name)
    return count, held_nets


violations, held_in_violation = violations_left()

# Diodes, and a detailed route after each round that inserted one, once the
# route is clean or in the last round: a diode's new pin sends the router
# back to its first iteration
if violations == 0 or setting("HELD_LAST", "0") == "1":
    for round_number in range(1, 4):
        count = len(list(block.getInsts()))
        tcl("repair_antennas")
        if len(list(block.getInsts())) == count:
            break
        tcl(f"detailed_route {route_options}")
    tcl(f"check_antennas -report_file {os.path.join(work, 'antennas.log')}")
    violations, held_in_violation = violations_left()

with open(os.path.join(work, "held_violations.txt"), "w") as stream:
    stream.write(f"{violations}\n")
    for name in sorted(held_in_violation):
        stream.write(name + "\n")
print(f"[INFO held_route] {violations} violations left, {len(held_in_violation)} held nets in them",
      flush=True)

added = sorted({inst.getName() for inst in block.getInsts()} - instances_before)
for name in routed:
    net = block.findNet(name)
    if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
        fail(f"net {name} was not routed")
print(f"[INFO held_route] routed {len(routed)} nets; cells added by antenna repair: {len(added)}",
      flush=True)
design.writeDb(setting("HELD_OUTPUT"))
