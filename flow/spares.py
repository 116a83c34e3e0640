#!/usr/bin/env python3
"""Spare cell groups of a level: their plan, and the geometry that their reach is measured on."""
import argparse
import bisect
import math
import sys

REACH = 25.0  # um, x plus y, from any cell to every gate of a group
PLAN_REACH = 22.0  # um to a group's centre in the first cover, which the exact check then completes
SHARE = 0.01  # spare gates and flops as a share of the standard cells at insertion
RING_MARGIN = 5.0  # um beyond the reach, for ring registers that legalization moves later

# GROUP MIX
# Flip-flops, inverters and buffers, AND-OR cells and other logic in about the shares of both levels' netlists,
# at the sizes and thresholds that the flow itself uses. Two rows of the group, west to east.
GROUP_ROWS = [
    [("flop_0", "SDFHx1_ASAP7_75t_L"), ("nand2", "NAND2x1_ASAP7_75t_R"), ("nor2", "NOR2x1_ASAP7_75t_R"),
     ("inv", "INVx1_ASAP7_75t_R"), ("tie", "TIELOx1_ASAP7_75t_L")],
    [("flop_1", "SDFHx1_ASAP7_75t_L"), ("buf", "BUFx2_ASAP7_75t_R"), ("ao21", "AO21x1_ASAP7_75t_R"),
     ("oa21", "OA21x2_ASAP7_75t_R"), ("xor2", "XOR2x2_ASAP7_75t_R")],
]
RING_FLOP = ("ring_flop", "SDFHx1_ASAP7_75t_L")
KINDS = {
    "flop": ["flop_0", "flop_1"],
    "inverter": ["inv"],
    "buffer": ["buf"],
    "nand": ["nand2"],
    "nor": ["nor2"],
    "and-or": ["ao21"],
    "or-and": ["oa21"],
    "xor": ["xor2"],
}
GATES_PER_GROUP = sum(len(row) for row in GROUP_ROWS) - 1  # the tie cell is not a spare


def spare_name(group, part):
    return f"spare_{group:02d}_{part}"


def parse_spare(name):
    """(group, part) of a spare instance name, or None."""
    if not name.startswith("spare_"):
        return None
    fields = name.split("_", 2)
    if len(fields) != 3 or not fields[1].isdigit():
        return None
    return int(fields[1]), fields[2]


class Floor:
    """A level's core in bands of one row's height: the placeable part (rows less hard blockages) for samples,
    and the part clear of macros and hard blockages for the paths between a cell and a group."""

    def __init__(self, rows, obstacles, core, bin_width=0.25):
        self.heights = {}
        spans = {}
        for x0, y0, x1, y1 in rows:
            spans.setdefault(y0, []).append((x0, x1))
            self.heights[y0] = y1 - y0
        self.levels = sorted(spans)
        self.placeable = []
        self.free = []
        for y0 in self.levels:
            y1 = y0 + self.heights[y0]
            placeable = merge(spans[y0])
            clear = [(core[0], core[2])]
            for bx0, by0, bx1, by1, is_blockage in obstacles:
                if by0 < y1 - 1e-6 and y0 + 1e-6 < by1:
                    clear = subtract(clear, bx0, bx1)
                    if is_blockage:
                        placeable = subtract(placeable, bx0, bx1)
            self.placeable.append(placeable)
            self.free.append(clear)
        self.x_min = core[0]
        self.x_max = core[2]
        self.bin_width = bin_width
        bins = int(math.ceil((self.x_max - self.x_min) / bin_width)) + 1
        self.columns = []
        for column in range(bins):
            x = self.x_min + (column + 0.5) * bin_width
            prefix = [0]
            for level in range(len(self.levels)):
                prefix.append(prefix[-1] + (1 if self.interval(level, x) is not None else 0))
            self.columns.append(prefix)

    def level_of(self, y):
        index = bisect.bisect_right(self.levels, y + 1e-9) - 1
        if index < 0 or y > self.levels[index] + self.heights[self.levels[index]] + 1e-9:
            return None
        return index

    def interval(self, level, x):
        for x0, x1 in self.free[level]:
            if x0 - 1e-9 <= x <= x1 + 1e-9:
                return (x0, x1)
        return None

    def is_placeable(self, x, y):
        level = self.level_of(y)
        return level is not None and any(x0 - 1e-9 <= x <= x1 + 1e-9 for x0, x1 in self.placeable[level])

    def horizontal(self, level, xa, xb):
        span = self.interval(level, xa)
        return span is not None and span[0] - 1e-9 <= xb <= span[1] + 1e-9

    def vertical(self, x, la, lb):
        if la > lb:
            la, lb = lb, la
        column = int((x - self.x_min) / self.bin_width)
        if column < 0 or column >= len(self.columns):
            return False
        prefix = self.columns[column]
        return prefix[lb + 1] - prefix[la] == lb - la + 1

    def path_free(self, a, b):
        """True if one of the two L-shaped paths from a to b stays on free rows."""
        la, lb = self.level_of(a[1]), self.level_of(b[1])
        if la is None or lb is None:
            return False
        if self.horizontal(la, a[0], b[0]) and self.vertical(b[0], la, lb):
            return True
        return self.vertical(a[0], la, lb) and self.horizontal(lb, a[0], b[0])

    def samples(self, level_step, x_step):
        points = []
        for level in range(0, len(self.levels), level_step):
            y = self.levels[level] + self.heights[self.levels[level]] / 2
            for x0, x1 in self.placeable[level]:
                x = x0 + x_step / 2
                while x < x1:
                    points.append((x, y))
                    x += x_step
        return points


