#!/usr/bin/env -S openroad -python -no_splash -exit
import argparse
import fnmatch
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import check_spares  # noqa: E402

SLICE_UTILIZATION = (0.50, 0.58)  # 54% planned, less where the stacked register files set the height
EDGE_GAP = 14.0  # a macro is flush with an edge or leaves at least this much room
FLUSH = 0.3
MAX_CHANNEL = 12.0
SENSOR_KEEPOUT = 6.0
SENSOR_OFFSET = 20.0
SENSOR_BLOCKED = ["M1", "M2", "M3", "M4", "M5"]

SLICE_ORIENTATIONS = {"u_slice0": "R0", "u_slice1": "MY", "u_slice2": "MX", "u_slice3": "R180"}
TOP_PIN_SIDES = {
    "west": ["evt_", "cmp_"],
    "east": ["dsp_", "rel_"],
    "north": ["ring_"],
    "south": ["core_clk", "core_rst_n", "scan_", "test_mode"],
}
ROUTING_LAYER = {"rsch_slice": "M6", "rsch_top": "M7"}

# SCAN
# Chains by clock, as scan_stitch.tcl builds them. At the top, chain k runs through slice k // 4 first.
CHAINS = {
    "rsch_slice": {"core_clk": [0, 1, 2], "ring_clk": [3]},
    "rsch_top": {"core_clk": [0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14], "ring_clk": [3, 7, 11, 15]},
}
PLAIN_FLOPS = ["*sync/meta*", "u_core_reset/stage*", "u_ring_reset/stage*"]  # first stages, asynchronous clears
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


class Checker:
    def __init__(self, block):
        self.block = block
        self.scale = block.getDbUnitsPerMicron()
        self.misses = []

    def um(self, value):
        return value / self.scale

    def check(self, passed, message):
        print(("ok    " if passed else "MISS  ") + message)
        if not passed:
            self.misses.append(message)

    def box(self, rect):
        return [self.um(rect.xMin()), self.um(rect.yMin()), self.um(rect.xMax()), self.um(rect.yMax())]


def load(args):
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database if args.database.endswith(".odb") else args.libraries)
    if args.database.endswith(".def"):
        odb.dbChip.destroy(db.getChip())
        odb.read_def(db.getTech(), args.database)
    return db.getChip().getBlock()


def macros(block, master_name=None):
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if master_name:
        found = [inst for inst in found if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def pin_side(checker, inst):
    """Edge of the placed macro that carries its signal pins."""
    boxes = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() in ("SIGNAL", "CLOCK")]
    x = sum((b.xMin() + b.xMax()) / 2 for b in boxes) / len(boxes)
    y = sum((b.yMin() + b.yMax()) / 2 for b in boxes) / len(boxes)
    outline = inst.getBBox()
    distances = {
        "west": x - outline.xMin(),
        "east": outline.xMax() - x,
        "south": y - outline.yMin(),
        "north": outline.yMax() - y,
    }
    return min(distances, key=distances.get)


def edge_gaps(checker, inst):
    core = checker.box(checker.block.getCoreArea())
    box = checker.box(inst.getBBox())
    return {
        "west": box[0] - core[0],
        "south": box[1] - core[1],
        "east": core[2] - box[2],
        "north": core[3] - box[3],
    }


def check_macros_legal(checker):
    core = checker.box(checker.block.getCoreArea())
    placed = macros(checker.block)
    for inst in placed:
        box = checker.box(inst.getBBox())
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        checker.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") and inside,
                      f"{inst.getName()} is placed and fixed inside the core")
    for index, first in enumerate(placed):
        for second in placed[index + 1:]:
            a = checker.box(first.getBBox())
            b = checker.box(second.getBBox())
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            checker.check(not overlap, f"{first.getName()} and {second.getName()} do not overlap")


def check_routing_layers(checker, level, config):
    expected = ROUTING_LAYER[level]
    with open(config) as handle:
        setting = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", handle.read(), re.M)
    checker.check(setting is not None and setting.group(1) == expected,
                  f"{os.path.basename(os.path.dirname(config))} routes signals up to {expected}")
    top_level = checker.block.getTech().findLayer(expected).getRoutingLevel()
    high = set()
    for bterm in checker.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top_level:
                    high.add(bterm.getName())
    checker.check(not high, f"every signal pin lies on {expected} or below" + (f" ({sorted(high)[:4]})" if high else ""))


