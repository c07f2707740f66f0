# ==============================================================================
# density_windows.py    Density of every window after fill
# ==============================================================================

# Run by KLayout: klayout -zz -r density_windows.py -rd input=GDS -rd report=FILE
#   [-rd threads=4]

import sys

import pya

# layer, datatypes that count, datatypes cut out, window rule limits (%)
LAYERS = {
    "Activ":  (1,  (0, 20, 22), (),   25.0, 65.0),
    "Metal1": (8,  (0, 22),     (24,), 25.0, 75.0),
    "Metal2": (10, (0, 22),     (24,), 25.0, 75.0),
    "Metal3": (30, (0, 22),     (24,), 25.0, 75.0),
    "Metal4": (50, (0, 22),     (24,), 25.0, 75.0),
    "Metal5": (67, (0, 22),     (24,), 25.0, 75.0),
}
WINDOW = 800.0
STEP = 400.0
BOUNDARY = (189, 0)


def fail(message):
    print(f"FAIL density windows: {message}")
    sys.exit(1)


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles[(ix, iy)] = float(obj) * dbu * dbu


layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
if top is None:
    fail(f"{input} has no top cell")
threads = int(globals().get("threads", "4"))

# The kit's deck takes the placement boundary where there is one, and else
# the extent of the layout.
boundary_index = layout.find_layer(*BOUNDARY)
if boundary_index is not None and not top.bbox_per_layer(boundary_index).empty():
    chip = top.bbox_per_layer(boundary_index).to_dtype(layout.dbu)
    area_name = "placement boundary"
else:
    chip = top.bbox().to_dtype(layout.dbu)
    area_name = "extent of the layout"