def merge(intervals):
    merged = []
    for x0, x1 in sorted(intervals):
        if merged and x0 <= merged[-1][1] + 1e-9:
            merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
        else:
            merged.append((x0, x1))
    return merged


def subtract(intervals, cut0, cut1):
    result = []
    for x0, x1 in intervals:
        if cut1 <= x0 or cut0 >= x1:
            result.append((x0, x1))
            continue
        if x0 < cut0:
            result.append((x0, cut0))
        if cut1 < x1:
            result.append((cut1, x1))
    return result


def l1(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# PLAN

def read_floor(path):
    data = {"blockage": [], "macro": [], "fixed": [], "ring": [], "cells": 0, "dbu": 1000, "rows": [], "core": None}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "dbu":
                data["dbu"] = int(fields[1])
            elif key == "cells":
                data["cells"] = int(fields[1])
            elif key == "row":
                data["rows"].append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), fields[5],
                                     int(fields[6])))
            elif key in ("blockage", "macro", "fixed", "core"):
                box = tuple(int(v) for v in fields[1:5])
                if key == "core":
                    data["core"] = box
                else:
                    data[key].append(box)
            elif key == "ring":
                data["ring"].append((int(fields[1]), int(fields[2])))
            else:
                raise SystemExit(f"spares: unknown line in {path}: {line.strip()}")
    return data


def fit_row(cells, row, start, limit, occupied, widths):
    """Cells abutted from start along one row segment, past fixed cells, or None beyond the limit."""
    x0, y0, x1, y1, orient, site = row
    x = x0 + max(0, int(math.ceil((start - x0) / site))) * site
    placed = []
    for part, master in cells:
        width = widths[master]
        while True:
            blocked = [o for o in occupied.get(y0, []) if o[0] < x + width and x < o[1]]
            if not blocked:
                break
            x = x0 + int(math.ceil((max(o[1] for o in blocked) - x0) / site)) * site
        if x + width > x1 or x + width > limit:
            return None
        placed.append((part, master, x, y0, orient))
        x += width
    return placed


def centres(cells, widths, height):
    return [(x + widths[master] / 2, y + height / 2) for _, master, x, y, _ in cells]


