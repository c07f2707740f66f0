#!/usr/bin/env python3
# ==============================================================================
# spare_use.py    Spare groups of a DEF taken into use
# ==============================================================================

import argparse
import re

from built_file import fail, rewrite

# Output pins of the spare masters
OUTPUTS = {"sg13g2_dfrbpq": "Q", "sg13g2_mux2": "X", "sg13g2_nand2": "Y", "sg13g2_nor2": "Y", "sg13g2_inv": "Y"}

COMPONENT = re.compile(r"^\s*- (spare_(\d+)_(\d+)) (\S+) ", re.M)


def output_pin(master):
    for prefix, pin in OUTPUTS.items():
        if master.startswith(prefix + "_"):
            return pin
    fail(f"no output pin known for {master}")


def main():
    parser = argparse.ArgumentParser(description="Use the spare cells of the given groups as an ECO would.")
    parser.add_argument("def_file")
    parser.add_argument("groups", nargs="+", type=int)
    parser.add_argument("--outputs", action="store_true",
                        help="connect only the outputs of the spares and leave their inputs tied")
    arguments = parser.parse_args()
    groups = set(arguments.groups)
    added = []

    def use(text):
        start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
        spares = {}
        for match in COMPONENT.finditer(text, start, end):
            if int(match[2]) in groups:
                spares.setdefault(int(match[2]), []).append((match[1], match[4]))
        missing = groups - set(spares)
        if missing:
            fail(f"no spare cells of groups {' '.join(map(str, sorted(missing)))}")

        nets_start = text.index("\nNETS ")
        nets_end = text.index("\nEND NETS")
        nets = text[nets_start:nets_end]
        for group, members in sorted(spares.items()):
            if arguments.outputs:
                for name, master in members:
                    added.append((f"eco_{name}", [(name, output_pin(master))]))
                continue

            # The group's first inverter drives every other spare input of the
            # group, and its own input stays on the tie net.
            driver = next((name for name, master in members if master.startswith("sg13g2_inv_")), None)
            if driver is None:
                fail(f"group {group} has no inverter")
            loads = []
            for name, master in members:
                if name == driver:
                    continue
                pin = re.compile(rf"\( {re.escape(name)} (\S+) \) ?")
                loads += [(name, match[1]) for match in pin.finditer(nets)]
                nets = pin.sub("", nets)
            if not loads:
                fail(f"group {group} has no tied inputs")
            added.append((f"eco_spare_{group}", [(driver, "Y")] + loads))

        nets = re.sub(r"^(\nNETS )(\d+)", lambda m: f"{m[1]}{int(m[2]) + len(added)}", nets)
        lines = "".join(f"\n    - {net} {' '.join(f'( {inst} {pin} )' for inst, pin in pins)} + USE SIGNAL ;"
                        for net, pins in added)
        return text[:nets_start] + nets + lines + text[nets_end:]

    rewrite(arguments.def_file, use)
    way = "outputs" if arguments.outputs else "inputs"
    print(f"spares of groups {' '.join(map(str, sorted(groups)))} in use on {len(added)} new nets ({way})")


if __name__ == "__main__":
    main()
