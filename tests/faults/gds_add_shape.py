#!/usr/bin/env python3
# ==============================================================================
# gds_add_shape.py    One rectangle added to the top cell of a GDS
# ==============================================================================

import argparse
import os

import klayout.db as db

from built_file import fail


def main():
    parser = argparse.ArgumentParser(description="Add one rectangle to the top cell of a GDS, in place.")
    parser.add_argument("gds")
    parser.add_argument("box", nargs=4, type=float, help="x0 y0 x1 y1, um")
    parser.add_argument("--layer", default="1/0", help="layer/datatype, Activ drawing by default")
    arguments = parser.parse_args()
    layer, datatype = (int(number) for number in arguments.layer.split("/"))

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells")
    top = tops[0]
    x0, y0, x1, y1 = arguments.box
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))

    # A copied build can share its files with the original through hard links,
    # so the layout goes to a new file that then takes the old one's name.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    fresh = arguments.gds + ".fault"
    layout.write(fresh, options)
    os.replace(fresh, arguments.gds)
    print(f"rectangle {x0:g} {y0:g} {x1:g} {y1:g} on {layer}/{datatype} added to {top.name}")


if __name__ == "__main__":
    main()
