# ==============================================================================
# metal_fill.py    Tiled density fill of a merged GDS
# ==============================================================================

# Run by KLayout: klayout -zz -r metal_fill.py -rd input=GDS -rd output=GDS
#   [-rd skip="TopMetal2"] [-rd open_share=0.8] [-rd front=BASE_GDS]

import sys

import pya

# layer, datatype of fill, width, height, space between fill, space to other
# shapes (um), and whether cell outlines keep it out. Metal fill takes all
# the room 0.45 um off other metal (the kit allows 0.42), cut into pieces of
# at most the given size and at least 1 um wide: a raster of 2 x 5 um shapes
# 1.0 um off left Metal2 at 19 % against 35 %, and of 1.6 um squares at 25 %.
# At 0.5 um the partition of the frame-count change left Metal2 at 34.99 %.
FILL = {
    "Activ":     (1,   22, 2.0, 2.0,  1.0, 1.1, True),
    "Metal1":    (8,   22, 4.5, 4.5,  0.45, 0.45, False),
    "Metal2":    (10,  22, 4.5, 4.5,  0.45, 0.45, False),
    "Metal3":    (30,  22, 4.5, 4.5,  0.45, 0.45, False),
    "Metal4":    (50,  22, 4.5, 4.5,  0.45, 0.45, False),
    "Metal5":    (67,  22, 4.5, 4.5,  0.45, 0.45, False),
    "TopMetal1": (126, 22, 5.0, 10.0, 3.0, 4.9, False),
    "TopMetal2": (134, 22, 5.0, 10.0, 3.0, 4.9, False),
}

# Share of the die that metal and its fill take at most
METAL_TARGET = 0.48

# Other layers that keep the front-end fill away, with their spaces (um)
FRONT_KEEP = {
    "Activ":   [(1, 0, 1.1), (5, 0, 1.1), (6, 0, 1.1), (31, 0, 1.0), (32, 0, 1.0), (26, 0, 1.0)],
}

# Layers of the back end, which a metal-only change may fill anew. The fill
# below them is copied from the base layout when front= names one.
BACK_END = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}
FILL_DATATYPE = 22

# SRAMs are kept clear on the layers that they use themselves, and hardened
# blocks, which hold their own fill, on all but TopMetal2.
MACRO_LAYERS = {"Activ", "Metal1", "Metal2", "Metal3", "Metal4"}
BLOCK_LAYERS = set(FILL) - {"TopMetal2"}


