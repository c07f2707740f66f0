#!/usr/bin/env python3
# ==============================================================================
# handoff.py    Hand-off folder, its reports and manifest
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("etdc_top", "etdc_part")

# Layout folder and sign-off run of each level, as the command line sets them
FOLDERS = {level: level for level in LEVELS}
RUNS = {level: level for level in LEVELS}
MODES = ("func", "shift", "capture", "mbist")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
VOLTAGES = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
TIMED_CORNERS = ("slow", "fast")
RAILS = ("VDD", "VSS")
GROUNDS = ("VSS",)
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
POWER_SCALE = 1.25


class HandoffError(Exception):
    pass


def require(path, newer_than=()):
    """An input that exists, is not empty and is not older than what it was made from."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise HandoffError(f"missing {path}")
    for source in newer_than:
        if os.path.isfile(source) and os.path.getmtime(path) < os.path.getmtime(source):
            raise HandoffError(f"{path} is older than {source}, from which it is made")
    return path


def place(source, target, link=True):
    """A built file as a hard link where the file system allows it, a source
    file always as a copy, so that later edits of it leave the hand-off alone."""
    require(source)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if os.path.lexists(target):
        os.remove(target)
    if link:
        try:
            os.link(source, target)
            return
        except OSError:
            pass
    shutil.copy2(source, target)


def read(path):
    with open(require(path), errors="replace") as stream:
        return stream.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

def check_netlist(path, level, partitions):
    text = read(path)
    if not re.search(rf"^module {level}\b", text, re.M):
        raise HandoffError(f"{path}: no module {level}")
    spares = len(re.findall(r"^\s*sg13g2_\w+\s+\\?spare_", text, re.M))
    scan = len(re.findall(r"^\s*sg13g2_sdfr\w*\s", text, re.M))
    blocks = len(re.findall(r"^\s*etdc_part\s+u_part\d\b", text, re.M))
    if spares == 0 or scan == 0 or blocks != partitions:
        raise HandoffError(f"{path}: {spares} spare cells, {scan} scan flops, {blocks} partitions "
                           f"({partitions} expected)")
    # A spare gate or flop that a change has taken drives a net; the tie cells
    # of each group always do, so they are counted apart.
    gates = used = 0
    for cell, body in re.findall(r"^\s*(sg13g2_\w+)\s+\\?spare_\S+\s*\((.*?)\);", text, re.M | re.S):
        if cell.startswith("sg13g2_tie"):
            continue
        gates += 1
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        used += any(pins.get(pin, "").strip() for pin in ("Y", "Q", "X"))
    return (f"{scan} scan flops, {spares} spare cells ({gates} gates and flops: {used} used, "
            f"{gates - used} remaining; {spares - gates} tie cells)"
            + (f", {blocks} partition instances" if partitions else ""))


def check_liberty(path, level, corner):
    text = read(path)
    if not re.search(rf'cell\s*\(\s*"?{level}"?\s*\)', text):
        raise HandoffError(f"{path}: no cell {level}")
    match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    if not match or abs(float(match[1]) - VOLTAGES[corner]) > 1e-6:
        raise HandoffError(f"{path}: nominal voltage is not {VOLTAGES[corner]} V")


def check_spef(path, level):
    with open(require(path), errors="replace") as stream:
        head = stream.read(4096)
    if not re.search(rf'\*DESIGN\s+"?{level}"?', head):
        raise HandoffError(f"{path}: not the SPEF of {level}")


def lef_macro(path, macro):
    """Size, pin names and obstruction boxes by layer of one LEF macro."""
    text = read(path)
    start = re.search(rf"^MACRO {macro}\s*$", text, re.M)
    end = re.search(rf"^END {macro}\s*$", text, re.M)
    if not start or not end:
        raise HandoffError(f"{path}: no macro {macro}")
    body = text[start.end():end.start()]
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", body, re.M))
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs[1].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                obstructions.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    return (float(size[1]), float(size[2])) if size else None, pins, obstructions


def check_top_abstract(path, outline, def_pins):
    size, pins, obstructions = lef_macro(path, "etdc_top")
    die = outline["die"]
    if size is None or abs(size[0] - die[2]) > 1e-3 or abs(size[1] - die[3]) > 1e-3:
        raise HandoffError(f"{path}: size {size} is not the die {die[2]} x {die[3]}")
    if missing := sorted(def_pins - pins):
        raise HandoffError(f"{path}: {len(missing)} ports without a pin, first {missing[0]}")
    keepout = outline["keep-out"]
    for layer in ROUTING_LAYERS:
        covered = any(x0 <= keepout[0] + 1e-3 and y0 <= keepout[1] + 1e-3 and x1 >= keepout[2] - 1e-3
                      and y1 >= keepout[3] - 1e-3 for x0, y0, x1, y1 in obstructions.get(layer, []))
        if not covered:
            raise HandoffError(f"{path}: the keep-out is not obstructed on {layer}")
    return f"{len(pins)} pins, keep-out obstructed on {', '.join(ROUTING_LAYERS)}"


def read_outline(path):
    outline = {}
    with open(require(path)) as stream:
        for line in stream:
            fields = line.rstrip("\n").split(",")
            if line.startswith("#") or fields[0] == "item":
                continue
            outline[fields[0]] = tuple(float(value) for value in fields[2:6])
    for item in ("die", "keep-out"):
        if item not in outline:
            raise HandoffError(f"{path}: no {item}")
    return outline


def def_pin_names(path):
    names = set()
    with open(require(path)) as stream:
        inside = False
        for line in stream:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1])
    return names


def gather_views(options, notes):
    out = options.out
    signoff = options.signoff

    # Top
    top = f"{out}/etdc_top"
    place(f"{options.pnr}/{FOLDERS['etdc_top']}/final.gds", f"{top}/etdc_top.gds")
    place(f"{options.pnr}/{FOLDERS['etdc_top']}/final.v", f"{top}/etdc_top.v")
    notes.append(("etdc_top netlist", check_netlist(f"{top}/etdc_top.v", "etdc_top", 4)))
    outline = read_outline(f"{out}/pins/outline.csv")
    notes.append(("etdc_top abstract", check_top_abstract(f"{top}/etdc_top.lef", outline,
                                                          def_pin_names(f"{options.pnr}/{FOLDERS['etdc_top']}/final.def"))))
    for corner in CORNERS:
        check_liberty(f"{top}/etdc_top_{corner}.lib", "etdc_top", corner)
    require(f"{top}/etdc_top.view.sdc")

    # Partition
    part = f"{out}/etdc_part"
    place(f"{options.pnr}/{FOLDERS['etdc_part']}/final.gds", f"{part}/etdc_part.gds")
    place(f"{options.pnr}/{FOLDERS['etdc_part']}/final.v", f"{part}/etdc_part.v")
    notes.append(("etdc_part netlist", check_netlist(f"{part}/etdc_part.v", "etdc_part", 0)))
    place(f"{options.pnr}/{FOLDERS['etdc_part']}/etdc_part.lef", f"{part}/etdc_part.lef")
    place(f"{options.pnr}/{FOLDERS['etdc_part']}/etdc_part.view.sdc", f"{part}/etdc_part.view.sdc")
    for corner in CORNERS:
        place(f"{options.pnr}/{FOLDERS['etdc_part']}/etdc_part_{corner}.lib", f"{part}/etdc_part_{corner}.lib")
        check_liberty(f"{part}/etdc_part_{corner}.lib", "etdc_part", corner)

    # Parasitics as extracted by sign-off, and the constraints of each mode
    for level in LEVELS:
        for corner, name in CORNERS.items():
            spef = require(f"{signoff}/{RUNS[level]}/parasitics/{name}.spef",
                           newer_than=[f"{options.pnr}/{FOLDERS[level]}/final.def"])
            place(spef, f"{out}/{level}/spef/{level}_{name}.spef")
            check_spef(f"{out}/{level}/spef/{level}_{name}.spef", level)
        for mode in MODES:
            place(f"constraints/{level}.{mode}.sdc", f"{out}/{level}/sdc/{level}.{mode}.sdc", link=False)
        # A metal-only change brings exceptions of its own, which every mode reads
        changed = f"{options.pnr}/{FOLDERS[level]}/eco.sdc"
        if FOLDERS[level] != level:
            place(require(changed), f"{out}/{level}/sdc/{level}.eco.sdc", link=False)


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def signoff_report(options, level):
    path = require(f"{options.signoff}/{RUNS[level]}/report.json", newer_than=[f"{options.pnr}/{FOLDERS[level]}/final.def"])
    try:
        with open(path) as stream:
            return json.load(stream)
    except json.JSONDecodeError as error:
        raise HandoffError(f"{path}: not JSON ({error})")


def figure(report, level, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise HandoffError(f"sign-off report of {level}: no figure {name}")
    return float(value)


def timing_reports(options, reports):
    out = f"{options.out}/reports/timing"
    lines = ["Worst slack in ns of each mode, from the sign-off runs (extracted parasitics at each corner) and",
             "from flat timing of the top with its four partitions (make flat-timing-final).",
             "",
             f"{'level':<10}{'mode':<9}{'corner':<18}{'setup':>9}{'hold':>9}"]
    for level in LEVELS:
        for mode in MODES:
            for corner in TIMED_CORNERS:
                name = CORNERS[corner]
                for check in ("setup", "hold"):
                    place(f"{options.signoff}/{RUNS[level]}/timing/{mode}/{name}/{check}.rpt",
                          f"{out}/{level}/{mode}_{corner}_{check}.rpt")
                setup = figure(reports[level], level, f"setup_slack_{mode}_{name}_ns")
                hold = figure(reports[level], level, f"hold_slack_{mode}_{name}_ns")
                lines.append(f"{level:<10}{mode:<9}{name:<18}{setup:>9.3f}{hold:>9.3f}")

    netlists = [f"{options.signoff}/{RUNS[level]}/layout/final.v" for level in LEVELS]
    lines += ["", "Flat timing judges the paths between registers and macros; the worst of all paths, those at the",
              "ports included, follow for reference.",
              "", f"{'flat':<10}{'mode':<9}{'corner':<18}{'setup':>9}{'hold':>9}{'all setup':>11}{'all hold':>10}"]
    for mode in MODES:
        for corner in TIMED_CORNERS:
            row_file = require(f"{options.checks}/flat_timing/{mode}.{corner}.row", newer_than=netlists)
            place(require(f"{options.checks}/flat_timing/{mode}.{corner}.rpt", newer_than=netlists),
                  f"{out}/flat/{mode}_{corner}.rpt")
            fields = read(row_file).split()
            if len(fields) != 10:
                raise HandoffError(f"{row_file}: unparsed row")
            # mode corner, setup and hold worst and total, setup and hold between
            # registers and at ports
            setup, hold = float(fields[6]), float(fields[8])
            lines.append(f"{'flat':<10}{mode:<9}{CORNERS[corner]:<18}{setup:>9.3f}{hold:>9.3f}"
                         f"{float(fields[2]):>11.3f}{float(fields[4]):>10.3f}")
    write(f"{out}/summary.txt", "\n".join(lines) + "\n")


def ir_reports(options, reports):
    out = f"{options.out}/reports/ir"
    lines = [f"Static drop of each rail at the workload's power (sign-off runs) and at {POWER_SCALE:g} times that",
             "power. Static drop grows with the current, so the second column is the first scaled.",
             "",
             f"{'level':<10}{'rail':<6}{'power mW':>10}{'drop mV':>10}{'drop %':>9}{'limit %':>9}"
             f"{f'x{POWER_SCALE:g} %':>9}{'limit %':>9}"]
    for level in LEVELS:
        report = reports[level]
        power = figure(report, level, "power_mw")
        items = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("ir", {})
                 .get("items", [])}
        # The ground rail's report gives 0 V as its supply, so both rails
        # are measured against the power rail's.
        supply_v = None
        for rail in RAILS:
            log = read(f"{options.signoff}/{RUNS[level]}/ir/{rail}.log")
            drop = re.search(r"Worstcase IR drop\s*:\s*([-+0-9.eE]+)\s*V", log)
            supply = re.search(r"Supply voltage\s*:\s*([-+0-9.eE]+)\s*V", log)
            limit = re.search(r"^([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\)", items.get(f"drop/{rail}", ""))
            if not drop or not supply or not limit:
                raise HandoffError(f"{level} {rail}: no drop, supply or limit in the sign-off IR report")
            drop_v = float(drop[1])
            if rail not in GROUNDS:
                supply_v = float(supply[1])
            if not supply_v:
                raise HandoffError(f"{level}: no supply voltage from the power rail's IR report")
            percent, bound = float(limit[1]), float(limit[2])
            lines.append(f"{level:<10}{rail:<6}{power:>10.1f}{1000 * drop_v:>10.3f}{percent:>9.3f}{bound:>9.2f}"
                         f"{POWER_SCALE * percent:>9.3f}{POWER_SCALE * bound:>9.2f}")
            place(f"{options.signoff}/{RUNS[level]}/ir/{rail}.log", f"{out}/{level}_{rail}.log")

            # Voltage map
            die = read_die(f"{options.pnr}/{FOLDERS[level]}/final.def")
            command = [sys.executable, "scripts/ir_map.py",
                       "--voltages", require(f"{options.signoff}/{RUNS[level]}/ir/{rail}.voltage.csv"),
                       "--supply", str(supply_v), "--die", str(die[0]), str(die[1]),
                       "--png", f"{out}/{level}_{rail}.png"]
            if rail in GROUNDS:
                command.append("--ground")
            code, text = run(command)
            if code != 0:
                raise HandoffError(f"voltage map of {level} {rail}: {text.strip()}")
            summary = text.strip().removeprefix("ir_map: ").rsplit(", ", 1)[0]
            lines.append(f"{'':<16}{level}_{rail}.png: {summary}")

    # Both levels together
    code, text = run([sys.executable, "scripts/ir_total.py",
                      "--part", f"{options.signoff}/{RUNS['etdc_part']}/report.json",
                      "--top", f"{options.signoff}/{RUNS['etdc_top']}/report.json", "--scale", f"{POWER_SCALE:g}"])
    lines += ["", "Both levels added along the path from the taps to a partition's cells (scripts/ir_total.py):",
              text.rstrip()]
    write(f"{out}/summary.txt", "\n".join(lines) + "\n")
    if code != 0:
        raise HandoffError("the total drop of both levels fails, see reports/ir/summary.txt")


def read_die(path):
    with open(require(path)) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    raise HandoffError(f"{path}: no DIEAREA")


def density_reports(options):
    out = f"{options.out}/reports/density"
    lines = ["Density of each layer over the whole level after fill, from the fill step's run of the kit's",
             "density deck, then the least and most filled window of each layer with a window rule.", ""]
    for level in LEVELS:
        log = read(f"{options.pnr}/{FOLDERS[level]}/logs/density.log")
        if "Completed running Density checks" not in log:
            raise HandoffError(f"{options.pnr}/{FOLDERS[level]}/logs/density.log: the density run did not complete")
        figures = re.findall(r"(\w+)\s+Density %\s*=\s*([0-9.]+)%\s*\[([^\]]*)\]", log)
        if not figures:
            raise HandoffError(f"{options.pnr}/{FOLDERS[level]}/logs/density.log: no density figures")
        lines += [f"{level}, whole level", f"{'layer':<12}{'density %':>10}   limits"]
        lines += [f"{layer:<12}{float(value):>10.2f}   {limits}" for layer, value, limits in figures]
        # The window report states the extent of the GDS that it read, which
        # must be the die of the layout that the other views come from.
        windows = read(f"{options.logs}/{level}_density_windows.rpt")
        extent = re.search(r"\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", windows.splitlines()[0])
        die = read_die(f"{options.pnr}/{FOLDERS[level]}/final.def")
        if not extent or abs(float(extent[3]) - float(extent[1]) - die[0]) > 0.01 or \
                abs(float(extent[4]) - float(extent[2]) - die[1]) > 0.01:
            raise HandoffError(f"the GDS of {level} does not span the die of its DEF ({die[0]} x {die[1]} um)")
        lines += ["", f"{level}, windows", windows.rstrip(), ""]
        place(f"{options.pnr}/{FOLDERS[level]}/logs/density.log", f"{out}/{level}_density.log")
    write(f"{out}/summary.txt", "\n".join(lines))


def cell_reports(options):
    for level in LEVELS:
        for name in ("decap", "spares"):
            place(f"{options.pnr}/{FOLDERS[level]}/reports/final_{name}.rpt",
                  f"{options.out}/reports/cells/{level}_{name}.rpt")


# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(options, reports, notes):
    code, commit = run(["git", "rev-parse", "HEAD"])
    if code != 0:
        raise HandoffError(f"no commit: {commit.strip()}")
    code, changes = run(["git", "status", "--porcelain"])
    if code != 0:
        raise HandoffError(f"git status: {changes.strip()}")
    changed = [line for line in changes.splitlines() if line.strip()]

    files = []
    for root, folders, names in os.walk(options.out):
        folders.sort()
        for name in sorted(names):
            path = os.path.join(root, name)
            if os.path.relpath(path, options.out) != "MANIFEST.txt":
                files.append(path)
    lines = ["# Hand-off of Elberton-TDC, written by scripts/handoff.py (make handoff)",
             f"# commit {commit.strip()}"]
    if changed:
        lines.append(f"# the working tree was dirty: {len(changed)} changed or untracked paths")
        lines += [f"#   {line}" for line in changed]
    for level in LEVELS:
        report = reports[level]
        left_out = report.get("not_run") or []
        lines.append(f"# sign-off of {level}: {report.get('verdict')}"
                     + (f", not run: {', '.join(left_out)}" if left_out else ""))
    for name, text in notes:
        lines.append(f"# {name}: {text}")
    lines.append(f"# {'size_bytes':>12}  {'sha256':<64}  file")
    total = 0
    for path in files:
        size = os.path.getsize(path)
        total += size
        lines.append(f"{size:>14}  {checksum(path)}  {os.path.relpath(path, options.out)}")
    lines.append(f"# {len(files)} files, {total} bytes")
    write(f"{options.out}/MANIFEST.txt", "\n".join(lines) + "\n")
    return len(files), total


def main():
    parser = argparse.ArgumentParser(description="Gather the hand-off views and reports, and write the manifest.")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--logs", default="build/handoff_logs", help="density window reports of handoff-density")
    parser.add_argument("--pnr", default="build/pnr")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--checks", default="build/checks")
    parser.add_argument("--top-folder", default="etdc_top", help="layout folder of the top that ships")
    parser.add_argument("--top-run", default="etdc_top", help="sign-off run of the top that ships")
    options = parser.parse_args()
    FOLDERS["etdc_top"] = options.top_folder
    RUNS["etdc_top"] = options.top_run

    notes = []
    try:
        reports = {level: signoff_report(options, level) for level in LEVELS}
        gather_views(options, notes)
        timing_reports(options, reports)
        ir_reports(options, reports)
        density_reports(options)
        cell_reports(options)
        count, total = manifest(options, reports, notes)
    except (OSError, HandoffError) as error:
        sys.exit(f"FAIL handoff: {error}")
    for level in LEVELS:
        if reports[level].get("verdict") != "PASS":
            print(f"note: the sign-off run of {level} says {reports[level].get('verdict')}")
    print(f"PASS handoff: {count} files, {total / 1e6:.1f} MB in {options.out}, see {options.out}/MANIFEST.txt")


if __name__ == "__main__":
    main()
