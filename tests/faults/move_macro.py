#!/usr/bin/env python3
# ==============================================================================
# move_macro.py    One fixed macro moved off its planned place
# ==============================================================================

import argparse
import re

from built_file import fail, rewrite


def main():
    parser = argparse.ArgumentParser(description="Move one fixed instance of a DEF by a distance.")
    parser.add_argument("def_file")
    parser.add_argument("instance")
    parser.add_argument("dx", type=float, help="um")
    parser.add_argument("dy", type=float, help="um")
    arguments = parser.parse_args()
    place = re.compile(rf"^(\s*- {re.escape(arguments.instance)} \S+ .*?\+ FIXED \( )(-?\d+) (-?\d+)( \))", re.M)

    def move(text):
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        shift_x, shift_y = round(arguments.dx * units), round(arguments.dy * units)
        text, found = place.subn(lambda m: f"{m[1]}{int(m[2]) + shift_x} {int(m[3]) + shift_y}{m[4]}", text)
        if found != 1:
            fail(f"{arguments.instance} is fixed {found} times")
        return text

    rewrite(arguments.def_file, move)
    print(f"{arguments.instance} moved by {arguments.dx:g} {arguments.dy:g} um")


if __name__ == "__main__":
    main()