def fail(message):
    print(f"FAIL fill: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
if top is None:
    fail(f"{input} has no top cell")
dbu = layout.dbu
skipped = set(globals().get("skip", "").split())
open_share = float(globals().get("open_share", "1.0"))
front_base = globals().get("front", "")


def um(value):
    return int(round(value / dbu))


# Shapes inside hardened blocks are not read: the blocks keep fill away
# whole, and a top would else read every block's wires too.
block_cells = set()


def shapes_on(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    if block_cells:
        shapes.unselect_cells(list(block_cells))
    return pya.Region(shapes)


cells = pya.Region()
macros = pya.Region()
blocks = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    cells.insert(box)
    if box.height() > um(500):
        blocks.insert(box)
        block_cells.add(instance.cell_index)
    elif box.width() > um(100) and box.height() > um(100):
        macros.insert(box)
cells.merge()
macros.merge()
blocks.merge()

# Front-end fill of the base: the shapes of its top cell on every fill
# layer below Metal1, read without the rest of its layers.
front_fill = {}
if front_base:
    base_options = pya.LoadLayoutOptions()
    base_options.layer_map = pya.LayerMap()
    for number in range(256):
        if number not in BACK_END:
            base_options.layer_map.map(pya.LayerInfo(number, FILL_DATATYPE), number)
    base_options.create_other_layers = False
    base_layout = pya.Layout()
    try:
        base_layout.read(front_base, base_options)
    except RuntimeError as error:
        fail(f"cannot read the base {front_base}: {error}")
    base_tops = base_layout.top_cells()
    if len(base_tops) != 1 or base_tops[0].name != top.name:
        fail(f"{front_base} has no single top cell {top.name}")
    if base_layout.dbu != dbu:
        fail(f"{front_base} has database unit {base_layout.dbu}, not {dbu}")
    for index in base_layout.layer_indexes():
        info = base_layout.get_info(index)
        shapes = base_tops[0].shapes(index)
        if not shapes.is_empty():
            front_fill[(info.layer, info.datatype)] = shapes
    if not front_fill:
        fail(f"{front_base} holds no fill below Metal1 in {top.name}")

# GatPoly is not filled: the cells give it 23 % against its 15 %, and its
# fill, 1.1 um off Activ, left no room for Activ fill in the keep-out.
order = ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
box = top.bbox()
report = []
for name in order:
    if name in skipped:
        report.append(f"{name:10s} skipped")
        continue
    layer, datatype, width, height, space, keep, outside_cells = FILL[name]
    if front_base and layer not in BACK_END:
        continue

    # The coarse keepers go first, so that fewer candidates meet the wires.
    keepers = []
    if name in BLOCK_LAYERS:
        keepers.append((blocks, keep))
    if name in MACRO_LAYERS:
        keepers.append((macros, keep))
    if outside_cells:
        keepers.append((cells, keep))
    keepers += [(shapes_on(other_layer, other_datatype), other_keep)
                for other_layer, other_datatype, other_keep in FRONT_KEEP.get(name, [(layer, 0, keep), (layer, 2, keep)])]

    if name.startswith("Metal"):
        candidates = pya.Region(box)
        for region, distance in keepers:
            candidates -= region.sized(um(distance))
        cuts = pya.Region()
        for x in range(box.left, box.right, um(width + space)):
            cuts.insert(pya.Box(x, box.bottom, x + um(space), box.top))
        for y in range(box.bottom, box.top, um(height + space)):
            cuts.insert(pya.Box(box.left, y, box.right, y + um(space)))
        candidates = (candidates - cuts).sized(-um(0.5)).sized(um(0.5))

        # A piece that bends round a wire is a union of squares at least 1 um
        # wide, yet its steps measure narrower than the kit's fill width rule
        # (MxFil.a1). Such pieces are cut into rectangles, each pulled in by
        # half the fill space so that neighbours keep 0.42 um apart.
        bent = candidates.non_rectangles().decompose_trapezoids_to_region()
        bent.merged_semantics = False
        bent = bent.sized(-um(0.21))
        candidates = candidates.rectangles() + bent
        candidates = candidates.with_bbox_min(um(1.0), None, False)

        # Where a narrow neck of room was cut away, its two sides stay as
        # pieces closer than the kit's fill space, so both are dropped.
        close = candidates.space_check(um(0.42)).polygons(um(0.01))
        candidates = candidates.not_interacting(close)

        # Where the layer would pass the target density, only a spread share
        # of the pieces stays (the kit's limit is 60 %).
        existing = shapes_on(layer, 0).area()
        share = (METAL_TARGET * box.area() - existing) / max(candidates.area(), 1)
        if share < 1.0:
            pitch = um(width + space)
            thinned = pya.Region()
            for polygon in candidates.each():
                centre = polygon.bbox().center()
                i, j = (centre.x - box.left) // pitch, (centre.y - box.bottom) // pitch
                if (i * 7 + j * 13) % 20 < share * 20:
                    thinned.insert(polygon)
            candidates = thinned
        # Whole pieces lie where no wire is near, as in the keep-out. There a
        # spread share of them stays, so that an 800 um window mostly of such
        # room keeps under the kit's 75 % (MxFil.k).
        if open_share < 1.0:
            pitch = um(width + space)
            thinned = pya.Region()
            for polygon in candidates.each():
                piece = polygon.bbox()
                whole = piece.width() >= um(width) and piece.height() >= um(height)
                centre = piece.center()
                i, j = (centre.x - box.left) // pitch, (centre.y - box.bottom) // pitch
                if not whole or (i * 11 + j * 3) % 20 < open_share * 20:
                    thinned.insert(polygon)
            candidates = thinned
        top.shapes(layout.layer(layer, datatype)).insert(candidates)
        line = f"{name:10s} {candidates.count():8d} pieces, {candidates.area() * dbu * dbu:10.0f} um2"
        print(line, flush=True)
        report.append(line)
        continue

    # A raster of fill shapes over the die; each shape grown by the space it
    # needs must touch nothing that keeps fill away.
    half = space / 2
    step_x, step_y = width + space, height + space
    candidates = pya.Region()
    candidates.merged_semantics = False
    for column in range(int(box.width() * dbu // step_x)):
        x = box.left + um(column * step_x + half)
        for row in range(int(box.height() * dbu // step_y)):
            y = box.bottom + um(row * step_y + half)
            candidates.insert(pya.Box(x, y, x + um(width), y + um(height)))

    for region, distance in keepers:
        if region.is_empty():
            continue
        grown = candidates.sized(um(distance))
        grown.merged_semantics = False
        kept = grown.not_interacting(region)
        kept.merged_semantics = False
        candidates = kept.sized(-um(distance))
        candidates.merged_semantics = False

    top.shapes(layout.layer(layer, datatype)).insert(candidates)
    line = f"{name:10s} {candidates.count():8d} shapes of {width} x {height} um"
    print(line, flush=True)
    report.append(line)

for (layer, datatype), shapes in sorted(front_fill.items()):
    top.shapes(layout.layer(layer, datatype)).insert(shapes)
    name = next((name for name, fill in FILL.items() if fill[:2] == (layer, datatype)), f"{layer}/{datatype}")
    line = f"{name:10s} {shapes.size():8d} shapes copied from {front_base}"
    print(line, flush=True)
    report.append(line)

# Without dates in the file, equal layouts give equal files.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"PASS fill: {output}")