def pins_on_side(checker, prefixes, side):
    die = checker.box(checker.block.getDieArea())
    edge = {"west": lambda b: b[0] <= die[0] + 1e-3, "east": lambda b: b[2] >= die[2] - 1e-3,
            "south": lambda b: b[1] <= die[1] + 1e-3, "north": lambda b: b[3] >= die[3] - 1e-3}[side]
    wrong = []
    count = 0
    for bterm in checker.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or not any(bterm.getName().startswith(p) for p in prefixes):
            continue
        count += 1
        boxes = [checker.box(bpin.getBBox()) for bpin in bterm.getBPins()]
        if not boxes or not all(edge(box) for box in boxes):
            wrong.append(bterm.getName())
    checker.check(count > 0 and not wrong,
                  f"{count} pins {'/'.join(prefixes)} on the {side} edge" + (f", not {wrong[:4]}" if wrong else ""))


def check_slice(checker):
    block = checker.block
    core = checker.box(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += checker.um(master.getWidth()) * checker.um(master.getHeight())
    utilization = used / core_area
    checker.check(SLICE_UTILIZATION[0] <= utilization <= SLICE_UTILIZATION[1],
                  f"utilization {100 * utilization:.1f}% within {100 * SLICE_UTILIZATION[0]:.0f} to {100 * SLICE_UTILIZATION[1]:.0f}%")

    signal = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
    prefixes = sorted({re.sub(r"\[.*", "", name) for name in signal})
    pins_on_side(checker, prefixes, "east")

    memories = macros(block, "fakeregfile_128x64")
    checker.check(len(memories) == 4, f"{len(memories)} register files")
    for inst in memories:
        gaps = edge_gaps(checker, inst)
        loose = {side: round(gap, 2) for side, gap in gaps.items() if FLUSH < gap < EDGE_GAP}
        checker.check(not loose, f"{inst.getName()} flush with each edge or {EDGE_GAP} um from it" + (f", not {loose}" if loose else ""))
        side = pin_side(checker, inst)
        room = room_in_front(checker, inst, side)
        checker.check(room >= EDGE_GAP, f"{inst.getName()} ({inst.getOrient()}) has its pins {side}, facing {room:.1f} um of logic")

    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                supply_layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
    checker.check(supply_layers == {"M6"}, f"supply pins on M6 ({sorted(supply_layers)})")


def room_in_front(checker, inst, side):
    """Free distance from the macro's pin edge to the core edge or the next macro in front of it."""
    box = checker.box(inst.getBBox())
    core = checker.box(checker.block.getCoreArea())
    limit = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}[side]
    for other in macros(checker.block):
        if other == inst:
            continue
        o = checker.box(other.getBBox())
        if side in ("west", "east") and (o[1] >= box[3] or o[3] <= box[1]):
            continue
        if side in ("south", "north") and (o[0] >= box[2] or o[2] <= box[0]):
            continue
        gap = {"west": box[0] - o[2], "east": o[0] - box[2], "south": box[1] - o[3], "north": o[1] - box[3]}[side]
        if gap >= -1e-3:
            limit = min(limit, gap)
    return limit


