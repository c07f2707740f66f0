#!/usr/bin/env python3
# ==============================================================================
# spare_untie.py    One spare cell input taken off its tie net
# ==============================================================================

import argparse
import re

from built_file import fail, rewrite


def main():
    parser = argparse.ArgumentParser(description="Take one input pin of a spare cell off its tie net.")
    parser.add_argument("def_file")
    parser.add_argument("instance")
    parser.add_argument("pin")
    arguments = parser.parse_args()
    pin = re.compile(rf"\( {re.escape(arguments.instance)} {re.escape(arguments.pin)} \) ?")

    def untie(text):
        start = text.index("\nNETS ")
        nets, found = pin.subn("", text[start:])
        if found != 1:
            fail(f"{arguments.instance} {arguments.pin} is on {found} nets")
        return text[:start] + nets

    rewrite(arguments.def_file, untie)
    print(f"{arguments.instance}/{arguments.pin} left floating")


if __name__ == "__main__":
    main()
