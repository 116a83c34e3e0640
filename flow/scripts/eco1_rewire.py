import csv
import os
import re
import sys

import odb

base_odb = os.environ["ECO_BASE_ODB"]
out_dir = os.environ["ECO_OBJECTS"]

db = odb.dbDatabase.create()
odb.read_db(db, base_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"ECO REWIRE FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# QUERIES
instances = {plain(inst.getName()): inst for inst in block.getInsts()}


def register(rtl_name):
    """The flip-flop that synthesis made of an RTL register bit."""
    found = [inst for name, inst in instances.items()
             if name.split("$")[0] == rtl_name and inst.getMaster().isSequential()]
    if len(found) != 1:
        fail(f"register {rtl_name}: {len(found)} flip-flops")
    return found[0]


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{plain(inst.getName())}/{pin} is not connected")
    return iterm.getNet()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    fail(f"net {plain(net.getName())} has no driving cell")


def input_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None]


def true_value(flop):
    """The net that carries a scan flop's stored value: the flop has only QN, so the inverter on it."""
    inverted = pin_net(flop, "QN")
    loads = sorted((iterm.getInst() for iterm in inverted.getITerms()
                    if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("INV")),
                   key=lambda inst: inst.getName())
    if not loads:
        fail(f"{plain(flop.getName())}: no inverter on QN")
    return pin_net(loads[0], "Y")


def buffer_tree(net):
    """A net and every net that buffers repeat it to."""
    tree = [net]
    for current in tree:
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                tree.append(pin_net(inst, "Y"))
    return tree


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def at(net):
    return centre(driver(net).getInst())


# TAPPED SIGNALS
# Each signal is found from the registers that the RTL names, and the cells that read them are checked for the
# function that the rewiring assumes.
reset_net = block.findNet("core_rst_sync_n")
if reset_net is None:
    fail("no net core_rst_sync_n")
reset_tree = buffer_tree(reset_net)
reset_ids = {net.getId() for net in reset_tree}

data_bit = true_value(register("u_registers/u_bridge/access_data[10]"))
address_0 = true_value(register("u_registers/u_bridge/access_address[0]"))
address_1 = true_value(register("u_registers/u_bridge/access_address[1]"))
write = true_value(register("u_registers/u_bridge/access_write"))
lookup_valid = true_value(register("u_ingress/lookup_valid"))

# The default queue's write enable, inverted: the one net other than the reset that every bit's next state reads,
# at A2 of an OA211 whose A1 is the bit's write data.
next_cells = [driver(pin_net(register(f"u_registers/default_queue[{bit}]"), "D")).getInst() for bit in range(10)]
shared = None
for cell in next_cells:
    if cell.getMaster().getName().split("_")[0] not in ("OA211x2",):
        fail(f"default_queue next state is {cell.getMaster().getName()}, not OA211")
    ids = {net.getId() for net in input_nets(cell)} - reset_ids
    shared = ids if shared is None else shared & ids
if len(shared) != 1:
    fail(f"default_queue next state: {len(shared)} shared nets besides the reset")
hold_queue = odb.dbNet.getNet(block, shared.pop())
for cell in next_cells:
    if pin_net(cell, "A2").getId() != hold_queue.getId():
        fail(f"{plain(cell.getName())}: the write enable is not at A2")

# The lookup's miss: the net besides lookup_valid and the reset that the miss register's next state reads.
miss_cell = driver(pin_net(register("u_ingress/miss"), "D")).getInst()
if not miss_cell.getMaster().getName().startswith("AND3"):
    fail(f"miss next state is {miss_cell.getMaster().getName()}, not AND3")
others = [net for net in input_nets(miss_cell) if net.getId() not in reset_ids and net.getId() != lookup_valid.getId()]
if len(others) != 1:
    fail(f"miss next state: {len(others)} nets besides lookup_valid and the reset")
lookup_miss = others[0]

# The miss comes late from the flow table's read, as an OR2 of two halves of the entry select. The hit is taken
# from those two halves by a spare NOR2 beside it, a stage earlier than an inverter after the OR2.
miss_or = driver(lookup_miss).getInst()
if not miss_or.getMaster().getName().startswith("OR2"):
    fail(f"the lookup's miss is {miss_or.getMaster().getName()}, not OR2")
miss_halves = [pin_net(miss_or, "A"), pin_net(miss_or, "B")]

