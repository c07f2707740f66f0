#!/usr/bin/env python3
# ==============================================================================
# mouth_wires.py    Extra routed metal planted in a DEF
# ==============================================================================

import argparse
import re

from built_file import fail, rewrite


def main():
    parser = argparse.ArgumentParser(description="Add a net whose routing covers a box on some layers.")
    parser.add_argument("def_file")
    parser.add_argument("net")
    parser.add_argument("box", nargs=4, type=float, help="x0 y0 x1 y1, um")
    parser.add_argument("--layers", default="Metal3,Metal5")
    arguments = parser.parse_args()

    def plant(text):
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        x0, y0, x1, y1 = (round(value * units) for value in arguments.box)
        if f"\n    - {arguments.net} " in text:
            fail(f"net {arguments.net} exists already")
        pieces = [f"{layer} ( {x0} {y0} ) RECT ( 0 0 {x1 - x0} {y1 - y0} )"
                  for layer in arguments.layers.split(",")]
        net = f"    - {arguments.net} + ROUTED " + "\n      NEW ".join(pieces) + " ;\n"
        text, found = re.subn(r"^NETS (\d+) ;", lambda m: f"NETS {int(m[1]) + 1} ;", text, count=1, flags=re.M)
        if found != 1:
            fail("no NETS section")
        end = text.index("\nEND NETS")
        return text[:end + 1] + net + text[end + 1:]

    rewrite(arguments.def_file, plant)
    print(f"net {arguments.net} planted over {arguments.box} um on {arguments.layers}")


if __name__ == "__main__":
    main()
