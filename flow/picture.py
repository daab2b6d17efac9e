# ==============================================================================
# picture.py
# Picture of the final layout by unit
# ==============================================================================
#
# Usage: python picture.py DEF PNG WIDTH [--regions]

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
regions = sys.argv[4:] == ["--regions"]
if sys.argv[4:] and not regions:
    sys.exit("picture: unknown option " + " ".join(sys.argv[4:]))
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64")]

# ------------------------------------------------------------------------------
# Unit groups
# ------------------------------------------------------------------------------

# Legend columns, each a title and its entries: key, label, colour and the
# units drawn in it. Cells outside every unit go to "other".
LEGEND = (
    ("West", (("ingress",    "Ingress parser",   0x1f4e9c, ("u_ingress",)),
              ("correlator", "Delay correlator", 0x4f94d4, ("u_correlator",)),
              ("tracker",    "Drift tracker",    0x9cc8ee, ("u_tracker",)))),
    ("Macro field", (("obuf", "Occasion buffer", 0x2f9e48, ("u_obuf",)),
                     ("sram", "SRAM macro",      0xe4e9f2, ()))),
    ("East", (("ramp",   "Ramp generators",  0xe8c020, ("u_ramp",)),
              ("lanes",  "Lanes",            0xee7d2a, ("gen_lane[0].u_lane", "gen_lane[1].u_lane")),
              ("gram",   "Gram accumulator", 0xc8372d, ("u_gram_acc",)),
              ("scorer", "Rank scorer",      0x8e4aa8, ("u_ldl", "u_scorer")),
              ("egress", "Egress",           0x5c3a21, ("u_egress",)))),
    ("Other", (("other", "Buffers, reset, top", 0xc4c4c4, ()),
               ("pins",  "Signal pins",         0x000000, ()))),
)
UNIT_KEYS = {unit: entry[0] for _, entries in LEGEND for entry in entries for unit in entry[3]}
COLOURS = {entry[0]: entry[2] for _, entries in LEGEND for entry in entries}

# ------------------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------------------

sizes = {}
for lef_file in lef_files:
    with open(lef_file) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if found:
            sizes[name] = (float(found.group(1)), float(found.group(2)))
if not sizes:
    sys.exit("picture: no cell sizes in " + lef_dir)

# ------------------------------------------------------------------------------
# Components and pins
# ------------------------------------------------------------------------------

# Only the header, components and pins are read, so the routing is left out.
units = None
die = None
components = []
pins = []
section = None
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            points = [float(value) for value in re.findall(r"-?\d+", line)]
            die = db.DBox(points[0] / units, points[1] / units, points[2] / units, points[3] / units)
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and words[1] in ("COMPONENTS", "PINS"):
            section = None
            if words[1] == "PINS":
                break
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not placed:
                sys.exit("picture: no placement on one line with component " + words[1])
            components.append((words[1].replace("\\", ""), words[2],
                               int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3)))
        elif section == "PINS" and words[0] == "+" and words[1] in ("PLACED", "FIXED"):
            pins.append((int(words[3]) / units, int(words[4]) / units))
if die is None or not components or not pins:
    sys.exit("picture: no die area, components or pins found in " + def_file)

# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("olingo_sre")
layers = {key: layout.layer(number, 0) for number, key in enumerate(list(COLOURS) + ["frame", "region", "text"])}


# Text as polygons, so that it scales with the picture. The default font's
# capitals are 0.7 of its magnification high.
def text(string, x, y, height, centred=False):
    glyphs = db.TextGenerator.default_generator().text(string, layout.dbu, height / 0.7)
    if centred:
        x -= glyphs.bbox().width() * layout.dbu / 2
    top.shapes(layers["text"]).insert(glyphs.moved(int(round(x / layout.dbu)), int(round(y / layout.dbu))))


