#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

WRITE_NETLIST = Path(__file__).resolve().parents[2] / "tb/scan/write_netlist.tcl"
SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d_ASAP7_75t_\w+\s.*?;", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=("cut", "enable"), required=True)
    parser.add_argument("netlist", type=Path, help="netlist or .odb")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    source = args.netlist
    if source.suffix == ".odb":
        source = args.output.with_suffix(".source.v")
        environment = dict(os.environ, SCAN_DATABASE=str(args.netlist), SCAN_NETLIST=str(source))
        subprocess.run(["openroad", "-no_splash", "-exit", str(WRITE_NETLIST)], env=environment,
                       stdout=subprocess.DEVNULL, check=True)
    text = source.read_text()

    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        sys.exit(f"no scan flop in {args.netlist}")
    victim = flops[len(flops) // 2]
    pin = "SI" if args.mode == "cut" else "SE"
    name = victim.group(0).split()[1].lstrip("\\")
    statement, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", victim.group(0))
    if count != 1:
        sys.exit(f"no {pin} connection on {name}")

    args.output.write_text(text[:victim.start()] + statement + text[victim.end():])
    print(f"{pin} of {name} tied low")


if __name__ == "__main__":
    main()
