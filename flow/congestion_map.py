# ==============================================================================
# congestion_map.py
# Global route usage by layer and region
# ==============================================================================
#
# Usage: python congestion_map.py GUIDES DEF PNG [--table TSV]

import argparse
import os
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("guide_file")
parser.add_argument("def_file")
parser.add_argument("image_file")
parser.add_argument("--table", dest="table_file")
arguments = parser.parse_args()


def fail(message):
    sys.exit("FAIL congestion map: " + message)


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Routing layers and their preferred direction in the ASAP7 tech LEF
LAYERS     = ("M2", "M3", "M4", "M5", "M6", "M7")
HORIZONTAL = ("M2", "M4", "M6")
PANELS     = (("Lower layers M2-M4", ("M2", "M3", "M4")),
              ("Upper layers M5-M7", ("M5", "M6", "M7")))

# Keep-out around every macro, as in the floorplan
KEEPOUT = 1.080

# Usage bins from 20% upwards, each a lower bound and a colour
BINS = ((0.2, 0xfff4b0), (0.3, 0xffe45a), (0.4, 0xffc430), (0.5, 0xffa020),
        (0.6, 0xf47418), (0.7, 0xe04414), (0.8, 0xc01010))

lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# ------------------------------------------------------------------------------
# Macro sizes
# ------------------------------------------------------------------------------

sizes = {}
for name in ("fakeram_256x128", "fakeram_256x64"):
    lef_file = os.path.join(lef_dir, name + ".lef")
    if not os.path.exists(lef_file):
        fail("no LEF " + lef_file)
    with open(lef_file) as lef:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    if not found:
        fail("no size in " + lef_file)
    sizes[name] = (float(found.group(1)), float(found.group(2)))

# ------------------------------------------------------------------------------
# Design header
# ------------------------------------------------------------------------------

# Only the header and the SRAMs among the components are read, and the
# file is left at the end of the components.
units = None
die = None
rows = []
tracks = {}
gcell_lines = {"X": [], "Y": []}
macros = []
section = None
with open(arguments.def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section == "COMPONENTS":
            if words[0] == "END":
                break
            if "fakeram" in line and words[0] == "-":
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not placed:
                    fail("no placement for " + words[1])
                macros.append((words[1].replace("\\", ""), words[2], int(placed.group(1)),
                               int(placed.group(2)), placed.group(3)))
        elif words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif words[0] == "ROW":
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] == "TRACKS":
            axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
            for layer in words[8:-1]:
                tracks.setdefault((layer, axis), set()).update(range(start, start + count * step, step))
        elif words[0] == "GCELLGRID":
            axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
            gcell_lines[axis].extend(range(start, start + count * step, step))
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
        elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
            break
if units is None or die is None or not rows:
    fail("no units, die area or rows in " + arguments.def_file)


def micron(value):
    return value / units


# Core from the rows, one row height above the highest
row_heights = np.diff(sorted({y for _, y, _, _ in rows}))
row_height = int(row_heights.min()) if len(row_heights) else 0
core = (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
        max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows) + row_height)

# Capacity per layer: tracks across the layer's preferred direction
track_axes = {}
for layer in LAYERS:
    axis = "Y" if layer in HORIZONTAL else "X"
    if not tracks.get((layer, axis)):
        fail("no %s tracks for %s in %s" % (axis, layer, arguments.def_file))
    track_axes[layer] = (axis, np.array(sorted(tracks[(layer, axis)])))

# ------------------------------------------------------------------------------
# Macro stacks
# ------------------------------------------------------------------------------

