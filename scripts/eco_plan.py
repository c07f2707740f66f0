#!/usr/bin/env python3
# ==============================================================================
# eco_plan.py    Functional change mapped onto spare cells
# ==============================================================================

import argparse
import hashlib
import json
import math
import re
import fnmatch
import sys
from collections import defaultdict

import numpy

from layout_def import LayoutError, cell_boxes, read_def, read_lef

WORDS = 256
MASK = (1 << WORDS) - 1
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}


class PlanError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def read_liberty(paths):
    """Pin directions, output functions and sequential cells of each cell."""
    cells = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|statetable)\s*\(", body))
            pins = {}
            functions = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                chunk = body[pin_start:pin_start + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                if function:
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
                width = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", chunk)
                pins[bus.group(1) + "[]"] = direction.group(1) if direction else "input"
            cells[name] = {"pins": pins, "functions": functions, "sequential": sequential}
    return cells


def compile_function(text):
    if text.strip() in ("0", "1"):
        value = int(text.strip())
        return lambda values: MASK if value else 0, []
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)), key=len, reverse=True)
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\s+", " & ", expression.strip()) if " " in expression.strip() and \
        not re.search(r"[&|^]", expression) else expression
    code = compile(expression, "<liberty>", "eval")
    return (lambda values: eval(code, {}, values) & MASK), names


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"\bassign\b", text):
        raise PlanError(f"{path} has assign statements, which this reader does not take")
    instances = {}
    pattern = re.compile(r"\n\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                parts = [clean(part) for part in net.strip("{} ").split(",")]
                for index, part in enumerate(reversed(parts)):
                    if part:
                        pins[f"{pin}[{index}]"] = part
            elif clean(net):
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    return ports, instances


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------

def variable(name):
    digest = hashlib.sha256(name.encode()).digest()
    value = int.from_bytes(digest + hashlib.sha256(digest).digest(), "big")
    return value & MASK


class Design:
    """A flat netlist whose nets get a random-simulation signature each."""

    def __init__(self, ports, instances, cells, hold=None, alias=None):
        self.ports, self.instances = ports, instances
        self.cells = cells
        self.alias = alias or {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            info = cells.get(master)
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.hold = hold or {}
        self.signature = {}
        self.functions = {}

    def direction(self, master, pin):
        info = self.cells.get(master)
        if info is None:
            raise PlanError(f"no Liberty for {master}")
        if pin in info["pins"]:
            return info["pins"][pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        return info["pins"].get(base + "[]", "input")

    def is_sequential(self, name):
        master = self.instances[name][0]
        info = self.cells[master]
        return info["sequential"] or not info["functions"]

    def value(self, net):
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        open_nets = {net}
        while stack:
            current = stack[-1]
            known = self.leaf(current)
            if known is not None:
                self.signature[current] = known
                stack.pop()
                open_nets.discard(current)
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(self.cells[master]["functions"][pin])
            function, inputs = self.functions[key]
            pending = next((pins[i] for i in inputs if i in pins and pins[i] not in self.signature), None)
            if pending is not None:
                if pending in open_nets:
                    raise PlanError(f"combinational loop through {pending}")
                open_nets.add(pending)
                stack.append(pending)
                continue
            values = {i: (self.signature[pins[i]] if i in pins else 0) for i in inputs}
            self.signature[current] = function(values)
            stack.pop()
            open_nets.discard(current)
        return self.signature[net]

    def leaf(self, net):
        """The signature of a net that no gate computes, else None."""
        if net in self.signature:
            return self.signature[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net not in self.driver:
            if net in self.hold:
                return MASK if self.hold[net] else 0
            return variable("port:" + net)
        name, pin = self.driver[net]
        master = self.instances[name][0]
        info = self.cells[master]
        if info["sequential"] or pin not in info["functions"]:
            known = self.alias.get(name, name)
            if pin in ("Q_N", "QN"):
                return ~variable(f"reg:{known}/Q") & MASK
            return variable(f"reg:{known}/{pin}")
        return None

    def nets(self):
        found = set(self.driver)
        for pins in (p for m, p in self.instances.values()):
            found.update(pins.values())
        return found

    def registers(self):
        return [name for name, (master, pins) in self.instances.items()
                if self.cells[master]["sequential"] and "D" in pins]


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Map the cones of new and changed registers onto spare cells.")
    parser.add_argument("--new", required=True, help="patched netlist in the spare cells' kinds")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--pitch", type=float, default=80.0, help="spare grid, um")
    parser.add_argument("--max-fanout", type=int, default=8, help="loads a net may have")
    parser.add_argument("--reach", type=float, default=100.0, help="largest distance to a whole spare group, um")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the old netlist")
    parser.add_argument("--expect", action="append", default=[],
                        help="pattern of a register that the change may add or alter; any other fails")
    parser.add_argument("--plan", required=True, help="Tcl edits for the layout")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        plan = make_plan(options)
    except (PlanError, LayoutError, OSError, ValueError) as error:
        print(f"FAIL eco plan: {error}")
        return 1
    print(f"PASS eco plan: {plan}")
    return 0


def make_plan(options):
    cells = read_liberty(options.lib)
    hold = {}
    for item in options.hold:
        port, value = item.split("=")
        hold[port] = int(value)
    new = Design(*read_netlist(options.new), cells, hold)
    old_ports, old_instances = read_netlist(options.old)
    old = Design(old_ports, old_instances, cells, hold)
    report = []

    # Registers of the patched netlist that the old one lacks or computes
    # otherwise
    changed = []
    added = []
    for name in sorted(new.registers()):
        pins = new.instances[name][1]
        if name not in old.instances:
            added.append(name)
            continue
        old_pins = old.instances[name][1]
        if new.value(pins["D"]) != old.value(old_pins["D"]):
            changed.append(name)
    unexpected = [name for name in added + changed
                  if not any(re.fullmatch(pattern, name) for pattern in options.expect)]
    if unexpected:
        raise PlanError(f"{len(unexpected)} registers differ beyond the change, such as {', '.join(unexpected[:4])}")
    if not added and not changed:
        raise PlanError("the patched netlist changes no register")
    report.append(f"registers added {len(added)}, changed {len(changed)}")
    for name in added:
        report.append(f"  added   {name}")
    for name in changed:
        report.append(f"  changed {name}")

    # Nets of the old netlist by signature, constants and clocks included
    by_signature = defaultdict(list)
    for net in old.nets():
        if net.startswith("spare_") and net not in old.driver:
            continue
        by_signature[old.value(net)].append(net)

    # Cones are copied back from each D pin until a net that the old netlist
    # already carries; buffers are passed through.
    gates = {}
    order = []
    boundary = {}

    def source(net):
        if net in gates or net in boundary:
            return
        signature = new.value(net)
        if signature in by_signature:
            boundary[net] = sorted(by_signature[signature])
            return
        if net not in new.driver:
            raise PlanError(f"patched net {net} has no driver and no equal in the old netlist")
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        if name in added:
            boundary[net] = ["register:" + name]
            return
        if new.is_sequential(name):
            raise PlanError(f"patched net {net} comes from register {name}, which the old netlist lacks")
        inputs = {p: n for p, n in pins.items() if new.direction(master, p) == "input"}
        if master.startswith("sg13g2_buf"):
            source(inputs["A"])
            gates[net] = ("buffer", inputs["A"])
            return
        gates[net] = (master, inputs, name)
        for input_net in inputs.values():
            source(input_net)
        order.append(net)

    for name in added + changed:
        source(new.instances[name][1]["D"])
    for name in added:
        for pin in ("CLK", "RESET_B"):
            net = new.instances[name][1][pin]
            signature = new.value(net)
            if signature not in by_signature:
                raise PlanError(f"{name}/{pin} net {net} has no equal in the old netlist")
            boundary[net] = sorted(by_signature[signature])

    def resolve(net):
        while net in gates and gates[net][0] == "buffer":
            net = gates[net][1]
        return net

    logic = [net for net in order if gates[net][0] != "buffer"]
    for net in logic:
        master, inputs, name = gates[net]
        gates[net] = (master, {pin: resolve(n) for pin, n in inputs.items()}, name)
    logic = balance(gates, logic, len(added), new, by_signature, boundary, report)
    demand = defaultdict(int)
    for net in logic:
        demand[gates[net][0]] += 1
    demand["sg13g2_dfrbpq_1"] += len(added)
    report.append("spare cells needed: " + ", ".join(f"{kind} {count}" for kind, count in sorted(demand.items())))
    for kind in demand:
        if kind not in ("sg13g2_dfrbpq_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_mux2_1"):
            raise PlanError(f"the change needs {kind}, which no spare group holds")

    # --------------------------------------------------------------------------
    # Places
    # --------------------------------------------------------------------------

    sites, macros = read_lef(options.lef)
    layout = read_def(options.def_file)
    place = {}
    masters = {}
    for name, master, x0, y0, x1, y1 in cell_boxes(layout, macros):
        name = name.replace("\\", "")
        place[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
        masters[name] = master
    groups = defaultdict(list)
    for name in place:
        match = re.fullmatch(re.escape(options.prefix) + r"(\d+)_(\d+)", name)
        if match and name in old.instances:
            pins = old.instances[name][1]
            if all(net.startswith(options.prefix) and net.endswith(tuple("0123456789")) and "_low" in net
                   for net in pins.values()) and not any(p in OUTPUT_PINS for p in pins):
                groups[int(match.group(1))].append(name)
    if not groups:
        raise PlanError("no free spare groups in the layout")
    centre = {g: (sum(place[n][0] for n in members) / len(members), sum(place[n][1] for n in members) / len(members))
              for g, members in groups.items()}

    def net_place(net):
        if net in old.driver:
            name = old.driver[net][0]
            if name in place:
                return place[name]
        for name, pin in old.loads.get(net, []):
            if name in place:
                return place[name]
        return None

    # Each new cell starts at the middle of the fixed pins that it joins, and
    # moves to the middle of its neighbours a few times.
    cells_new = {net: gates[net] for net in logic}
    registers = {"register:" + name: name for name in added}
    neighbours = defaultdict(list)
    fixed = defaultdict(list)
    for net, (master, inputs, name) in cells_new.items():
        for input_net in inputs.values():
            input_net = resolve(input_net)
            if input_net in cells_new:
                neighbours[net].append(input_net)
                neighbours[input_net].append(net)
            elif input_net in boundary:
                target = boundary[input_net][0]
                if target.startswith("register:"):
                    neighbours[net].append(target)
                    neighbours[target].append(net)
                elif len(boundary[input_net]) <= 3:
                    # Nets found many times over (constants, resets, clocks,
                    # buffered copies) pull a cell nowhere.
                    points = [p for p in (net_place(n) for n in boundary[input_net]) if p]
                    if points:
                        fixed[net].append((sum(p[0] for p in points) / len(points),
                                           sum(p[1] for p in points) / len(points)))
    for name in added:
        pins = new.instances[name][1]
        d_net = resolve(pins["D"])
        if d_net in cells_new:
            neighbours["register:" + name].append(d_net)
            neighbours[d_net].append("register:" + name)
        q_net = pins["Q"]
        for load, pin in new.loads.get(q_net, []):
            if load in changed:
                fixed["register:" + name].append(place[load])
    for name in changed:
        d_net = resolve(new.instances[name][1]["D"])
        if d_net in cells_new:
            fixed[d_net].append(place[name])
        elif d_net.startswith("register:"):
            fixed[d_net].append(place[name])

    movable = list(cells_new) + list(registers)
    spot = {}
    anchors = [p for points in fixed.values() for p in points]
    middle = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
    for item in movable:
        points = fixed[item]
        spot[item] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else middle
    for _ in range(30):
        for item in movable:
            points = fixed[item] + [spot[n] for n in neighbours[item]]
            if points:
                spot[item] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # --------------------------------------------------------------------------
    # Spare groups
    # --------------------------------------------------------------------------

    # Used groups never neighbour each other on the spare grid, so that a
    # whole group stays within reach of every cell.
    reach = 1.5 * options.pitch

    def neighbouring(a, b):
        return abs(centre[a][0] - centre[b][0]) < reach and abs(centre[a][1] - centre[b][1]) < reach

    # A group is also taken only if every standard cell, the used spares
    # included, keeps a whole group within the reach of the spare target.
    skip = ("sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antennanp")
    spare_names = {n for members in groups.values() for n in members}
    points = numpy.array([place[n] for n in place
                          if macros[masters[n]]["class"].startswith("CORE")
                          and not any(fnmatch.fnmatch(masters[n], p) for p in skip)
                          and not (n.startswith(options.prefix) and n not in spare_names and "_tie" in n)])
    group_list = sorted(groups)
    farthest = numpy.zeros((len(group_list), len(points)))
    ties = defaultdict(list)
    for name in place:
        match = re.fullmatch(re.escape(options.prefix) + r"(\d+)_tie\d+", name)
        if match:
            ties[int(match.group(1))].append(name)
    for row, g in enumerate(group_list):
        for member in groups[g] + ties[g]:
            x, y = place[member]
            farthest[row] = numpy.maximum(farthest[row], numpy.hypot(points[:, 0] - x, points[:, 1] - y))
    row_of = {g: row for row, g in enumerate(group_list)}

    nearest = {}

    def rank(taken):
        whole = numpy.ones(len(group_list), dtype=bool)
        for g in taken:
            whole[row_of[g]] = False
        masked = numpy.where(whole[:, None], farthest, numpy.inf)
        order = numpy.argpartition(masked, 1, axis=0)[:2]
        columns = numpy.arange(len(points))
        nearest["taken"] = tuple(sorted(taken))
        nearest["first"] = order[0]
        nearest["best"] = masked[order[0], columns]
        nearest["second"] = masked[order[1], columns]

    def reach_kept(taken):
        if nearest.get("taken") != tuple(sorted(taken[:-1])):
            rank(taken[:-1])
        lost = nearest["first"] == row_of[taken[-1]]
        distances = numpy.where(lost, nearest["second"], nearest["best"])
        return float(distances.max()) <= options.reach

    free = {g: {n: masters[n] for n in members} for g, members in groups.items()}
    chosen = []
    assignment = {}
    kind_of = {item: ("sg13g2_dfrbpq_1" if item in registers else cells_new[item][0]) for item in movable}
    opening_cost = options.pitch
    for item in sorted(movable, key=lambda i: (-len(fixed[i]), i)):
        kind = kind_of[item]
        best = None
        for g in groups:
            names = [n for n, m in free[g].items() if m == kind]
            if not names:
                continue
            if g not in chosen and (any(neighbouring(g, c) for c in chosen) or not reach_kept(chosen + [g])):
                continue
            distance = abs(centre[g][0] - spot[item][0]) + abs(centre[g][1] - spot[item][1])
            cost = distance + (0 if g in chosen else opening_cost)
            if best is None or cost < best[0]:
                best = (cost, g, sorted(names)[0])
        if best is None:
            raise PlanError(f"no spare {kind} left for {item}")
        cost, g, spare = best
        if g not in chosen:
            chosen.append(g)
        del free[g][spare]
        assignment[item] = spare

    # Swaps of like spares between the chosen groups that shorten the wires
    def wire(item, spare):
        x, y = place[spare]
        total = 0.0
        for point in fixed[item]:
            total += abs(point[0] - x) + abs(point[1] - y)
        for other in neighbours[item]:
            ox, oy = place[assignment[other]]
            total += abs(ox - x) + abs(oy - y)
        return total

    for _ in range(4):
        improved = False
        items = sorted(movable)
        for i, a in enumerate(items):
            for b in items[i + 1:]:
                if kind_of[a] != kind_of[b]:
                    continue
                before = wire(a, assignment[a]) + wire(b, assignment[b])
                assignment[a], assignment[b] = assignment[b], assignment[a]
                after = wire(a, assignment[a]) + wire(b, assignment[b])
                if after < before - 1e-6:
                    improved = True
                else:
                    assignment[a], assignment[b] = assignment[b], assignment[a]
        if not improved:
            break

    # --------------------------------------------------------------------------
    # Edits
    # --------------------------------------------------------------------------

    new_net = {}
    for item in movable:
        new_net[item] = f"eco_{assignment[item]}"

    def driven_by(net, at):
        net = resolve(net)
        if net in cells_new:
            return new_net[net]
        target = boundary[net]
        if target[0].startswith("register:"):
            return new_net[target[0]]
        points = [(n, net_place(n)) for n in target if room(n)]
        located = [(n, p) for n, p in points if p]
        if not located:
            raise PlanError(f"every net equal to {net} is at its fanout limit")
        chosen = min(located, key=lambda item: abs(item[1][0] - at[0]) + abs(item[1][1] - at[1]))[0]
        extra[chosen] += 1
        return chosen

    # The Liberty's fanout limit holds on every net that takes a new load.
    extra = defaultdict(int)

    def room(net):
        return len(old.loads.get(net, [])) + extra[net] < options.max_fanout

    edits = []
    used = []
    for item in sorted(movable, key=lambda i: assignment[i]):
        spare = assignment[item]
        at = place[spare]
        if item in registers:
            name = registers[item]
            pins = new.instances[name][1]
            connections = {"D": driven_by(pins["D"], at)}
            for pin in ("CLK", "RESET_B"):
                candidates = [(n, net_place_load(old, n, place)) for n in boundary[pins[pin]] if room(n)]
                connections[pin] = nearest_leaf(old, candidates, at, pin)
                extra[connections[pin]] += 1
            connections["Q"] = new_net[item]
            role = name
        else:
            master, inputs, name = cells_new[item]
            connections = {pin: driven_by(net, at) for pin, net in inputs.items()}
            output = [p for p in cells[master]["functions"]][0]
            connections[output] = new_net[item]
            role = f"{name} ({master})"
        used.append((spare, masters[spare], at, f"{role}, aimed at {spot[item][0]:.0f} {spot[item][1]:.0f}"))
        for pin, net in sorted(connections.items()):
            edits.append(("connect", spare, pin, net))
    rewired = []
    for name in changed:
        net = driven_by(new.instances[name][1]["D"], place[name])
        old_net = old.instances[name][1]["D"]
        edits.append(("connect", name, "D", net))
        rewired.append((name, old_net))

    # The old cone's last gate loses its only load and is cut off, as a
    # spare's output is.
    sources = {net for action, inst, pin, net in edits if action == "connect"}
    for name, old_net in rewired:
        remaining = [load for load in old.loads.get(old_net, []) if load != (name, "D")]
        if not remaining and old_net not in sources and old_net in old.driver:
            driver, pin = old.driver[old_net]
            edits.append(("disconnect", driver, pin, old_net))

    # Check: the edited old netlist computes every register as the patched one
    instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    for action, inst, pin, net in edits:
        if action == "connect":
            instances[inst][1][pin] = net
        else:
            instances[inst][1].pop(pin, None)
    alias = {assignment[item]: registers[item] for item in registers}
    edited = Design(old.ports, instances, cells, hold, alias)
    faults = []
    for name in sorted(new.registers()):
        new_pins = new.instances[name][1]
        instance = assignment["register:" + name] if name in added else name
        edited_pins = instances[instance][1]
        pins = ("D", "RESET_B", "CLK") if name in added else ("D",)
        for pin in pins:
            if pin in new_pins and new.value(new_pins[pin]) != edited.value(edited_pins[pin]):
                faults.append(f"{name}/{pin}")
    if faults:
        raise PlanError(f"{len(faults)} register pins differ after the edits, such as {', '.join(faults[:4])}")
    report.append(f"check: the D pins of {len(new.registers())} registers and the clock and reset pins of "
                  f"{len(added)} new ones compute as in the patched netlist")

    # --------------------------------------------------------------------------
    # Output
    # --------------------------------------------------------------------------

    with open(options.plan, "w") as channel:
        channel.write("# generated by scripts/eco_plan.py from the patched netlist in spare kinds\n")
        for action, inst, pin, net in edits:
            channel.write(f"eco_{action} {{{inst}}} {pin} {{{net}}}\n")
    with open(options.report, "w") as channel:
        channel.write("\n".join(report) + "\n")
        channel.write(f"spare groups used {len(chosen)}: {' '.join(str(g) for g in sorted(chosen))}\n")
        channel.write(f"spare cells used {len(used)}\n")
        channel.write(f"{'spare':<16} {'master':<18} {'x (um)':>9} {'y (um)':>9}  function\n")
        for spare, master, at, role in sorted(used):
            channel.write(f"{spare:<16} {master:<18} {at[0]:9.2f} {at[1]:9.2f}  {role}\n")
        channel.write(f"registers rewired {len(rewired)}\n")
        for name, old_net in rewired:
            channel.write(f"  {name}/D from {old_net}\n")
        channel.write(f"edits {len(edits)}\n")
    return (f"{len(added)} registers added and {len(changed)} changed, {len(used)} spare cells "
            f"in {len(chosen)} groups, {len(edits)} edits, every register pin checked")


# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------

GROUP = {"sg13g2_dfrbpq_1": 2, "sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1, "sg13g2_inv_1": 2, "sg13g2_mux2_1": 1}
FUNCTION = {
    "sg13g2_nand2_1": lambda v: ~(v["A"] & v["B"]) & MASK,
    "sg13g2_nor2_1":  lambda v: ~(v["A"] | v["B"]) & MASK,
    "sg13g2_inv_1":   lambda v: ~v["A"] & MASK,
    "sg13g2_mux2_1":  lambda v: (v["A0"] & ~v["S"] | v["A1"] & v["S"]) & MASK,
}


def groups_needed(demand):
    return max(math.ceil(demand.get(kind, 0) / per) for kind, per in GROUP.items())


def balance(gates, logic, flops, new, by_signature, boundary, report):
    """Rewrites gates of a kind that a group holds once into kinds it holds
    more of, while that lowers the number of groups that the change needs."""
    signature = {}

    def sig(net):
        if net not in signature:
            signature[net] = new.value(net)
        return signature[net]

    for net in logic:
        sig(net)
    serial = [0]

    def add(master, inputs, base):
        serial[0] += 1
        net = f"{base}__r{serial[0]}"
        gates[net] = (master, inputs, f"{gates[base][2]} rewritten")
        signature[net] = FUNCTION[master]({pin: sig(n) for pin, n in inputs.items()})
        return net

    def complement(net, base, created):
        # A net's inverse: an inverter of the cone, an equal net of the old
        # netlist, or a new inverter
        value = ~sig(net) & MASK
        for other in logic + created:
            master, inputs, name = gates[other]
            if master == "sg13g2_inv_1" and inputs["A"] == net:
                return other
        if net in gates and gates[net][0] == "sg13g2_inv_1":
            return gates[net][1]["A"]
        if value in by_signature:
            key = f"{net}__inverse"
            boundary[key] = sorted(by_signature[value])
            signature[key] = value
            return key
        inverse = add("sg13g2_inv_1", {"A": net}, base)
        created.append(inverse)
        return inverse

    def rewrite(net):
        master, inputs, name = gates[net]
        created = []
        if master == "sg13g2_nor2_1":
            a = complement(inputs["A"], net, created)
            b = complement(inputs["B"], net, created)
            either = add("sg13g2_nand2_1", {"A": a, "B": b}, net)
            created.append(either)
            gates[net] = ("sg13g2_inv_1", {"A": either}, name)
        elif master == "sg13g2_mux2_1":
            select_inverse = complement(inputs["S"], net, created)
            low = add("sg13g2_nand2_1", {"A": select_inverse, "B": inputs["A0"]}, net)
            high = add("sg13g2_nand2_1", {"A": inputs["S"], "B": inputs["A1"]}, net)
            created += [low, high]
            gates[net] = ("sg13g2_nand2_1", {"A": low, "B": high}, name)
        else:
            return None
        return created

    while True:
        demand = defaultdict(int)
        for net in logic:
            demand[gates[net][0]] += 1
        demand["sg13g2_dfrbpq_1"] += flops
        before = groups_needed(demand)
        best = None
        for net in logic:
            if gates[net][0] not in ("sg13g2_nor2_1", "sg13g2_mux2_1"):
                continue
            saved = dict(gates)
            saved_signature = dict(signature)
            saved_boundary = dict(boundary)
            created = rewrite(net)
            trial = defaultdict(int)
            for other in logic + created:
                trial[gates[other][0]] += 1
            trial["sg13g2_dfrbpq_1"] += flops
            after = (groups_needed(trial), sum(trial.values()))
            gates.clear()
            gates.update(saved)
            signature.clear()
            signature.update(saved_signature)
            boundary.clear()
            boundary.update(saved_boundary)
            if after[0] < before or (after[0] == before and
                                     max(trial[k] / GROUP[k] for k in GROUP) < max(demand[k] / GROUP[k] for k in GROUP)):
                if best is None or after < best[0]:
                    best = (after, net)
        if best is None:
            break
        created = rewrite(best[1])
        logic = logic + created
    report.append(f"kinds balanced: {groups_needed(demand)} groups at least")
    return logic


def net_place_load(design, net, place):
    """Place of a net's loads, for choosing the nearest leaf of a tree."""
    points = [place[name] for name, pin in design.loads.get(net, []) if name in place]
    return points


def nearest_leaf(design, candidates, at, pin):
    """The equal net whose loads lie nearest; for a clock only nets that reach registers."""
    best = None
    for net, points in candidates:
        if not points:
            continue
        if pin == "CLK" and not any(p == "CLK" for n, p in design.loads.get(net, [])):
            continue
        distance = min(abs(x - at[0]) + abs(y - at[1]) for x, y in points)
        if best is None or distance < best[0]:
            best = (distance, net)
    if best is None:
        raise PlanError(f"no net for a new register's {pin}")
    return best[1]


if __name__ == "__main__":
    sys.exit(main())