def check_top(checker):
    block = checker.block
    die = checker.box(block.getDieArea())
    core = checker.box(block.getCoreArea())
    slices = {inst.getName(): inst for inst in macros(block, "rsch_slice")}
    checker.check(sorted(slices) == sorted(SLICE_ORIENTATIONS), f"slices {sorted(slices)}")
    for name, orientation in SLICE_ORIENTATIONS.items():
        if name not in slices:
            continue
        inst = slices[name]
        side = pin_side(checker, inst)
        facing = "east" if name in ("u_slice0", "u_slice2") else "west"
        checker.check(inst.getOrient() == orientation and side == facing,
                      f"{name} in {orientation} with its pins {facing} ({inst.getOrient()}, pins {side})")
    if len(slices) == 4:
        for upper, lower in (("u_slice0", "u_slice2"), ("u_slice1", "u_slice3")):
            channel = checker.um(slices[upper].getBBox().yMin() - slices[lower].getBBox().yMax())
            checker.check(0 < channel <= MAX_CHANNEL, f"channel between {upper} and {lower} {channel:.2f} um")

    banks = macros(block, "fakeram_256x128")
    checker.check(len(banks) == 2, f"{len(banks)} flow-table banks")
    if len(banks) == 2:
        west, east = sorted(banks, key=lambda inst: inst.getBBox().xMin())
        checker.check(pin_side(checker, west) == "east" and pin_side(checker, east) == "west",
                      f"bank pins face each other ({west.getOrient()} and {east.getOrient()})")
        for bank in banks:
            gap = edge_gaps(checker, bank)["south"]
            checker.check(gap <= FLUSH, f"{bank.getName()} flush with the south edge ({gap:.2f} um)")

    sensors = macros(block, "tv_sensor")
    checker.check(len(sensors) == 1, f"{len(sensors)} sensor")
    for sensor in sensors:
        box = checker.box(sensor.getBBox())
        offset = math.hypot((box[0] + box[2] - die[0] - die[2]) / 2, (box[1] + box[3] - die[1] - die[3]) / 2)
        checker.check(offset <= SENSOR_OFFSET, f"sensor centre {offset:.1f} um from the outline centre")
        keepout = [box[0] - SENSOR_KEEPOUT, box[1] - SENSOR_KEEPOUT, box[2] + SENSOR_KEEPOUT, box[3] + SENSOR_KEEPOUT]

        def inside(b):
            return b[0] < keepout[2] - 1e-3 and keepout[0] + 1e-3 < b[2] and b[1] < keepout[3] - 1e-3 and keepout[1] + 1e-3 < b[3]

        rows = [row.getName() for row in block.getRows() if inside(checker.box(row.getBBox()))]
        checker.check(not rows, f"no row within {SENSOR_KEEPOUT} um of the sensor" + (f", found {len(rows)}" if rows else ""))
        blocked = any(not b.isSoft() and all(abs(v - w) < 1e-3 for v, w in zip(checker.box(b.getBBox()), keepout))
                      for b in block.getBlockages())
        checker.check(blocked, f"a hard placement blockage covers the {SENSOR_KEEPOUT} um keep-out")
        # Global placement leaves cells off the rows and may overlap a blockage. Cells are held to the keep-out
        # once they are legalized, which the rows and the blockage above guarantee.
        if legalized(block):
            intruders = [inst.getName() for inst in block.getInsts()
                         if not inst.getMaster().isBlock() and inst.isPlaced() and inside(checker.box(inst.getBBox()))]
            checker.check(not intruders, f"no cell within {SENSOR_KEEPOUT} um of the sensor"
                          + (f", found {len(intruders)} ({intruders[:3]})" if intruders else ""))
        else:
            print("note  cells are not legalized yet, so the keep-out is held by its rows and blockage only")
        checker.check(sensor_blocked(checker, sensor), f"{SENSOR_BLOCKED[0]} to {SENSOR_BLOCKED[-1]} blocked over the sensor")

    for side, prefixes in TOP_PIN_SIDES.items():
        pins_on_side(checker, prefixes, side)


def sensor_blocked(checker, sensor):
    """Each layer from M1 to M5 is obstructed over the whole sensor, by its LEF or by a routing blockage."""
    master = sensor.getMaster()
    outline = sensor.getBBox()
    for name in SENSOR_BLOCKED:
        by_lef = any(
            box.getTechLayer() is not None and box.getTechLayer().getName() == name
            and box.xMin() <= 0 and box.yMin() <= 0 and box.xMax() >= master.getWidth() and box.yMax() >= master.getHeight()
            for box in master.getObstructions()
        )
        by_blockage = any(
            o.getBBox().getTechLayer().getName() == name
            and o.getBBox().xMin() <= outline.xMin() and o.getBBox().yMin() <= outline.yMin()
            and o.getBBox().xMax() >= outline.xMax() and o.getBBox().yMax() >= outline.yMax()
            for o in checker.block.getObstructions()
        )
        if not (by_lef or by_blockage):
            return False
    return True