# Window origins as the kit's density deck lays them: a grid at half the
# window's size from the lower left corner, and one more row and column that
# end on the top and right edges where the grid falls short of them.
def starts(low, size):
    count = max(1 + int((size - WINDOW) // STEP), 1) if size >= WINDOW else 1
    base = [low + k * STEP for k in range(count)]
    backup = []
    if size > WINDOW + (count - 1) * STEP:
        backup = [low + size - WINDOW]
    return base, backup, count


x_base, x_backup, count_x = starts(chip.left, chip.width())
y_base, y_backup, count_y = starts(chip.bottom, chip.height())
windows = [(x, y) for x in x_base for y in y_base]
if y_backup:
    xs = x_base if count_x >= 2 else [chip.left, chip.left + STEP]
    windows += [(x, y_backup[0]) for x in xs]
if x_backup:
    ys = y_base if count_y >= 2 else [chip.bottom, chip.bottom + STEP]
    windows += [(x_backup[0], y) for y in ys]
if (y_backup and chip.width() > WINDOW) or (x_backup and chip.height() > WINDOW):
    corner_x = x_backup[0] if x_backup else chip.left
    corner_y = y_backup[0] if y_backup else chip.bottom
    windows += [(corner_x, corner_y), (corner_x, corner_y + STEP)]
windows = sorted(set(windows))


# Tiles of half a window's size on each grid that the windows use, so that a
# window is the sum of four tiles.
def grid_key(x, y):
    return (round((x - chip.left) % STEP, 3), round((y - chip.bottom) % STEP, 3))


grids = {}
for x, y in windows:
    grids.setdefault(grid_key(x, y), []).append((x, y))

indices = {}
for name, (number, datatypes, cuts, low, high) in LAYERS.items():
    indices[name] = ([layout.find_layer(number, datatype) for datatype in datatypes],
                     [layout.find_layer(number, datatype) for datatype in cuts])
    if all(index is None for index in indices[name][0]):
        fail(f"no shapes of {name}")

areas = {}
for (offset_x, offset_y), members in grids.items():
    x0 = min(x for x, y in members)
    y0 = min(y for x, y in members)
    tiles_x = int(round((max(x for x, y in members) - x0) / STEP)) + 2
    tiles_y = int(round((max(y for x, y in members) - y0) / STEP)) + 2

    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(STEP, STEP)
    processor.tile_origin(x0, y0)
    processor.tiles(tiles_x, tiles_y)
    receivers = {}
    for name, (drawn, cut) in indices.items():
        terms = []
        for k, index in enumerate(drawn):
            if index is not None:
                processor.input(f"{name}_{k}", layout, top.cell_index(), index)
                terms.append(f"{name}_{k}")
        cuts = []
        for k, index in enumerate(cut):
            if index is not None:
                processor.input(f"{name}_cut{k}", layout, top.cell_index(), index)
                cuts.append(f"{name}_cut{k}")
        receivers[name] = Areas()
        processor.output(f"{name}_area", receivers[name])
        expression = "(" + " + ".join(terms) + ") & _tile"
        if cuts:
            expression = f"({expression}) - ({' + '.join(cuts)})"
        processor.queue(f"_output({name}_area, to_f(({expression}).area))")
    processor.execute(f"density windows {offset_x} {offset_y}")

    for x, y in members:
        ix = int(round((x - x0) / STEP))
        iy = int(round((y - y0) / STEP))
        box = pya.DBox(x, y, x + WINDOW, y + WINDOW) & chip
        for name, receiver in receivers.items():
            total = 0.0
            for dx in (0, 1):
                for dy in (0, 1):
                    if (ix + dx, iy + dy) not in receiver.tiles:
                        fail(f"no tile {ix + dx},{iy + dy} of {name}")
                    total += receiver.tiles[(ix + dx, iy + dy)]
            areas[(name, x, y)] = (total, box.area(), box)

# Report
lines = [f"windows of {WINDOW:g} x {WINDOW:g} um at a step of {STEP:g} um over the {area_name} "
         f"({chip.left:.2f}, {chip.bottom:.2f}) - ({chip.right:.2f}, {chip.top:.2f}), {len(windows)} windows",
         f"{'layer':<10}{'least %':>9}{'limit':>7}   {'window (um)':<34}{'most %':>9}{'limit':>7}   window (um)"]
failed = []
for name, (number, datatypes, cuts, low, high) in LAYERS.items():
    ratios = sorted((100.0 * total / area, box) for (layer, x, y), (total, area, box) in areas.items()
                    if layer == name)
    least, least_box = ratios[0]
    most, most_box = ratios[-1]

    def where(box):
        return f"({box.left:.1f}, {box.bottom:.1f}) - ({box.right:.1f}, {box.top:.1f})"

    lines.append(f"{name:<10}{least:>9.2f}{low:>7.1f}   {where(least_box):<34}{most:>9.2f}{high:>7.1f}   "
                 f"{where(most_box)}")
    if least < low or most > high:
        failed.append(name)

# Edge bands: the share of each band along the boundary that a layer covers,
# and the least distance of its shapes from that edge
EDGE_LAYERS = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
               "TopMetal1": 126, "TopMetal2": 134}
BAND = 20.0
bands = {
    "south": pya.DBox(chip.left, chip.bottom, chip.right, chip.bottom + BAND),
    "east":  pya.DBox(chip.right - BAND, chip.bottom, chip.right, chip.top),
    "north": pya.DBox(chip.left, chip.top - BAND, chip.right, chip.top),
    "west":  pya.DBox(chip.left, chip.bottom, chip.left + BAND, chip.top),
}
lines += ["", f"edge bands of {BAND:g} um: covered % / least distance of a shape from the edge (um)",
          f"{'layer':<10}" + "".join(f"{edge:>18}" for edge in bands)]
for name, number in EDGE_LAYERS.items():
    cells = []
    for edge, band in bands.items():
        region = pya.Region()
        for datatype in (0, 2, 20, 22):
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += pya.Region(top.begin_shapes_rec_touching(index, band.to_itype(layout.dbu)))
        region = (region & pya.Region(band.to_itype(layout.dbu))).merged()
        if region.is_empty():
            cells.append(f"{'0.00 / -':>18}")
            continue
        covered = 100.0 * region.area() * layout.dbu * layout.dbu / band.area()
        extent = region.bbox().to_dtype(layout.dbu)
        distance = {"south": extent.bottom - chip.bottom, "east": chip.right - extent.right,
                    "north": chip.top - extent.top, "west": extent.left - chip.left}[edge]
        cells.append(f"{f'{covered:.2f} / {distance:.2f}':>18}")
    lines.append(f"{name:<10}" + "".join(cells))

with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failed:
    print(f"FAIL density windows: {', '.join(failed)} outside the window limits")
    sys.exit(1)
print("PASS density windows")
