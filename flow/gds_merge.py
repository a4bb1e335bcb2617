# GDS merge

import os
import re
import sys

import pya

# Arguments come from klayout -rd
platform = globals()["platform"]
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
allow_empty = re.compile(globals().get("allow_empty", "^$"))


def fail(message):
    print(f"gds_merge: {message}")
    sys.exit(1)


# Read the technology
# The layer map is the platform's own, from its KLayout technology file.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
    os.path.join(platform, "lef", "fakeregfile_128x64.lef"),
]
options.lefdef_config.lef_files = lef_files

# Name the library cells
# Their abstracts from the LEF are emptied and filled from the kit's GDS. Via cells stay as the DEF made them.
masters = set()
for path in lef_files:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                masters.add(words[1])
print(f"gds_merge: {len(masters)} library cells in the LEF files")

# Read the design
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds_merge: read {def_file}, top cell {top.name}")
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

# Read the cell layouts
for flavour in ("L", "SL"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
    layout.read(path)
    print(f"gds_merge: read {path}")

# Keep the design's tree alone
# Reading the kit's GDS brings every cell of the kit, so only the cells under the top are copied out.
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

# Check for empty and stray cells
empty = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if allow_empty.match(cell.name):
        print(f"gds_merge: {cell.name} has no layout, as allowed")
    else:
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
strays = [cell.name for cell in merged.top_cells() if cell.cell_index() != merged_top.cell_index()]
if strays:
    fail(f"cells outside the top: {' '.join(strays[:10])}")

# Write without time stamps
# The library and structure headers then carry zero dates, so a rebuild gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(gds_file, save_options)
print(f"gds_merge: wrote {gds_file}, {merged.cells()} cells, no time stamps")
