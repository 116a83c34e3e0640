#!/usr/bin/env -S openroad -python -no_splash -exit
import argparse
import csv
import math
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (  # noqa: E402
    MAX_CHANNEL, SENSOR_KEEPOUT, SENSOR_OFFSET, SLICE_UTILIZATION, Checker, check_chains, macros)
from spare_check import check_spares  # noqa: E402
from floorplan import scan_master  # noqa: E402

SLVT_SHARE = 0.32
ASPECT = {"rsch_slice": 1.4, "rsch_top": 1.8}
ASPECT_TOLERANCE = 0.05  # relative
ASPECT_MAX = {"rsch_top": 1.82}
SENSOR_TOP_LAYER = "M6"  # nothing below this layer may cross the sensor
PIN_ACCESS = 0.1  # a route may end on the sensor's own pins, which lie inside its north edge


def standard_cells(block):
    """Placed cells with a signal pin: no macros, taps, fill or decaps."""
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isCore():
            continue
        if any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
            cells.append(inst)
    return cells


def check_threshold_share(checker, level):
    cells = standard_cells(checker.block)
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    share = slvt / len(cells) if cells else 1.0
    checker.check(bool(cells) and share <= SLVT_SHARE,
                  f"{level}: SLVT {slvt} of {len(cells)} cells ({100 * share:.1f}%, at most {100 * SLVT_SHARE:.0f}%)")


def area(checker, inst, master=None):
    master = master or inst.getMaster()
    return checker.um(master.getWidth()) * checker.um(master.getHeight())


def check_utilization(checker, level, synth_path):
    core = checker.box(checker.block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    counted = standard_cells(checker.block) + macros(checker.block)
    counted += [inst for inst in checker.block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP"]
    used = sum(area(checker, inst) for inst in counted)
    print(f"note  {level}: final utilization {100 * used / core_area:.1f}% of {core_area:.0f} um2")
    if level != "rsch_slice":
        return

    # The starting utilization is the synthesized netlist's, with flops at the size of their scan twins, over the
    # core as built.
    if not synth_path or not os.path.exists(synth_path):
        checker.check(False, f"{level}: synthesized database {synth_path} for the starting utilization")
        return
    synth_db = odb.dbDatabase.create()
    odb.read_db(synth_db, synth_path)
    synth_block = synth_db.getChip().getBlock()
    start = sum(area(checker, inst, scan_master(synth_block, inst)) for inst in synth_block.getInsts())
    low, high = SLICE_UTILIZATION
    utilization = start / core_area
    checker.check(low <= utilization <= high, f"{level}: starting utilization {100 * utilization:.1f}% "
                  f"(54% planned, {100 * low:.0f} to {100 * high:.0f}%)")


def check_aspect(checker, level):
    die = checker.box(checker.block.getDieArea())
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    target = ASPECT[level]
    checker.check(abs(ratio / target - 1) <= ASPECT_TOLERANCE,
                  f"{level}: outline {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {ratio:.2f}:1 "
                  f"(about {target}:1, within {100 * ASPECT_TOLERANCE:.0f}%)")
    if level in ASPECT_MAX:
        checker.check(ratio <= ASPECT_MAX[level], f"{level}: outline {ratio:.3f}:1 (at most {ASPECT_MAX[level]}:1)")


def check_channels(checker):
    slices = {inst.getName(): inst for inst in macros(checker.block, "rsch_slice")}
    checker.check(len(slices) == 4, f"rsch_top: four slices ({sorted(slices)})")
    for upper, lower in (("u_slice0", "u_slice2"), ("u_slice1", "u_slice3")):
        if upper in slices and lower in slices:
            channel = checker.um(slices[upper].getBBox().yMin() - slices[lower].getBBox().yMax())
            checker.check(0 < channel <= MAX_CHANNEL,
                          f"rsch_top: channel between {upper} and {lower} {channel:.2f} um (at most {MAX_CHANNEL})")


def microns(checker, shape):
    return [checker.um(shape.xMin()), checker.um(shape.yMin()), checker.um(shape.xMax()), checker.um(shape.yMax())]


def overlap(a, b):
    box = [max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])]
    return box if box[0] < box[2] and box[1] < box[3] else None


