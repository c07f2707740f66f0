#!/usr/bin/env python3
# ==============================================================================
# decap_to_fill.py    Decap cells of one area swapped for fillers
# ==============================================================================

import argparse
import re

from built_file import fail, rewrite

COMPONENT = re.compile(r"^(\s*- \S+ )sg13g2_decap_(\d+)( .*?\( (-?\d+) (-?\d+) \).*)$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Swap every decap cell in a box for a filler of its width.")
    parser.add_argument("def_file")
    parser.add_argument("box", nargs=4, type=float, help="x0 y0 x1 y1 of the lower left corners, um")
    arguments = parser.parse_args()
    x0, y0, x1, y1 = arguments.box
    swapped = 0

    def swap_in_box(text):
        nonlocal swapped
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])

        def swap(match):
            nonlocal swapped
            x, y = int(match[4]) / units, int(match[5]) / units
            if not (x0 <= x < x1 and y0 <= y < y1):
                return match[0]
            swapped += 1
            return f"{match[1]}sg13g2_fill_{match[2]}{match[3]}"

        text = COMPONENT.sub(swap, text)
        if swapped == 0:
            fail(f"no decap cell in the box {x0:g} {y0:g} {x1:g} {y1:g}")
        return text

    rewrite(arguments.def_file, swap_in_box)
    print(f"{swapped} decap cells swapped for fillers")


if __name__ == "__main__":
    main()
