"""Copy of a slice timing view that holds the top to the slice's hold budgets, for the flow's hold repair.

Generator: this script writes build/rsch_top/macros/rsch_slice_*_budget.lib from the slice's timing views (flow/top.mk).
"""

import argparse
import re
import sys

# The slice's SDC counts every input's minimum delay from the mean clock arrival at its registers, with a budget of
# 0 ps, and promises that every output holds 50 ps past that mean. Its timing view instead carries what its own
# registers need and give, so a top repaired against the view keeps less hold than the budgets ask. This copy is
# read for hold repair only. Each hold_rising constraint is at least the clock's mean latency, taken as the
# midpoint of the view's min and max clock tree paths at the early derate, and each output changes no later than
# that mean plus the output hold, whatever its load (an entry of the view that is earlier stays, so the copy never
# asks less of the top than the view itself).
EARLY_DERATE = 0.95


def clock_latencies(text):
    latencies = {}
    for match in re.finditer(r'pin\("(\w+)"\)\s*\{\s*direction : input;\s*clock : true;', text):
        body = text[match.end():text.find("pin(", match.end())]
        times = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            found = re.search(kind + r';\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)', body)
            if not found:
                sys.exit(f"budget view: no {kind} for clock {match.group(1)}")
            times[kind] = float(found.group(1))
        latencies[match.group(1)] = EARLY_DERATE * (times["min_clock_tree_path"] + times["max_clock_tree_path"]) / 2
    return latencies


def raise_holds(text, latencies):
    raised = 0
    pattern = re.compile(
        r'(related_pin : "(\w+)";\s*timing_type : hold_rising;\s*rise_constraint\(scalar\)\s*\{\s*values\(")'
        r'([0-9.eE+-]+)("\);\s*\}\s*fall_constraint\(scalar\)\s*\{\s*values\(")([0-9.eE+-]+)("\))')

    def replace(match):
        nonlocal raised
        clock = match.group(2)
        if clock not in latencies:
            sys.exit(f"budget view: hold check against {clock}, which has no clock tree paths")
        floor = latencies[clock]
        rise, fall = float(match.group(3)), float(match.group(5))
        if rise < floor or fall < floor:
            raised += 1
        return (match.group(1) + f"{max(rise, floor):.5f}" + match.group(4) + f"{max(fall, floor):.5f}"
                + match.group(6))

    text = pattern.sub(replace, text)
    checks = len(re.findall(r"timing_type : hold_rising;", text))
    if checks != len(pattern.findall(text)):
        sys.exit("budget view: a hold check is not in the expected scalar form")
    return text, raised, checks


def promise_outputs(text, latencies, output_hold):
    arcs = list(re.finditer(r'related_pin : "(\w+)";\s*timing_type : rising_edge;', text))
    pieces = []
    start = 0
    for index, arc in enumerate(arcs):
        clock = arc.group(1)
        if clock not in latencies:
            sys.exit(f"budget view: output timed from {clock}, which has no clock tree paths")
        promise = latencies[clock] / EARLY_DERATE + output_hold
        end = arcs[index + 1].start() if index + 1 < len(arcs) else len(text)
        group_end = min(position for position in (text.find("timing()", arc.end()), text.find("pin(", arc.end()), end)
                        if position >= 0)
        body = text[arc.end():group_end]
        for kind in ("cell_rise", "cell_fall"):
            body, count = re.subn(
                kind + r'(\(\w+\)\s*\{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)(")',
                lambda table: kind + table.group(1)
                + ",".join(f"{min(float(value), promise):.5f}" for value in table.group(2).split(","))
                + table.group(3),
                body)
            if count != 1:
                sys.exit(f"budget view: an output arc from {clock} has {count} {kind} tables")
        pieces.append(text[start:arc.end()])
        pieces.append(body)
        start = group_end
    pieces.append(text[start:])
    return "".join(pieces), len(arcs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("output")
    parser.add_argument("--output-hold", type=float, default=50.0)
    args = parser.parse_args()
    with open(args.view) as handle:
        text = handle.read()
    latencies = clock_latencies(text)
    text, raised, checks = raise_holds(text, latencies)
    if not checks:
        sys.exit("budget view: no hold checks found")
    text, outputs = promise_outputs(text, latencies, args.output_hold)
    if not outputs:
        sys.exit("budget view: no output arcs found")
    with open(args.output, "w") as handle:
        handle.write(text)
    summary = ", ".join(f"{clock} {latency:.1f} ps" for clock, latency in sorted(latencies.items()))
    print(f"budget view: {raised} of {checks} hold checks raised to the mean latency ({summary}), "
          f"{outputs} output arcs at the mean plus {args.output_hold:g} ps at the latest")


if __name__ == "__main__":
    main()
