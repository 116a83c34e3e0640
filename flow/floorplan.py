#!/usr/bin/env -S openroad -python -no_splash -exit
import argparse
import fnmatch
import json
import math
import os
import re
import sys

import odb

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08  # twenty sites and four rows, so the core stays on the placement grid
PIN_TRACK = 0.048  # M4 track pitch, which place_macro lifts a macro onto
PIN_TRACK_OFFSET = 0.012

# SLICE
SLICE_UTILIZATION = 0.54
SLICE_ASPECT = 1.4  # width over height, the east edge carries the pins

# TOP
TOP_ASPECT = 1.8  # outline width over height, long east to west
CHANNEL_WIDTH = 12.0  # upper limit for a plain channel between two slices
BANK_GAP = 20.0  # lookup logic between the two flow-table banks
ROUTER_STRIP = 12.0  # least room beside a bank for the router of the south slice whose pins it faces
SENSOR_OFFSET = 20.0  # upper limit from the outline centre to the sensor's centre
SENSOR_KEEPOUT = 6.0
MACRO_HALO = 2.0  # rows cut around each macro
# Growth and fill are those of top-final-7, which routed with no overflow. Its cells grew from 4,607 um2 after
# synthesis to 5,643 um2 routed (scan flops, clock tree, hold and repair buffers) and filled 57.8% of the rows.
TOP_GROWTH = 1.23
SPINE_UTILIZATION = 0.58


def on_grid(value, step, rounding=math.ceil):
    return round(rounding(round(value / step, 6)) * step, 3)


def load_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def instances_of(block, master_name):
    return sorted(
        (inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
        key=lambda inst: inst.getName(),
    )


def master_size(block, master):
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() / scale, master.getHeight() / scale


def write_outline(out_dir, width, height, figures, north_margin=CORE_MARGIN):
    die = [0.0, 0.0, round(width + 2 * CORE_MARGIN, 3), round(height + CORE_MARGIN + north_margin, 3)]
    core = [CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + width, 3), round(CORE_MARGIN + height, 3)]
    with open(os.path.join(out_dir, "floorplan.mk"), "w") as handle:
        handle.write("# Written by flow/floorplan.py\n")
        handle.write("export DIE_AREA = {}\n".format(" ".join(f"{v:.3f}" for v in die)))
        handle.write("export CORE_AREA = {}\n".format(" ".join(f"{v:.3f}" for v in core)))
    figures.update(die=die, core=core)
    with open(os.path.join(out_dir, "floorplan.json"), "w") as handle:
        json.dump(figures, handle, indent=2)
        handle.write("\n")
    return die, core


def scan_master(block, inst):
    """The scan flop that the flow puts in place of a plain flop, or the cell's own master."""
    master = inst.getMaster()
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(S?[LR])", master.getName())
    if not match or fnmatch.fnmatch(inst.getName(), "*sync/meta*"):
        return master
    return block.getDataBase().findMaster(f"SDFHx{match[1]}_ASAP7_75t_{match[2]}")


def plan_slice(args):
    block = load_block(args.odb)
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    memory_height = 0.0
    # The flops are counted at the size of their scan twins, so the starting utilization holds with scan.
    for inst in block.getInsts():
        width, height = master_size(block, scan_master(block, inst))
        if inst.getMaster().isBlock():
            macro_area += width * height
            memory_height = max(memory_height, height)
        else:
            cell_area += width * height
            cells += 1

    # The register files stand in stacked pairs, so the core is at least two of them tall. Where that is taller
    # than the utilization asks for, the aspect ratio is kept and the utilization falls.
    core_area = (cell_area + macro_area) / SLICE_UTILIZATION
    height = on_grid(max(math.sqrt(core_area / SLICE_ASPECT), 2 * memory_height + PIN_TRACK), ROW_HEIGHT)
    width = on_grid(SLICE_ASPECT * height, SITE_WIDTH)
    utilization = (cell_area + macro_area) / (width * height)

    # The M4 pins sit on tracks 12 nm above a multiple of 48 nm. A copy mirrored about the x axis keeps them on the
    # top's tracks only if the outline is 24 nm above a multiple of 48 nm tall, so the north margin takes up the rest.
    die_height = height + 2 * CORE_MARGIN
    north_margin = CORE_MARGIN + round((2 * PIN_TRACK_OFFSET - die_height) % PIN_TRACK, 3)
    die, core = write_outline(
        args.out,
        width,
        height,
        {
            "level": "rsch_slice",
            "cells": cells,
            "cell_area_um2": round(cell_area, 1),
            "macro_area_um2": round(macro_area, 1),
            "utilization": round(utilization, 4),
        },
        north_margin,
    )
    print(f"slice: {cells} cells, {cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of memories")
    print(f"slice: core {width:.3f} x {height:.3f} um at {100 * utilization:.1f}% utilization, die {die[2]} x {die[3]} um")


