#!/usr/bin/env python3
# ==============================================================================
# mouth_tracks.py    Routed track use at the bank channel mouths
# ==============================================================================

import argparse
import bisect
import fnmatch
import re
import sys

from layout_def import LayoutError, read_components, read_lef, tokens

NUMBER = re.compile(r"-?\d+")

# Pin groups of the bank macro, in the order of the report
BANK_PINS = [
    ("write data", ["A_DIN"]),
    ("mask", ["A_BM"]),
    ("address", ["A_ADDR"]),
    ("control", ["A_MEN", "A_WEN", "A_REN", "A_DLY"]),
    ("read data", ["A_DOUT"]),
    ("BIST", ["A_BIST_*"]),
]
CLASSES = [name for name, patterns in BANK_PINS] + ["clock", "reset", "scan", "tie", "other", "no pin"]


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

class Route:
    """Straight pieces of one net on the layers asked for, in DEF units."""

    def __init__(self):
        self.horizontal = []
        self.boxes = []


def read_layout(path, layers):
    words = list(tokens(path))
    layout = {"units": None, "tracks": {}, "components": {}, "pins": {}, "routes": {}, "supplies": {},
              "routed": 0}
    i = 0
    while i < len(words):
        word = words[i]
        if word == "UNITS" and words[i + 1] == "DISTANCE":
            layout["units"] = float(words[i + 3])
            i += 4
        elif word == "TRACKS" and words[i + 1] == "Y":
            # TRACKS Y start DO count STEP step LAYER name ;
            start, count, step, layer = int(words[i + 2]), int(words[i + 4]), int(words[i + 6]), words[i + 8]
            layout["tracks"][layer] = (start, count, step)
            i += 9
        elif word == "COMPONENTS":
            i = read_components(words, i + 3, layout["components"])
        elif word == "SPECIALNETS":
            i = read_nets(words, i + 3, layers, layout["supplies"], None)
        elif word == "NETS":
            i = read_nets(words, i + 3, layers, layout["routes"], layout["pins"])
            layout["routed"] = len(layout["routes"])
        else:
            i += 1
    if layout["units"] is None:
        raise LayoutError(f"{path}: no UNITS")
    if not layout["components"]:
        raise LayoutError(f"{path}: no COMPONENTS")
    for layer in layers:
        if layer not in layout["tracks"]:
            raise LayoutError(f"{path}: no horizontal tracks on {layer}")
    return layout