def check_sensor(checker):
    block = checker.block
    sensors = macros(block, "tv_sensor")
    checker.check(len(sensors) == 1, f"rsch_top: {len(sensors)} sensor")
    if len(sensors) != 1:
        return
    sensor = sensors[0]
    outline = checker.box(sensor.getBBox())
    die = checker.box(block.getDieArea())
    offset = math.hypot((outline[0] + outline[2] - die[0] - die[2]) / 2,
                        (outline[1] + outline[3] - die[1] - die[3]) / 2)
    checker.check(offset <= SENSOR_OFFSET,
                  f"rsch_top: sensor centre {offset:.1f} um from the outline centre (at most {SENSOR_OFFSET})")

    keepout = [outline[0] - SENSOR_KEEPOUT, outline[1] - SENSOR_KEEPOUT,
               outline[2] + SENSOR_KEEPOUT, outline[3] + SENSOR_KEEPOUT]
    intruders = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock()
                 and inst.isPlaced() and overlap(checker.box(inst.getBBox()), keepout)]
    checker.check(not intruders, f"rsch_top: no cell within {SENSOR_KEEPOUT} um of the sensor"
                  + (f", found {len(intruders)} ({intruders[:3]})" if intruders else ""))

    crossings = wires_over(checker, outline, sensor)
    checker.check(not crossings, f"rsch_top: no wire or via below {SENSOR_TOP_LAYER} over the sensor"
                  + (f", found {len(crossings)} ({crossings[:3]})" if crossings else ""))


def pin_boxes(checker, sensor):
    boxes = []
    for iterm in sensor.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = checker.box(iterm.getBBox())
        boxes.append([box[0] - PIN_ACCESS, box[1] - PIN_ACCESS, box[2] + PIN_ACCESS, box[3] + PIN_ACCESS])
    return boxes


def wires_over(checker, outline, sensor):
    """Signal and supply shapes below the top layer that cross the sensor, other than ends on its pins."""
    limit = checker.block.getTech().findLayer(SENSOR_TOP_LAYER).getRoutingLevel()
    access = pin_boxes(checker, sensor)

    def low(layer):
        return layer is not None and 0 < layer.getRoutingLevel() < limit

    def low_via(via):
        return via is not None and (low(via.getBottomLayer()) or low(via.getTopLayer()))

    def crossing(box):
        part = overlap(box, outline)
        return part is not None and not any(
            part[0] >= pin[0] and part[1] >= pin[1] and part[2] <= pin[2] and part[3] <= pin[3] for pin in access)

    found = []
    for net in checker.block.getNets():
        wire = net.getWire()
        if wire is not None:
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    item = shape.shape
                    box = microns(checker, item)
                    if item.isVia():
                        below = low_via(item.getTechVia() or item.getVia())
                    else:
                        below = low(item.getTechLayer())
                    if below and crossing(box):
                        found.append(f"{net.getName()} on {shape.layer.getName()}")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                box = microns(checker, sbox)
                if sbox.isVia():
                    below = low_via(sbox.getTechVia() or sbox.getBlockVia())
                else:
                    below = low(sbox.getTechLayer())
                if below and crossing(box):
                    found.append(f"{net.getName()} ({swire.getWireType()})")
    return sorted(set(found))


