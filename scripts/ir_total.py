#!/usr/bin/env python3
# ==============================================================================
# ir_total.py    Static drop of both levels at peak power
# ==============================================================================

import argparse
import json
import math
import re
import sys

DROP = re.compile(r"([-+0-9.eE]+) % \(at most ")


class ReportError(Exception):
    pass


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ReportError(f"{path}: no figure {name}")
    return float(value)


def rail_drops(path):
    """Power and the drop of each rail in percent of the supply, from one level's report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")

    power = figure(report, path, "power_mw")
    worst = figure(report, path, "ir_drop_pct")

    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        raise ReportError(f"{path}: no items of the check ir")
    drops = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: unparsed item {name}: {item.get('text')!r}")
        drops[name.removeprefix("drop/")] = float(match[1])
    if not drops:
        raise ReportError(f"{path}: no rail in the check ir")

    # The figure is the worst rail, to the report's five digits
    if not math.isclose(max(drops.values()), worst, rel_tol=1e-4, abs_tol=1e-9):
        raise ReportError(f"{path}: rails {drops} disagree with ir_drop_pct {worst}")
    return power, drops


def fail(message):
    print(f"IR TOTAL FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Sum the static drop of partition and top at a margin on power.")
    parser.add_argument("--part", default="build/signoff/etdc_part/report.json")
    parser.add_argument("--top", default="build/signoff/etdc_top/report.json")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the peak workload's")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    try:
        part_power, part = rail_drops(arguments.part)
        top_power, top = rail_drops(arguments.top)
    except ReportError as error:
        fail(str(error))

    rails = sorted(arguments.rails)
    for level, drops in (("partition", part), ("top", top)):
        if missing := [rail for rail in rails if rail not in drops]:
            fail(f"no drop of {', '.join(missing)} at the {level}")

    # Table
    print(f"{'level':<24}{'power mW':>10}" + "".join(f"{rail + ' %':>10}" for rail in rails))
    print(f"{'partition':<24}{part_power:>10.2f}" + "".join(f"{part[rail]:>10.3f}" for rail in rails))
    print(f"{'top':<24}{top_power:>10.2f}" + "".join(f"{top[rail]:>10.3f}" for rail in rails))

    # Static drop grows in proportion to current, so the sum is scaled.
    totals = {rail: (part[rail] + top[rail]) * arguments.scale for rail in rails}
    print(f"{f'sum x {arguments.scale:g}':<24}{'':>10}" + "".join(f"{totals[rail]:>10.3f}" for rail in rails))

    failed = [rail for rail in rails if totals[rail] > arguments.limit]
    if failed:
        print(f"IR TOTAL FAIL: {', '.join(failed)} over {arguments.limit:g} %")
        sys.exit(1)
    print(f"IR TOTAL PASS: every rail within {arguments.limit:g} %")


if __name__ == "__main__":
    main()
