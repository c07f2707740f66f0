#!/usr/bin/env python3
# ==============================================================================
# spef_scale.py    Parasitics scaled through the SPEF header units
# ==============================================================================

import argparse
import re

from built_file import fail, rewrite


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance and resistance of a SPEF file.")
    parser.add_argument("spef")
    parser.add_argument("--capacitance", type=float, default=1.0, help="factor on every capacitance")
    parser.add_argument("--resistance", type=float, default=1.0, help="factor on every resistance")
    arguments = parser.parse_args()

    def scale(text):
        for key, factor in (("C_UNIT", arguments.capacitance), ("R_UNIT", arguments.resistance)):
            text, found = re.subn(rf"^\*{key} ([0-9.eE+-]+) (\w+)$",
                                  lambda m: f"*{key} {float(m[1]) * factor:g} {m[2]}", text, count=1, flags=re.M)
            if found != 1:
                fail(f"no *{key} line in {arguments.spef}")
        return text

    rewrite(arguments.spef, scale)
    print(f"capacitance x {arguments.capacitance:g}, resistance x {arguments.resistance:g}")


if __name__ == "__main__":
    main()
