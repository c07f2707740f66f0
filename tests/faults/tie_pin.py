#!/usr/bin/env python3
# ==============================================================================
# tie_pin.py    One pin of netlist instances tied to a constant
# ==============================================================================

import argparse
import re

from built_file import fail, rewrite

INSTANCE = re.compile(r"^( *[A-Za-z_]\w* +)(\\\S+ |[A-Za-z_][\w$]*)( *\()(.*?)(\);)", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Tie one pin of the instances whose names begin with a prefix.")
    parser.add_argument("netlist")
    parser.add_argument("prefix", help="instance name without the escape, as it begins")
    parser.add_argument("pin")
    parser.add_argument("value", choices=["0", "1"])
    arguments = parser.parse_args()
    connection = re.compile(rf"\.{re.escape(arguments.pin)}\((\\\S+ |[^()]*)\)")
    tied = []

    def tie(match):
        name = match[2].removeprefix("\\").rstrip()
        if not name.startswith(arguments.prefix):
            return match[0]
        pins, found = connection.subn(f".{arguments.pin}(1'b{arguments.value})", match[4])
        if found != 1:
            fail(f"{name} has {found} pins {arguments.pin}")
        tied.append(name)
        return match[1] + match[2] + match[3] + pins + match[5]

    def tie_all(text):
        text = INSTANCE.sub(tie, text)
        if not tied:
            fail(f"no instance begins with {arguments.prefix}")
        return text

    rewrite(arguments.netlist, tie_all)
    for name in tied:
        print(f"{name}/{arguments.pin} tied to {arguments.value}")


if __name__ == "__main__":
    main()
