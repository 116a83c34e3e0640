import argparse
import csv
import json
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("nets", help="the ECO's net list, one name a line")
parser.add_argument("spares", help="the ECO's used spares (csv)")
parser.add_argument("output")
parser.add_argument("--margin", type=float, default=4.0)
args = parser.parse_args()


def fail(message):
    print(f"ECO PICTURE FAIL: {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def plain(name):
    return name.replace("\\", "")


with open(args.nets) as handle:
    net_names = [line.strip() for line in handle if line.strip()]
with open(args.spares, newline="") as handle:
    used = {row["spare"]: row["role"] for row in csv.DictReader(handle)}
if not net_names or not used:
    fail("no ECO nets or no used spares listed")

# NET SHAPES
# Path segments and vias of each ECO net. The small patch rectangles that the router adds for minimum area are
# left out, since they are under a pixel wide.
wires = []
vias = []
for name in net_names:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    wire = net.getWire()
    if wire is None:
        fail(f"net {name} has no wiring")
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
                cuts = [part for part in via.getBoxes() if part.getTechLayer().getType() == "CUT"]
                for part in cuts:
                    vias.append([(x + part.xMin()) / dbu, (y + part.yMin()) / dbu,
                                 (x + part.xMax()) / dbu, (y + part.yMax()) / dbu])
            else:
                wires.append([shape.layer.getName(), plain(name)] + microns(box))

# WINDOW
# The ECO's wiring and its spare groups. Cells of the registers block and of the admit buffer are marked, since
# both blocks spread far beyond the ECO's wiring.
groups = sorted({name.split("_")[1] for name in used})
regions = {"registers": "u_registers/", "admit buffer": "u_ingress/u_admit_buffer/"}
members = {label: [] for label in regions}
spare_cells = {}
for inst in block.getInsts():
    name = plain(inst.getName())
    for label, prefix in regions.items():
        if name.startswith(prefix):
            members[label].append(inst)
    if name.startswith("spare_") and name.split("_")[1] in groups:
        spare_cells[name] = inst
missing = [name for name in used if name not in spare_cells]
if missing:
    fail(f"used spares not found: {' '.join(missing)}")
for label, insts in members.items():
    if not insts:
        fail(f"no cell of the {label}")


def extent(boxes):
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


group_boxes = {}
for name, inst in spare_cells.items():
    group_boxes.setdefault(name.split("_")[1], []).append(microns(inst.getBBox()))
group_boxes = {group: extent(boxes) for group, boxes in group_boxes.items()}
window = extent([box[2:] for box in wires] + list(group_boxes.values()))
window = [window[0] - args.margin, window[1] - args.margin, window[2] + args.margin, window[3] + args.margin]
die = microns(block.getDieArea())
window = [max(window[0], die[0]), max(window[1], die[1]), min(window[2], die[2]), min(window[3], die[3])]

# CELLS IN THE WINDOW
kinds = {}
for label, insts in members.items():
    for inst in insts:
        kinds[inst.getId()] = label
for name, inst in spare_cells.items():
    kinds[inst.getId()] = "used spare" if name in used else "spare"
cells = []
for inst in block.getInsts():
    box = microns(inst.getBBox())
    if box[2] < window[0] or box[0] > window[2] or box[3] < window[1] or box[1] > window[3]:
        continue
    master = inst.getMaster()
    if master.isBlock():
        kind = "block"
    elif master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    else:
        kind = kinds.get(inst.getId(), "cell")
    cells.append([kind] + box)

shapes = {
    "die": die,
    "window": window,
    "cells": cells,
    "wires": wires,
    "vias": vias,
    "groups": group_boxes,
    "used": {name: [used[name]] + microns(spare_cells[name].getBBox()) for name in used},
}
with open(args.output, "w") as handle:
    json.dump(shapes, handle)
print(f"eco picture: {len(cells)} cells, {len(wires)} wire segments and {len(vias)} via cuts of {len(net_names)} "
      f"nets in a window of {window[2] - window[0]:.1f} x {window[3] - window[1]:.1f} um")
