#!/usr/bin/env python3
import argparse
import re
import sys

GROUP_START = re.compile(r"\binternal_power\s*\(\s*\)\s*\{")
CELL_LEAKAGE = re.compile(r"\bcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;")


def strip_groups(text):
    kept = []
    position = 0
    for match in GROUP_START.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while end < len(text):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if depth != 0:
            sys.exit(f"unbalanced internal_power group at offset {match.start()}")
        line_start = text.rfind("\n", 0, match.start()) + 1
        kept.append(text[position:line_start])
        line_end = text.find("\n", end)
        position = len(text) if line_end < 0 else line_end + 1
    kept.append(text[position:])
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser(description="Copy a memory's Liberty file without its internal power and leakage.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    stripped = strip_groups(text)
    if "internal_power" in stripped:
        sys.exit(f"{args.source}: internal_power left after stripping")
    # The stated figure covers the memory's leakage as well.
    stripped, count = CELL_LEAKAGE.subn("cell_leakage_power : 0;", stripped)
    if count != 1:
        sys.exit(f"{args.source}: expected one cell_leakage_power, found {count}")
    if re.search(r"\bleakage_power\s*\(", stripped):
        sys.exit(f"{args.source}: leakage_power groups are not handled")
    with open(args.target, "w") as handle:
        handle.write(stripped)


if __name__ == "__main__":
    main()
