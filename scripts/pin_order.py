#!/usr/bin/env python3
# ==============================================================================
# pin_order.py    Pin orders and outline of the top layout
# ==============================================================================

import argparse
import os
import re
import sys

NUMBER = re.compile(r"-?\d+")

# Transforms of a pin shape by its placement orientation
ORIENTS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (-y, x),
    "W":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class LayoutError(Exception):
    pass


def statements(stream):
    """DEF statements up to their closing semicolon, as word lists."""
    words = []
    for line in stream:
        for word in line.split("#", 1)[0].split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_def(path, macro_masters):
    """Units, die, placed macros, pins and blockages; stops before the nets."""
    layout = {"units": None, "die": None, "macros": {}, "pins": {}, "blockages": []}
    section = None
    with open(path) as stream:
        for words in statements(stream):
            if not words:
                continue
            # A section's END has no semicolon, so it leads the next statement.
            if words[0] == "END" and len(words) > 1:
                if words[1] == "BLOCKAGES":
                    break
                section = None
                words = words[2:]
                if not words:
                    continue
            if words[0] == "UNITS":
                layout["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if NUMBER.fullmatch(word)]
                xs, ys = numbers[0::2], numbers[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES") and len(words) == 2:
                section = words[0]
            elif section == "COMPONENTS" and words[0] == "-":
                if words[2] in macro_masters:
                    read_component(words, layout["macros"])
            elif section == "PINS" and words[0] == "-":
                read_pin(words, layout["pins"])
            elif section == "BLOCKAGES" and words[0] == "-":
                read_blockage(words, layout["blockages"])
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
    if layout["units"] is None or layout["die"] is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if not layout["pins"]:
        raise LayoutError(f"{path}: no PINS")
    return layout


def read_component(words, macros):
    name, master = words[1], words[2]
    for k, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            macros[name] = (master, int(words[k + 2]), int(words[k + 3]), words[k + 5])
            return
    raise LayoutError(f"macro {name} is not placed")


def read_pin(words, pins):
    """Every port of a pin as (layer, box) in database units."""
    name = words[1]
    direction = ""
    ports = []
    layer = None
    shape = None
    k = 2
    while k < len(words):
        word = words[k]
        if word == "DIRECTION":
            direction = words[k + 1]
        elif word == "LAYER":
            layer = words[k + 1]
            numbers = [int(value) for value in words[k + 2:k + 12] if NUMBER.fullmatch(value)][:4]
            shape = numbers
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[k + 2]), int(words[k + 3]), words[k + 5]
            if layer is None:
                raise LayoutError(f"pin {name} is placed without a shape")
            corners = [ORIENTS[orient](shape[0], shape[1]), ORIENTS[orient](shape[2], shape[3])]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            ports.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            layer = None
        k += 1
    pins[name] = (direction, ports)


def read_blockage(words, blockages):
    numbers = [int(word) for word in words if NUMBER.fullmatch(word)]
    if "LAYER" in words:
        kind = words[words.index("LAYER") + 1]
    elif "PLACEMENT" in words:
        kind = "placement"
    else:
        return
    blockages.append((kind, tuple(numbers[:4])))


def read_lef_size(path, macro):
    with open(path) as stream:
        words = stream.read().split()
    for k in range(len(words) - 1):
        if words[k] == "MACRO" and words[k + 1] == macro:
            for j in range(k, len(words)):
                if words[j] == "SIZE":
                    return float(words[j + 1]), float(words[j + 3])
    raise LayoutError(f"{path}: no size of {macro}")


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def index_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, -1)


def edge_pins(layout, names, edge):
    """Pins of one edge, west to east, as rows in microns."""
    scale = layout["units"]
    die = layout["die"]
    rows = []
    for name in names:
        if name not in layout["pins"]:
            raise LayoutError(f"no pin {name} in the layout")
        direction, ports = layout["pins"][name]
        if len(ports) != 1:
            raise LayoutError(f"pin {name} has {len(ports)} shapes, one expected")
        layer, (x0, y0, x1, y1) = ports[0]
        if edge == "south" and y0 != die[1] or edge == "north" and y1 != die[3]:
            raise LayoutError(f"pin {name} does not lie on the {edge} edge")
        rows.append([name, direction.lower(), layer, (x0 + x1) / 2 / scale, (y0 + y1) / 2 / scale,
                     (x1 - x0) / scale, (y1 - y0) / scale])
    rows.sort(key=lambda row: (row[3], index_key(row[0])))
    for first, second in zip(rows, rows[1:]):
        if second[3] - second[5] / 2 < first[3] + first[5] / 2:
            raise LayoutError(f"pins {first[0]} and {second[0]} overlap")
    return rows


