#!/usr/bin/env python3
import argparse
import re
import sys

TOP = "rsch_top"
MACROS = {"rsch_slice", "fakeram_256x128", "tv_sensor"}
STANDARD_CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)$")

# CELL KINDS
# ASAP7 has no multiplexer in the flow's cell list, so selects come out as AND-OR cells.
KINDS = [
    ("flip_flop", "Flip-flops", re.compile(r"^(DFF|SDF|ASYNC_DFF)")),
    ("latch", "Latches", re.compile(r"^(DHL|DLL)")),
    ("clock_gate", "Clock gates", re.compile(r"^ICG")),
    ("buffer", "Inverters and buffers", re.compile(r"^(INV|BUF|HB|CKINV)")),
    ("and_or", "AND-OR", re.compile(r"^(AO|OA)")),
    ("other", "Other logic", re.compile(r"")),
]

# UNITS
# The first matching pattern names the unit of a cell from its instance path below rsch_top.
UNITS = [
    (re.compile(r"^g_router\[(\d+)\]\.u_router\.g_input\[(\d+)\]\.u_buffer\."), "router {0} input buffer {1}"),
    (re.compile(r"^g_router\[(\d+)\]\.u_router\."), "router {0} without its input buffers"),
    (re.compile(r"^u_egress\.g_dispatch\[(\d+)\]\.u_buffer\."), "egress dispatch buffer {0}"),
    (re.compile(r"^u_egress\."), "egress without its dispatch buffers"),
    (re.compile(r"^u_ingress\."), "ingress"),
    (re.compile(r"^u_registers\."), "top registers"),
    (re.compile(r"^u_sensor_node\."), "sensor node"),
    (re.compile(r"^u_(core|ring)_reset\."), "reset synchronizers"),
]
GLUE = "top-level glue"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:#=+\-*/?~!&|^<>@])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "defparam", "integer", "genvar"}
BEHAVIOUR = {"always", "initial", "function", "task", "generate", "begin", "specify", "primitive", "module"}


class NetlistError(Exception):
    pass


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            yield kind, value[1:] if kind == "escaped" else value, line
        line += value.count("\n")
        position = match.end()


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")

    modules = {}
    stream = list(tokens(text))
    index = 0

    def statement(start):
        # Tokens up to the next semicolon outside parentheses and braces.
        depth = 0
        end = start
        while end < len(stream):
            value = stream[end][1]
            if value in "({[" and stream[end][0] == "symbol":
                depth += 1
            elif value in ")}]" and stream[end][0] == "symbol":
                depth -= 1
                if depth < 0:
                    raise NetlistError(f"line {stream[end][2]}: unbalanced '{value}'")
            elif value == ";" and depth == 0:
                return stream[start:end], end + 1
            elif stream[end][0] == "name" and value in ("module", "endmodule"):
                raise NetlistError(f"line {stream[start][2]}: statement not closed by ';' before '{value}'")
            end += 1
        raise NetlistError(f"the file ends inside the statement that begins at line {stream[start][2]}")

    while index < len(stream):
        kind, value, line = stream[index]
        if kind != "name" or value != "module":
            raise NetlistError(f"line {line}: expected 'module', found {value!r}")
        header, index = statement(index + 1)
        if not header or header[0][0] not in ("name", "escaped"):
            raise NetlistError(f"line {line}: module without a name")
        name = header[0][1]
        if name in modules:
            raise NetlistError(f"line {line}: module {name} defined twice")
        instances = []
        while True:
            if index >= len(stream):
                raise NetlistError(f"the file ends inside module {name} (line {line})")
            kind, value, at = stream[index]
            if kind == "name" and value == "endmodule":
                index += 1
                break
            if kind == "name" and value in BEHAVIOUR:
                raise NetlistError(f"line {at}: '{value}' in module {name}, not a mapped netlist")
            body, index = statement(index)
            if kind == "name" and value in DECLARATIONS:
                continue
            instances.append(instance(body, name))
        modules[name] = instances
    return modules


