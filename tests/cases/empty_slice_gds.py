import argparse

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Write a small top GDS whose four slices are an empty cell.")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    boundary = layout.layer(100, 0)  # BOUNDARY in the kit's layer map
    top = layout.create_cell("rsch_top")
    top.shapes(boundary).insert(kdb.Box(0, 0, 303210, 162000))

    # SLICES AND SENSOR
    # Both are placed but hold nothing, as in a top streamed out before the slice's layout was merged.
    slice_cell = layout.create_cell("rsch_slice")
    sensor = layout.create_cell("tv_sensor")
    for x, y in ((1080, 86928), (199422, 86928), (1080, 1104), (199422, 1104)):
        top.insert(kdb.CellInstArray(slice_cell.cell_index(), kdb.Trans(x, y)))
    top.insert(kdb.CellInstArray(sensor.cell_index(), kdb.Trans(136620, 85320)))

    layout.write(args.target)


if __name__ == "__main__":
    main()
