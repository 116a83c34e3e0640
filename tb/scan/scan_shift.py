#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow")
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
VIEW_MODELS = [REPOSITORY / "views" / name for name in ("fakeregfile_128x64.sv", "fakeram_256x128.sv", "tv_sensor.sv")]
WRITE_NETLIST = Path(__file__).resolve().parent / "write_netlist.tcl"

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"sync/meta")
RESET_SYNCHRONIZER_STAGE = re.compile(r"_reset/stage")
PERIOD_NS = 10.0
PAUSE_CYCLES = 10
CLOCK_TO_Q_NS = 0.01


class CheckFailed(Exception):
    pass


# NETLIST PARSER

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def expand(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        for port in self.ports:
            for bit in self.expand(port):
                yield port, bit


def tokenize(path):
    text = COMMENT.sub(" ", path.read_text())
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped if PLAIN_NAME.match(escaped) else "\\" + escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS").replace("_", "").strip()
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:]
    width = int(size) if size else 32
    if base == 10 or not re.search(r"[xXzZ?]", digits):
        binary = format(int(digits, base), "b").zfill(width)[-width:]
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        binary = "".join("x" * per_digit if digit in "xXzZ?" else format(int(digit, base), "b").zfill(per_digit)
                         for digit in digits).rjust(width, "0")[-width:]
    return ["#" + bit for bit in binary.replace("z", "x")]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def fail(self, message):
        raise CheckFailed(f"parse error in {self.path} at token {self.position}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token[1]

    def name(self):
        kind, value = self.peek()
        if kind != "id":
            self.fail(f"expected a name, found '{value}'")
        self.position += 1
        return value

    def number(self):
        kind, value = self.peek()
        if kind != "num":
            self.fail(f"expected a number, found '{value}'")
        self.position += 1
        return int(value)

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            self.take("module")
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} defined twice")
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.name()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"unexpected '{separator}' in a declaration")

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            self.fail(f"parameters on an instance of {cell} are not supported")
        name = self.name()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name} connects by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "num" and self.tokens[self.position + 1][1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return ("repeat", count, inner)
            items = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                items.append(self.expression())
            self.take("}")
            return ("concat", items)
        if kind == "const":
            self.take()
            return ("const", value)
        if kind == "num":
            self.take()
            return ("const", "'d" + value)
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return ("part", name, msb, lsb)
            self.take("]")
            return ("bit", name, msb)
        return ("ref", name)


def expression_bits(expression, module):
    kind = expression[0]
    if kind == "ref":
        return module.expand(expression[1])
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "part":
        _, name, msb, lsb = expression
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "repeat":
        return expression_bits(expression[2], module) * expression[1]
    return [bit for item in expression[1] for bit in expression_bits(item, module)]


def display(name):
    return name.replace("\\", "")


# CELL AND MACRO PORTS

def model_ports(paths):
    """Port directions of every module in Verilog model files, in header order."""
    ports = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
    ansi = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
    for path in paths:
        text = COMMENT.sub(" ", path.read_text())
        for chunk in re.split(r"\bendmodule\b", text):
            found = header.search(chunk)
            if not found:
                continue
            name = found.group(1)
            listed = found.group(2) or ""
            order = [port.strip() for port in listed.split(",") if port.strip()]
            direction = {}
            if any(re.match(r"(input|output|inout)\b", port) for port in order):
                for kind, port in ansi.findall(listed):
                    direction[port] = kind
                order = list(direction)
            else:
                for kind, names in re.findall(r"\b(input|output|inout)\b([^;]*);", chunk):
                    for port in re.sub(r"\[[^\]]*\]", " ", names).replace(",", " ").split():
                        direction[port] = kind
            ports[name] = (order, direction)
    return ports


def kit_model_files():
    files = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v"))
    if not files:
        raise CheckFailed(f"no cell models in {CELL_MODELS}")
    return files + [CELL_MODELS / "empty.v"]


def base_cell(cell):
    return CELL_SUFFIX.sub("_ASAP7_75t_R", cell)


def cell_family(cell):
    return CELL_SUFFIX.sub("", cell)


# FLATTENING

class Design:
    def __init__(self):
        self.parent = []
        self.instances = []
        self.ports = []
        self.constants = {}

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def flatten(modules, top, library):
    design = Design()
    for value in "01x":
        design.constants[value] = design.new_net()
    top_module = modules[top]
    bound = {}
    for port, bit in top_module.port_bits():
        net = design.new_net()
        bound[bit] = net
        design.ports.append((bit, top_module.direction.get(port, "input"), net))
    elaborate(design, modules, top_module, "", bound, library)
    return design


def elaborate(design, modules, module, prefix, bound, library):
    local = dict(bound)

    def net_of(key):
        if key.startswith("#"):
            return design.constants[key[1]]
        net = local.get(key)
        if net is None:
            net = design.new_net()
            local[key] = net
        return net

    for left, right in module.assigns:
        left_bits = expression_bits(left, module)
        right_bits = expression_bits(right, module)
        if len(left_bits) != len(right_bits):
            raise CheckFailed(f"{module.name}: assignment of {len(right_bits)} bits to {len(left_bits)}")
        for left_bit, right_bit in zip(left_bits, right_bits):
            design.union(net_of(left_bit), net_of(right_bit))

    for cell, name, connections in module.instances:
        full_name = prefix + display(name)
        if cell in modules:
            child = modules[cell]
            child_bound = {}
            for pin, expression in connections.items():
                if expression is None:
                    continue
                pin_bits = child.expand(pin)
                net_bits = expression_bits(expression, module)
                if len(pin_bits) != len(net_bits):
                    raise CheckFailed(f"{full_name}: pin {pin} has {len(pin_bits)} bits, connection {len(net_bits)}")
                for pin_bit, net_bit in zip(pin_bits, net_bits):
                    child_bound[pin_bit] = net_of(net_bit)
            elaborate(design, modules, child, full_name + "/", child_bound, library)
            continue
        model = library.get(base_cell(cell)) or library.get(cell)
        if model is None:
            raise CheckFailed(f"no model for cell {cell} ({full_name})")
        pins = {}
        for pin, expression in connections.items():
            if expression is None:
                continue
            if pin not in model[1]:
                raise CheckFailed(f"{full_name}: {cell} has no pin {pin}")
            net_bits = expression_bits(expression, module)
            if len(net_bits) == 1:
                pins[pin] = net_of(net_bits[0])
            else:
                for offset, net_bit in enumerate(net_bits):
                    pins[f"{pin}[{len(net_bits) - 1 - offset}]"] = net_of(net_bit)
        design.instances.append((full_name, cell, pins))


# CHAIN TRACING

def build_connectivity(design, library):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for port, direction, net in design.ports:
        root = design.find(net)
        if direction == "input":
            drivers[root].append(("port", port))
        else:
            loads[root].append(("port", port))
    for index, (name, cell, pins) in enumerate(design.instances):
        direction = (library.get(base_cell(cell)) or library[cell])[1]
        for pin, net in list(pins.items()):
            root = design.find(net)
            pins[pin] = root
            if direction.get(pin.split("[")[0]) == "output":
                drivers[root].append((index, pin))
            else:
                loads[root].append((index, pin))
    for value, net in design.constants.items():
        drivers[design.find(net)].append(("constant", value))
    return drivers, loads


def is_scan_flop(cell):
    return cell_family(cell).startswith(("SDFH", "SDFL"))


def is_flop(cell):
    return cell_family(cell).startswith(("DFF", "SDF"))


def passes_through(cell):
    """Parity of a buffer, delay cell or inverter on a scan or clock path, or None for other cells."""
    family = cell_family(cell)
    if family.startswith(("BUF", "HB")):
        return 0
    if family.startswith(("INV", "CKINV")):
        return 1
    return None


class Tracer:
    def __init__(self, design, drivers, loads):
        self.design = design
        self.drivers = drivers
        self.loads = loads
        self.clock_cache = {}

    def successors(self, net):
        """Scan inputs and scan_out port bits reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in self.loads.get(current, ()):
                if load == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity))
                    continue
                name, cell, pins = self.design.instances[load]
                if is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", load, parity))
                    continue
                inversion = passes_through(cell)
                if inversion is not None and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], parity ^ inversion))
        return found

    def clock_of(self, instance):
        """Clock port and edge that reach a flop's CLK pin through buffers, inverters and clock gates."""
        name, cell, pins = self.design.instances[instance]
        if "CLK" not in pins:
            return None, f"{name} has no clock connection"
        source, detail = self.clock_source(pins["CLK"])
        if source is None:
            return None, f"clock of {name}: {detail}"
        falling = 1 if cell_family(cell).startswith(("SDFL", "DFFL")) else 0
        return source, detail ^ falling

    def clock_source(self, net):
        visited = []
        parity = 0
        while True:
            if net in self.clock_cache:
                source, detail = self.clock_cache[net]
                result = (source, detail if source is None else detail ^ parity)
                break
            visited.append((net, parity))
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                result = (None, f"a clock net has {len(drivers)} drivers")
                break
            driver, pin = drivers[0]
            if driver == "port":
                result = (pin, parity)
                break
            if driver == "constant":
                result = (None, f"tied to {pin}")
                break
            driver_name, driver_cell, driver_pins = self.design.instances[driver]
            inversion = passes_through(driver_cell)
            if inversion is not None and "A" in driver_pins:
                parity ^= inversion
                net = driver_pins["A"]
            elif cell_family(driver_cell).startswith("ICG") and "CLK" in driver_pins:
                net = driver_pins["CLK"]
            else:
                result = (None, f"driven by {driver_cell} {driver_name}")
                break
        source, detail = result
        for step, step_parity in visited:
            self.clock_cache[step] = (source, detail if source is None else detail ^ step_parity)
        return result


def clock_label(source, parity):
    return source if parity == 0 else f"{source} (falling)"


def trace_chains(design, drivers, loads, balance_percent):
    tracer = Tracer(design, drivers, loads)
    problems = []
    port_nets = {port: design.find(net) for port, direction, net in design.ports}
    inputs = sorted((int(port[8:-1]), port) for port in port_nets if port.startswith("scan_in["))
    outputs = {port for port in port_nets if port.startswith("scan_out[")}
    if not inputs:
        raise CheckFailed("the netlist has no scan_in port")
    if len(inputs) != len(outputs):
        raise CheckFailed(f"{len(inputs)} scan_in bits against {len(outputs)} scan_out bits")

    owner = {}
    chains = []
    for index, port in inputs:
        chain = {"index": index, "flops": [], "parity": 0, "domains": defaultdict(int), "end": None}
        chains.append(chain)
        net = port_nets[port]
        where = port
        while True:
            found = tracer.successors(net)
            if not found:
                problems.append(f"chain {index} is broken: {where} reaches no SI pin and no scan_out port")
                break
            if len(found) > 1:
                targets = ", ".join(design.instances[target][0] if kind == "flop" else target
                                    for kind, target, parity in found[:4])
                problems.append(f"chain {index} forks after {where} into {targets}")
                break
            kind, target, parity = found[0]
            chain["parity"] ^= parity
            if kind == "port":
                chain["end"] = target
                if target != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {target}")
                break
            name = design.instances[target][0]
            if target in owner:
                other = owner[target]
                problems.append(f"chain {index} reaches {name}, already on chain {other}" if other != index
                                else f"chain {index} loops back to {name}")
                break
            owner[target] = index
            chain["flops"].append(target)
            chain["parity"] ^= 1
            source, parity_or_reason = tracer.clock_of(target)
            if source is None:
                problems.append(parity_or_reason)
            else:
                chain["domains"][clock_label(source, parity_or_reason)] += 1
            net = design.instances[target][2].get("QN")
            where = f"QN of {name}"
            if net is None:
                problems.append(f"chain {index} is broken: {name} has no QN connection")
                break

    for chain in chains:
        if not chain["flops"]:
            problems.append(f"chain {chain['index']} holds no flop")
            continue
        if len(chain["domains"]) > 1:
            mix = ", ".join(f"{domain} {count}" for domain, count in sorted(chain["domains"].items()))
            problems.append(f"chain {chain['index']} mixes clock domains ({mix})")
        last = design.instances[chain["flops"][-1]][0]
        if SYNCHRONIZER_FIRST_STAGE.search(last):
            problems.append(f"chain {chain['index']} ends on a synchronizer's first stage ({last})")

    unchained = []
    unscanned = defaultdict(list)
    for index, (name, cell, pins) in enumerate(design.instances):
        if is_scan_flop(cell):
            if index not in owner:
                unchained.append(name)
        elif is_flop(cell):
            if SYNCHRONIZER_FIRST_STAGE.search(name):
                unscanned["synchronizer first stage"].append(name)
            elif RESET_SYNCHRONIZER_STAGE.search(name):
                unscanned["reset synchronizer"].append(name)
            else:
                unscanned["other"].append(name)
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain: {', '.join(unchained[:5])}")
    if unscanned["other"]:
        problems.append(f"{len(unscanned['other'])} flops without scan: {', '.join(unscanned['other'][:5])}")

    by_domain = defaultdict(list)
    for chain in chains:
        if len(chain["domains"]) == 1:
            by_domain[next(iter(chain["domains"]))].append(len(chain["flops"]))
    for domain, lengths in sorted(by_domain.items()):
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        if spread > balance_percent:
            problems.append(f"{domain} chains differ by {spread:.1f}% ({min(lengths)} to {max(lengths)} flops), "
                            f"more than {balance_percent:g}%")
    return chains, problems, unscanned


def report_chains(design, chains, unscanned):
    print(f"{'chain':>5} {'flops':>6} {'parity':>6}  {'domain':<18} first flop / last flop")
    for chain in chains:
        domain = ", ".join(sorted(chain["domains"])) or "-"
        parity = "odd" if chain["parity"] else "even"
        first = design.instances[chain["flops"][0]][0] if chain["flops"] else "-"
        last = design.instances[chain["flops"][-1]][0] if chain["flops"] else "-"
        print(f"{chain['index']:>5} {len(chain['flops']):>6} {parity:>6}  {domain:<18} {first}")
        print(f"{'':>5} {'':>6} {'':>6}  {'':<18} {last}")
    for kind, names in sorted(unscanned.items()):
        print(f"flops without scan, {kind}: {len(names)}")


# SIMULATION

def scan_cone(design, drivers, library, flops, outputs):
    """Cells that drive the SI, SE or CLK pins of the given flops or the given scan_out bits, directly or through
    other such cells."""
    pending = [design.find(net) for port, direction, net in design.ports if port in outputs]
    for index in flops:
        pins = design.instances[index][2]
        pending += [pins[pin] for pin in ("CLK", "SE", "SI") if pin in pins]
    kept = set(flops)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for driver, pin in drivers.get(net, ()):
            if driver in ("port", "constant") or driver in kept:
                continue
            kept.add(driver)
            name, cell, pins = design.instances[driver]
            family = cell_family(cell)
            direction = (library.get(base_cell(cell)) or library[cell])[1]
            if any("[" in pin for pin in pins):
                raise CheckFailed(f"macro {name} drives a scan, scan-enable or clock pin")
            if is_scan_flop(cell):
                needed = ("CLK", "SE", "SI")
            elif family.startswith("ICG"):
                needed = ("CLK", "SE")
            else:
                needed = [pin for pin in pins if direction.get(pin) != "output"]
            pending += [pins[pin] for pin in needed if pin in pins]
    return kept


def cone_netlist(design, module, drivers, kept, library, sequential, target):
    """Flat netlist of a scan cone. Every other net reads X, so the flops' D inputs and the clock gates' functional
    enables are unknown, and the shift must not depend on them."""
    names = {}
    for port, direction, net in design.ports:
        names.setdefault(design.find(net), port)
    for value, net in design.constants.items():
        names[design.find(net)] = f"1'b{value}"
    driven = {net for net, sources in drivers.items()
              if any(driver in ("port", "constant") or driver in kept for driver, pin in sources)}

    def name_of(net):
        if net not in names:
            names[net] = f"n{net}"
            wires.append(names[net])
        return names[net]

    body = []
    wires = []
    delays = []
    for index in sorted(kept):
        name, cell, pins = design.instances[index]
        model = base_cell(cell)
        direction = (library.get(model) or library[cell])[1]
        connections = []
        for pin, net in sorted(pins.items()):
            if direction.get(pin) != "output":
                value = name_of(net) if net in driven else "1'bx"
                connections.append(f".{pin}({value})")
            elif model in sequential:
                # The kit's flops switch with zero delay, so a flop behind a deeper branch of the clock tree would
                # take its predecessor's new value. A short clock-to-Q delay keeps the shift free of that race.
                internal = f"q{index}_{pin}"
                wires.append(internal)
                delays.append(f"  assign #{CLOCK_TO_Q_NS} {name_of(net)} = {internal};")
                connections.append(f".{pin}({internal})")
            else:
                connections.append(f".{pin}({name_of(net)})")
        body.append(f"  {model} \\{name} ({', '.join(connections)});")

    lines = ["`timescale 1ns/1ps", f"module {module.name} ({', '.join(module.ports)});"]
    for port in module.ports:
        span = ""
        if port in module.ranges:
            span = "[{}:{}] ".format(*module.ranges[port])
        lines.append(f"  {module.direction.get(port, 'input')} {span}{port};")
    lines += [f"  wire {wire};" for wire in wires]
    for port, direction, net in design.ports:
        net = design.find(net)
        if direction == "output" and names.get(net) not in (None, port):
            lines.append(f"  assign {port} = {names[net]};")
    lines += delays + body
    lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")


def harness(module, chain_count, total, pattern_bits, stream):
    held = {"core_rst_n": 1, "ring_rst_n": 1, "scan_en": 1, "test_mode": 1}
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in module.ports:
        width = ""
        if port in module.ranges:
            width = "[{}:{}] ".format(*module.ranges[port])
        if module.direction.get(port) == "input":
            lines.append(f"  logic {width}{port} = '0;")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f".{port}({port})")
    lines += [
        f"  logic [{chain_count - 1}:0] stream [0:{total - 1}];",
        "  integer cycle;",
        "",
        f"  {module.name} dut ({', '.join(connections)});",
        "",
        "  initial begin",
        f'    $readmemb("{stream}", stream);',
    ]
    for port, value in held.items():
        if port in module.direction:
            lines.append(f"    {port} = {value};")
    half = PERIOD_NS / 2
    lines += [
        f"    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin",
        f"      if (cycle == {pattern_bits}) #{PAUSE_CYCLES * PERIOD_NS};",
        "      scan_in = stream[cycle];",
        f"      #{half / 2} core_clk = 1; ring_clk = 1;",
        f"      #{half} core_clk = 0; ring_clk = 0;",
        '      $display("SHIFT %0d %b", cycle, scan_out);',
        f"      #{half / 2};",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def run_all(commands, jobs):
    """Run (command, directory, log) entries, at most jobs at a time; return the failed directories."""
    failed = []
    running = []
    queue = list(commands)
    while queue or running:
        while queue and len(running) < jobs:
            command, directory, log = queue.pop(0)
            handle = open(directory / log, "w")
            running.append((subprocess.Popen(command, cwd=directory, stdout=handle, stderr=subprocess.STDOUT),
                            handle, directory / log))
        process, handle, log = running.pop(0)
        if process.wait() != 0:
            failed.append(log)
        handle.close()
    return failed


def chain_groups(chains, jobs):
    groups = [[] for _ in range(min(jobs, len(chains)))]
    for chain in sorted(chains, key=lambda chain: -len(chain["flops"])):
        smallest = min(groups, key=lambda group: sum(len(member["flops"]) for member in group))
        smallest.append(chain)
    return groups


def simulate(args, work, module, design, drivers, chains, library, sequential):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckFailed(f"{tool} is not on PATH")
    chain_count = len(chains)
    pattern_bits = max(len(chain["flops"]) for chain in chains) + args.margin
    total = 2 * pattern_bits

    generator = random.Random(args.seed)
    stream = [[generator.getrandbits(1) for _ in range(chain_count)] for _ in range(total)]
    (work / "stream.mem").write_text("".join("".join(str(bit) for bit in reversed(word)) + "\n" for word in stream))
    testbench = work / "scan_shift_tb.sv"
    testbench.write_text(harness(module, chain_count, total, pattern_bits, work / "stream.mem"))

    # Chains are simulated in groups, each on its own scan cone, one process a group.
    groups = chain_groups(chains, args.jobs)
    compiles = []
    runs = []
    cells = 0
    for number, group in enumerate(groups):
        directory = work / f"group_{number}"
        directory.mkdir()
        flops = [flop for chain in group for flop in chain["flops"]]
        kept = scan_cone(design, drivers, library, flops, {chain["end"] for chain in group})
        cells += len(kept)
        cone_netlist(design, module, drivers, kept, library, sequential, directory / "scan_cone.v")
        sources = [testbench, directory / "scan_cone.v"] + VIEW_MODELS
        compiles.append((["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"]
                         + [str(path) for path in sources + kit_model_files()], directory, "compile.log"))
        runs.append((["vvp", "-n", "scan_shift.vvp"], directory, "simulation.log"))
    print(f"{len(groups)} simulations of {cells} cells in all (scan cones, other nets read X)")

    started = time.time()
    failed = run_all(compiles, args.jobs)
    if failed:
        raise CheckFailed(f"iverilog failed, see {failed[0]}")
    compiled = time.time()
    failed = run_all(runs, args.jobs)
    if failed:
        raise CheckFailed(f"vvp failed, see {failed[0]}")
    finished = time.time()
    print(f"compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s "
          f"of {total} shift cycles in two patterns of {pattern_bits}")

    mismatches = defaultdict(list)
    for number, group in enumerate(groups):
        observed = {}
        for line in (work / f"group_{number}" / "simulation.log").read_text().splitlines():
            if line.startswith("SHIFT "):
                _, cycle, value = line.split()
                observed[int(cycle)] = value[::-1]
        if len(observed) != total:
            raise CheckFailed(f"simulation of group {number} ended after {len(observed)} of {total} shift cycles")
        for chain in group:
            index = chain["index"]
            length = len(chain["flops"])
            for cycle in range(length - 1, total):
                expected = str(stream[cycle + 1 - length][index] ^ chain["parity"])
                got = observed[cycle][index]
                if got != expected:
                    mismatches[index].append((cycle, expected, got))
    for index, misses in sorted(mismatches.items()):
        examples = ", ".join(f"cycle {cycle} expected {expected} got {got}" for cycle, expected, got in misses[:3])
        print(f"chain {index}: {len(misses)} mismatches ({examples})")
    return pattern_bits, mismatches


# MAIN

def netlist_from_database(database, netlist):
    if shutil.which("openroad") is None:
        raise CheckFailed("openroad is not on PATH")
    environment = dict(os.environ, SCAN_DATABASE=str(database), SCAN_NETLIST=str(netlist))
    with open(netlist.with_suffix(".log"), "w") as log:
        result = subprocess.run(["openroad", "-no_splash", "-exit", str(WRITE_NETLIST)], env=environment,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.exists():
        raise CheckFailed(f"could not write a netlist from {database}")
    return netlist


def check(args):
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    netlists = []
    for index, path in enumerate(args.netlists):
        path = path.resolve()
        if not path.exists():
            raise CheckFailed(f"missing netlist {path}")
        if path.suffix == ".odb":
            path = netlist_from_database(path, work / f"netlist_{index}_{path.stem}.v")
        netlists.append(path)
    args.netlists = netlists

    started = time.time()
    modules = {}
    for path in netlists:
        for name, module in Parser(path).modules().items():
            if name in modules:
                raise CheckFailed(f"module {name} is defined in more than one netlist")
            modules[name] = module
    if args.top not in modules:
        raise CheckFailed(f"no module {args.top} in {', '.join(str(path) for path in netlists)}")
    library = model_ports(kit_model_files() + VIEW_MODELS)
    sequential_models = [path for path in kit_model_files() if "_SEQ_" in path.name]
    if not sequential_models:
        raise CheckFailed(f"no sequential cell models in {CELL_MODELS}")
    sequential = {cell for cell in model_ports(sequential_models) if not cell.startswith("ICG")}

    design = flatten(modules, args.top, library)
    drivers, loads = build_connectivity(design, library)
    chains, problems, unscanned = trace_chains(design, drivers, loads, args.balance)
    print(f"{args.top}: {len(design.instances)} cells, traced in {time.time() - started:.0f} s")
    report_chains(design, chains, unscanned)
    if problems:
        for problem in problems:
            print(problem)
        raise CheckFailed(problems[0] + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))

    pattern_bits, mismatches = simulate(args, work, modules[args.top], design, drivers, chains, library,
                                          sequential)
    if mismatches:
        listed = ", ".join(str(index) for index in sorted(mismatches))
        count = sum(len(misses) for misses in mismatches.values())
        raise CheckFailed(f"{count} scan_out bits differ from the shifted pattern on chain {listed}")

    by_domain = defaultdict(list)
    for chain in chains:
        by_domain[next(iter(chain["domains"]))].append(len(chain["flops"]))
    ranges = []
    for domain, lengths in sorted(by_domain.items()):
        span = f"{min(lengths)}" if max(lengths) == min(lengths) else f"{min(lengths)} to {max(lengths)}"
        ranges.append(f"{domain} {len(lengths)} of {span}")
    return f"{len(chains)} chains ({', '.join(ranges)} flops), two patterns of {pattern_bits} bits shifted through"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", dest="netlists", type=Path, action="append", required=True,
                        help="netlist or database (.odb), again for each partition under the top")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--margin", type=int, default=32, help="bits shifted beyond the longest chain")
    parser.add_argument("--balance", type=float, default=5.0, help="allowed length spread in one domain, percent")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="simulations run at once")
    args = parser.parse_args()
    try:
        summary = check(args)
    except CheckFailed as failure:
        print(f"SCAN SHIFT FAIL {args.top}: {failure}")
        return 1
    except (OSError, ValueError, KeyError, IndexError, RecursionError) as error:
        print(f"SCAN SHIFT FAIL {args.top}: {type(error).__name__}: {error}")
        return 1
    print(f"SCAN SHIFT PASS {args.top}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
