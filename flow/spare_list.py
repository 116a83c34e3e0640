#!/usr/bin/env -S openroad -python -no_splash -exit
import argparse
import csv
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import PASS_THROUGH, spare_groups, tie_driver, trace_to_port  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="List a level's spare cells for a later change in metal.")
    parser.add_argument("database", help="the level's final .odb")
    parser.add_argument("-o", "--output", required=True, help="CSV file to write")
    parser.add_argument("--used", help="CSV of the spares that a metal-only change used (columns spare, role)")
    args = parser.parse_args()
    used = {}
    if args.used:
        with open(args.used, newline="") as handle:
            used = {row["spare"]: row["role"] for row in csv.DictReader(handle)}
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    groups = spare_groups(block)
    if not groups:
        sys.exit(f"spare_list: no spare cells in {args.database}")

    rows = []
    for number, members in sorted(groups.items()):
        for part, inst in sorted(members.items()):
            box = inst.getBBox()
            inputs = []
            outputs = []
            clock = ""
            chain = ""
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if iterm.isOutputSignal():
                    outputs.append(f"{pin}={net.getName() if net else 'open'}")
                elif pin == "CLK":
                    clock = f"{trace_to_port(iterm, PASS_THROUGH)} ({net.getName()})"
                elif pin in ("SI", "SE"):
                    chain += f"{pin}={net.getName() if net else 'open'} "
                else:
                    tie = tie_driver(iterm)
                    inputs.append(f"{pin}={tie.getName() if tie else 'not tied'}/{net.getName() if net else 'open'}")
            rows.append({
                "instance": inst.getName(),
                "used by": used.get(inst.getName(), ""),
                "group": number,
                "cell": inst.getMaster().getName(),
                "x_um": f"{box.xMin() / scale:.3f}",
                "y_um": f"{box.yMin() / scale:.3f}",
                "orientation": inst.getOrient(),
                "status": {"FIRM": "FIXED"}.get(inst.getPlacementStatus(), inst.getPlacementStatus()),
                "inputs (pin=tie cell/net)": " ".join(inputs),
                "outputs": " ".join(outputs),
                "clock": clock,
                "scan": chain.strip(),
            })
    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    missing = sorted(set(used) - {row["instance"] for row in rows})
    if missing:
        sys.exit(f"spare_list: used spares not found: {missing}")
    print(f"spare_list: {len(rows)} cells in {len(groups)} groups, {len(used)} used, to {args.output}")


if __name__ == "__main__":
    main()
