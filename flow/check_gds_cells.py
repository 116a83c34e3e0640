import argparse
import os
import sys

import klayout.db as kdb


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def all_shapes(layout, cell, totals):
    """Shapes of a cell and of every cell placed in it, each placement counted."""
    index = cell.cell_index()
    if index not in totals:
        count = own_shapes(layout, cell)
        for instance in cell.each_inst():
            count += instance.cell_inst.size() * all_shapes(layout, layout.cell(instance.cell_index), totals)
        totals[index] = count
    return totals[index]


def main():
    parser = argparse.ArgumentParser(description="Count the shapes of named cells in a GDS file.")
    parser.add_argument("gds")
    parser.add_argument("--filled", nargs="+", required=True, metavar="CELL",
                        help="cells that must hold shapes, in themselves or in the cells placed in them")
    parser.add_argument("--black-box", nargs="*", default=[], metavar="CELL",
                        help="cells that are only reported, since they may be empty")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"GDS CELLS FAIL: no file {args.gds}")
        return 1
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{args.gds}: top cell {' '.join(tops)}, {layout.cells()} cells")

    # REQUIRED AND BLACK-BOX CELLS
    totals = {}
    failed = []
    for name in args.filled + args.black_box:
        cell = layout.cell(name)
        if cell is None:
            print(f"{name}: not in the layout")
            if name in args.filled:
                failed.append(f"{name} is not in the layout")
            continue
        total = all_shapes(layout, cell, totals)
        kind = "black box, may be empty" if name in args.black_box else "must hold shapes"
        print(f"{name}: {total} shapes, {own_shapes(layout, cell)} of them in the cell itself, "
              f"{cell.child_instances()} instances ({kind})")
        if name in args.filled and total == 0:
            failed.append(f"{name} holds no shape")

    # EMPTY CELLS
    empty = sorted(cell.name for cell in layout.each_cell() if all_shapes(layout, cell, totals) == 0)
    print(f"cells without a shape: {' '.join(empty) if empty else 'none'}")

    if failed:
        for reason in failed:
            print(f"GDS CELLS FAIL: {reason}")
        return 1
    print(f"GDS CELLS PASS: shapes in {' '.join(args.filled)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
