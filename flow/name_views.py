# Name the hand-off copies

import shutil
import sys

import pya

final_dir, views_dir, name = sys.argv[1:4]


def fail(message):
    print(f"name_views: {message}")
    sys.exit(1)


# Copy unchanged for the released level
# Its GDS then keeps the hash that a rebuild repeats.
if name == "qarb":
    for suffix in ("gds", "v", "spef"):
        shutil.copyfile(f"{final_dir}/qarb.{suffix}", f"{views_dir}/qarb.{suffix}")
        print(f"name_views: copied qarb.{suffix}")
    sys.exit(0)

# Rename the GDS top cell
layout = pya.Layout()
layout.read(f"{final_dir}/qarb.gds")
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "qarb":
    fail(f"expected one top cell qarb, found {[cell.name for cell in tops]}")
if layout.has_cell(name):
    fail(f"the GDS already holds a cell {name}")
layout.rename_cell(tops[0].cell_index(), name)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(f"{views_dir}/{name}.gds", options)
print(f"name_views: wrote {name}.gds with top cell {name}")

# Rename the netlist module and the SPEF design
renames = {
    "v": ("module qarb (", f"module {name} ("),
    "spef": ('*DESIGN "qarb"', f'*DESIGN "{name}"'),
}
for suffix, (old, new) in renames.items():
    with open(f"{final_dir}/qarb.{suffix}") as source:
        text = source.read()
    if text.count(old) != 1:
        fail(f"qarb.{suffix} holds {text.count(old)} lines with {old!r}, not one")
    with open(f"{views_dir}/{name}.{suffix}", "w") as copy:
        copy.write(text.replace(old, new))
    print(f"name_views: wrote {name}.{suffix}")
