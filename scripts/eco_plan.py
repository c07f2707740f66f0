#!/usr/bin/env python3
# ==============================================================================
# eco_plan.py    Functional change mapped onto spare cells
# ==============================================================================

import argparse
import hashlib
import json
import math
import os
import random
import re
import fnmatch
import sys
from collections import defaultdict

import numpy

from layout_def import LayoutError, cell_boxes, read_def, read_lef

# Random patterns: half of them with each input at 1 in one of two draws, a
# quarter at 1 in one of 16 and a quarter at 15 of 16, so that wide AND and OR
# terms also take both values.
WORDS = 2048
MASK = (1 << WORDS) - 1
EXACT_INPUTS = 24

# A clock leaf whose loads already spread further than this (um) takes no
# new flop, for the clock's slew limit.
CLOCK_SPREAD = 120.0

# New flops a clock leaf takes at most, so that its slew stays near the tree's
CLOCK_NEW_LOADS = 4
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
        return lambda values: -1 if value else 0, []
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)), key=len, reverse=True)
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\s+", " & ", expression.strip()) if " " in expression.strip() and \
        not re.search(r"[&|^]", expression) else expression
    code = compile(expression, "<liberty>", "eval")
    return (lambda values: eval(code, {}, values)), names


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
    stream = b""
    block = name.encode()
    while len(stream) < 7 * WORDS // 8:
        block = hashlib.sha256(block).digest()
        stream += block
    words = [int.from_bytes(stream[i * WORDS // 32:(i + 1) * WORDS // 32], "big") for i in range(7)]
    quarter = WORDS // 4
    even = words[0] & ((1 << quarter) - 1) | (words[1] & ((1 << quarter) - 1)) << quarter
    sparse = words[2] & words[3] & words[4] & words[5]
    dense = words[2] | words[3] | words[4] | words[6]
    value = even | (sparse & ((1 << quarter) - 1)) << (2 * quarter) | (dense & ((1 << quarter) - 1)) << (3 * quarter)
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
            self.signature[current] = function(values) & MASK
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

    def source_of(self, net):
        """The input that a leaf net stands for, and whether it is inverted;
        None for a net that a gate computes."""
        if net in ("1'b0", "1'h0"):
            return ("const", False)
        if net in ("1'b1", "1'h1"):
            return ("const", True)
        if net not in self.driver:
            return (("hold:" if net in self.hold else "port:") + net, False)
        name, pin = self.driver[net]
        master = self.instances[name][0]
        info = self.cells[master]
        if info["sequential"] or pin not in info["functions"]:
            known = self.alias.get(name, name)
            if pin in ("Q_N", "QN"):
                return (f"reg:{known}/Q", True)
            return (f"reg:{known}/{pin}", False)
        return None

    def support(self, net, limit):
        """The inputs of a net's cone, or None past the limit."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.source_of(current)
            if leaf is not None:
                if leaf[0] != "const":
                    found.add(leaf[0])
                    if len(found) > limit:
                        return None
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            function, inputs = self.compiled(master, pin)
            stack.extend(pins[i] for i in inputs if i in pins)
        return found

    def compiled(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master]["functions"][pin])
        return self.functions[key]

    def table(self, net, patterns, mask):
        """The net's truth table over the given input patterns."""
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.source_of(current)
            if leaf is not None:
                key, inverted = leaf
                value = (mask if inverted else 0) if key == "const" else patterns[key]
                values[current] = (value ^ mask) if inverted and key != "const" else value
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            function, inputs = self.compiled(master, pin)
            pending = next((pins[i] for i in inputs if i in pins and pins[i] not in values), None)
            if pending is not None:
                stack.append(pending)
                continue
            values[current] = function({i: values.get(pins.get(i), 0) for i in inputs}) & mask
            stack.pop()
        return values[net]

    def nets(self):
        found = set(self.driver)
        for pins in (p for m, p in self.instances.values()):
            found.update(pins.values())
        return found

    def registers(self):
        return [name for name, (master, pins) in self.instances.items()
                if self.cells[master]["sequential"] and "D" in pins]


def exact_equal(first, first_net, second, second_net, limit=EXACT_INPUTS, inverse=False):
    """Both nets compute the same function of the same inputs (or its
    inverse), for every input value; False where the cones have more than
    the limit of inputs."""
    inputs = first.support(first_net, limit)
    if inputs is None or inputs != second.support(second_net, limit):
        return False
    order = sorted(inputs)
    size = 1 << len(order)
    mask = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(order):
        width = 1 << index
        pattern = ((1 << width) - 1) << width
        period = 2 * width
        while period < size:
            pattern |= pattern << period
            period *= 2
        patterns[key] = pattern
    flip = mask if inverse else 0
    return first.table(first_net, patterns, mask) == second.table(second_net, patterns, mask) ^ flip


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
    parser.add_argument("--wire", type=float, default=250.0, help="longest wire that a spare cell drives, um")
    parser.add_argument("--budget", type=float, default=6.2, help="estimated delay a path may take, ns")
    parser.add_argument("--window", type=float, default=5000.0,
                        help="farthest that a group of the change's logic may lie from the changed registers, um")
    parser.add_argument("--stage-ns", type=float, default=0.4, help="estimated delay of a spare stage, ns")
    parser.add_argument("--wire-ns", type=float, default=6e-6, help="estimated delay of a stage by the square of its wire, ns/um2")
    parser.add_argument("--timing-steps", type=int, default=100000, help="moves of the timing annealing")
    parser.add_argument("--midway", action="append", default=[],
                        help="pattern of a register of the change that stands half way along a relay")
    parser.add_argument("--relay", type=float, default=600.0,
                        help="longest stretch of wire that a relay inverter drives, um")
    parser.add_argument("--region", type=float, default=400.0,
                        help="distance from the changed registers within which nets of the base are reused, um")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the old netlist")
    parser.add_argument("--expect", action="append", default=[],
                        help="pattern of a register that the change may add or alter; any other fails")
    parser.add_argument("--multicycle", action="append", default=[],
                        help="FROM=TO: patterns of registers whose paths take two cycles, with the RTL's reason")
    parser.add_argument("--hold-free", action="append", default=[],
                        help="FROM=TO: patterns of registers whose hold is checked a cycle earlier, with the RTL's reason")
    parser.add_argument("--sdc", help="timing exceptions of the change, by the spare cells' names")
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

    sites, macros = read_lef(options.lef)
    layout = read_def(options.def_file)
    place = {}
    masters = {}
    for name, master, x0, y0, x1, y1 in cell_boxes(layout, macros):
        name = name.replace("\\", "")
        place[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
        masters[name] = master

    # The change is built round the registers that it changes, and a net of
    # the base is taken only where some copy of it lies near them; else its
    # logic is copied, since a spare cell drives no long wire within the
    # slew limit.
    homes = [place[name] for name in changed if name in place]
    if not homes:
        raise PlanError("the changed registers have no place in the layout")
    home = (sum(p[0] for p in homes) / len(homes), sum(p[1] for p in homes) / len(homes))

    def near_home(net):
        for point in [net_place_of(old, net, place)] + net_place_load(old, net, place):
            if point and abs(point[0] - home[0]) + abs(point[1] - home[1]) <= options.region:
                return True
        return False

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

    relays = {}

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def along(a, b, share):
        # A point at the given share of the way from a to b, first along x
        # and then along y, as the wires run
        total = distance(a, b)
        walked = share * total
        across = abs(b[0] - a[0])
        if walked <= across:
            return (a[0] + math.copysign(walked, b[0] - a[0]), a[1])
        return (b[0], a[1] + math.copysign(walked - across, b[1] - a[1]))

    context = {"midway": None}
    midway_point = {}

    def relay_chain(net, first, origin, end):
        stretches = max(2, 2 * math.ceil(distance(origin, end) / (2 * options.relay)))
        previous = first
        for index in range(stretches):
            step = net if index == stretches - 1 else f"{net}__relay{index}"
            gates[step] = ("sg13g2_inv_1", {"A": previous}, f"relay {index + 1} of {net}")
            relays[step] = along(origin, end, (index + 0.5) / stretches)
            order.append(step)
            previous = step

    def source(net):
        if net in gates or net in boundary:
            return
        # An equal signature only proposes a net; it is taken when its
        # function is proved equal over every input value.
        signature = new.value(net)
        proved = [c for c in sorted(by_signature.get(signature, [])) if exact_equal(new, net, old, c)]
        leaf = net not in new.driver or new.is_sequential(new.driver[net][0])
        if not leaf:
            proved = [c for c in proved if near_home(c)]
        roomy = [c for c in proved if len(old.loads.get(c, [])) < options.max_fanout - 1]
        if not roomy and not (net in new.driver and new.is_sequential(new.driver[net][0])
                              and new.driver[net][0] in added):
            # With no copy of the net that can take a load, the net is taken
            # through a spare inverter from a copy of its inverse.
            inverse = [c for c in sorted(by_signature.get(~signature & MASK, []))
                       if len(old.loads.get(c, [])) < options.max_fanout - 1
                       and (leaf or near_home(c)) and exact_equal(new, net, old, c, inverse=True)]
            if proved and not inverse:
                raise PlanError(f"every net equal to {net} or to its inverse is at its fanout limit")
        else:
            inverse = []
        if inverse:
            key = f"{net}__inverse"
            boundary[key] = inverse
            gates[net] = ("sg13g2_inv_1", {"A": key}, f"inverse of {net}")
            order.append(net)
            return
        if proved and leaf and not any(near_home(c) for c in proved):
            # A register or port far from the change reaches it through a
            # chain of spare inverters, each driving one stretch of wire.
            start = min((c for c in roomy or proved if net_place_of(old, c, place)),
                        key=lambda c: distance(net_place_of(old, c, place), home), default=None)
            if start is None:
                raise PlanError(f"no placed copy of {net}")
            origin = net_place_of(old, start, place)
            end = home
            if context["midway"]:
                # A register that the RTL puts on the way stands half way.
                end = along(origin, home, 0.5)
                midway_point[context["midway"]] = end
            key = f"{net}__far"
            boundary[key] = [start]
            relay_chain(net, key, origin, end)
            return
        if proved:
            boundary[net] = proved
            return
        if net not in new.driver:
            raise PlanError(f"patched net {net} has no driver and no equal in the old netlist")
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        if name in added and name in midway_point:
            # The far half of the way, from the register half way to the change
            key = f"{net}__near"
            boundary[key] = ["register:" + name]
            relay_chain(net, key, midway_point[name], home)
            return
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

    midway = [name for name in added if any(re.fullmatch(pattern, name) for pattern in options.midway)]
    for name in midway + [n for n in added + changed if n not in midway]:
        context["midway"] = name if name in midway else None
        source(new.instances[name][1]["D"])
        if name in midway and name not in midway_point:
            raise PlanError(f"{name} is to stand half way, but its input is no far net")
    context["midway"] = None
    for name in added:
        for pin in ("CLK", "RESET_B"):
            net = new.instances[name][1][pin]
            proved = [c for c in sorted(by_signature.get(new.value(net), [])) if exact_equal(new, net, old, c)]
            if not proved:
                raise PlanError(f"{name}/{pin} net {net} has no proved equal in the old netlist")
            boundary[net] = proved

    def resolve(net):
        while net in gates and gates[net][0] == "buffer":
            net = gates[net][1]
        return net

    logic = [net for net in order if gates[net][0] != "buffer"]
    for net in logic:
        master, inputs, name = gates[net]
        gates[net] = (master, {pin: resolve(n) for pin, n in inputs.items()}, name)
    logic = balance(gates, logic, len(added), new, old, by_signature, boundary, report, near_home)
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
    reach = 1.25 * options.pitch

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

    kind_of = {item: ("sg13g2_dfrbpq_1" if item in registers else cells_new[item][0]) for item in movable}
    demand = defaultdict(int)
    for item in movable:
        demand[kind_of[item]] += 1

    def kinds_held(g):
        held = defaultdict(int)
        for name in groups[g]:
            held[masters[name]] += 1
        return held

    held = {g: kinds_held(g) for g in groups}

    # The groups are taken round one point, nearest first, until they hold
    # every kind that the change needs; of the points tried (the middle of
    # the fixed pins and every group within 800 um of it), the one whose
    # groups lie closest together and to the fixed pins wins.
    def gather(point):
        taken = list(relay_groups)
        still = dict(demand)
        for g in sorted(groups, key=lambda g: (abs(centre[g][0] - point[0]) + abs(centre[g][1] - point[1]), g)):
            if g in taken or not any(still[k] > 0 and held[g][k] > 0 for k in still):
                continue
            if distance(centre[g], home) > options.window:
                continue
            if any(neighbouring(g, c) for c in taken) or not reach_kept(taken + [g]):
                continue
            taken.append(g)
            for k in still:
                still[k] -= held[g][k]
            if all(v <= 0 for v in still.values()):
                return taken
        return None

    # Each relay inverter takes the nearest group to its point on the way
    # that keeps the rules; those groups are kept out of the main choice.
    relay_spare = {}
    relay_groups = []
    fixed_points = [(step, relays[step], "sg13g2_inv_1") for step in sorted(relays)]
    fixed_points += [("register:" + name, midway_point[name], "sg13g2_dfrbpq_1") for name in sorted(midway)]
    for step, point, wanted in fixed_points:
        for g in sorted(groups, key=lambda g: (distance(centre[g], point), g)):
            spare = next((n for n in sorted(groups[g]) if masters[n] == wanted
                          and n not in relay_spare.values()), None)
            if spare is None:
                continue
            if g not in relay_groups and (any(neighbouring(g, c) for c in relay_groups)
                                          or not reach_kept(relay_groups + [g])):
                continue
            if g not in relay_groups:
                relay_groups.append(g)
            relay_spare[step] = spare
            break
        else:
            raise PlanError(f"no spare inverter for {step}")
    for step, point, wanted in fixed_points:
        demand[wanted] -= 1

    points_tried = [home] + [centre[g] for g in sorted(groups, key=lambda g: (
        abs(centre[g][0] - home[0]) + abs(centre[g][1] - home[1]), g))[:40]]
    best = None
    for point in points_tried:
        taken = gather(point)
        if taken is None:
            continue
        # The farthest group from the changed registers bounds the longest
        # wire of the change.
        own = [g for g in taken if g not in relay_groups] or taken
        reaches = sorted(distance(centre[g], home) for g in own)
        cost = reaches[-1] + sum(reaches) / len(reaches)
        if best is None or cost < best[0]:
            best = (cost, taken)
    if best is None:
        raise PlanError("no set of spare groups holds the change within the spare target")
    chosen = best[1]

    # Cells go to the nearest free spare of their kind, and then move or swap
    # while that shortens the wires, long ones most.
    slots = defaultdict(list)
    for g in chosen:
        if g in relay_groups:
            continue
        for name in groups[g]:
            slots[masters[name]].append(name)
    assignment = dict(relay_spare)
    used_slots = set(relay_spare.values())
    for item in sorted(movable, key=lambda i: (-len(fixed[i]), i)):
        if item in relay_spare:
            continue
        options_for = [n for n in slots[kind_of[item]] if n not in used_slots]
        if not options_for:
            raise PlanError(f"no spare {kind_of[item]} left for {item}")
        spare = min(options_for, key=lambda n: abs(place[n][0] - spot[item][0]) + abs(place[n][1] - spot[item][1]))
        assignment[item] = spare
        used_slots.add(spare)

    # Nets that reach a net of the base pull a cell toward the nearest copy
    # of that net that can take the load.
    pulls = defaultdict(list)
    for net, (master, inputs, name) in cells_new.items():
        for input_net in inputs.values():
            input_net = resolve(input_net)
            if input_net in boundary and not boundary[input_net][0].startswith("register:"):
                copies = [net_place(n) for n in boundary[input_net]
                          if len(old.loads.get(n, [])) < options.max_fanout - 1]
                copies = [point for point in copies if point]
                if copies and len(copies) < 50:
                    pulls[net].append(copies)

    # A wire costs its length squared, and far more past the length that a
    # spare cell drives within the slew limit.
    def length_cost(length):
        return length * length + (100.0 * (length - options.wire) ** 2 if length > options.wire else 0.0)

    # A new flop needs a leaf of the core clock near it with room for one more
    # load; a spare flop far from any such leaf costs as a long wire does.
    clock_nets = []
    if registers:
        first = next(iter(registers.values()))
        for net in boundary[new.instances[first][1]["CLK"]]:
            loads = old.loads.get(net, [])
            driver = net_place_of(old, net, place)
            points = net_place_load(old, net, place)
            if driver is None or not points or len(loads) >= options.max_fanout \
                    or not any(pin == "CLK" for name, pin in loads):
                continue
            spread = max(abs(x - driver[0]) + abs(y - driver[1]) for x, y in points)
            if spread <= CLOCK_SPREAD:
                clock_nets.append((driver, spread))
    clock_cost = {}

    def clock_reach(spare):
        if spare not in clock_cost:
            x, y = place[spare]
            clock_cost[spare] = min((abs(d[0] - x) + abs(d[1] - y) + spread for d, spread in clock_nets),
                                    default=1e6)
        return clock_cost[spare]

    def wire(item, spare):
        x, y = place[spare]
        total = 0.0
        if item in registers:
            total += length_cost(max(0.0, clock_reach(spare) - 60.0)) * 10.0
        for point in fixed[item]:
            total += length_cost(abs(point[0] - x) + abs(point[1] - y))
        for copies in pulls[item]:
            total += length_cost(min(abs(p[0] - x) + abs(p[1] - y) for p in copies))
        for other in neighbours[item]:
            ox, oy = place[assignment[other]]
            total += length_cost(abs(ox - x) + abs(oy - y))
        return total

    # Annealing over moves and swaps of like spares, from a fixed seed, so
    # that the plan repeats exactly.
    chooser = random.Random(1)
    holder = {spare: item for item, spare in assignment.items()}
    items = sorted(item for item in movable if item not in relay_spare)
    cost = sum(wire(item, assignment[item]) for item in items)
    temperature = cost / len(items)
    for step in range(200000):
        item = chooser.choice(items)
        spare = chooser.choice(slots[kind_of[item]])
        current = assignment[item]
        if spare == current:
            continue
        other = holder.get(spare)
        before = wire(item, current) + (wire(other, spare) if other else 0.0)
        assignment[item] = spare
        if other:
            assignment[other] = current
        after = wire(item, spare) + (wire(other, current) if other else 0.0)
        change = after - before
        if change <= 0 or chooser.random() < math.exp(-change / max(temperature, 1e-9)):
            holder[spare] = item
            if other:
                holder[current] = other
            else:
                del holder[current]
        else:
            assignment[item] = current
            if other:
                assignment[other] = spare
        temperature *= 0.99993

    # A second annealing weighs an estimate of each path's delay, stage by
    # stage from launch at a register to capture at one.
    launch = 0.6
    def stage(length):
        # A spare cell's output slows with the square of its wire, as the
        # slew it drives grows with the wire's capacitance
        return options.stage_ns + options.wire_ns * length * length

    inputs_of = {}
    for item in cells_new:
        sources = []
        master, inputs, name = cells_new[item]
        for input_net in inputs.values():
            input_net = resolve(input_net)
            if input_net in cells_new:
                sources.append(("item", input_net))
            elif input_net in boundary and boundary[input_net][0].startswith("register:"):
                sources.append(("item", boundary[input_net][0]))
            elif input_net in boundary:
                copies = [point for point in (net_place(n) for n in boundary[input_net]) if point]
                if copies and len(copies) < 50:
                    sources.append(("fixed", copies))
        inputs_of[item] = sources
    captures = []
    slow_ends = [item.split("=")[1] for item in options.multicycle]
    for name in added:
        d_net = resolve(new.instances[name][1]["D"])
        if d_net in cells_new and not any(re.fullmatch(pattern, name) for pattern in slow_ends):
            captures.append(("item", "register:" + name, d_net))
    for name in changed:
        d_net = resolve(new.instances[name][1]["D"])
        if d_net in cells_new:
            captures.append(("fixed", place[name], d_net))
    ranked = []
    visiting = set()

    def visit(item):
        if item in visiting or item in ranked or item not in cells_new:
            return
        visiting.add(item)
        for kind, source in inputs_of[item]:
            if kind == "item":
                visit(source)
        ranked.append(item)

    for item in sorted(cells_new):
        visit(item)

    def lateness():
        arrival = {}
        for item in ranked:
            x, y = place[assignment[item]]
            latest = 0.0
            for kind, source in inputs_of[item]:
                if kind == "item":
                    sx, sy = place[assignment[source]]
                    start = arrival.get(source, launch)
                    length = abs(sx - x) + abs(sy - y)
                else:
                    start = launch
                    length = min(abs(p[0] - x) + abs(p[1] - y) for p in source)
                latest = max(latest, start + stage(length))
            arrival[item] = latest
        total = 0.0
        worst = 0.0
        for kind, target, driver in captures:
            x, y = place[assignment[driver]]
            tx, ty = place[assignment[target]] if kind == "item" else target
            end = arrival[driver] + stage(abs(tx - x) + abs(ty - y)) - stage(0.0)
            worst = max(worst, end)
            if end > options.budget:
                total += (end - options.budget) ** 2
        return total, worst

    def overall():
        late, worst = lateness()
        return sum(wire(item, assignment[item]) for item in items) * 1e-6 + 1000.0 * late, worst

    cost, worst = overall()
    temperature = max(cost * 0.01, 1e-3)
    for step in range(options.timing_steps):
        item = chooser.choice(items)
        spare = chooser.choice(slots[kind_of[item]])
        current = assignment[item]
        if spare == current:
            continue
        other = holder.get(spare)
        assignment[item] = spare
        if other:
            assignment[other] = current
        trial, trial_worst = overall()
        change = trial - cost
        if change <= 0 or chooser.random() < math.exp(-change / max(temperature, 1e-9)):
            holder[spare] = item
            if other:
                holder[current] = other
            else:
                del holder[current]
            cost, worst = trial, trial_worst
        else:
            assignment[item] = current
            if other:
                assignment[other] = spare
        temperature *= 0.9995
    report.append(f"estimated latest capture {worst:.2f} ns after launch (budget {options.budget:.2f} ns)")
    if os.environ.get("ECO_PLAN_DEBUG"):
        arrival = {}
        via = {}
        for item in ranked:
            x, y = place[assignment[item]]
            latest = (0.0, None)
            for kind, source in inputs_of[item]:
                if kind == "item":
                    sx, sy = place[assignment[source]]
                    t = arrival.get(source, launch) + stage(abs(sx - x) + abs(sy - y))
                    latest = max(latest, (t, (source, abs(sx - x) + abs(sy - y))))
                else:
                    length = min(abs(p[0] - x) + abs(p[1] - y) for p in source)
                    latest = max(latest, (launch + stage(length), ("fixed", length)))
            arrival[item] = latest[0]
            via[item] = latest[1]
        for kind, target, driver in captures:
            chain = []
            node = driver
            while node in via and via[node] and via[node][0] != "fixed":
                chain.append(f"{assignment[node]}:{arrival[node]:.1f}:{via[node][1]:.0f}")
                node = via[node][0]
            chain.append(f"{assignment.get(node, node)}:{via.get(node)}")
            print(kind, target if kind == 'item' else '', arrival[driver], " <- ".join(chain))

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

    # Clock leaves are handed out most constrained flop first: each round the
    # flop whose best leaf with room costs most takes it, so that no flop is
    # left with only a far or spread-out leaf.
    clock_of = {}
    waiting = sorted(registers)
    while waiting:
        worst = None
        for item in waiting:
            pins = new.instances[registers[item]][1]
            at = place[assignment[item]]
            candidates = [(n, net_place_load(old, n, place)) for n in boundary[pins["CLK"]]
                          if room(n) and extra[n] < CLOCK_NEW_LOADS]
            leaf = nearest_leaf(old, candidates, at, "CLK", place)
            driver = net_place_of(old, leaf, place)
            points = net_place_load(old, leaf, place)
            spread = max(abs(x - driver[0]) + abs(y - driver[1]) for x, y in points)
            cost = abs(driver[0] - at[0]) + abs(driver[1] - at[1]) + spread
            if worst is None or cost > worst[0]:
                worst = (cost, item, leaf)
        cost, item, leaf = worst
        if os.environ.get("ECO_PLAN_DEBUG"):
            print("clock", item, assignment[item], leaf, round(cost, 1),
                  len(boundary[new.instances[registers[item]][1]["CLK"]]))
        clock_of[item] = leaf
        extra[leaf] += 1
        waiting.remove(item)

    edits = []
    used = []
    for item in sorted(movable, key=lambda i: assignment[i]):
        spare = assignment[item]
        at = place[spare]
        if item in registers:
            name = registers[item]
            pins = new.instances[name][1]
            connections = {"D": driven_by(pins["D"], at)}
            connections["CLK"] = clock_of[item]
            candidates = [(n, net_place_load(old, n, place)) for n in boundary[pins["RESET_B"]] if room(n)]
            connections["RESET_B"] = nearest_leaf(old, candidates, at, "RESET_B", place)
            extra[connections["RESET_B"]] += 1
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
    unproved = []
    for name in added + changed:
        new_pins = new.instances[name][1]
        instance = assignment["register:" + name] if name in added else name
        for pin in ("D", "RESET_B", "CLK") if name in added else ("D",):
            if not exact_equal(new, new_pins[pin], edited, instances[instance][1][pin]):
                unproved.append(f"{name}/{pin}")
    if faults or unproved:
        raise PlanError(f"{len(faults) + len(unproved)} register pins differ after the edits, "
                        f"such as {', '.join((faults + unproved)[:4])}")
    report.append(f"check: the D pins of {len(new.registers())} registers agree with the patched netlist on "
                  f"{WORDS} random patterns, and those of the {len(added) + len(changed)} added and changed "
                  f"registers, with the clock and reset pins of the added ones, are proved equal over every "
                  f"input value")

    # --------------------------------------------------------------------------
    # Output
    # --------------------------------------------------------------------------

    with open(options.plan, "w") as channel:
        channel.write("# generated by scripts/eco_plan.py from the patched netlist in spare kinds\n")
        for action, inst, pin, net in edits:
            channel.write(f"eco_{action} {{{inst}}} {pin} {{{net}}}\n")
    if options.sdc:
        cell_of = {name: assignment["register:" + name] for name in added}
        cell_of.update({name: name for name in changed})
        with open(options.sdc, "w") as channel:
            channel.write("# generated by scripts/eco_plan.py: the change's multicycle paths, by cell\n")
            for item in options.multicycle:
                source, target = item.split("=")
                starts = sorted(cell_of[n] for n in cell_of if re.fullmatch(source, n))
                ends = sorted(cell_of[n] for n in cell_of if re.fullmatch(target, n))
                if not starts or not ends:
                    raise PlanError(f"multicycle {item} matches no register of the change")
                for check, cycles in (("setup", 2), ("hold", 1)):
                    channel.write(f"set_multicycle_path -{check} {cycles} -from [get_cells {{{' '.join(starts)}}}] "
                                  f"-to [get_cells {{{' '.join(ends)}}}]\n")
            for item in options.hold_free:
                source, target = item.split("=")
                starts = sorted(cell_of[n] for n in cell_of if re.fullmatch(source, n))
                ends = sorted(cell_of[n] for n in cell_of if re.fullmatch(target, n))
                if not starts or not ends:
                    raise PlanError(f"hold exception {item} matches no register of the change")
                channel.write(f"set_multicycle_path -hold 1 -from [get_cells {{{' '.join(starts)}}}] "
                              f"-to [get_cells {{{' '.join(ends)}}}]\n")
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


def balance(gates, logic, flops, new, old, by_signature, boundary, report, nearby):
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
        proved = [c for c in sorted(by_signature.get(value, []))
                  if net not in gates and nearby(c) and exact_equal(new, net, old, c, inverse=True)]
        if proved:
            key = f"{net}__inverse"
            boundary[key] = proved
            signature[key] = value
            return key
        inverse = add("sg13g2_inv_1", {"A": net}, base)
        created.append(inverse)
        return inverse

    def rewrite(net, way):
        master, inputs, name = gates[net]
        created = []
        if way == "nor as nand":
            a = complement(inputs["A"], net, created)
            b = complement(inputs["B"], net, created)
            either = add("sg13g2_nand2_1", {"A": a, "B": b}, net)
            created.append(either)
            gates[net] = ("sg13g2_inv_1", {"A": either}, name)
        elif way == "nor as mux":
            # a | b is a mux of b and a selected by a.
            either = add("sg13g2_mux2_1", {"S": inputs["A"], "A0": inputs["B"], "A1": inputs["A"]}, net)
            created.append(either)
            gates[net] = ("sg13g2_inv_1", {"A": either}, name)
        elif way == "nand as mux":
            # a & b is a mux of a and b selected by a.
            both = add("sg13g2_mux2_1", {"S": inputs["A"], "A0": inputs["A"], "A1": inputs["B"]}, net)
            created.append(both)
            gates[net] = ("sg13g2_inv_1", {"A": both}, name)
        elif way == "mux as nand":
            select_inverse = complement(inputs["S"], net, created)
            low = add("sg13g2_nand2_1", {"A": select_inverse, "B": inputs["A0"]}, net)
            high = add("sg13g2_nand2_1", {"A": inputs["S"], "B": inputs["A1"]}, net)
            created += [low, high]
            gates[net] = ("sg13g2_nand2_1", {"A": low, "B": high}, name)
        return created

    ways = {"sg13g2_nor2_1": ("nor as nand", "nor as mux"), "sg13g2_nand2_1": ("nand as mux",),
            "sg13g2_mux2_1": ("mux as nand",)}

    def score(cells):
        count = defaultdict(int)
        for other in cells:
            count[gates[other][0]] += 1
        count["sg13g2_dfrbpq_1"] += flops
        ratios = tuple(sorted((count[k] / GROUP[k] for k in GROUP), reverse=True))
        return (groups_needed(count), ratios, sum(count.values())), count

    while True:
        current, demand = score(logic)
        best = None
        for net in logic:
            for way in ways.get(gates[net][0], ()):
                saved = dict(gates)
                saved_signature = dict(signature)
                saved_boundary = dict(boundary)
                created = rewrite(net, way)
                trial, counts = score(logic + created)
                gates.clear()
                gates.update(saved)
                signature.clear()
                signature.update(saved_signature)
                boundary.clear()
                boundary.update(saved_boundary)
                if trial < current and (best is None or trial < best[0]):
                    best = (trial, net, way)
        if best is None:
            break
        logic = logic + rewrite(best[1], best[2])
    report.append(f"kinds balanced: {groups_needed(demand)} groups at least")
    return logic


def net_place_of(design, net, place):
    """Place of a net's driver, if a cell drives it."""
    if net in design.driver and design.driver[net][0] in place:
        return place[design.driver[net][0]]
    return None


def net_place_load(design, net, place):
    """Place of a net's loads, for choosing the nearest leaf of a tree."""
    points = [place[name] for name, pin in design.loads.get(net, []) if name in place]
    return points


def nearest_leaf(design, candidates, at, pin, place):
    """The equal net whose loads lie nearest; for a clock only nets that reach
    registers, by the place of the clock buffer that drives them, since the
    clock's slew limit leaves room for a short branch alone."""
    best = None
    for net, points in candidates:
        if not points:
            continue
        if pin == "CLK":
            if not any(p == "CLK" for n, p in design.loads.get(net, [])):
                continue
            driver = net_place_of(design, net, place)
            if driver is None:
                continue
            # The clock buffer's distance and the spread of its loads, which
            # the new branch adds to
            spread = max(abs(x - driver[0]) + abs(y - driver[1]) for x, y in points)
            if spread > CLOCK_SPREAD:
                continue
            distance = abs(driver[0] - at[0]) + abs(driver[1] - at[1]) + spread
        else:
            distance = min(abs(x - at[0]) + abs(y - at[1]) for x, y in points)
        if best is None or distance < best[0]:
            best = (distance, net)
    if best is None:
        raise PlanError(f"no net for a new register's {pin}")
    return best[1]


if __name__ == "__main__":
    sys.exit(main())
