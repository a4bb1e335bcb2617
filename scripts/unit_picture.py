# Unit picture of the layout

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"unit_picture: FAIL: {message}")
    sys.exit(1)


def hex_colour(text):
    return int(text.lstrip("#"), 16)


# Colour groups, each a list of top-level instances
# Scheduler is dark because its few cells lie among the queues.
GROUPS = [
    ("queues", "#4e79a7", ["g_queue"]),
    ("context store", "#f28e2b", ["u_context_store"]),
    ("crossbar", "#e15759", ["u_crossbar"]),
    ("output ports", "#76b7b2", ["u_graphics_port", "u_compute_port"]),
    ("FIFOs and decode", "#59a14f", ["u_command_fifo", "u_doorbell_fifo", "u_decode"]),
    ("rename", "#edc948", ["u_rename"]),
    ("status", "#b07aa1", ["u_status"]),
    ("scheduler", "#111111", ["u_scheduler"]),
    ("reset", "#9c755f", ["u_reset_control", "u_fabric_reset_sync", "u_core_reset_sync"]),
]
NEUTRAL = "#d4d4d4"
MACRO_FILL = "#5a5a5a"
STRAP = "#2a3f8f"
PIN = "#000000"
TEXT = "#202020"

def_file = os.environ.get("DEF_FILE", "")
image_file = os.environ.get("IMAGE_FILE", "")
platform = os.environ.get("PLATFORM_DIR", "")
if not image_file:
    fail("IMAGE_FILE is not set")

# Read cell sizes from the LEFs
sizes = {}
lef_files = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeregfile_128x64.lef"]
for lef in lef_files:
    path = os.path.join(platform, "lef", lef)
    try:
        with open(path) as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
print(f"unit_picture: read {len(sizes)} cell sizes")

# Read the DEF
# Only the placement, the pins, the M9 stripes and the net connections are kept. Routing is skipped.
die = None
components = {}
pins = []
straps = []
nets = []
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
placement = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
try:
    with open(def_file) as handle:
        section = None
        pin = None
        net = None
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                if stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif stripped.split(" ")[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = stripped.split(" ")[0]
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    found = placement.search(stripped)
                    if found:
                        components[words[1]] = (words[2], int(found.group(1)), int(found.group(2)), found.group(3))
            elif section == "PINS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    pin = {"name": words[1], "special": "SPECIAL" in words}
                elif pin is not None and placement.search(stripped):
                    found = placement.search(stripped)
                    pin["at"] = (int(found.group(1)), int(found.group(2)))
                    if not pin["special"]:
                        pins.append(pin)
                    pin = None
            elif section == "SPECIALNETS":
                if " M9 " in line and "STRIPE" in line:
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped.split("STRIPE", 1)[1])]
                    half = int(stripped.split("M9", 1)[1].split()[0]) // 2
                    straps.append((numbers[0] - half, numbers[1], numbers[2] + half, numbers[3]))
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = []
                    nets.append(net)
                    head = stripped.split(" + ", 1)[0]
                    net.extend(connection.findall(head))
                    if " + " in stripped or stripped.endswith(";"):
                        net = None
                elif net is not None and stripped.startswith("("):
                    net.extend(connection.findall(stripped.split(" + ", 1)[0]))
                    if " + " in stripped or stripped.endswith(";"):
                        net = None
                else:
                    net = None
except OSError as error:
    fail(f"cannot read the DEF: {error}")
if die is None or not components or not nets or not pins or not straps:
    fail(f"no die, components, nets, pins or M9 stripes in {def_file}")
print(f"unit_picture: read {len(components)} components, {len(pins)} pins, {len(straps)} M9 stripes, "
      f"{len(nets)} nets from {def_file}")

# Sort the components into kinds
# A register keeps its RTL path, so its unit is the top-level instance that begins its name. Fill, taps
# and the clock and scan-enable buffers that the flow names are drawn grey.
unit_group = {}
for name, colour, prefixes in GROUPS:
    for prefix in prefixes:
        unit_group[prefix] = name