def read_nets(words, i, layers, routes, pins):
    while words[i] != "END":
        if words[i] != "-":
            raise LayoutError(f"unexpected word {words[i]} in NETS")
        name = words[i + 1]
        net_pins = []
        j = i + 2
        while words[j] == "(":
            net_pins.append((words[j + 1], words[j + 2]))
            j = words.index(")", j) + 1
        while words[j] != ";":
            if words[j] == "+" and words[j + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                j = read_wiring(words, j + 2, name, layers, routes)
            else:
                j += 1
        if pins is not None:
            pins[name] = net_pins
        i = j + 1
    return i + 2


def read_wiring(words, j, name, layers, routes):
    """One wiring statement up to the next attribute or the end of the net."""
    while True:
        layer = words[j]
        j += 1
        width = None
        if NUMBER.fullmatch(words[j]):
            width = int(words[j])
            j += 1
        points = []
        after_via = False
        while words[j] not in ("NEW", ";", "+") or (words[j] == "+" and words[j + 1] in ("SHAPE", "MASK")):
            word = words[j]
            if word == "+":
                j += 3
            elif word in ("TAPER", "MASK"):
                j += 1 if word == "TAPER" else 2
            elif word in ("TAPERRULE", "STYLE"):
                j += 2
            elif word == "(":
                if after_via:
                    raise LayoutError(f"net {name}: wire continues after a via")
                end = words.index(")", j)
                coordinates = words[j + 1:end]
                x = points[-1][0] if coordinates[0] == "*" else int(coordinates[0])
                y = points[-1][1] if coordinates[1] == "*" else int(coordinates[1])
                points.append((x, y))
                j = end + 1
            elif word == "RECT":
                x0, y0, x1, y1 = (int(value) for value in words[j + 2:j + 6])
                x, y = points[-1]
                if layer in layers:
                    routes.setdefault(name, {}).setdefault(layer, Route()).boxes.append(
                        (x + x0, y + y0, x + x1, y + y1))
                j += 7
            elif word == "VIRTUAL":
                add_path(routes, name, layer, width, points, layers)
                points = [(int(words[j + 2]), int(words[j + 3]))]
                j += 5
            elif word == "DO":
                j += 7
            else:
                after_via = True
                j += 1
        add_path(routes, name, layer, width, points, layers)
        if words[j] != "NEW":
            return j
        j += 1


def add_path(routes, name, layer, width, points, layers):
    if layer not in layers:
        return
    for (xa, ya), (xb, yb) in zip(points, points[1:]):
        if ya == yb and xa != xb:
            route = routes.setdefault(name, {}).setdefault(layer, Route())
            route.horizontal.append((min(xa, xb), max(xa, xb), ya, width or 0))


# ------------------------------------------------------------------------------
# Mouths
# ------------------------------------------------------------------------------

def bank_stack(layout, macros, master):
    if master not in macros:
        raise LayoutError(f"no LEF macro {master}")
    width, height = (round(size * layout["units"]) for size in macros[master]["size"])
    banks = []
    for name, (component_master, place) in layout["components"].items():
        if component_master != master:
            continue
        if place is None:
            raise LayoutError(f"bank {name} is not placed")
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            raise LayoutError(f"bank {name} is turned ({orient})")
        banks.append((y, x, name, x + width, y + height))
    banks.sort()
    if len(banks) < 2:
        raise LayoutError(f"{len(banks)} banks of {master}, a stack needs two or more")
    return [(name, x0, y0, x1, y1) for y0, x0, name, x1, y1 in banks]


def track_positions(track, low, high):
    start, count, step = track
    first = max(0, -(-(low - start) // step))
    positions = []
    index = first
    while index < count and start + index * step < high:
        if start + index * step > low:
            positions.append(start + index * step)
        index += 1
    return positions


def crossing_tracks(route, cut, positions, step):
    """Tracks of the opening whose wire crosses the cut line."""
    taken = set()
    if not positions:
        return taken
    for x0, x1, y, width in route.horizontal:
        if x0 < cut < x1:
            if width:
                taken.update(p for p in positions if abs(p - y) < width / 2 + step / 2)
            elif positions[0] - step / 2 < y < positions[-1] + step / 2:
                index = bisect.bisect_left(positions, y)
                nearest = min((k for k in (index - 1, index) if 0 <= k < len(positions)),
                              key=lambda k: abs(positions[k] - y))
                taken.add(positions[nearest])
    for x0, y0, x1, y1 in route.boxes:
        if x0 < cut < x1:
            taken.update(p for p in positions if y0 - step / 2 < p < y1 + step / 2)
    return taken


# ------------------------------------------------------------------------------
# Net classes
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, macros, buffers, ties, clock_pins, reset_pins, scan_pins):
        self.components = layout["components"]
        self.units = layout["units"]
        self.pins = layout["pins"]
        self.macros = macros
        self.buffers = buffers
        self.ties = ties
        self.clock_pins = set(clock_pins)
        self.reset_pins = set(reset_pins)
        self.scan_pins = set(scan_pins)
        self.pin_net = {}
        self.inst_pins = {}
        for net, pins in self.pins.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                self.inst_pins.setdefault(inst, []).append((pin, net))

    def master(self, inst):
        return self.components[inst][0] if inst in self.components else None

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        master = self.master(inst)
        if master not in self.macros:
            raise LayoutError(f"{inst} of unknown master {master}")
        return self.macros[master]["pins"].get(pin, "INOUT")

    def is_buffer(self, inst):
        master = self.master(inst)
        return master is not None and any(fnmatch.fnmatch(master, p) for p in self.buffers)

    def buffer_pins(self, inst):
        pins = self.macros[self.master(inst)]["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise LayoutError(f"buffer {inst} has pins {sorted(pins)}")
        return inputs[0], outputs[0]

    def source(self, net):
        """Net at the head of a buffer chain, and the pin that drives it."""
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = [(inst, pin) for inst, pin in self.pins.get(net, [])
                       if self.direction(inst, pin) in ("OUTPUT", "PORT")]
            drivers = [pin for pin in drivers if pin[0] != "PIN" or len(drivers) == 1]
            if len(drivers) != 1:
                return net, None
            inst, pin = drivers[0]
            if inst == "PIN" or not self.is_buffer(inst):
                return net, drivers[0]
            buffer_in, buffer_out = self.buffer_pins(inst)
            upstream = self.pin_net.get((inst, buffer_in))
            if upstream is None:
                return net, drivers[0]
            net = upstream
        return net, None

    def tree(self, net):
        """Nets of the buffer tree from a source net, and its end pins."""
        nets = []
        ends = []
        pending = [net]
        while pending:
            current = pending.pop()
            if current in nets:
                continue
            nets.append(current)
            for inst, pin in self.pins.get(current, []):
                if inst != "PIN" and self.is_buffer(inst) and self.direction(inst, pin) == "INPUT":
                    buffer_in, buffer_out = self.buffer_pins(inst)
                    downstream = self.pin_net.get((inst, buffer_out))
                    if downstream is not None:
                        pending.append(downstream)
                elif self.direction(inst, pin) != "OUTPUT":
                    ends.append((inst, pin))
        return nets, ends

    def centre(self, inst):
        master, place = self.components[inst]
        width, height = self.macros[master]["size"]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width * self.units / 2, y + height * self.units / 2

    def inside_pins(self, net, box, bank):
        """Pins of a net in the channel, seen through the buffers placed there."""
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.pins.get(current, []):
                if inst == bank:
                    found.append((inst, pin))
                    continue
                if not self.inside(inst, box):
                    continue
                if self.is_buffer(inst):
                    pending += [other for other_pin, other in self.inst_pins[inst] if other_pin != pin]
                else:
                    found.append((inst, pin))
        return found

    def inside(self, inst, box):
        if inst == "PIN" or self.components[inst][1] is None:
            return False
        x, y = self.centre(inst)
        return box[0] < x < box[2] and box[1] < y < box[3]

    def reach(self, inst, pin, banks, box, depth):
        """Bank pins behind a pin of a cell in the channel, on the far side of the cell."""
        found = []
        if depth == 0 or not self.inside(inst, box):
            return found
        outward = self.direction(inst, pin) == "OUTPUT"
        for other_pin, other_net in self.inst_pins[inst]:
            if other_pin == pin or self.is_side_pin(other_pin):
                continue
            if outward and self.direction(inst, other_pin) == "INPUT":
                source_net, driver = self.source(other_net)
                if driver and driver[0] in banks:
                    found.append(driver)
                elif driver and driver[0] != "PIN":
                    found += self.reach(driver[0], driver[1], banks, box, depth - 1)
            elif not outward and self.direction(inst, other_pin) == "OUTPUT":
                for end_inst, end_pin in self.tree(other_net)[1]:
                    if end_inst in banks:
                        found.append((end_inst, end_pin))
                    elif end_inst != "PIN" and not self.is_side_pin(end_pin):
                        found += self.reach(end_inst, end_pin, banks, box, depth - 1)
        return found

    def is_side_pin(self, pin):
        return pin in self.clock_pins or pin in self.reset_pins or pin in self.scan_pins

    def pin_class(self, inst, pin, signal, banks, box):
        if inst in banks:
            found = [(inst, pin)]
        elif pin in self.clock_pins:
            return "clock", []
        elif pin in self.reset_pins:
            return "reset", []
        elif pin in self.scan_pins:
            return "scan", []
        else:
            found = signal + self.reach(inst, pin, banks, box, 3)
        for found_inst, found_pin in found:
            if found_pin.split("[")[0] in ("A_CLK", "A_BIST_CLK"):
                return "clock", found
        for name, patterns in BANK_PINS:
            if any(fnmatch.fnmatch(found_pin.split("[")[0], p) for found_inst, found_pin in found for p in patterns):
                return name, found
        return "other", found

    def classify(self, net, box, bank, banks):
        """Class of a crossing net from its pins inside the channel."""
        source_net, driver = self.source(net)
        ends = self.tree(source_net)[1]
        signal = [(inst, pin) for inst, pin in ends + ([driver] if driver else []) if inst in banks]
        kinds = set()
        served = set()
        inside = self.inside_pins(net, box, bank)
        for inst, pin in inside:
            kind, found = self.pin_class(inst, pin, signal, banks, box)
            kinds.add(kind)
            served.update(found_inst for found_inst, found_pin in found)
        kind = next((name for name in CLASSES if name in kinds), "no pin")
        if driver and driver[0] != "PIN" and any(fnmatch.fnmatch(self.master(driver[0]), p) for p in self.ties):
            kind = "tie"
        return {"class": kind, "source": source_net, "segment": net != source_net, "banks": sorted(served), "driver": driver, "inside": len(inside)}


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Routed tracks that cross each bank channel's east mouth.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bank-master", default="RM_IHPSG13_1P_256x48_c2_bm_bist")
    parser.add_argument("--layers", default="Metal3,Metal5", help="horizontal layers held to the limit")
    parser.add_argument("--other-layers", default="Metal1,Metal2,Metal4",
                        help="layers whose crossings are reported but not held to the limit")
    parser.add_argument("--limit", type=float, required=True, help="highest share of the held layers' free tracks in use together, %%")
    parser.add_argument("--buffers", default="sg13g2_buf_*,sg13g2_inv_*,sg13g2_dlygate*",
                        help="master patterns of buffers and inverters, followed to the end pins")
    parser.add_argument("--ties", default="sg13g2_tiehi,sg13g2_tielo", help="master patterns of tie cells")
    parser.add_argument("--clock-pins", default="CLK,GATE")
    parser.add_argument("--reset-pins", default="RESET_B,SET_B")
    parser.add_argument("--scan-pins", default="SCD,SCE")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", help="list of every crossing net with its class")
    options = parser.parse_args()
    layers = options.layers.split(",")
    other_layers = [layer for layer in options.other_layers.split(",") if layer and layer not in layers]

    try:
        sites, macros = read_lef(options.lef)
        layout = read_layout(options.def_file, layers + other_layers)
        banks = bank_stack(layout, macros, options.bank_master)
        if layout["routed"] == 0:
            raise LayoutError(f"{options.def_file} has no routed nets")
        netlist = Netlist(layout, macros, options.buffers.split(","), options.ties.split(","),
                          options.clock_pins.split(","),
                          options.reset_pins.split(","), options.scan_pins.split(","))
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"FAIL mouth tracks: cannot read the layout: {error}")
        return 1

    units = layout["units"]
    bank_names = {name for name, *box in banks}

    # Channel k lies under bank k. Its cut is the east edge of the two banks
    # around it, and its opening spans the space between their boxes.
    channels = []
    faults = []
    for index in range(1, len(banks)):
        lower, upper = banks[index - 1], banks[index]
        cut = max(lower[3], upper[3])
        low, high = lower[4], upper[2]
        if high <= low or upper[1] >= lower[3] or lower[1] >= upper[3]:
            faults.append(f"banks {lower[0]} and {upper[0]} do not form a stack")
            continue
        channels.append((index, upper[0], cut, low, high, (min(lower[1], upper[1]), low, cut, high)))

    rows = []
    crossing = {}
    for index, bank, cut, low, high, box in channels:
        for layer in layers + other_layers:
            track = layout["tracks"][layer]
            positions = track_positions(track, low, high)
            supply = set()
            for by_layer in layout["supplies"].values():
                if layer in by_layer:
                    supply |= crossing_tracks(by_layer[layer], cut, positions, track[2])
            used = set()
            nets = []
            for net, by_layer in layout["routes"].items():
                if layer in by_layer:
                    taken = crossing_tracks(by_layer[layer], cut, positions, track[2])
                    if taken:
                        used |= taken
                        nets.append(net)
            checked = layer in layers
            if checked and used & supply:
                faults.append(f"channel {index} {layer}: {len(used & supply)} tracks carry supply and signal")
            if checked and not nets:
                faults.append(f"channel {index} {layer}: no routed wire crosses the mouth")
            free = len(positions) - len(supply)
            use = 100.0 * len(used) / free if free else float("inf")
            rows.append((index, bank, layer, checked, cut, low, high, len(positions), len(supply), len(used),
                         len(nets), use))
            for net in nets:
                crossing.setdefault((index, net), []).append(layer)

    try:
        classes = {}
        for index, bank, cut, low, high, box in channels:
            for channel, net in crossing:
                if channel == index:
                    classes[(index, net)] = netlist.classify(net, box, bank, bank_names)
    except (LayoutError, KeyError) as error:
        print(f"FAIL mouth tracks: cannot trace the nets: {error}")
        return 1

    # Mouths
    lines = [f"layout      {options.def_file}",
             f"limit       {options.limit:.1f}% of the free tracks on {', '.join(layers)}",
             ""]
    lines.append(f"{'channel':<8} {'under':<16} {'layer':<9} {'cut x':>7} {'opening (um)':>17} {'height':>6} "
                 f"{'tracks':>6} {'supply':>6} {'used':>5} {'nets':>5} {'use':>7}")
    for index, bank, layer, checked, cut, low, high, tracks, supply, used, nets, use in rows:
        use_text = f"{use:6.1f}%" if checked else "      -"
        lines.append(f"{index:<8} {bank:<16} {layer:<9} {cut / units:7.2f} {low / units:8.2f} {high / units:8.2f} "
                     f"{(high - low) / units:6.2f} {tracks:6d} {supply:6d} {used:5d} {nets:5d} {use_text}")
        if layer == layers[-1] and len(layers) > 1:
            both = [row for row in rows if row[0] == index and row[3]]
            free = sum(row[7] - row[8] for row in both)
            used_both = sum(row[9] for row in both)
            nets_both = len([net for (channel, net), found in crossing.items()
                             if channel == index and set(found) & set(layers)])
            lines.append(f"{'':<8} {'':<16} {'together':<9} {'':>7} {'':>8} {'':>8} {'':>6} {free:6d} {'':>6} "
                         f"{used_both:5d} {nets_both:5d} {100.0 * used_both / free:6.1f}%")

    # Crossing nets by class
    for title, chosen in ((", ".join(layers), layers), ("all layers", layers + other_layers)):
        lines += ["", f"Nets crossing the mouths on {title}, by the pins they reach in the channel", ""]
        header = f"{'class':<11}"
        for index, *rest in channels:
            header += f" {'ch' + str(index) + ' nets':>9} {'signals':>7} {'driven':>6}"
        lines.append(header)
        lines.append(f"{'':<11}" + "".join(f" {'':>9} {'':>7} {'by buf':>6}" for channel in channels))
        for kind in CLASSES + ["total"]:
            line = f"{kind:<11}"
            for index, *rest in channels:
                nets = [net for (channel, net), found in crossing.items()
                        if channel == index and set(found) & set(chosen)
                        and kind in ("total", classes[(channel, net)]["class"])]
                signals = {classes[(index, net)]["source"] for net in nets}
                segments = [net for net in nets if classes[(index, net)]["segment"]]
                line += f" {len(nets):9d} {len(signals):7d} {len(segments):6d}"
            lines.append(line)

    # The limit holds for the held layers together, as the plan derives it,
    # and each layer alone is printed above.
    lines.append("")
    shares = []
    for index, *rest in channels:
        both = [row for row in rows if row[0] == index and row[3]]
        free = sum(row[7] - row[8] for row in both)
        used_both = sum(row[9] for row in both)
        if free <= 0:
            faults.append(f"channel {index}: no free tracks on {', '.join(layers)}")
            continue
        share = 100.0 * used_both / free
        shares.append((share, index))
        if share > options.limit:
            faults.append(f"channel {index}: {used_both} of {free} free tracks on {', '.join(layers)} in use, "
                          f"{share:.1f}%, above {options.limit:.1f}%")
    for fault in faults:
        lines.append(f"FAIL mouth tracks: {fault}")
    if not faults:
        worst = max(shares)
        lines.append(f"PASS mouth tracks: highest use {worst[0]:.1f}% of {', '.join(layers)} together "
                     f"(channel {worst[1]}), limit {options.limit:.1f}%")

    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if options.nets:
        with open(options.nets, "w") as listing:
            listing.write(f"{'channel':<8} {'layers':<22} {'class':<11} {'inside':>6} {'segment':<7} "
                          f"{'banks':<34} {'net':<36} source (driver)\n")
            for (index, net), found in sorted(crossing.items()):
                info = classes[(index, net)]
                driver = "/".join(info["driver"]) if info["driver"] else "-"
                listing.write(f"{index:<8} {','.join(found):<22} {info['class']:<11} {info['inside']:6d} "
                              f"{'yes' if info['segment'] else 'no':<7} {','.join(info['banks']) or '-':<34} "
                              f"{net:<36} {info['source']} ({driver})\n")

    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