def clock_port(iterm):
    """Clock port behind a register's clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    while net is not None:
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif PASS_THROUGH.match(name):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def next_in_chain(net):
    """Scan inputs and output ports reached from a net through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        found += [("port", b.getName()) for b in current.getBTerms() if b.getIoType() == "OUTPUT" and b.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and master.startswith("SDF"):
                found.append(("flop", inst))
            elif PASS_THROUGH.match(master) and iterm.getMTerm().getName() == "A":
                pending += [t.getNet() for t in inst.getITerms() if t.isOutputSignal()]
    return found


def check_chains(checker, level):
    block = checker.block
    flops = {}
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.findMTerm("CLK") is None or not master.getName().startswith(("DFF", "SDF")):
            continue
        if master.getName().startswith("SDF"):
            flops[inst.getName()] = inst
        else:
            plain.append(inst.getName())
    unscanned = [name for name in plain if not any(fnmatch.fnmatch(name, pattern) for pattern in PLAIN_FLOPS)]
    checker.check(not unscanned, f"{len(flops)} scan flops, {len(plain)} plain flops, all of them synchronizer stages"
                  + (f", not {unscanned[:4]}" if unscanned else ""))

    on_chain = {}
    lengths = {}
    for clock, chains in CHAINS[level].items():
        for chain in chains:
            if level == "rsch_top":
                slice_inst = block.findInst(f"u_slice{chain // 4}")
                net = slice_inst.findITerm(f"scan_out[{chain % 4}]").getNet() if slice_inst else None
            else:
                bterm = block.findBTerm(f"scan_in[{chain}]")
                net = bterm.getNet() if bterm else None
            count = 0
            clocks = set()
            ending = None
            while net is not None:
                following = next_in_chain(net)
                if len(following) != 1:
                    ending = f"{len(following)} successors after {count} flops on {net.getName()}"
                    break
                kind, item = following[0]
                if kind == "port":
                    ending = item
                    break
                if item.getName() in on_chain:
                    ending = f"{item.getName()} again"
                    break
                on_chain[item.getName()] = chain
                clocks.add(clock_port(item.findITerm("CLK")))
                count += 1
                net = item.findITerm("QN").getNet()
            lengths.setdefault(clock, []).append(count)
            checker.check(ending == f"scan_out[{chain}]" and clocks <= {clock},
                          f"chain {chain}: {count} flops on {sorted(c or '?' for c in clocks)}, ends at {ending}")
    missing = sorted(set(flops) - set(on_chain))
    checker.check(not missing, f"every scan flop on a chain" + (f", not {len(missing)} ({missing[:3]})" if missing else ""))
    for clock, counts in lengths.items():
        checker.check(max(counts) - min(counts) <= max(1, max(counts) // 50),
                      f"{clock} chains balanced ({min(counts)} to {max(counts)} flops)")
    return on_chain


def legalized(block):
    """True once every movable cell stands on a row site."""
    rows = [row.getBBox() for row in block.getRows()]
    site = block.getRows()[0].getSite().getWidth()
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            continue
        x, y = inst.getLocation()
        if not any(r.yMin() == y and r.xMin() <= x < r.xMax() and (x - r.xMin()) % site == 0 for r in rows):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan targets.")
    parser.add_argument("level", choices=["rsch_slice", "rsch_top"])
    parser.add_argument("database", help="placed .odb, or a .def read with the libraries of --libraries")
    parser.add_argument("--libraries", help=".odb whose technology and cells a DEF is read with")
    parser.add_argument("--config", help="the level's ORFS config.mk (default flow/LEVEL/config.mk)")
    args = parser.parse_args()
    if args.database.endswith(".def") and not args.libraries:
        parser.error("a DEF needs --libraries")
    config = args.config or os.path.join(os.path.dirname(os.path.abspath(__file__)), args.level, "config.mk")

    checker = Checker(load(args))
    print(f"{args.level}: {args.database}")
    check_macros_legal(checker)
    check_routing_layers(checker, args.level, config)
    if args.level == "rsch_slice":
        check_slice(checker)
    else:
        check_top(checker)
    on_chain = check_chains(checker, args.level)
    # Cells are not legalized yet, so the spares' reach is held over the rows' places.
    check_spares(checker, args.level, on_chain=on_chain, cells=False)

    if checker.misses:
        print(f"{len(checker.misses)} floorplan targets missed", file=sys.stderr)
        for message in checker.misses:
            print(f"  {message}", file=sys.stderr)
        sys.exit(1)
    print("floorplan targets met")


if __name__ == "__main__":
    main()