macros = []
fixed = {}
unit_of = {}
for name, (master, x, y, orient) in components.items():
    if master.startswith(("fakeram", "fakeregfile")):
        macros.append(name)
        continue
    if master.startswith(("FILLER", "TAPCELL")):
        fixed[name] = "fill and taps"
        continue
    if name.startswith(("clkbuf_", "sram_clock_buffer_", "clock_split_buffer_")):
        fixed[name] = "clock tree"
        continue
    if name.startswith("scan_enable_buffer_"):
        fixed[name] = "scan enable tree"
        continue
    instance = name.replace("\\", "").split(".")[0]
    if "." in name and re.sub(r"\[\d+\]$", "", instance) in unit_group:
        unit_of[name] = instance
named = len(unit_of)

# Check that every unit has named cells
present = collections.Counter(re.sub(r"\[\d+\]$", "", unit) for unit in unit_of.values())
for prefix in unit_group:
    if present[prefix] == 0:
        fail(f"no instances of {prefix}")

# Give each generated cell the unit of its neighbours
# A cell with a generated name takes the unit most common among the cells on its nets that already have
# one, counted once a connection. Clock, scan-in and scan-enable pins are left out because the stitched
# chains and the trees cross units, and so are nets of more than 64 pins, which are broadcasts. Rounds
# repeat outwards from the named cells, so a cell a few levels from any register still gets a unit. A
# tie goes to the unit first in name order, so the result does not depend on the order of the DEF.
# Cells that no round reaches are drawn grey.
skip_pins = {"CLK", "GCLK", "clk", "SE", "SI"}
cell_nets = collections.defaultdict(list)
kept_nets = []
for net in nets:
    members = [inst for inst, pin_name in net if inst != "PIN" and pin_name not in skip_pins
               and inst in components and inst not in fixed]
    if 2 <= len(members) <= 64:
        index = len(kept_nets)
        kept_nets.append(members)
        for inst in members:
            cell_nets[inst].append(index)
order = {unit: position for position, unit in enumerate(sorted(set(unit_of.values())))}
open_cells = sorted(name for name in components
                    if name not in unit_of and name not in fixed and name not in macros)
for round_number in range(1, 11):
    found = {}
    for name in open_cells:
        votes = collections.Counter()
        for index in cell_nets.get(name, []):
            for other in kept_nets[index]:
                if other != name and other in unit_of:
                    votes[unit_of[other]] += 1
        if votes:
            found[name] = max(votes, key=lambda unit: (votes[unit], -order[unit]))
    if not found:
        break
    unit_of.update(found)
    open_cells = [name for name in open_cells if name not in found]
    print(f"unit_picture: round {round_number}: {len(found)} cells assigned, {len(open_cells)} left")
for name in open_cells:
    fixed[name] = "unassigned"

# Report the shares
cells = len(components) - len(macros) - sum(1 for kind in fixed.values() if kind == "fill and taps")
print(f"unit_picture: {cells} standard cells without fill and taps, {named} by name")
by_unit = collections.Counter(unit_of.values())
for unit in sorted(by_unit, key=lambda unit: (unit_group[re.sub(r"\[\d+\]$", "", unit)], unit)):
    print(f"unit_picture: unit {unit:24s} {by_unit[unit]:6d} cells {100.0 * by_unit[unit] / cells:5.1f}%")
by_group = collections.Counter(unit_group[re.sub(r"\[\d+\]$", "", unit)] for unit in unit_of.values())
for name, colour, prefixes in GROUPS:
    print(f"unit_picture: group {name:22s} {by_group[name]:6d} cells {100.0 * by_group[name] / cells:5.1f}%")
by_kind = collections.Counter(fixed.values())
for kind in ("clock tree", "scan enable tree", "unassigned"):
    print(f"unit_picture: grey  {kind:22s} {by_kind[kind]:6d} cells {100.0 * by_kind[kind] / cells:5.1f}%")

# Build the picture as a layout, one layer a colour
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("qarb")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return layers[name]