def clock_figures(design, args, checker):
    """Insertion delay and skew of each clock over the level's own registers, from the level's SPEF."""
    commands = [f"read_liberty {library}" for library in args.liberty]
    commands += [
        "set ::clock_tree_built 1",
        f"set ::env(SIGNOFF_MODE) {args.mode}",
        f"source {args.sdc}",
    ]
    if args.spef:
        commands.append(f"read_spef {args.spef}")
    else:
        commands.append(f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'scripts', 'set_rc.tcl')}")
        commands.append(f"estimate_parasitics -{args.estimate}")
    for command in commands:
        design.evalTclString(command)
    figures = design.evalTclString("""
        set figures {}
        foreach clock [all_clocks] {
          set arrivals {}
          foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {[string match *_ASAP7_75t_* [get_property [[$pin instance] liberty_cell] name]]
                && abs($early) < 1e6 && abs($late) < 1e6} {
              lappend arrivals $early $late
            }
          }
          if {[llength $arrivals]} {
            lappend figures [get_name $clock] [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \\
              [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]
          }
        }
        set figures
    """).split()
    skews = {}
    report = design.evalTclString("with_output_to_variable report { report_clock_skew -setup -digits 1 }; set report")
    for block in re.split(r"^Clock ", report, flags=re.M)[1:]:
        name = block.split()[0]
        terms = {label: float(value) for value, label in
                 re.findall(r"^\s*(-?[0-9.]+)\s+(source latency|target latency|clock uncertainty|CRPR)", block, re.M)}
        if len(terms) == 4:
            skews[name] = terms["source latency"] + terms["target latency"] + terms["CRPR"]

    checker.check(len(figures) >= 5, f"{args.level}: clock arrival measured at the registers")
    for index in range(0, len(figures) - 4, 5):
        clock, count, low, mean, high = figures[index:index + 5]
        print(f"note  {args.level}: {clock} insertion delay {float(low):.1f} to {float(high):.1f} ps, "
              f"mean {float(mean):.1f} ps at {int(count) // 2} registers")
        checker.check(clock in skews, f"{args.level}: {clock} skew {skews.get(clock, float('nan')):.1f} ps "
                      "(worst setup pair, uncertainty left out)")


def main():
    parser = argparse.ArgumentParser(description="Hold a finished level to the layout targets that signoff leaves.")
    parser.add_argument("level", choices=["rsch_slice", "rsch_top"])
    parser.add_argument("database", help="the level's final .odb")
    parser.add_argument("--synth", help="synthesized .odb of the level, for the starting utilization")
    parser.add_argument("--inserted", required=True, help=".odb of the stage that inserted the spares")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the slow corner")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--spef", help="the level's SPEF; without it parasitics are estimated")
    parser.add_argument("--estimate", default="placement", choices=["placement", "global_routing"])
    parser.add_argument("--used-spares", help="CSV of the spares that a metal-only change used (column spare)")
    args = parser.parse_args()
    for path in [args.database, args.sdc, args.inserted] + args.liberty + ([args.spef] if args.spef else []):
        if not os.path.exists(path):
            sys.exit(f"check_targets: cannot read {path}")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString(f"read_db {args.database}")
    checker = Checker(design.getBlock())
    print(f"{args.level}: {args.database}")
    check_threshold_share(checker, args.level)
    check_utilization(checker, args.level, args.synth)
    check_aspect(checker, args.level)
    if args.level == "rsch_top":
        check_channels(checker)
        check_sensor(checker)
    inserted_db = odb.dbDatabase.create()
    odb.read_db(inserted_db, args.inserted)
    on_chain = check_chains(checker, args.level)
    used = frozenset()
    if args.used_spares:
        with open(args.used_spares, newline="") as handle:
            used = frozenset(row["spare"] for row in csv.DictReader(handle))
        checker.check(bool(used), f"{args.level}: used spares listed in {args.used_spares}")
    check_spares(checker, args.level, inserted=inserted_db.getChip().getBlock(), on_chain=on_chain, used=used)
    clock_figures(design, args, checker)

    if checker.misses:
        print(f"TARGETS FAIL {args.level}: {len(checker.misses)} missed")
        for message in checker.misses:
            print(f"  {message}")
        sys.exit(1)
    print(f"TARGETS PASS {args.level}")


if __name__ == "__main__":
    main()
