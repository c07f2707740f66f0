# ==============================================================================
# base_xor.py    XOR of the layers below Metal1 of two GDS
# ==============================================================================

# Run by KLayout: klayout -zz -r base_xor.py -rd base=GDS -rd eco=GDS
#   -rd report=FILE [-rd threads=4]

import os
import sys
import time

import pya

# Back-end layers of the kit's layer map, with every datatype (drawing, pin,
# fill, text and the rest)
BACK_END = {
    8:   "Metal1",
    19:  "Via1",
    10:  "Metal2",
    29:  "Via2",
    30:  "Metal3",
    49:  "Via3",
    50:  "Metal4",
    66:  "Via4",
    67:  "Metal5",
    125: "TopVia1",
    126: "TopMetal1",
    133: "TopVia2",
    134: "TopMetal2",
}

NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 16: "DigiBnd", 25: "SRAM", 28: "SalBlock",
    31: "NWell", 32: "nBuLay", 44: "ThickGateOx", 46: "PWell", 63: "TEXT", 99: "Recog", 128: "PolyRes",
    189: "prBoundary",
}


def fail(message):
    print(f"FAIL base-xor: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def instance_lists(layout, top):
    """Per cell name, its sorted instances as child name and placement."""
    lists = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        children = []
        for instance in cell.each_inst():
            name = layout.cell(instance.cell_index).name
            for element in instance.cell_inst.each_cplx_trans() if instance.is_regular_array() else [instance.cplx_trans]:
                children.append(f"{name} {element}")
        lists[cell.name] = sorted(children)
    return lists


started = time.time()
try:
    base_path, eco_path, report_path = base, eco, report
except NameError:
    fail("base, eco and report must be given with -rd")
thread_count = int(globals().get("threads", "4"))

base_layout, base_top = read(base_path)
eco_layout, eco_top = read(eco_path)
if base_top.name != eco_top.name:
    fail(f"top cells differ: {base_top.name} in {base_path}, {eco_top.name} in {eco_path}")
if base_layout.dbu != eco_layout.dbu:
    fail(f"database units differ: {base_layout.dbu} and {eco_layout.dbu}")

layers = set()
for layout in (base_layout, eco_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in BACK_END:
            layers.add((info.layer, info.datatype))
if not layers:
    fail("no layer below Metal1 in either file")

# Both layouts go into one store, so that the XOR works on the hierarchy
# rather than on the flat shapes of the die.
store = pya.DeepShapeStore()
store.threads = thread_count


def deep_shapes(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region(), 0, pya.Region()
    polygons = pya.Region(top.begin_shapes_rec(index), store)
    texts = pya.Texts(top.begin_shapes_rec(index), store)
    return polygons, texts.count(), texts.polygons(1)


lines = []
faults = []
for layer, datatype in sorted(layers):
    base_polygons, base_texts, base_marks = deep_shapes(base_layout, base_top, layer, datatype)
    eco_polygons, eco_texts, eco_marks = deep_shapes(eco_layout, eco_top, layer, datatype)
    xor = (base_polygons ^ eco_polygons) + (base_marks ^ eco_marks)
    difference = xor.count()
    name = NAMES.get(layer, "-")
    line = (f"{layer:3d}/{datatype:<3d} {name:11s} {base_polygons.count():9d} {eco_polygons.count():9d} "
            f"{base_texts:9d} {eco_texts:9d} {difference:7d}")
    lines.append(line)
    if difference:
        boxes = []
        for polygon in xor.each():
            boxes.append(str(polygon.bbox().to_dtype(base_layout.dbu)))
            if len(boxes) == 3:
                break
        faults.append(f"{layer}/{datatype} {difference} shapes, such as {' '.join(boxes)} um")

# Instance trees, for information
base_lists = instance_lists(base_layout, base_top)
eco_lists = instance_lists(eco_layout, eco_top)
differing = sorted(name for name in set(base_lists) | set(eco_lists) if base_lists.get(name) != eco_lists.get(name))
instance_count = sum(len(children) for children in base_lists.values())
if differing:
    tree = f"instance trees differ in {len(differing)} cells, such as {', '.join(differing[:5])}"
else:
    tree = f"instance trees equal: {len(base_lists)} cells, {instance_count} instances"

elapsed = time.time() - started
with open(report_path, "w") as out:
    out.write(f"base {base_path}\n")
    out.write(f"eco  {eco_path}\n")
    out.write(f"top cell {base_top.name}, {len(layers)} layers below Metal1, {thread_count} threads, {elapsed:.0f} s\n")
    out.write(f"{tree}\n\n")
    out.write("layer   name         polygons in base / eco    texts in base / eco      xor\n")
    for line in lines:
        out.write(f"{line}\n")
    for fault in faults:
        out.write(f"fault: {fault}\n")

print(tree)
for line in lines:
    print(line)
if faults:
    fail(f"{len(faults)} of {len(layers)} layers differ: {'; '.join(faults)} (see {report_path})")
print(f"PASS base-xor: {len(layers)} layers, no shape")
