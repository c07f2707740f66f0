# ==============================================================================
# stream_gds.py    Routed DEF to GDS with the cells' own layouts
# ==============================================================================

# Run by KLayout: klayout -zz -r stream_gds.py -rd def_file=FILE -rd out=FILE
#   -rd tech=LYT -rd map=MAP -rd lefs="A.lef B.lef" -rd layouts="A.gds B.gds"

import sys

import pya


def fail(message):
    print(f"FAIL stream: {message}")
    sys.exit(1)


lef_files = lefs.split()
layout_files = layouts.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = map
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{def_file} gives no top cell")

# Every placed master is emptied of its LEF view and filled again from the
# layouts, which are read into the same layout and so merge by cell name.
macros = set()
for path in lef_files:
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])
masters = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in macros:
        masters.add(cell.name)
        cell.clear()

for path in layout_files:
    layout.read(path)

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in masters and cell.bbox().empty():
        empty.append(cell.name)
if empty:
    fail(f"no layout for {len(empty)} masters, such as {', '.join(sorted(empty)[:5])}")

# Without dates in the file, equal layouts give equal files.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"PASS stream: {out}, top cell {top.name}, {len(masters)} masters")
