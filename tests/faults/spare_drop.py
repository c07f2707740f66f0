#!/usr/bin/env python3
# ==============================================================================
# spare_drop.py    Spare cells of one area taken out of a DEF
# ==============================================================================

import argparse
import re

from built_file import fail, rewrite

SPARE = re.compile(r"^\s*- (spare_\S+) \S+ .*?\( (-?\d+) (-?\d+) \).*\n", re.M)


def main():
    parser = argparse.ArgumentParser(description="Delete every spare cell placed in a box, with its net pins.")
    parser.add_argument("def_file")
    parser.add_argument("box", nargs=4, type=float, help="x0 y0 x1 y1 of the lower left corners, um")
    arguments = parser.parse_args()
    x0, y0, x1, y1 = arguments.box
    dropped = set()

    def drop(text):
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")

        def in_box(match):
            x, y = int(match[2]) / units, int(match[3]) / units
            if x0 <= x < x1 and y0 <= y < y1:
                dropped.add(match[1])
                return ""
            return match[0]

        components = SPARE.sub(in_box, text[start:end])
        if not dropped:
            fail(f"no spare cell in the box {x0:g} {y0:g} {x1:g} {y1:g}")
        components = re.sub(r"^(\nCOMPONENTS )(\d+)", lambda m: f"{m[1]}{int(m[2]) - len(dropped)}", components)

        nets = text[end:]
        pins = re.compile(r"\( (\S+) \S+ \) ?")
        nets = pins.sub(lambda m: "" if m[1] in dropped else m[0], nets)
        return text[:start] + components + nets

    rewrite(arguments.def_file, drop)
    groups = sorted({name.split("_")[1] for name in dropped}, key=int)
    print(f"{len(dropped)} spare cells of groups {' '.join(groups)} deleted")


if __name__ == "__main__":
    main()
