# ==============================================================================
# layout_def.py    Reader of LEF sizes and DEF placements
# ==============================================================================

import re


class LayoutError(Exception):
    pass


def tokens(path):
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0]
            for word in line.split():
                yield word


def read_lef(paths):
    """Sites, and per macro its size, class and pin directions."""
    sites = {}
    macros = {}
    for path in paths:
        words = list(tokens(path))
        i = 0
        while i < len(words):
            word = words[i]
            if word == "PROPERTYDEFINITIONS":
                while not (words[i] == "END" and words[i + 1] == "PROPERTYDEFINITIONS"):
                    i += 1
                i += 2
                continue
            if word == "SITE" and i + 1 < len(words):
                name = words[i + 1]
                j = i + 2
                while words[j] != "END":
                    if words[j] == "SIZE":
                        sites[name] = (float(words[j + 1]), float(words[j + 3]))
                    j += 1
                i = j + 2
                continue
            if word == "MACRO":
                name = words[i + 1]
                macro = {"size": None, "class": "", "pins": {}}
                j = i + 2
                pin = None
                while not (words[j] == "END" and words[j + 1] == name):
                    if words[j] == "SIZE" and macro["size"] is None:
                        macro["size"] = (float(words[j + 1]), float(words[j + 3]))
                    elif words[j] == "CLASS" and not macro["class"]:
                        macro["class"] = " ".join(words[j + 1:words.index(";", j)])
                    elif words[j] == "PIN":
                        pin = words[j + 1]
                        macro["pins"][pin] = "INOUT"
                    elif words[j] == "DIRECTION" and pin is not None:
                        macro["pins"][pin] = words[j + 1]
                    elif words[j] == "END" and words[j + 1] == pin:
                        pin = None
                    j += 1
                if macro["size"] is None:
                    raise LayoutError(f"macro {name} in {path} has no SIZE")
                macros[name] = macro
                i = j + 2
                continue
            i += 1
    return sites, macros


def read_def(path):
    """Units, die, rows, placed components and, on request, the pins of nets."""
    words = list(tokens(path))
    layout = {"units": None, "die": None, "rows": [], "components": {}, "nets": {}}
    i = 0
    while i < len(words):
        word = words[i]
        if word == "UNITS" and words[i + 1] == "DISTANCE":
            layout["units"] = float(words[i + 3])
            i += 4
        elif word == "DIEAREA":
            numbers = []
            j = i + 1
            while words[j] != ";":
                if re.fullmatch(r"-?\d+", words[j]):
                    numbers.append(int(words[j]))
                j += 1
            xs, ys = numbers[0::2], numbers[1::2]
            layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            i = j
        elif word == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy ;
            site, x, y = words[i + 2], int(words[i + 3]), int(words[i + 4])
            count_x, count_y = int(words[i + 7]), int(words[i + 9])
            step_x = int(words[i + 12]) if words[i + 11] == "STEP" else 0
            layout["rows"].append((site, x, y, count_x, count_y, step_x))
            i += 10
        elif word == "COMPONENTS":
            i = read_components(words, i + 3, layout["components"])
        elif word == "NETS" and words[i - 1] != "SPECIAL":
            i = read_nets(words, i + 3, layout["nets"])
        else:
            i += 1
    if layout["units"] is None or layout["die"] is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if not layout["components"]:
        raise LayoutError(f"{path}: no COMPONENTS")
    return layout


def read_components(words, i, components):
    while words[i] != "END":
        if words[i] != "-":
            raise LayoutError(f"unexpected word {words[i]} in COMPONENTS")
        name, master = words[i + 1], words[i + 2]
        j = i + 3
        place = None
        while words[j] != ";":
            if words[j] in ("PLACED", "FIXED", "COVER"):
                place = (int(words[j + 2]), int(words[j + 3]), words[j + 5])
                j += 6
                continue
            j += 1
        components[name] = (master, place)
        i = j + 1
    return i + 2


def read_nets(words, i, nets):
    while words[i] != "END":
        if words[i] != "-":
            raise LayoutError(f"unexpected word {words[i]} in NETS")
        name = words[i + 1]
        pins = []
        j = i + 2
        while words[j] != ";":
            if words[j] == "(" and words[j + 3] == ")":
                pins.append((words[j + 1], words[j + 2]))
                j += 4
                continue
            if words[j] == "+":
                while words[j] != ";":
                    j += 1
                break
            j += 1
        nets[name] = pins
        i = j + 1
    return i + 2


def row_boxes(layout, sites):
    """Rows as boxes in microns."""
    scale = layout["units"]
    boxes = []
    for site, x, y, count_x, count_y, step_x in layout["rows"]:
        if site not in sites:
            raise LayoutError(f"row on unknown site {site}")
        width, height = sites[site]
        boxes.append((x / scale, y / scale, x / scale + count_x * width, y / scale + count_y * height))
    return boxes


def cell_boxes(layout, macros):
    """Placed components as (name, master, x0, y0, x1, y1) in microns."""
    scale = layout["units"]
    boxes = []
    for name, (master, place) in layout["components"].items():
        if place is None:
            raise LayoutError(f"component {name} is not placed")
        if master not in macros:
            raise LayoutError(f"component {name} of unknown master {master}")
        width, height = macros[master]["size"]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, master, x / scale, y / scale, x / scale + width, y / scale + height))
    return boxes
