#!/usr/bin/env python3
# ==============================================================================
# spare_reach.py    Distance from every cell to a whole spare group
# ==============================================================================

import argparse
import fnmatch
import sys

import numpy

from layout_def import LayoutError, cell_boxes, read_def, read_lef


def group_key(group):
    return (0, int(group), "") if group.isdigit() else (1, 0, group)


def drives(layout, macros, inst, pin):
    master = layout["components"].get(inst, ("",))[0]
    return macros.get(master, {"pins": {}})["pins"].get(pin) in ("OUTPUT", "INOUT")


def main():
    parser = argparse.ArgumentParser(description="Every standard cell lies within reach of a whole, tied spare group.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="spare_", help="instance name prefix of spare cells, spare_GROUP_INDEX")
    parser.add_argument("--kinds", default="sg13g2_dfrbpq_*,sg13g2_nand2_*,sg13g2_nor2_*,sg13g2_inv_*,sg13g2_mux2_*",
                        help="master patterns that every group holds")
    parser.add_argument("--tie", default="sg13g2_tielo", help="master of the tie cells")
    parser.add_argument("--skip", default="sg13g2_fill_*,sg13g2_decap_*,sg13g2_antennanp",
                        help="master patterns that need no spare")
    parser.add_argument("--reach", type=float, default=100.0, help="largest distance, um")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        sites, macros = read_lef(options.lef)
        layout = read_def(options.def_file)
        cells = cell_boxes(layout, macros)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"FAIL spares: cannot read the layout: {error}")
        return 1

    kinds = options.kinds.split(",")
    skip = options.skip.split(",")
    groups = {}
    others = []
    for name, master, x0, y0, x1, y1 in cells:
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if name.startswith(options.prefix):
            group = name[len(options.prefix):].split("_")[0]
            groups.setdefault(group, []).append((name, master, centre))
        elif macros[master]["class"].startswith("CORE") and not any(fnmatch.fnmatch(master, p) for p in skip):
            others.append((name, centre))

    faults = []
    if not groups:
        faults.append("no spare cells")
    if not others:
        faults.append("no standard cells")

    # A spare is used once an input leaves the tie nets for a signal or its
    # output joins a net. An input on no net, or on a net that nothing
    # drives, is a fault either way.
    tied = set()
    driven = set()
    connected = set()
    for pins in layout["nets"].values():
        connected.update(pins)
        if any(layout["components"].get(inst, ("",))[0] == options.tie for inst, pin in pins if inst != "PIN"):
            tied.update(pins)
        if any(inst == "PIN" or drives(layout, macros, inst, pin) for inst, pin in pins):
            driven.update(pins)
    net_of = {pin: net for net, pins in layout["nets"].items() for pin in pins if pin[0].startswith(options.prefix)}
    used = {}
    broken = set()
    for group, members in sorted(groups.items(), key=lambda item: group_key(item[0])):
        masters = [master for name, master, centre in members]
        for kind in kinds:
            if not any(fnmatch.fnmatch(master, kind) for master in masters):
                faults.append(f"group {group} has no {kind}")
                broken.add(group)
        for name, master, centre in members:
            if master == options.tie:
                continue
            in_use = False
            for pin, direction in macros[master]["pins"].items():
                if direction == "INPUT" and (name, pin) not in connected:
                    faults.append(f"{name}/{pin} is not tied")
                    broken.add(group)
                elif direction == "INPUT" and (name, pin) not in driven:
                    faults.append(f"{name}/{pin} floats on net {net_of[(name, pin)]}")
                    broken.add(group)
                elif direction == "INPUT" and (name, pin) not in tied:
                    in_use = True
                elif direction == "OUTPUT" and (name, pin) in connected:
                    in_use = True
            if in_use:
                used.setdefault(group, []).append(name)
                others.append((name, centre))

    whole = [members for group, members in groups.items() if group not in used and group not in broken]

    worst = []
    if whole and others:
        points = numpy.array([centre for name, centre in others])
        nearest = numpy.full(len(others), numpy.inf)
        for members in whole:
            farthest = numpy.zeros(len(others))
            for name, master, centre in members:
                distance = numpy.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1])
                farthest = numpy.maximum(farthest, distance)
            nearest = numpy.minimum(nearest, farthest)
        beyond = numpy.nonzero(nearest > options.reach)[0]
        for index in beyond[numpy.argsort(-nearest[beyond])][:20]:
            worst.append(f"{others[index][0]} {nearest[index]:.1f} um")
        if len(beyond):
            faults.append(f"{len(beyond)} cells beyond {options.reach:.0f} um of a whole group")
        reach = float(nearest.max())
    else:
        if groups and not whole:
            faults.append("no whole group")
        reach = float("nan")

    spares_used = sum(len(names) for names in used.values())
    with open(options.report, "w") as report:
        report.write(f"layout {options.def_file}\n")
        report.write(f"spare groups {len(groups)}, whole {len(whole)}, used {len(used)} with {spares_used} used spares\n")
        report.write(f"cells checked {len(others)}, used spares included, "
                     f"farthest to a whole group {reach:.1f} um (limit {options.reach:.0f} um)\n")
        for line in worst:
            report.write(f"  {line}\n")
        for group in sorted(used, key=group_key):
            count = sum(1 for name, master, centre in groups[group] if master != options.tie)
            report.write(f"used group {group}: {len(used[group])} of {count} spares, {' '.join(sorted(used[group]))}\n")
        for fault in faults:
            report.write(f"fault: {fault}\n")
    if faults:
        print(f"FAIL spares: {faults[0]}{' and more' if len(faults) > 1 else ''} (see {options.report})")
        return 1
    print(f"PASS spares: {len(whole)} of {len(groups)} groups whole, {len(used)} used, "
          f"every cell within {reach:.1f} um of a whole group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