# The read answer's bit 10: AO32 with the hold term and B1 & B2, B2 from an AO22 whose one pair is the write echo
# (data bit 10 and the write select of addresses 0) and the other the miss count's read.
result_cell = driver(pin_net(register("u_registers/register_result[10]"), "D")).getInst()
if not result_cell.getMaster().getName().startswith("AO32"):
    fail(f"register_result[10] next state is {result_cell.getMaster().getName()}, not AO32")
answer_cell = driver(pin_net(result_cell, "B2")).getInst()
if not answer_cell.getMaster().getName().startswith("AO22"):
    fail(f"register_result[10] answer is {answer_cell.getMaster().getName()}, not AO22")
echo_pins = [pair for pair in (("A1", "A2"), ("B1", "B2"))
             if data_bit.getId() in (pin_net(answer_cell, pair[0]).getId(), pin_net(answer_cell, pair[1]).getId())]
if len(echo_pins) != 1:
    fail("the AO22 of the answer's bit 10 has no single pair with the write data")
data_pin, select_pin = echo_pins[0] if pin_net(answer_cell, echo_pins[0][0]).getId() == data_bit.getId() \
    else echo_pins[0][::-1]
old_select = pin_net(answer_cell, select_pin)

# The admit buffer's push: every load of lookup_valid inside the buffer.
push_loads = sorted((iterm for iterm in lookup_valid.getITerms()
                     if iterm.isInputSignal() and plain(iterm.getInst().getName()).startswith("u_ingress/u_admit_buffer/")),
                    key=lambda iterm: iterm.getInst().getName())
if not push_loads:
    fail("no load of lookup_valid in the admit buffer")

# SPARES
spares = {}
for name, inst in instances.items():
    match = re.match(r"spare_(\d+)_(\w+)$", name)
    if match and match.group(2) != "tie":
        spares[name] = (int(match.group(1)), match.group(2), inst)
ties = {int(re.match(r"spare_(\d+)_tie_low$", net.getName()).group(1)): net
        for net in block.getNets() if re.match(r"spare_\d+_tie_low$", net.getName())}


def clock_source(net):
    """The port at the root of a clock net, through buffers and inverters only."""
    while True:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        cell = driver(net).getInst()
        if not cell.getMaster().getName().startswith(("BUF", "INV", "CKINV")):
            return None
        net = pin_net(cell, "A")


def free(group, part, inst):
    if part.startswith("flop"):
        return (pin_net(inst, "D").getId() == ties[group].getId()
                and clock_source(pin_net(inst, "CLK")) == "core_clk")
    output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
    return output.getNet() is None and all(net.getId() == ties[group].getId() for net in input_nets(inst))


used = []


def pick(kind, target):
    best = None
    for name, (group, part, inst) in sorted(spares.items()):
        if not part.startswith(kind) or part == "ring_flop" or any(inst is u[2] for u in used):
            continue
        if not free(group, part, inst):
            continue
        x, y = centre(inst)
        distance = abs(x - target[0]) + abs(y - target[1])
        if best is None or distance < best[0]:
            best = (distance, name, group, inst)
    if best is None:
        fail(f"no free spare {kind}")
    return best


def new_net(name):
    if block.findNet(name) is not None:
        fail(f"net {name} exists")
    return odb.dbNet.create(block, name)


def use(kind, role, target, connections, output=None):
    """Takes the nearest free spare of a kind, frees it of its tie net and connects its pins."""
    distance, name, group, inst = pick(kind, target)
    tie = ties[group]
    inst.setDoNotTouch(False)
    tie.setDoNotTouch(False)
    for pin, net in connections.items():
        iterm = inst.findITerm(pin)
        iterm.disconnect()
        iterm.connect(net)
    if output is not None:
        inst.findITerm("Y").connect(output)
    used.append((name, role, inst, group, distance))
    return inst


# NEW LOGIC
# drop_miss is held in a spare flop on the ungated core clock, with only QN, so its next state is
# core_rst_sync_n & (hold ? drop_miss : access_data[10]), the default queue's own form:
#   kept = NAND2(QN, hold) = drop_miss | !hold
#   choice = OA21(access_data[10], hold, kept)
#   next = OA21(choice, choice, core_rst_sync_n)
# The answer's bit 10 on a read of address 0 is drop_miss, on a write the written bit:
#   read_only = NOR2(write, QN) = !write & drop_miss
#   source = AO21(write, access_data[10], read_only), at the AO22's data pin
#   low_address = NOR2(address[0], address[1]), at its select pin
# The admit buffer's push drops a miss while the bit is set:
#   hit = NOR2(miss halves)
#   push = OA21(QN, hit, lookup_valid) = lookup_valid & !(drop_miss & miss)
register_area = centroid([at(hold_queue), at(data_bit), centre(answer_cell)])
distance, flop_name, flop_group, flop = pick("flop", register_area)
state = pin_net(flop, "QN")

