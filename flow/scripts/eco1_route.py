import faulthandler
import os
import sys

import odb
from openroad import Design, Tech

faulthandler.enable()
objects = os.environ["ECO_OBJECTS"]
results = os.environ["RESULTS_DIR"]
threads = int(os.environ.get("ECO_ROUTE_THREADS", "8"))


def fail(message):
    print(f"ECO ROUTE FAIL: {message}")
    sys.exit(1)


# The decoder gives no patch rectangle to Python, so the patches are read from the raw wire: a rectangle is its
# opcode entry (14) with the first delta and three operand entries (11) with the others.
def patches(wire):
    found = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            operands = [wire.getOpcode(index + step) & 0x1F for step in (1, 2, 3)]
            if operands != [11, 11, 11]:
                fail(f"{wire.getNet().getName()}: a patch without its three operands")
            found.append(tuple(wire.getData(index + step) for step in range(4)))
    return found



def patch_boxes(wire):
    """The patch rectangles of a wire, in place: the path iterator leaves them out."""
    rectangles = patches(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    point = None
    layer = None
    boxes = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer()
            point = points[decoder.getJunctionValue()]
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint())
            points[decoder.getJunctionId()] = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            points[decoder.getJunctionId()] = point
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer() if via.getBottomLayer().getName() == layer.getName() else via.getBottomLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None or not rectangles:
                fail(f"{wire.getNet().getName()}: a patch without a point")
            x1, y1, x2, y2 = rectangles.pop(0)
            boxes.append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    if rectangles:
        fail(f"{wire.getNet().getName()}: patches left over")
    return boxes


with open(os.path.join(objects, "eco_nets.txt")) as handle:
    eco_names = [line.strip() for line in handle if line.strip()]

# SCRATCH SESSION
# The rewired layout is read from its DEF, since held nets made special in a session from the database stop the
# router. Every net but the ECO's becomes special, and its wiring, patches included, becomes obstructions on its
# layers, so that the router moves nothing of it. As special wiring it kept no corner or end-of-line spacing to
# it (eco-route-1 to 4); against obstructions it keeps every rule.
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in [os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
step = os.environ["ECO_STEP"]
design.readDef(os.path.join(objects, "eco_rewired.def" if step == "hold" else "eco_routed.def"))
block = design.getBlock()

eco_nets = []
for name in eco_names:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the scratch layout")
    if step == "hold" and net.getWire() is not None:
        fail(f"net {name} still has wiring")
    eco_nets.append(net)
eco_ids = {net.getId() for net in eco_nets}

if step == "hold":
    held = 0
    for net in block.getNets():
        if net.getId() in eco_ids or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    box = shape.shape
                    if box.isVia():
                        x, y = box.getViaXY()
                        via = box.getTechVia() if box.getTechVia() is not None else box.getVia()
                        for part in via.getBoxes():
                            odb.dbObstruction.create(block, part.getTechLayer(), x + part.xMin(), y + part.yMin(),
                                                     x + part.xMax(), y + part.yMax())
                    else:
                        odb.dbObstruction.create(block, shape.layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for layer, x1, y1, x2, y2 in patch_boxes(wire):
                odb.dbObstruction.create(block, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    odb.write_def(block, os.path.join(objects, "eco_held.def"))
    print(f"eco route: {held} nets held as obstructions, {len(eco_nets)} nets to route")
    sys.exit(0)

# The router runs in a Tcl session of its own (eco1_route.tcl), since it stopped on a segmentation fault after
# routing when called from Python.

# SPLICE
# The routed wiring of each ECO net is copied, path by path, into the rewired database, which keeps every other
# net's wiring exactly as release 1.2 routed it.
target = odb.dbDatabase.create()
odb.read_db(target, os.path.join(objects, "eco_rewired.odb"))
target_block = target.getChip().getBlock()
target_tech = target.getTech()
opcodes = odb.dbWireDecoder


def copy_wire(source_wire, target_net):
    rectangles = patches(source_wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    wire = odb.dbWire.create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == opcodes.END_DECODE:
            break
        if opcode in (opcodes.PATH, opcodes.SHORT, opcodes.VWIRE):
            layer = target_tech.findLayer(decoder.getLayer().getName())
            if opcode == opcodes.PATH:
                encoder.newPath(layer, decoder.getWireType())
            elif opcode == opcodes.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == opcodes.JUNCTION:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == opcodes.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == opcodes.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == opcodes.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(f"no via {decoder.getTechVia().getName()}")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == opcodes.VIA:
            source_via = decoder.getVia()
            via = target_block.findVia(source_via.getName())
            if via is None:
                via = odb.dbVia.copy(target_block, source_via)
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == opcodes.RECT:
            if not rectangles:
                fail(f"{target_net.getName()}: more patches decoded than read")
            encoder.addRect(*rectangles.pop(0))
        elif opcode == opcodes.ITERM:
            source_term = decoder.getITerm()
            inst = target_block.findInst(source_term.getInst().getName())
            encoder.addITerm(inst.findITerm(source_term.getMTerm().getName()))
        elif opcode == opcodes.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        elif opcode in (opcodes.RULE,):
            fail(f"{target_net.getName()}: a non-default rule in the routed wiring")
        else:
            fail(f"{target_net.getName()}: wire opcode {opcode} not handled")
    encoder.end()
    if rectangles:
        fail(f"{target_net.getName()}: fewer patches decoded than read")


for net in eco_nets:
    if net.getWire() is None:
        fail(f"net {net.getName()} was not routed")
    target_net = target_block.findNet(net.getName())
    if target_net.getWire() is not None:
        fail(f"net {net.getName()} has wiring in the rewired database")
    copy_wire(net.getWire(), target_net)

odb.write_db(target, os.path.join(results, "6_1_fill.odb"))
print(f"eco route: {len(eco_nets)} nets routed and copied into 6_1_fill.odb")