def instance(body, module):
    line = body[0][2]
    if body[0][0] not in ("name", "escaped"):
        raise NetlistError(f"line {line}: cannot read statement in module {module}")
    cell = body[0][1]
    rest = body[1:]
    if rest and rest[0][1] == "#":
        rest = rest[closing(rest, 1) + 1:]
    if len(rest) < 3 or rest[0][0] not in ("name", "escaped"):
        raise NetlistError(f"line {line}: instance of {cell} without a name in module {module}")
    name = rest[0][1]
    rest = rest[1:]
    if rest[0][1] == "[":
        rest = rest[closing(rest, 0) + 1:]
    if not rest or rest[0][1] != "(" or closing(rest, 0) != len(rest) - 1:
        raise NetlistError(f"line {line}: connections of {cell} {name} not in one parenthesis")
    return cell, name


def closing(part, start):
    depth = 0
    for position in range(start, len(part)):
        if part[position][0] != "symbol":
            continue
        if part[position][1] in "([{":
            depth += 1
        elif part[position][1] in ")]}":
            depth -= 1
            if depth == 0:
                return position
    raise NetlistError(f"line {part[start][2]}: unbalanced '{part[start][1]}'")


def walk(modules, module, prefix, cells, macros, stack):
    if module in stack:
        raise NetlistError(f"module {module} instantiates itself through {' '.join(stack)}")
    for cell, name in modules[module]:
        path = prefix + name
        if cell in modules:
            walk(modules, cell, path + ".", cells, macros, stack + [module])
        elif cell in MACROS:
            macros.append((path, cell))
        elif STANDARD_CELL.match(cell):
            cells.append((path, cell))
        else:
            raise NetlistError(f"{path} is an instance of {cell}, which is neither defined nor a known cell")


def unit_of(path):
    for pattern, label in UNITS:
        match = pattern.match(path)
        if match:
            return label.format(*match.groups())
    return GLUE


def kind_of(cell):
    for key, _, pattern in KINDS:
        if pattern.match(cell):
            return key
    return "other"


def unit_order(label):
    # Routers and egress in index order, each buffer before the rest of its unit.
    numbers = [int(number) for number in re.findall(r"\d+", label)]
    if label.startswith("router"):
        return (0, numbers[0], 0 if "input buffer" in label else 1, numbers[1:])
    if label.startswith("egress"):
        return (1, 0, 0 if "dispatch buffer" in label else 1, numbers)
    rest = ["ingress", "top registers", "sensor node", "reset synchronizers", GLUE]
    return (2, rest.index(label), 0, [])


def table(cells, macros):
    counts = {}
    for path, cell in cells:
        row = counts.setdefault(unit_of(path), {key: 0 for key, _, _ in KINDS})
        row[kind_of(cell)] += 1
    total = {key: sum(row[key] for row in counts.values()) for key, _, _ in KINDS}
    kinds = [(key, title) for key, title, _ in KINDS if key != "latch" or total["latch"]]

    lines = [
        f".. list-table:: Standard cells of {TOP} by unit and kind",
        "   :header-rows: 1",
        "",
        "   * - Unit",
    ]
    lines += [f"     - {title}" for _, title in kinds]
    lines += ["     - Cells", "     - Cells per flip-flop"]

    def row(label, values):
        cells_in_row = sum(values.values())
        flops = values["flip_flop"]
        ratio = f" {cells_in_row / flops:.2f}" if flops else ""
        out = [f"   * - {label}"]
        out += [f"     - {values[key]:,}" for key, _ in kinds]
        out += [f"     - {cells_in_row:,}", f"     -{ratio}"]
        return out

    for label in sorted(counts, key=unit_order):
        lines += row(label, counts[label])
    lines += row("total", total)

    if not macros:
        return "\n".join(lines) + "\n"
    lines += ["", f".. list-table:: Macros of {TOP}, not counted as cells", "   :header-rows: 1", "",
              "   * - Instance", "     - Macro"]
    for path, cell in sorted(macros):
        lines += [f"   * - ``{path}``", f"     - ``{cell}``"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=f"Standard cells of {TOP} by unit and kind, from its "
                                     "hierarchical netlist after synthesis.")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", help="write the table here instead of to standard output")
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
        if TOP not in modules:
            raise NetlistError(f"no module {TOP} among {len(modules)} modules")
        cells = []
        macros = []
        walk(modules, TOP, "", cells, macros, [])
        if not cells:
            raise NetlistError(f"{TOP} holds no standard cell")
    except NetlistError as error:
        print(f"AREA TABLE FAIL: {args.netlist}: {error}", file=sys.stderr)
        return 1

    text = table(cells, macros)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"AREA TABLE: {len(cells):,} cells and {len(macros)} macros in {TOP}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
