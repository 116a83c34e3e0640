import argparse
import fnmatch
import re


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a SPEF file.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop", metavar="PIN", help="leave out every net that reaches a pin matching this pattern")
    parser.add_argument("--scale", nargs=2, metavar=("PIN", "FACTOR"),
                        help="multiply resistance and capacitance of every net that reaches a matching pin")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    header, *nets = re.split(r"(?m)^(?=\*D_NET )", text)
    # An extractor may name instances and nets by number in a *NAME_MAP section; pins are matched by their names.
    names = {}
    mapped = re.search(r"(?ms)^\*NAME_MAP\s*$(.*?)^(?=\*[A-Z])", header)
    if mapped:
        for key, name in re.findall(r"(?m)^(\*\d+) (\S+)", mapped.group(1)):
            names[key] = name.replace("\\", "")

    def pin_name(pin):
        instance, _, terminal = pin.rpartition(":")
        return f"{names.get(instance, instance)}:{terminal}" if instance else names.get(pin, pin)

    kept = []
    changed = 0
    for net in nets:
        pins = [pin_name(pin) for pin in re.findall(r"(?m)^\*[IP] (\S+)", net)]
        if args.drop and any(fnmatch.fnmatchcase(pin, args.drop) for pin in pins):
            changed += 1
            continue
        if args.scale and any(fnmatch.fnmatchcase(pin, args.scale[0]) for pin in pins):
            factor = float(args.scale[1])
            lines = []
            section = None
            for line in net.splitlines(keepends=True):
                fields = line.split()
                if fields and fields[0] in ("*CAP", "*RES", "*CONN", "*END"):
                    section = fields[0]
                elif fields and fields[0] == "*D_NET":
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor}\n"
                elif section in ("*CAP", "*RES") and len(fields) >= 3:
                    line = " ".join(fields[:-1] + [str(float(fields[-1]) * factor)]) + "\n"
                lines.append(line)
            net = "".join(lines)
            changed += 1
        kept.append(net)
    if not changed:
        raise SystemExit("edit_spef: no net matched")
    with open(args.target, "w") as handle:
        handle.write(header + "".join(kept))
    print(f"edit_spef: {changed} nets changed")


if __name__ == "__main__":
    main()
