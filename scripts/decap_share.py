#!/usr/bin/env python3
# ==============================================================================
# decap_share.py    Decap share of the rows and coverage by square
# ==============================================================================

import argparse
import fnmatch
import sys

from layout_def import LayoutError, cell_boxes, read_def, read_lef, row_boxes


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def main():
    parser = argparse.ArgumentParser(description="Decap share of the row area and decap in every square of rows.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--decap", default="sg13g2_decap_*", help="master name pattern of decap cells")
    parser.add_argument("--share", type=float, default=5.0, help="least share of the row area, percent")
    parser.add_argument("--square", type=float, default=100.0, help="side of the squares, um")
    parser.add_argument("--least-rows", type=float, default=10.0,
                        help="a square counts once rows cover this share of it, percent")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        sites, macros = read_lef(options.lef)
        layout = read_def(options.def_file)
        rows = row_boxes(layout, sites)
        cells = cell_boxes(layout, macros)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"FAIL decap: cannot read the layout: {error}")
        return 1
    if not rows:
        print("FAIL decap: the layout has no rows")
        return 1

    die_x0, die_y0 = layout["die"][0] / layout["units"], layout["die"][1] / layout["units"]
    side = options.square

    def square_of(x, y):
        return int((x - die_x0) // side), int((y - die_y0) // side)

    row_area = {}
    total_rows = 0.0
    for x0, y0, x1, y1 in rows:
        total_rows += (x1 - x0) * (y1 - y0)
        for sx in range(int((x0 - die_x0) // side), int((x1 - die_x0) // side) + 1):
            for sy in range(int((y0 - die_y0) // side), int((y1 - die_y0) // side) + 1):
                area = overlap(x0, x1, die_x0 + sx * side, die_x0 + (sx + 1) * side) * \
                       overlap(y0, y1, die_y0 + sy * side, die_y0 + (sy + 1) * side)
                if area > 0:
                    row_area[(sx, sy)] = row_area.get((sx, sy), 0.0) + area

    decap_area = 0.0
    decap_count = {}
    for name, master, x0, y0, x1, y1 in cells:
        if fnmatch.fnmatch(master, options.decap):
            decap_area += (x1 - x0) * (y1 - y0)
            key = square_of((x0 + x1) / 2, (y0 + y1) / 2)
            decap_count[key] = decap_count.get(key, 0) + 1

    counted = [key for key, area in row_area.items() if area >= options.least_rows / 100 * side * side]
    empty = sorted(key for key in counted if decap_count.get(key, 0) == 0)
    share = 100.0 * decap_area / total_rows

    with open(options.report, "w") as report:
        report.write(f"layout {options.def_file}\n")
        report.write(f"rows {total_rows:.0f} um2, decap {decap_area:.0f} um2 in "
                     f"{sum(decap_count.values())} cells, share {share:.2f} % (least {options.share} %)\n")
        report.write(f"squares of {side:.0f} um with at least {options.least_rows:.0f} % rows: {len(counted)}, "
                     f"without decap: {len(empty)}\n")
        for sx, sy in empty:
            report.write(f"  no decap in square x {die_x0 + sx * side:.0f}..{die_x0 + (sx + 1) * side:.0f} "
                         f"y {die_y0 + sy * side:.0f}..{die_y0 + (sy + 1) * side:.0f} um\n")

    faults = []
    if share < options.share:
        faults.append(f"share {share:.2f} % below {options.share} %")
    if empty:
        faults.append(f"{len(empty)} squares of rows without decap")
    if not counted:
        faults.append("no square holds rows")
    if faults:
        print(f"FAIL decap: {', '.join(faults)} (see {options.report})")
        return 1
    print(f"PASS decap: share {share:.2f} %, decap in all {len(counted)} squares of rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
