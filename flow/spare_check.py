import re

import odb

from spares import GROUP_ROWS, KINDS, REACH, RING_FLOP, Floor, l1, parse_spare

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SHARE = (0.0075, 0.0125)  # about 1% of the level's standard cells
FIXED = ("FIRM", "LOCKED")
FLOP_CLOCKS = {"flop_0": "core_clk", "flop_1": "core_clk", RING_FLOP[0]: "ring_clk"}


def standard_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isCore():
            continue
        if any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
            cells.append(inst)
    return cells


def spare_groups(block):
    groups = {}
    for inst in block.getInsts():
        parsed = parse_spare(inst.getName())
        if parsed:
            groups.setdefault(parsed[0], {})[parsed[1]] = inst
    return groups


def floor_of(block):
    scale = block.getDbUnitsPerMicron()
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        rows.append((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale))
    obstacles = []
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            box = blockage.getBBox()
            obstacles.append((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale, True))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            obstacles.append((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale, False))
    core = block.getCoreArea()
    return Floor(rows, obstacles, [core.xMin() / scale, core.yMin() / scale, core.xMax() / scale, core.yMax() / scale])


def centre(inst, scale):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def trace_to_port(iterm, allow):
    """Input port behind a pin through cells whose names match allow, or None."""
    net = iterm.getNet()
    while net is not None:
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = net.getFirstOutput()
        if driver is None or not allow.match(driver.getInst().getMaster().getName()):
            return None
        gate = driver.getInst().getMaster().getName().startswith("ICG")
        net = driver.getInst().findITerm("CLK" if gate else "A").getNet()
    return None


def tie_driver(iterm):
    """The tie cell that alone drives a pin's net, or None."""
    net = iterm.getNet()
    if net is None or net.getBTerms():
        return None
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("TIE"):
        return None
    return drivers[0].getInst()