def plan_top(args):
    block = load_block(args.odb)
    slices = {inst.getName(): inst for inst in instances_of(block, "rsch_slice")}
    if sorted(slices) != ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]:
        sys.exit(f"floorplan: expected u_slice0 to u_slice3, found {sorted(slices)}")
    banks = instances_of(block, "fakeram_256x128")
    sensors = instances_of(block, "tv_sensor")
    if len(banks) != 2 or len(sensors) != 1:
        sys.exit(f"floorplan: expected two flow-table banks and one sensor, found {len(banks)} and {len(sensors)}")

    slice_width, slice_height = master_size(block, slices["u_slice0"].getMaster())
    bank_width, bank_height = master_size(block, banks[0].getMaster())
    sensor_width, sensor_height = master_size(block, sensors[0].getMaster())
    # The core is a whole number of rows, the tallest whose channel stays within the limit.
    height = on_grid(2 * slice_height + CHANNEL_WIDTH, ROW_HEIGHT, math.floor)
    bottom = CORE_MARGIN
    top = CORE_MARGIN + height
    centre_y = CORE_MARGIN + height / 2

    # The sensor sits at the outline centre, raised just enough to clear the banks below it. Where that would take
    # it beyond the offset limit, the banks move apart and flank the sensor, with its keep-out between them. The
    # banks and the sensor then stand side by side and set a wider spine.
    sensor_y = on_grid(centre_y - sensor_height / 2, ROW_HEIGHT, round)
    raise_by = max(0.0, on_grid(bottom + bank_height - sensor_y, ROW_HEIGHT))
    if abs(sensor_y + raise_by + sensor_height / 2 - centre_y) <= SENSOR_OFFSET:
        sensor_y = round(sensor_y + raise_by, 3)
        bank_gap = BANK_GAP
    else:
        raise_by = 0.0
        bank_gap = sensor_width + 2 * SENSOR_KEEPOUT

    # The spine takes the width that the aspect ratio leaves between the slices, unless the banks with a router
    # strip beside each need more, or the top's cells need more rows. The north routers lie beside the sensor,
    # above the banks. The channels hold no rows, so every cell of the top stands in the spine, beside the banks
    # and outside the sensor's keep-out and the macros' halos.
    die_height = height + 2 * CORE_MARGIN
    spine = on_grid(TOP_ASPECT * die_height - 2 * CORE_MARGIN - 2 * slice_width, SITE_WIDTH)
    spine = max(spine, on_grid(2 * bank_width + bank_gap + 2 * ROUTER_STRIP, SITE_WIDTH))
    cell_area = sum(
        inst.getMaster().getWidth() * inst.getMaster().getHeight() / block.getDbUnitsPerMicron() ** 2
        for inst in block.getInsts()
        if not inst.getMaster().isBlock()
    )
    blocked = (
        2 * (bank_width + 2 * MACRO_HALO) * (bank_height + MACRO_HALO)
        + (sensor_width + 2 * SENSOR_KEEPOUT) * (sensor_height + 2 * SENSOR_KEEPOUT)
        + 2 * MACRO_HALO * height
    )
    spine = max(spine, on_grid((cell_area * TOP_GROWTH / SPINE_UTILIZATION + blocked) / height, SITE_WIDTH))
    width = round(2 * slice_width + spine, 3)
    left = CORE_MARGIN
    right = CORE_MARGIN + width
    centre_x = CORE_MARGIN + width / 2

    # Slices fill the corners with their pin edges toward the spine, and the channels lie between them. Each
    # stands on a multiple of the M4 pitch, which keeps its pins on the tracks in every orientation.
    north = on_grid(top - slice_height, PIN_TRACK, math.floor)
    south = on_grid(bottom, PIN_TRACK)
    channel = round(north - south - slice_height, 3)
    placements = [
        ("u_slice0", left, north, "R0"),
        ("u_slice1", right - slice_width, north, "MY"),
        ("u_slice2", left, south, "MX"),
        ("u_slice3", right - slice_width, south, "R180"),
    ]

    # Flow-table banks stand on the south edge of the spine with their pins facing across the lookup logic.
    west_bank = on_grid(centre_x - bank_gap / 2 - bank_width, SITE_WIDTH, math.floor)
    east_bank = on_grid(centre_x + bank_gap / 2, SITE_WIDTH)
    placements.append((banks[0].getName(), west_bank, bottom, "MY"))
    placements.append((banks[1].getName(), east_bank, bottom, "R0"))

    sensor_x = on_grid(centre_x - sensor_width / 2, SITE_WIDTH, round)
    placements.append((sensors[0].getName(), sensor_x, sensor_y, "R0"))

    die, core = write_outline(
        args.out,
        width,
        height,
        {
            "level": "rsch_top",
            "cell_area_um2": round(cell_area, 1),
            "spine_um": spine,
            "channel_um": channel,
            "sensor_raise_um": raise_by,
            "bank_gap_um": round(bank_gap, 3),
            "macros": {name: {"location": [x, y], "orientation": orient} for name, x, y, orient in placements},
        },
    )
    with open(os.path.join(args.out, "macro_placement.tcl"), "w") as handle:
        handle.write("# Written by flow/floorplan.py\n")
        for name, x, y, orient in placements:
            handle.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}\n")
    aspect = die[2] / die[3]
    print(f"top: die {die[2]} x {die[3]} um ({aspect:.2f}:1), spine {spine} um, channels {channel} um")
    print(f"top: sensor at ({sensor_x}, {sensor_y}), raised {raise_by} um, banks {bank_gap:.2f} um apart")


def main():
    parser = argparse.ArgumentParser(description="Outline and macro placement of a level.")
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--odb", required=True, help="synthesized database of the level")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, floorplan.json and macro_placement.tcl")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.level == "slice":
        plan_slice(args)
    else:
        plan_top(args)


if __name__ == "__main__":
    main()