def cell_box(name):
    master, x, y, orient = components[name]
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


x0, y0, x1, y1 = die
top.shapes(layer("core")).insert(db.Box(x0, y0, x1, y1))
for name in sorted(components):
    if name in macros:
        continue
    if name in unit_of:
        kind = unit_group[re.sub(r"\[\d+\]$", "", unit_of[name])]
    else:
        kind = "grey"
    top.shapes(layer(kind)).insert(cell_box(name))
for name in macros:
    top.shapes(layer("macros")).insert(cell_box(name))

# Draw each M9 stripe as its centre line
# A stripe is 1.6 um wide, over three pixels, and would hide a column of cells.
for left, bottom, right, upper in straps:
    centre = (left + right) // 2
    top.shapes(layer("straps")).insert(db.Box(centre - 200, bottom, centre + 200, upper))

# Draw the pins as ticks
# A pin is 84 nm long, far below a pixel, so each is drawn as a tick 4 um long and 0.6 um wide across
# the die edge.
tick = 4000
for pin in pins:
    px, py = pin["at"]
    if px <= x0 + 500 or px >= x1 - 500:
        edge = x0 if px <= x0 + 500 else x1
        box = db.Box(edge - tick // 2, py - 300, edge + tick // 2, py + 300)
    else:
        edge = y0 if py <= y0 + 500 else y1
        box = db.Box(px - 300, edge - tick // 2, px + 300, edge + tick // 2)
    top.shapes(layer("pins")).insert(box)
top.shapes(layer("outline")).insert(db.Box(x0, y0, x1, y1))

# Draw the legend below the die
generator = db.TextGenerator.default_generator()
swatch = 5000
text_height = 4500
columns = 4
column_width = (x1 - x0) // columns
legend = [(name, colour) for name, colour, prefixes in GROUPS]
legend += [("fill, clock tree", NEUTRAL), ("SRAM macros", MACRO_FILL), ("M9 straps", STRAP)]
rows = (len(legend) + columns - 1) // columns
legend_top = y0 - 6000
for position, (name, colour) in enumerate(legend):
    column, row = position % columns, position // columns
    left = x0 + column * column_width
    bottom = legend_top - (row + 1) * 8000
    key = "legend " + colour
    top.shapes(layer(key)).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
    text = generator.text(name, layout.dbu, text_height * layout.dbu)
    text.move(left + swatch + 1500, bottom)
    top.shapes(layer("text")).insert(text)
legend_bottom = legend_top - rows * 8000 - 2000

# Set the drawing style of each layer
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("qarb").cell_index(), index)


def style(name, fill, frame=None, pattern=0, line=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = hex_colour(fill)
    node.frame_color = hex_colour(frame or fill)
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)


# Later layers in the list are drawn on top.
view.clear_layers()
style("core", "#eeeeee")
style("grey", NEUTRAL)
for name, colour, prefixes in GROUPS:
    if name in layers:
        style(name, colour)
style("macros", MACRO_FILL, "#000000", line=1)
style("straps", STRAP)
for name, colour in legend:
    if "legend " + colour in layers:
        style("legend " + colour, colour, "#000000")
style("text", TEXT)
style("pins", PIN)
style("outline", "#ffffff", "#000000", pattern=1, line=1)

# Write the image with three times oversampling
view.max_hier()
width_px = 540
margin = 4000
target = db.DBox((x0 - margin) * layout.dbu, (legend_bottom - margin) * layout.dbu,
                 (x1 + margin) * layout.dbu, (y1 + margin) * layout.dbu)
height_px = round(width_px * target.height() / target.width())
if os.path.exists(image_file):
    os.remove(image_file)
try:
    view.save_image_with_options(image_file, width_px, height_px, 0, 3, 0, target, False)
except RuntimeError as error:
    fail(f"cannot write {image_file}: {error}")
if not os.path.exists(image_file) or os.path.getsize(image_file) == 0:
    fail(f"no image written to {image_file}")
print(f"unit_picture: wrote {image_file}, {width_px} x {height_px} pixels")