def check_spares(checker, level, inserted=None, on_chain=None, cells=True, used=frozenset()):
    """Spare groups of a level: make-up, ties, open outputs, clocks, chains, places, supplies, count and reach.

    Spares that a metal-only change has used (by instance name) keep their place, supplies, clock and chain, but not
    their ties or open outputs, and the make-up and reach of what is left are reported, not held."""
    block = checker.block

    def hold(passed, message):
        if used:
            print(f"note  {message}" + ("" if passed else " (not held: spares are used)"))
        else:
            checker.check(passed, message)
    scale = block.getDbUnitsPerMicron()
    groups = spare_groups(block)
    parts = [part for row in GROUP_ROWS for part, _ in row]
    checker.check(bool(groups), f"{level}: {len(groups)} spare groups")
    if not groups:
        return

    # MAKE-UP
    missing = sorted(number for number, members in groups.items() if not set(parts) <= set(members))
    checker.check(not missing, f"{level}: every spare group holds each kind of its mix "
                  f"({', '.join(sorted(KINDS))}) and a tie cell" + (f", not groups {missing[:5]}" if missing else ""))
    incomplete = sorted(number for number, members in groups.items()
                        if not {part for part, inst in members.items() if inst.getName() not in used} >= set(parts))
    if used:
        unknown = sorted(set(used) - {inst.getName() for members in groups.values() for inst in members.values()})
        checker.check(not unknown, f"{level}: {len(used)} used spares, all among the spare cells"
                      + (f", not {unknown[:3]}" if unknown else "")
                      + "; the tie, open-output and dont_touch checks below pass over them")
    if used:
        hold(not incomplete, f"{level}: every spare group holds each kind of its mix unused"
             + (f", not groups {incomplete[:5]}" if incomplete else ""))

    # TIES, OUTPUTS, CLOCKS
    floating = []
    loaded = []
    clocked = []
    unchained = []
    untouchable = []
    unsupplied = []
    for number, members in sorted(groups.items()):
        for part, inst in sorted(members.items()):
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    if iterm.getNet() is None or iterm.getNet().getName() not in ("VDD", "VSS"):
                        unsupplied.append(inst.getName())
            if part == "tie":
                net = inst.findITerm("L").getNet()
                if not inst.isDoNotTouch() or net is None or not net.isDoNotTouch():
                    untouchable.append(inst.getName())
                continue
            flop = part in FLOP_CLOCKS
            in_use = inst.getName() in used
            for iterm in inst.getITerms():
                name = iterm.getMTerm().getName()
                if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                    continue
                if in_use and not flop:
                    continue
                if iterm.isOutputSignal():
                    net = iterm.getNet()
                    others = [] if net is None else [t for t in net.getITerms() if t != iterm] + list(net.getBTerms())
                    if flop and not others:
                        unchained.append(f"{inst.getName()}/{name}")
                    if not flop and others:
                        loaded.append(f"{inst.getName()}/{name}")
                elif flop and name == "CLK":
                    port = trace_to_port(iterm, PASS_THROUGH)
                    if port != FLOP_CLOCKS[part]:
                        clocked.append(f"{inst.getName()} ({port or 'behind a gate or unconnected'})")
                elif flop and name == "SE":
                    if trace_to_port(iterm, PASS_THROUGH) != "scan_en":
                        floating.append(f"{inst.getName()}/SE")
                elif flop and name == "SI":
                    if iterm.getNet() is None or iterm.getNet().getFirstOutput() is None and not iterm.getNet().getBTerms():
                        unchained.append(f"{inst.getName()}/SI")
                elif in_use:
                    continue
                elif tie_driver(iterm) is None:
                    floating.append(f"{inst.getName()}/{name}")
            if not flop and not in_use and not inst.isDoNotTouch():
                untouchable.append(inst.getName())
            if flop and on_chain is not None and inst.getName() not in on_chain:
                unchained.append(inst.getName())
    checker.check(not floating, f"{level}: every spare gate input and spare flop data input tied through a tie cell, "
                  "every spare scan enable on scan_en" + (f", not {len(floating)} ({floating[:3]})" if floating else ""))
    checker.check(not loaded, f"{level}: every spare gate output open" + (f", not {loaded[:3]}" if loaded else ""))
    checker.check(not clocked, f"{level}: spare flops on core_clk and ring_clk ahead of every clock gate"
                  + (f", not {clocked[:3]}" if clocked else ""))
    checker.check(not unchained, f"{level}: spare flops on the scan chains"
                  + (f", not {len(unchained)} ({unchained[:3]})" if unchained else ""))
    checker.check(not untouchable, f"{level}: spare gates, tie cells and tie nets dont_touch"
                  + (f", not {untouchable[:3]}" if untouchable else ""))
    checker.check(not unsupplied, f"{level}: every spare and tie cell on VDD and VSS"
                  + (f", not {unsupplied[:3]}" if unsupplied else ""))

    # PLACES
    spares = {inst.getName(): inst for members in groups.values() for inst in members.values()}
    loose = sorted(name for name, inst in spares.items() if inst.getPlacementStatus() not in FIXED)
    checker.check(not loose, f"{level}: {len(spares)} spare and tie cells fixed" + (f", not {loose[:3]}" if loose else ""))
    if inserted is not None:
        before = {inst.getName(): inst for members in spare_groups(inserted).values() for inst in members.values()}
        changed = []
        for name in sorted(set(before) | set(spares)):
            if name not in before or name not in spares:
                changed.append(f"{name} {'added' if name not in before else 'removed'}")
                continue
            old, new = before[name], spares[name]
            if (old.getMaster().getName(), old.getLocation(), old.getOrient()) != \
                    (new.getMaster().getName(), new.getLocation(), new.getOrient()):
                changed.append(f"{name} now {new.getMaster().getName()} at {new.getLocation()} {new.getOrient()}")
        checker.check(not changed, f"{level}: every spare and tie cell has the cell, place and orientation that "
                      f"the inserting stage gave it ({len(before)} there)" + (f", not {changed[:3]}" if changed else ""))

    # COUNT
    gates = [inst for name, inst in spares.items() if not name.endswith("_tie")]
    ties = len(spares) - len(gates)
    level_cells = standard_cells(block)
    share = len(gates) / len(level_cells)
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in gates) / scale / scale
    tie_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                   for name, inst in spares.items() if name.endswith("_tie")) / scale / scale
    checker.check(SHARE[0] <= share <= SHARE[1],
                  f"{level}: {len(gates)} spare cells ({area:.1f} um2) and {ties} tie cells ({tie_area:.1f} um2), "
                  f"{100 * share:.2f}% of {len(level_cells)} standard cells (about 1%, "
                  f"{100 * SHARE[0]:.2f} to {100 * SHARE[1]:.2f}%)")

    # REACH
    floor = floor_of(block)
    # Only a complete group serves.
    served = []
    for number, members in groups.items():
        if number in incomplete:
            continue
        points = [centre(inst, scale) for part, inst in members.items() if part != "tie"]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        served.append((middle, points, RING_FLOP[0] in members, number))

    def reaches(point, ring_only=False):
        for middle, points, ring, _ in served:
            if ring_only and not ring:
                continue
            if l1(point, middle) <= REACH + 5 and all(l1(point, p) <= REACH for p in points) \
                    and floor.path_free(point, middle):
                return True
        return False

    samples = floor.samples(1, 0.5)
    missed = [p for p in samples if not reaches(p)]
    hold(bool(samples) and not missed,
                  f"{level}: each of {len(samples)} places on the rows, 0.5 um apart, within {REACH:.0f} um (x plus "
                  "y) of every gate of a spare group, on a path clear of macros, blockages and channels"
                  + (f", not {len(missed)} ({[(round(x, 1), round(y, 1)) for x, y in missed[:3]]})" if missed else ""))
    if cells:
        missed = [inst.getName() for inst in level_cells if not reaches(centre(inst, scale))]
        hold(not missed, f"{level}: each of {len(level_cells)} standard cells within {REACH:.0f} um of every "
                      "gate of a spare group" + (f", not {len(missed)} ({missed[:3]})" if missed else ""))
    rings = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        clock = inst.findITerm("CLK")
        if master.startswith(("SDF", "DFF")) and clock is not None and parse_spare(inst.getName()) is None:
            port = trace_to_port(clock, re.compile(r"^(BUF|HB|INV|CKINV|ICG)"))
            if port == "ring_clk":
                rings.append(inst)
    missed = [inst.getName() for inst in rings if not reaches(centre(inst, scale), ring_only=True)]
    hold(bool(rings) and not missed,
                  f"{level}: each of {len(rings)} ring_clk registers within {REACH:.0f} um of every gate of a group "
                  "with a ring_clk spare flop" + (f", not {len(missed)} ({missed[:3]})" if missed else ""))