kept = new_net("eco_drop_miss_kept")
choice = new_net("eco_drop_miss_choice")
next_state = new_net("eco_drop_miss_next")
read_only = new_net("eco_drop_miss_read")
source = new_net("eco_answer_bit10")
low_address = new_net("eco_address_low_zero")
hit = new_net("eco_lookup_hit")
push = new_net("eco_admit_push")

flop_at = centre(flop)

# The push path starts late, at the flow table's read, and ends at the admit buffer's entry clock gates, so its
# two gates are picked first: the NOR2 beside the miss OR2 and the OA21 beside the NOR2, whose x2 output drives
# the wire to the buffer.
hit_gate = use("nor2", "lookup hit", centre(miss_or), {"A": miss_halves[0], "B": miss_halves[1]}, hit)
use("oa21", "admit push", centre(hit_gate), {"A1": state, "A2": hit, "B": lookup_valid}, push)
ties[flop_group].setDoNotTouch(False)
flop.findITerm("D").disconnect()
flop.findITerm("D").connect(next_state)
used.append((flop_name, "drop_miss register", flop, flop_group, distance))

nand = use("nand2", "drop_miss hold", centroid([flop_at, at(hold_queue)]), {"A": state, "B": hold_queue}, kept)
mux = use("oa21", "drop_miss write", centroid([at(data_bit), at(hold_queue), centre(nand)]),
          {"A1": data_bit, "A2": hold_queue, "B": kept}, choice)
reset_near = min(reset_tree, key=lambda net: abs(at(net)[0] - flop_at[0]) + abs(at(net)[1] - flop_at[1]))
use("oa21", "drop_miss reset", centroid([centre(mux), flop_at, at(reset_near)]),
    {"A1": choice, "A2": choice, "B": reset_near}, next_state)
read = use("nor2", "answer read", centroid([at(write), flop_at]), {"A": write, "B": state}, read_only)
use("ao21", "answer source", centroid([at(write), at(data_bit), centre(read), centre(answer_cell)]),
    {"A1": write, "A2": data_bit, "B": read_only}, source)
use("nor2", "answer select", centroid([at(address_0), at(address_1), centre(answer_cell)]),
    {"A": address_0, "B": address_1}, low_address)

# REWIRED LOADS
for pin, net in ((data_pin, source), (select_pin, low_address)):
    iterm = answer_cell.findITerm(pin)
    iterm.disconnect()
    iterm.connect(net)
for iterm in push_loads:
    iterm.disconnect()
    iterm.connect(push)

# DONT_TOUCH
# The tie nets keep feeding the unused spares of their groups and are marked again.
for group in {entry[3] for entry in used}:
    ties[group].setDoNotTouch(True)

# WIRES
# Every net whose pins changed loses its wiring, to be routed again alone.
changed = [kept, choice, next_state, read_only, source, low_address, hit, push, state, hold_queue, data_bit,
           reset_near, write, address_0, address_1, miss_halves[0], miss_halves[1], lookup_valid, old_select]
changed += [ties[group] for group in sorted({entry[3] for entry in used})]
names = []
for net in changed:
    if net.getName() in names:
        continue
    names.append(net.getName())
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())

odb.write_db(db, os.path.join(out_dir, "eco_rewired.odb"))
odb.write_def(block, os.path.join(out_dir, "eco_rewired.def"))
with open(os.path.join(out_dir, "eco_nets.txt"), "w") as handle:
    handle.write("\n".join(names) + "\n")
with open(os.path.join(out_dir, "eco_spares.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["spare", "cell", "role", "x_um", "y_um", "distance_um"])
    for name, role, inst, group, distance in used:
        x, y = centre(inst)
        writer.writerow([name, inst.getMaster().getName(), role, f"{x / dbu:.2f}", f"{y / dbu:.2f}",
                         f"{distance / dbu:.2f}"])
for name, role, inst, group, distance in used:
    x, y = centre(inst)
    print(f"eco: {name:18s} {role:20s} at {x / dbu:7.2f} {y / dbu:7.2f}, {distance / dbu:5.1f} um from its target")
print(f"eco: {len(used)} spares used, {len(names)} nets to route: {' '.join(names)}")
