#!/usr/bin/env -S openroad -python -no_splash -exit
import argparse
import re
import sys

import odb

KINDS = [
    ("spare", "spare cells"),
    ("tie", "tie cells"),
    ("clock", "clock tree buffers and dummy loads"),
    ("hold", "hold buffers"),
    ("repair", "port, scan port and other repair buffers"),
    ("logic", "cells from synthesis"),
]
REPAIR = re.compile(r"^(place|wire|rebuffer|split|max_|input|output|scan_in_|scan_out_|buffer)[0-9_]")


def kind_of(inst):
    name = inst.getName().split("/")[-1]
    master = inst.getMaster().getName()
    if name.startswith("spare_"):
        return "tie" if master.startswith("TIE") else "spare"
    if master.startswith("TIE"):
        return "tie"
    outputs = [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
    if name.startswith(("clkbuf", "clkload", "clone")) or name.endswith("_clock_buffer") or "trunk" in name \
            or name.startswith("delaybuf") or any(net.getSigType() == "CLOCK" for net in outputs) \
            and not master.startswith(("SDF", "DFF", "ICG")):
        return "clock"
    if name.startswith("hold"):
        return "hold"
    if REPAIR.match(name):
        return "repair"
    return "logic"


def placed(block):
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isCore() or master.getType() == "CORE_WELLTAP":
            continue
        if not any(t.getSigType() not in ("POWER", "GROUND") for t in master.getMTerms()):
            continue
        cells[inst.getName()] = inst
    return cells


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description="Placed cells of final layouts by kind, as an RST table.")
    parser.add_argument("runs", nargs="+", help="LABEL=FINAL_ODB,PLACED_ODB for each layout to compare")
    args = parser.parse_args()
    columns = []
    for run in args.runs:
        label, paths = run.split("=", 1)
        final_path, placed_path = paths.split(",")
        final_db, final = load(final_path)
        start_db, start = load(placed_path)
        scale = final.getDbUnitsPerMicron()
        counts = {key: [0, 0.0] for key, _ in KINDS}
        for inst in placed(final).values():
            entry = counts[kind_of(inst)]
            entry[0] += 1
            entry[1] += inst.getMaster().getWidth() * inst.getMaster().getHeight() / scale / scale
        before = placed(start)
        resized = sum(1 for name, inst in placed(final).items()
                      if kind_of(inst) == "logic" and name in before
                      and before[name].getMaster().getName() != inst.getMaster().getName())
        columns.append((label, counts, resized))
        if not counts["logic"][0]:
            sys.exit(f"placed_kinds: no cells read from {final_path}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Kind")
    for label, _, _ in columns:
        print(f"     - {label}")
    for key, title in KINDS + [("total", "placed standard cells")]:
        print(f"   * - {title}")
        for _, counts, _ in columns:
            if key == "total":
                count = sum(v[0] for v in counts.values())
                area = sum(v[1] for v in counts.values())
            else:
                count, area = counts[key]
            print(f"     - {count:,} ({area:,.1f} um2)")
    print("   * - cells from synthesis resized or swapped since global placement")
    for _, _, resized in columns:
        print(f"     - {resized:,}")


if __name__ == "__main__":
    main()
