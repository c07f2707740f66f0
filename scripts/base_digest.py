#!/usr/bin/env python3
# ==============================================================================
# base_digest.py    Digest of the placed instances of a DEF
# ==============================================================================

import argparse
import collections
import hashlib
import sys

BAND_UM = 100
HEADER = {"DESIGN", "UNITS", "DIEAREA", "ROW"}


class DigestError(Exception):
    pass


def read_placement(path):
    """Design, units, die, rows and components, read up to END COMPONENTS."""
    layout = {"design": None, "units": None, "die": None, "rows": [], "components": []}
    statement = []
    in_components = False
    declared = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "COMPONENTS" and not statement:
                    in_components = True
                    declared = int(words[1])
                    continue
                if not statement and words[0] not in HEADER:
                    continue
                statement += words
                if statement[-1] != ";":
                    continue
                read_statement(statement, layout)
                statement = []
                continue
            if words[0] == "END" and not statement:
                break
            statement += words
            if statement[-1] != ";":
                continue
            layout["components"].append(read_component(statement))
            statement = []
        else:
            raise DigestError(f"{path}: no END COMPONENTS")
    if layout["units"] is None or layout["die"] is None:
        raise DigestError(f"{path}: no UNITS or DIEAREA")
    if not layout["components"]:
        raise DigestError(f"{path}: no COMPONENTS")
    if len(layout["components"]) != declared:
        raise DigestError(f"{path}: {len(layout['components'])} components where COMPONENTS gives {declared}")
    return layout


def read_statement(words, layout):
    keyword = words[0]
    if keyword == "DESIGN":
        layout["design"] = words[1]
    elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
        layout["units"] = int(words[3])
    elif keyword == "DIEAREA":
        numbers = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
        xs, ys = numbers[0::2], numbers[1::2]
        layout["die"] = (min(xs), min(ys), max(xs), max(ys))
    elif keyword == "ROW":
        layout["rows"].append(" ".join(words[1:-1]))


def read_component(words):
    if words[0] != "-":
        raise DigestError(f"unexpected word {words[0]} in COMPONENTS")
    name, master = words[1], words[2]
    for i in range(3, len(words)):
        if words[i] in ("PLACED", "FIXED", "COVER"):
            return name, master, int(words[i + 2]), int(words[i + 3]), words[i + 5], words[i]
        if words[i] == "UNPLACED":
            return name, master, None, None, "-", "UNPLACED"
    return name, master, None, None, "-", "UNPLACED"


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def digest_lines(layout, level):
    units = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    components = layout["components"]

    canonical = []
    bands = collections.defaultdict(list)
    band_size = BAND_UM * units
    for name, master, x, y, orient, status in components:
        if x is None:
            canonical.append(f"{name} {master} - - {orient} {status}")
            bands[None].append(canonical[-1])
            continue
        canonical.append(f"{name} {master} {x} {y} {orient} {status}")
        bands[(y - y0) // band_size].append(canonical[-1])
    canonical.sort()
    names = [line.split(" ", 1)[0] for line in canonical]
    if len(set(names)) != len(names):
        raise DigestError("an instance name appears twice in COMPONENTS")

    lines = [
        f"level      {level}",
        f"design     {layout['design']}",
        f"units      {units}",
        f"die        {x0} {y0} {x1} {y1}",
        f"rows       {len(layout['rows'])} {sha(sorted(layout['rows']))}",
        f"instances  {len(canonical)} {sha(canonical)}",
        "",
        "# Instances by master",
    ]
    counts = collections.Counter(master for name, master, *rest in components)
    width = max(len(master) for master in counts)
    lines += [f"master {master:{width}s} {counts[master]:7d}" for master in sorted(counts)]

    lines += ["", f"# Instances by band of {BAND_UM} um from the die's lower edge, as y0 y1 (um), count and sha256"]
    placed = [band for band in bands if band is not None]
    first = min([0] + placed)
    last = max([-(-(y1 - y0) // band_size)] + [band + 1 for band in placed])
    for band in range(first, last):
        members = sorted(bands.get(band, []))
        low, high = (y0 + band * band_size) / units, (y0 + (band + 1) * band_size) / units
        lines.append(f"band {band:3d} {low:8.1f} {high:8.1f} {len(members):7d} {sha(members)}")
    if None in bands:
        lines.append(f"band unplaced {len(bands[None]):7d} {sha(sorted(bands[None]))}")
    return lines


def compare(lines, base_path):
    with open(base_path) as source:
        base = [line.rstrip("\n") for line in source if line.strip() and not line.startswith("#")]
    ours = [line for line in lines if line and not line.startswith("#")]
    if base == ours:
        return []
    missing = [line for line in base if line not in ours]
    extra = [line for line in ours if line not in base]
    keys = sorted({" ".join(line.split()[:2 if line.startswith(("master", "band")) else 1]) for line in missing + extra})
    return keys


def main():
    parser = argparse.ArgumentParser(description="Digest of the instances, die and rows of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True, help="name of the level, such as etdc_top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--base", help="digest of the base layout that this one must equal")
    options = parser.parse_args()

    try:
        layout = read_placement(options.def_file)
        lines = digest_lines(layout, options.level)
    except (DigestError, OSError, ValueError, IndexError) as error:
        print(f"FAIL base digest: cannot read the layout: {error}")
        return 1

    # The header names no path, so that the digest of a changed layout can
    # equal the base's byte for byte.
    header = f"# Base layout digest of {options.level}, generated by scripts/base_digest.py from its final DEF"
    with open(options.out, "w") as out:
        out.write("\n".join([header] + lines) + "\n")

    count = len(layout["components"])
    if options.base is None:
        print(f"base digest: {count} instances of {options.def_file} in {options.out}")
        return 0
    try:
        differences = compare(lines, options.base)
    except OSError as error:
        print(f"FAIL base digest: cannot read {options.base}: {error}")
        return 1
    if differences:
        print(f"FAIL base digest: {options.def_file} differs from {options.base} in "
              f"{', '.join(differences[:12])}{' and more' if len(differences) > 12 else ''}")
        return 1
    print(f"PASS base digest: {count} instances, die and rows as in {options.base}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