banks = {}
macro_boxes = []
for name, master, x, y, orientation in macros:
    if master not in sizes:
        fail("no size for %s of %s" % (master, name))
    width, height = (round(value * units) for value in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (x, y, x + width, y + height)
    macro_boxes.append(box)
    bank = re.search(r"u_bank_([ab])([0-3])(?:_|\.(?:.*\.)?u_)(high|low)(\.|$)", name)
    if bank:
        banks.setdefault((int(bank.group(2)), bank.group(1)), []).append(box)
if not banks:
    fail("no fakeram stacks in " + arguments.def_file)

# Each stack holds two macros (a 256x128 over a 256x64) or three (256x64s),
# the same number in every stack.
stacks = {}
tops = {}
for occasion in range(4):
    for half in "ab":
        parts = banks.get((occasion, half), [])
        if len(parts) not in (2, 3):
            fail("bank %s%d has %d macros, not 2 or 3" % (half, occasion, len(parts)))
        stacks[(occasion, half)] = (min(box[0] for box in parts), min(box[1] for box in parts),
                                    max(box[2] for box in parts), max(box[3] for box in parts))
        tops[(occasion, half)] = max(parts, key=lambda box: box[3])
if len({len(parts) for parts in banks.values()}) != 1:
    fail("the stacks hold different numbers of macros")

# Channel between the facing stacks of each pair
channels = []
for occasion in range(4):
    west, east = sorted((stacks[(occasion, "a")], stacks[(occasion, "b")]))
    channels.append((west[2], east[0]))

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

core_lx, core_ly, core_ux, core_uy = core
band_top = min(box[1] for box in stacks.values()) - round(KEEPOUT * units)
high_bottom = min(box[1] for box in tops.values())
field_lx = min(box[0] for box in stacks.values())
field_ux = max(box[2] for box in stacks.values())
square = (die[2] - die[0]) < 1.5 * (die[3] - die[1])

regions = []
if square:
    outline = "square outline"
    x = core_lx
    for index, (mouth_lx, mouth_ux) in enumerate(channels):
        name = "band west" if index == 0 else "band %d-%d" % (index - 1, index)
        regions.append((name, x, core_ly, mouth_lx, band_top))
        regions.append(("mouth %d" % index, mouth_lx, core_ly, mouth_ux, band_top))
        x = mouth_ux
    regions.append(("band east", x, core_ly, core_ux, band_top))
    for index, (mouth_lx, mouth_ux) in enumerate(channels):
        regions.append(("channel %d low" % index, mouth_lx, band_top, mouth_ux, high_bottom))
        regions.append(("channel %d high" % index, mouth_lx, high_bottom, mouth_ux, core_uy))
else:
    outline = "2:1 outline"
    regions.append(("west column", core_lx, core_ly, field_lx, core_uy))
    for index, (mouth_lx, mouth_ux) in enumerate(channels):
        regions.append(("channel %d" % index, mouth_lx, band_top, mouth_ux, core_uy))
    regions.append(("south band", field_lx, core_ly, field_ux, band_top))
    regions.append(("east region", field_ux, core_ly, core_ux, core_uy))

# Cells over a macro are kept apart, as the lower layers are blocked there.
cover_boxes = list(stacks.values()) + macro_boxes

# ------------------------------------------------------------------------------
# Global route cells
# ------------------------------------------------------------------------------

layer_index = {layer: index for index, layer in enumerate(LAYERS)}
known_layers = {layer for layer, _ in tracks}
boxes = []
smallest = None
net = -1
inside = False
opened = False
with open(arguments.guide_file) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split()
        if inside and len(words) == 5:
            try:
                xlo, ylo, xhi, yhi = int(words[0]), int(words[1]), int(words[2]), int(words[3])
            except ValueError:
                fail("line %d of %s does not parse: %s" % (number, arguments.guide_file, line.strip()))
            if xhi <= xlo or yhi <= ylo or words[4] not in known_layers:
                fail("line %d of %s does not parse: %s" % (number, arguments.guide_file, line.strip()))
            size = min(xhi - xlo, yhi - ylo)
            smallest = size if smallest is None else min(smallest, size)
            if words[4] in layer_index:
                boxes.append((net, layer_index[words[4]], xlo, ylo, xhi, yhi))
        elif len(words) == 1 and words[0] == ")" and inside:
            inside = False
        elif len(words) == 1 and words[0] == "(" and not inside and opened:
            inside = True
            opened = False
        elif len(words) == 1 and words[0] not in ("(", ")") and not inside:
            net += 1
            opened = True
        else:
            fail("line %d of %s does not parse: %s" % (number, arguments.guide_file, line.strip()))
if net < 0 or not boxes:
    fail("no guides in " + arguments.guide_file)
if inside or opened:
    fail("the last net of %s is not closed" % arguments.guide_file)

# Without a GCELLGRID in the DEF, the smallest guide box sets the pitch.
edges = {}
for axis, low, high in (("X", die[0], die[2]), ("Y", die[1], die[3])):
    lines = sorted(set(gcell_lines[axis])) or list(range(low, high, smallest))
    edges[axis] = np.array(lines + ([high] if lines[-1] < high else []))
columns = len(edges["X"]) - 1
grid_rows = len(edges["Y"]) - 1
pitch = int(np.diff(edges["X"]).min())
cells = columns * grid_rows

# ------------------------------------------------------------------------------
# Nets per gcell
# ------------------------------------------------------------------------------

guide = np.array(boxes, dtype=np.int64)
del boxes
column_low  = np.clip(np.searchsorted(edges["X"], guide[:, 2], "right") - 1, 0, columns - 1)
column_high = np.clip(np.searchsorted(edges["X"], guide[:, 4] - 1, "right") - 1, 0, columns - 1)
row_low     = np.clip(np.searchsorted(edges["Y"], guide[:, 3], "right") - 1, 0, grid_rows - 1)
row_high    = np.clip(np.searchsorted(edges["Y"], guide[:, 5] - 1, "right") - 1, 0, grid_rows - 1)

# Every box is spread over its gcells, and a net is counted once a gcell
# and layer, however many of its boxes overlap there.
span = column_high - column_low + 1
count = span * (row_high - row_low + 1)
owner = np.repeat(np.arange(len(guide)), count)
step = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
column = column_low[owner] + step % span[owner]
row = row_low[owner] + step // span[owner]
key = (guide[owner, 0] * len(LAYERS) + guide[owner, 1]) * cells + row * columns + column
key = np.unique(key)
nets = np.bincount(key % (len(LAYERS) * cells), minlength=len(LAYERS) * cells)
nets = nets.reshape(len(LAYERS), grid_rows, columns).astype(float)

# ------------------------------------------------------------------------------
# Usage
# ------------------------------------------------------------------------------

capacity = np.zeros_like(nets)
for index, layer in enumerate(LAYERS):
    axis, positions = track_axes[layer]
    bounds = edges["Y"] if axis == "Y" else edges["X"]
    across = np.searchsorted(positions, bounds[1:]) - np.searchsorted(positions, bounds[:-1])
    capacity[index] = across[:, None] if axis == "Y" else across[None, :]
usage = np.where(capacity > 0, nets / np.maximum(capacity, 1), 0.0)

# Region of each gcell from its centre, moved inside the core
centre_x = np.clip((edges["X"][:-1] + edges["X"][1:]) / 2, core_lx, core_ux - 1)
centre_y = np.clip((edges["Y"][:-1] + edges["Y"][1:]) / 2, core_ly, core_uy - 1)
grid_x, grid_y = np.meshgrid(centre_x, centre_y)
names = ["over macros"] + [region[0] for region in regions] + ["other", "die"]
region_of = np.full((grid_rows, columns), names.index("other"))
for index, (_, lx, ly, ux, uy) in reversed(list(enumerate(regions, 1))):
    region_of[(grid_x >= lx) & (grid_x < ux) & (grid_y >= ly) & (grid_y < uy)] = index
for lx, ly, ux, uy in cover_boxes:
    region_of[(grid_x >= lx) & (grid_x < ux) & (grid_y >= ly) & (grid_y < uy)] = 0

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

note = ("Guide usage by region, %s (nets over tracks per %.2f um gcell, in percent; "
        "macro obstructions are not taken off the capacity)" % (outline, micron(pitch)))
table = []
for index, name in enumerate(names):
    chosen = np.ones_like(region_of, dtype=bool) if name == "die" else region_of == index
    if not chosen.any():
        continue
    figures = []
    for layer in range(len(LAYERS)):
        values = usage[layer][chosen]
        figures.append((100.0 * values.mean(), 100.0 * np.percentile(values, 95)))
    table.append((name, int(chosen.sum()), figures))

print("Congestion: " + note)
print("Congestion: tracks per gcell " + "  ".join(
    "%s %.1f" % (layer, capacity[index].mean()) for index, layer in enumerate(LAYERS)))
print("Congestion: %-16s %6s  %s" % ("region", "gcells", "  ".join("%-11s" % (layer + " mean/p95") for layer in LAYERS)))
for name, size, figures in table:
    print("Congestion: %-16s %6d  %s" % (name, size, "  ".join(
        "%3.0f / %3.0f  " % figure for figure in figures)))

if arguments.table_file:
    with open(arguments.table_file, "w") as output:
        output.write("# " + note + "\n")
        output.write("\t".join(["region", "gcells"] + ["%s_%s" % (layer, kind) for layer in LAYERS
                                                       for kind in ("mean", "p95")]) + "\n")
        for name, size, figures in table:
            output.write("\t".join([name, str(size)] + ["%.1f" % value for figure in figures
                                                         for value in figure]) + "\n")

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
keys = ["bin%d" % index for index in range(len(BINS))] + ["frame", "text"]
layers = {key: layout.layer(number, 0) for number, key in enumerate(keys)}
die_width = micron(die[2] - die[0])
die_height = micron(die[3] - die[1])
gap = 0.08 * die_width
letter = 0.028 * die_width


# Text as polygons, so that it scales with the picture
def text(string, x, y, height):
    glyphs = db.TextGenerator.default_generator().text(string, layout.dbu, height / 0.7)
    top.shapes(layers["text"]).insert(glyphs.moved(int(round(x * units)), int(round(y * units))))


# Panels side by side
for panel, (title, panel_layers) in enumerate(PANELS):
    offset = int(round(panel * (die_width + gap) * units))
    highest = usage[[LAYERS.index(layer) for layer in panel_layers]].max(axis=0)
    for index, (low, _) in enumerate(BINS):
        high = BINS[index + 1][0] if index + 1 < len(BINS) else np.inf
        region = db.Region()
        for row, column in zip(*np.nonzero((highest >= low) & (highest < high))):
            region.insert(db.Box(int(edges["X"][column]), int(edges["Y"][row]),
                                 int(edges["X"][column + 1]), int(edges["Y"][row + 1])))
        top.shapes(layers["bin%d" % index]).insert(region.merged().moved(offset, 0))
    for lx, ly, ux, uy in macro_boxes + [die]:
        top.shapes(layers["frame"]).insert(db.Box(lx, ly, ux, uy).moved(offset, 0))
    text("%s, %s" % (title, outline), micron(die[0] + offset), micron(die[3]) + 0.5 * letter, letter)

# Legend under the panels
left = micron(die[0])
row = micron(die[1]) - 2.2 * letter
bounds = [round(100 * low) for low, _ in BINS]
labels = [("<%d%%" % bounds[0], None)]
labels += [("%d-%d%%" % pair, "bin%d" % index) for index, pair in enumerate(zip(bounds, bounds[1:]))]
labels += [("%d%%+" % bounds[-1], "bin%d" % (len(BINS) - 1)), ("SRAM", "frame")]
for label, key in labels:
    swatch = db.DBox(left, row, left + 1.5 * letter, row + letter)
    if key:
        top.shapes(layers[key]).insert(swatch)
    top.shapes(layers["frame"]).insert(swatch)
    text(label, left + 2.0 * letter, row, letter)
    left += (2 * die_width + gap) / len(labels)

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
colours = {"bin%d" % index: colour for index, (_, colour) in enumerate(BINS)}
colours.update(frame=0x303030, text=0x000000)
for key in keys:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0" % layout.get_info(layers[key]).layer
    node.fill_color = colours[key]
    node.frame_color = colours[key]
    node.dither_pattern = 1 if key == "frame" else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = top.dbbox().enlarged(0.02 * die_width, 0.02 * die_width)
view.zoom_box(box)
width = 900
view.save_image(arguments.image_file, width, int(round(width * box.height() / box.width())))