def plan(data, widths):
    scale = data["dbu"]
    rows_um = [(r[0] / scale, r[1] / scale, r[2] / scale, r[3] / scale) for r in data["rows"]]
    obstacles = [tuple(v / scale for v in b) + (True,) for b in data["blockage"]]
    obstacles += [tuple(v / scale for v in b) + (False,) for b in data["macro"]]
    floor = Floor(rows_um, obstacles, [v / scale for v in data["core"]])
    height = data["rows"][0][3] - data["rows"][0][1]

    by_level = {}
    for row in data["rows"]:
        by_level.setdefault(row[1], []).append(row)
    level_rows = [by_level.get(int(round(y * scale))) for y in floor.levels]
    occupied = {}
    for x0, y0, x1, y1 in data["fixed"] + data["blockage"]:
        for y in by_level:
            if y0 < y + height and y < y1:
                occupied.setdefault(y, []).append((x0, x1))
    rings = [(x / scale, y / scale) for x, y in data["ring"]]

    def make_group(candidate):
        """The group's cells around a candidate centre, with a ring flop near ring registers, or None."""
        x, y, level = candidate
        ring = any(l1(r, (x, y)) <= REACH + RING_MARGIN and floor.path_free(r, (x, y)) for r in rings)
        cells = []
        for offset, parts in enumerate(GROUP_ROWS):
            if level + offset >= len(level_rows):
                return None
            row = segment_at(level_rows[level + offset], x * scale)
            if row is None:
                return None
            parts = parts + ([RING_FLOP] if ring and offset == 1 else [])
            total = sum(widths[master] for _, master in parts)
            placed = fit_row(parts, row, x * scale - total / 2, x * scale + total / 2 + 2 * scale, occupied, widths)
            if placed is None:
                return None
            cells += placed
        return cells, ring

    def exact(point, cells):
        gates = [c for c, cell in zip(centres(cells, widths, height), cells) if cell[0] != "tie"]
        gates = [(gx / scale, gy / scale) for gx, gy in gates]
        centre = (sum(g[0] for g in gates) / len(gates), sum(g[1] for g in gates) / len(gates))
        return all(l1(point, g) <= REACH for g in gates) and floor.path_free(point, centre)

    # CANDIDATES
    # Centres on the boundary between two rows, every 2 um along the rows and every eighth boundary.
    candidates = []
    for level in range(0, len(floor.levels) - 1, 8):
        y = floor.levels[level] + floor.heights[floor.levels[level]]
        for x0, x1 in floor.placeable[level]:
            x = x0 + 2.0
            while x < x1 - 2.0:
                if floor.is_placeable(x, y - 0.1) and floor.is_placeable(x, y + 0.1):
                    candidates.append((x, y, level))
                x += 2.0

    def near(points, buckets, centre, radius):
        span = int(radius // 5) + 1
        bx, by = int(centre[0] // 5), int(centre[1] // 5)
        return [i for cx in range(bx - span, bx + span + 1) for cy in range(by - span, by + span + 1)
                for i in buckets.get((cx, cy), [])]

    def bucket(points):
        buckets = {}
        for index, (x, y) in enumerate(points):
            buckets.setdefault((int(x // 5), int(y // 5)), []).append(index)
        return buckets

    chosen = {}

    def take(index):
        made = make_group(candidates[index])
        for part, master, x, y, orient in made[0]:
            occupied.setdefault(y, []).append((x, x + widths[master]))
        chosen[index] = made

    # FIRST COVER
    # Greedy cover of coarse samples within a plan reach of a centre. The reach shrinks from PLAN_REACH until
    # the groups reach the share, so that the further groups spread evenly.
    points = floor.samples(4, 1.0)
    buckets = bucket(points)
    wanted = int(math.ceil(SHARE * data["cells"] / GATES_PER_GROUP))
    start = {y: list(spans) for y, spans in occupied.items()}
    plan_reach = PLAN_REACH
    while True:
        occupied.clear()
        occupied.update({y: list(spans) for y, spans in start.items()})
        chosen.clear()
        reach = []
        for x, y, level in candidates:
            reach.append({i for i in near(points, buckets, (x, y), plan_reach)
                          if l1(points[i], (x, y)) <= plan_reach and floor.path_free(points[i], (x, y))})
        uncovered = set(range(len(points)))
        while uncovered:
            best = None
            for index, covered in enumerate(reach):
                gain = len(covered & uncovered)
                if gain and index not in chosen and (best is None or gain > best[0]) and make_group(candidates[index]):
                    best = (gain, index)
            if best is None:
                raise SystemExit(f"spares: {len(uncovered)} samples out of reach, "
                                 f"e.g. {sorted(points[i] for i in uncovered)[:3]}")
            take(best[1])
            uncovered -= reach[best[1]]

        # A late pick often serves a few samples at the edge of an earlier one. Groups whose samples all have
        # another group go, the latest first.
        for index in reversed(list(chosen)):
            others = set()
            for other in chosen:
                if other != index:
                    others |= reach[other]
            if reach[index] <= others:
                cells = chosen.pop(index)[0]
                for part, master, x, y, orient in cells:
                    occupied[y].remove((x, x + widths[master]))
        if len(chosen) >= wanted or plan_reach <= 10.0:
            break
        plan_reach -= 0.5
    first = len(chosen)

    # EXACT COVER
    # Every fine sample and every ring register within REACH of each gate of a group, the ring registers of a
    # group with a ring flop.
    fine = floor.samples(1, 0.5)
    fine_buckets = bucket(fine)

    def missing(points, buckets, ring_only):
        served = set()
        for index, (cells, ring) in chosen.items():
            if ring_only and not ring:
                continue
            for i in near(points, buckets, candidates[index][:2], REACH + 3):
                if i not in served and exact(points[i], cells):
                    served.add(i)
        return set(range(len(points))) - served

    added = 0
    for label, points, buckets, ring_only in (("sample", fine, fine_buckets, False),
                                              ("ring register", rings, bucket(rings), True)):
        left = missing(points, buckets, ring_only)
        while left:
            best = None
            for index, candidate in enumerate(candidates):
                if index in chosen or min(l1(points[i], candidate[:2]) for i in left) > REACH:
                    continue
                made = make_group(candidate)
                if made is None or (ring_only and not made[1]):
                    continue
                gain = sum(1 for i in left if exact(points[i], made[0]))
                if gain and (best is None or gain > best[0]):
                    best = (gain, index)
            if best is None:
                raise SystemExit(f"spares: {len(left)} {label}s out of reach, e.g. {sorted(points[i] for i in left)[:3]}")
            take(best[1])
            added += 1
            left = missing(points, buckets, ring_only)

    groups = []
    for number, index in enumerate(sorted(chosen, key=lambda i: (candidates[i][1], candidates[i][0]))):
        cells, ring = chosen[index]
        groups.append((number, candidates[index][:2], ring, cells))
    return groups, (first, plan_reach, wanted, added)


def segment_at(segments, x):
    if segments is None:
        return None
    for row in segments:
        if row[0] <= x <= row[2]:
            return row
    return None


def main():
    parser = argparse.ArgumentParser(description="Plan a level's spare groups on its free rows.")
    parser.add_argument("floor", help="rows, blockages, fixed cells, ring registers and master widths")
    parser.add_argument("plan", help="one line per spare cell: group, part, master, x, y, orientation, clock")
    parser.add_argument("--widths", required=True, help="master widths in database units, one 'name width' a line")
    args = parser.parse_args()
    data = read_floor(args.floor)
    widths = {}
    with open(args.widths) as handle:
        for line in handle:
            name, width = line.split()
            widths[name] = int(width)
    groups, (first, plan_reach, wanted, added) = plan(data, widths)
    with open(args.plan, "w") as handle:
        for number, centre, ring, cells in groups:
            for part, master, x, y, orient in cells:
                clock = "ring_clk" if part == RING_FLOP[0] else ("core_clk" if part.startswith("flop") else "-")
                handle.write(f"{number} {part} {master} {x} {y} {orient} {clock}\n")
    gates = sum(len(cells) - 1 for _, _, _, cells in groups)
    print(f"spares: {len(groups)} groups ({first} at a plan reach of {plan_reach} um for a share of {wanted}, "
          f"{added} more for the exact cover), {sum(1 for g in groups if g[2])} with a ring flop, {gates} spare cells")


if __name__ == "__main__":
    sys.exit(main())