def micron(value):
    return f"{value:.3f}"


def write_table(path, source, header, rows):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as stream:
        stream.write(f"# generated by scripts/pin_order.py from {source}\n")
        stream.write(",".join(header) + "\n")
        for row in rows:
            stream.write(",".join(micron(value) if isinstance(value, float) else str(value) for value in row) + "\n")


def keepout_box(layout, routing_layers):
    """The box that blocks placement and every routing layer alike."""
    boxes = {}
    for kind, box in layout["blockages"]:
        boxes.setdefault(box, set()).add(kind)
    found = [box for box, kinds in boxes.items() if {"placement", *routing_layers} <= kinds]
    if len(found) != 1:
        raise LayoutError(f"expected one keep-out blocked on every layer, found {len(found)}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Pin orders of the sampler and readout edges, and the outline.")
    parser.add_argument("--def", dest="def_file", default="build/pnr/etdc_top/final.def")
    parser.add_argument("--part-lef", default="build/pnr/etdc_part/etdc_part.lef")
    parser.add_argument("--out", default="doc/pins")
    parser.add_argument("--routing-layers", nargs="+",
                        default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"])
    options = parser.parse_args()

    try:
        layout = read_def(options.def_file, {"etdc_part"})
        part_width, part_height = read_lef_size(options.part_lef, "etdc_part")

        # Sampler array, south edge
        names = [f"smp_data[{bit}]" for bit in range(1024)]
        rows = edge_pins(layout, names, "south")
        sampler = []
        for order, row in enumerate(rows):
            bit = index_key(row[0])[1]
            sampler.append([order, *row[:3], bit // 32, bit % 32, *row[3:]])

        # Serializer, north edge
        names = [f"rdo_data[{bit}]" for bit in range(64)] + ["rdo_valid", "rdo_ready"]
        readout = [[order, *row] for order, row in enumerate(edge_pins(layout, names, "north"))]

        # Outline, keep-out, partitions and supply taps
        scale = layout["units"]
        outline = [["die", "", *(value / scale for value in layout["die"])]]
        outline.append(["keep-out", "all", *(value / scale for value in keepout_box(layout, options.routing_layers))])
        for name in sorted(layout["macros"]):
            master, x, y, orient = layout["macros"][name]
            if orient != "N":
                raise LayoutError(f"{name} is placed {orient}, not N")
            outline.append([name, "", x / scale, y / scale, x / scale + part_width, y / scale + part_height])
        for net in ("VDD", "VSS"):
            if net not in layout["pins"]:
                raise LayoutError(f"no supply pin {net}")
            taps = sorted(layout["pins"][net][1], key=lambda port: port[1][0])
            for number, (layer, box) in enumerate(taps, 1):
                outline.append([f"{net} tap {number}", layer, *(value / scale for value in box)])
    except (OSError, LayoutError) as error:
        sys.exit(f"pin_order: {error}")

    write_table(f"{options.out}/sampler_pins.csv", options.def_file,
                ["order", "pin", "direction", "layer", "channel", "phase", "x_um", "y_um", "width_um", "depth_um"],
                sampler)
    write_table(f"{options.out}/readout_pins.csv", options.def_file,
                ["order", "pin", "direction", "layer", "x_um", "y_um", "width_um", "depth_um"], readout)
    write_table(f"{options.out}/outline.csv", options.def_file,
                ["item", "layer", "x0_um", "y0_um", "x1_um", "y1_um"], outline)
    print(f"pin_order: {len(sampler)} sampler pins, {len(readout)} readout pins, "
          f"{len(outline)} outline rows into {options.out}")


if __name__ == "__main__":
    main()
