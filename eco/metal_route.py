# ============================================================================
# metal_route.py    Routing of a metal-only patch with every other net held
# ============================================================================
# Usage: ECO_LEFS="<tech LEF> <cell LEFs>" HELD_DEF=<DEF of the patched chip>
#        HELD_NETS=<nets routed as a whole, one a line>
#        HELD_BRANCHES=<branch lines: net driver-pin load-pin...>
#        HELD_GUARDED=<nets kept clear of> HELD_OUTPUT=<database>
#        HELD_WORK=<folder> HELD_FLOW=<flow folder> [HELD_THREADS=4]
#        [HELD_CLEARANCE=<um>] [HELD_TOP=Metal4] [HELD_ITERATIONS=20]
#        openroad -python -no_splash -exit eco/metal_route.py
#
# The detailed router moves wires of nets that it was not asked to route.
# Here every routed net but those of the patch becomes special wiring, which
# the router keeps exactly. A tapped net keeps its wire too: its new loads
# are routed as a branch net of their own from the driver pin, and the
# patch session adds that branch to the old wire. The guarded nets (clock
# nets and those on paths near their setup limit) get routing blockages
# beside their wires, so that no new wire runs along them.

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import wire_shapes  # noqa: E402


def fail(message):
    print(f"[ERROR metal_route] {message}", flush=True)
    sys.exit(1)


def info(message):
    print(f"[INFO metal_route] {message}", flush=True)


def setting(name, default=None):
    value = os.environ.get(name, "")
    if value == "":
        if default is None:
            fail(f"{name} is not set")
        return default
    return value


def lines(path):
    with open(path) as stream:
        return [line.split() for line in stream if line.strip() and not line.startswith("#")]


work = setting("HELD_WORK")
os.makedirs(work, exist_ok=True)
threads = int(setting("HELD_THREADS", "4"))
top_layer = setting("HELD_TOP", "Metal4")
iterations = int(setting("HELD_ITERATIONS", "20"))

tech = Tech()
for lef in setting("ECO_LEFS").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(setting("HELD_DEF"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
routed = set()
for (name,) in lines(setting("HELD_NETS")):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the DEF")
    if net.getWire() is not None:
        fail(f"net {name} to be routed as a whole still has a wire")
    routed.add(name)

# A branch net takes the driver pin and the new loads off the tapped net,
# which keeps its old wire and old loads as special wiring.
branches = {}
for fields in lines(setting("HELD_BRANCHES")):
    name, driver, loads = fields[0], fields[1], fields[2:]
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        fail(f"tapped net {name} has no wire in the DEF")
    branch = odb.dbNet.create(block, f"{name}__branch")
    if branch is None:
        fail(f"no branch net for {name}")
    for pin in [driver] + loads:
        instance, terminal = pin.rsplit("/", 1)
        inst = block.findInst(instance)
        iterm = inst.findITerm(terminal) if inst is not None else None
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != name:
            fail(f"pin {pin} is not on the tapped net {name}")
        iterm.disconnect()
        iterm.connect(branch)
    branches[name] = branch.getName()
    routed.add(branch.getName())
info(f"{len(routed) - len(branches)} nets routed as a whole, {len(branches)} branches")

# ----------------------------------------------------------------------------
# Held nets become special wiring
# ----------------------------------------------------------------------------
def held_shapes(wire):
    try:
        return wire_shapes(wire)
    except ValueError as error:
        fail(str(error))


guarded = {fields[0] for fields in lines(setting("HELD_GUARDED"))}
clearance = int(round(float(setting("HELD_CLEARANCE", "0.5")) * dbu))
guard_layers = {"Metal2", "Metal3", "Metal4"}

# Pins to route keep their surroundings free of guard blockages
NEAR_PIN = int(round(1.5 * dbu))
pin_boxes = []
for name in routed:
    for iterm in block.findNet(name).getITerms():
        box = iterm.getBBox()
        pin_boxes.append((box.xMin() - NEAR_PIN, box.yMin() - NEAR_PIN,
                          box.xMax() + NEAR_PIN, box.yMax() + NEAR_PIN))


def near_pin(x0, y0, x1, y1):
    return any(a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1 for (a0, b0, a1, b1) in pin_boxes)


held = 0
blockages = 0
for net in list(block.getNets()):
    if net.isSpecial() or net.getName() in routed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = held_shapes(wire)
    if not shapes:
        fail(f"net {net.getName()} has a wire without shapes")
    guard = net.getName() in guarded
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            _, via, x, y = shape
            odb.dbSBox_create(swire, via, x, y, "NONE")
            continue
        _, layer, rect = shape
        odb.dbSBox_create(swire, layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), "NONE")
        if guard and clearance > 0 and layer.getName() in guard_layers:
            x0, y0 = rect.xMin() - clearance, rect.yMin() - clearance
            x1, y1 = rect.xMax() + clearance, rect.yMax() + clearance
            if not near_pin(x0, y0, x1, y1):
                odb.dbObstruction_create(block, layer, x0, y0, x1, y1)
                blockages += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
info(f"held {held} nets as special wiring; {len(guarded)} guarded nets, {blockages} blockages")


# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
def tcl(command):
    info(command)
    status = os.path.join(work, "command_status.txt")
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]; "
                         f"set stream [open {status} w]; puts $stream $::eco_status; "
                         f"puts $stream $::eco_message; close $stream")
    with open(status) as stream:
        code, _, message = stream.read().partition("\n")
    if code.strip() != "0":
        fail(f"{command}: {message.strip()}")


tcl(f"set_thread_count {threads}")
tcl(f"source {os.path.join(setting('HELD_FLOW'), 'fastroute.tcl')}")
tcl(f"set_routing_layers -signal Metal2-{top_layer} -clock Metal2-{top_layer}")
tcl("global_route -verbose")
drc = os.path.join(work, "route_drc.rpt")
tcl(f"detailed_route -output_drc {drc} -verbose 1 "
    f"-droute_end_iter {iterations}")


def violations_left():
    count = 0
    with open(drc) as stream:
        for line in stream:
            if line.startswith("violation type"):
                count += 1
    return count


# Antennas are repaired by layer jumpers on the changed nets only: no diode
# is placed, since no cell may be added.
antennas = os.path.join(work, "antennas.log")
antenna_count = os.path.join(work, "antenna_count.txt")
for round_number in range(1, 4):
    tcl(f"set count [check_antennas -report_file {antennas}]; "
        f"set stream [open {antenna_count} w]; puts $stream $count; close $stream")
    with open(antenna_count) as stream:
        count = int(stream.read().split()[0])
    info(f"antenna round {round_number}: {count} nets in violation")
    if count == 0:
        break
    tcl("repair_antennas -jumper_only")
    tcl(f"detailed_route -output_drc {drc} -verbose 1 "
        f"-droute_end_iter {iterations}")
else:
    fail("antenna violations left after three rounds of layer jumpers")

violations = violations_left()
with open(os.path.join(work, "route_violations.txt"), "w") as stream:
    stream.write(f"{violations}\n")
info(f"{violations} violations left")

for name in routed:
    net = block.findNet(name)
    if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
        fail(f"net {name} was not routed")
design.writeDb(setting("HELD_OUTPUT"))