# Fill, decap and tap cells are left out, so that free rows stay white.
srams = []
for name, master, x, y, orientation in components:
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if master not in sizes:
        sys.exit("picture: no size for cell %s of %s" % (master, name))
    cell_width, cell_height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = db.DBox(x, y, x + cell_width, y + cell_height)
    if master.startswith("fakeram"):
        srams.append((name, box))
        top.shapes(layers["sram"]).insert(box)
        top.shapes(layers["frame"]).insert(box)
        continue
    unit = re.match(r"^((?:[^.]*\.)*?u_[^.]+)\.", name)
    top.shapes(layers[UNIT_KEYS.get(unit.group(1), "other") if unit else "other"]).insert(box)
if not srams:
    sys.exit("picture: no SRAMs found in " + def_file)

# Bank name inside each macro, from u_bank_a0_high and the like
for name, box in srams:
    bank = re.search(r"u_bank_(\w\d)_", name)
    if bank:
        text(bank.group(1).upper(), box.center().x, box.top - 8, 4.0, centred=True)
    else:
        text("state", box.center().x, box.top - 8, 3.0, centred=True)

# Channels and band of the square outline: each channel between the facing
# stacks of a pair, the band below the lowest stack
if regions:
    stacks = {}
    for name, box in srams:
        bank = re.search(r"u_bank_([ab])(\d)_", name)
        if bank:
            key = (bank.group(1), bank.group(2))
            stacks[key] = stacks[key] + box if key in stacks else box
    if len(stacks) != 8:
        sys.exit("picture: %d bank stacks found, 8 expected" % len(stacks))
    band_top = min(box.bottom for box in stacks.values())
    for occasion in "0123":
        a_stack, b_stack = stacks[("a", occasion)], stacks[("b", occasion)]
        channel = db.DBox(a_stack.right, band_top, b_stack.left, a_stack.top)
        top.shapes(layers["region"]).insert(channel)
        text("C" + occasion, channel.center().x, channel.top - 8, 3.6, centred=True)
    band = db.DBox(die.left + 1.08, die.bottom + 1.08, die.right - 1.08, band_top)
    top.shapes(layers["region"]).insert(band)
    text("band", band.right - 14, band.top - 6, 3.6)

# Signal pins as ticks outside the die edge. The supply pins are the M7
# straps, which lie inside the die and are left out.
for x, y in pins:
    if x - die.left < 0.5:
        top.shapes(layers["pins"]).insert(db.DBox(die.left - 2.5, y - 0.2, die.left, y + 0.2))
    elif die.right - x < 0.5:
        top.shapes(layers["pins"]).insert(db.DBox(die.right, y - 0.2, die.right + 2.5, y + 0.2))
    elif y - die.bottom < 0.5:
        top.shapes(layers["pins"]).insert(db.DBox(x - 0.5, die.bottom - 2.5, x + 0.5, die.bottom))
    elif die.top - y < 0.5:
        top.shapes(layers["pins"]).insert(db.DBox(x - 0.5, die.top, x + 0.5, die.top + 2.5))
top.shapes(layers["frame"]).insert(die)

# Legend below the die, one column a group
column_width = die.width() / len(LEGEND)
for column, (title, entries) in enumerate(LEGEND):
    left = die.left + column * column_width
    row = die.bottom - 12
    text(title, left, row, 3.6)
    for key, label, _, _ in entries:
        row -= 7
        top.shapes(layers[key]).insert(db.DBox(left, row, left + 5, row + 4))
        if key == "sram":
            top.shapes(layers["frame"]).insert(db.DBox(left, row, left + 5, row + 4))
        text(label, left + 7, row, 3.6)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()

# Layers later in the list are drawn on top. Regions are drawn as dashed
# outlines only.
for key in list(COLOURS) + ["frame", "region", "text"]:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0" % layout.get_info(layers[key]).layer
    colour = {"frame": 0x303030, "region": 0x202020, "text": 0x000000}.get(key, COLOURS.get(key))
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if key in ("frame", "region") else 0
    node.width = 2 if key in ("frame", "region") else 1
    if key == "region":
        node.line_style = 2
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = top.dbbox().enlarged(4, 4)
view.zoom_box(box)
height = int(round(width * box.height() / box.width()))
view.save_image(image_file, width, height)
