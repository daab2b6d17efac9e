# ==============================================================================
# eco_picture.py
# Picture of the metal-only change over the floorplan
# ==============================================================================
#
# Usage: python eco_picture.py START_DEF ECO_DEF SPARES_TSV PNG [WIDTH]

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lef_files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(lef_dir, name + ".lef")
              for name in ("fakeram_256x128", "fakeram_256x64", "asap7_tech_1x_201209")]

SPARE_COLUMNS = ["spare", "cell", "group", "x_um", "y_um", "function", "distance_um"]
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")

# Colours, in drawing order, so that the layers later in the list are on top
COLOURS = {
    "cells":    0xececec, "sram": 0xe4e9f2, "frame":  0x303030, "spare":    0xa8a8a8, "group": 0x707070,
    "M1":       0xa6761d, "M2":   0x1f78b4, "M3":     0x33a02c, "M4":       0xff7f00,
    "M5":       0xe31a1c, "M6":   0x6a3d9a, "M7":     0x00a0a0,
    "register": 0x111111, "gate": 0xe0007a, "buffer": 0xf0b400, "backdrop": 0xffffff, "text":  0x000000,
}
METALS = ["M%d" % number for number in range(1, 8)]
KINDS = (("register", "Spare flop"), ("gate", "Spare gate"), ("buffer", "Spare buffer"))


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lef():
    sizes, vias = {}, {}
    for lef_file in lef_files:
        with open(lef_file) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
        for name, body in re.findall(r"^VIA\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            vias[name] = {int(number) for number in re.findall(r"LAYER\s+M(\d+)\b", body)}
    if not sizes or not vias:
        raise Failure("no cell sizes or vias in " + lef_dir)
    return sizes, vias


# Components, vias and the routing text of every net, which is kept whole so
# that the two layouts can be compared net by net.
def read_def(path):
    units, die, components, vias, routes = None, None, {}, {}, {}
    section, net, complete = None, [], False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section == "NETS" and words[0] != "END":
                net.append(line.strip())
                if net[-1].endswith(";"):
                    text = " ".join(net)
                    start = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
                    routes[net[0].split()[1]] = text[start.start():].rstrip(" ;") if start else ""
                    net = []
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA" and units is not None:
                die = db.DBox(*[int(value) / units for value in re.findall(r"-?\d+", line)[:4]])
            elif words[0] in ("COMPONENTS", "VIAS", "NETS"):
                if die is None:
                    raise Failure("no UNITS or DIEAREA before %s in %s" % (words[0], path))
                section = words[0]
            elif words[0] == "END":
                if net:
                    raise Failure("net %s in %s has no end" % (net[0].split()[1], path))
                complete = complete or words[1:] == ["DESIGN"]
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not placed:
                    raise Failure("no placement of component %s in %s" % (words[1], path))
                components[words[1].replace("\\", "")] = (words[2], int(placed.group(1)) / units,
                                                          int(placed.group(2)) / units, placed.group(3))
            elif section == "VIAS" and words[0] == "-":
                vias[words[1]] = {int(number) for number in re.findall(r"\bM(\d+)\b", line)}
    if die is None or not components or not routes:
        raise Failure("no DIEAREA, COMPONENTS or NETS section in " + path)
    if not complete:
        raise Failure(path + " ends before END DESIGN")
    return {"units": units, "die": die, "components": components, "vias": vias, "routes": routes}


# Wire segments and top metal of one net. Only what the router writes is
# accepted: statements of points, with * for a repeated coordinate, that end in
# a via, a RECT patch or neither.
STATEMENT = re.compile(r"M(\d+)(?: TAPER)?((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)"
                       r"(?: (\w+)| RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \))?")


def wires(name, route, vias, units):
    segments, metals = [], set()
    for statement in re.split(r" ?(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) ", route)[1:]:
        found = STATEMENT.fullmatch(statement)
        if not found or (found.group(3) and found.group(3) not in vias):
            raise Failure("net %s: cannot parse routing %s" % (name, statement))
        metals |= {int(found.group(1))} | vias.get(found.group(3), set())
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)", found.group(2)):
            if previous is None and "*" in (x, y):
                raise Failure("net %s: no coordinate for * in %s" % (name, statement))
            point = (previous[0] if x == "*" else int(x) / units, previous[1] if y == "*" else int(y) / units)
            if previous is not None and point != previous:
                segments.append((previous, point))
            previous = point
    return segments, "M%d" % max(metals)


def main():
    if len(sys.argv) not in (5, 6):
        raise Failure("usage: eco_picture.py START_DEF ECO_DEF SPARES_TSV PNG [WIDTH]")
    start_def, eco_def, spares_file, image_file = sys.argv[1:5]
    width = int(sys.argv[5]) if len(sys.argv) == 6 else 1200
    sizes, vias = read_lef()
    start = read_def(start_def)
    eco = read_def(eco_def)
    vias.update(eco["vias"])

    # Spares of the start layout and those in use
    spares = {name: entry for name, entry in start["components"].items() if SPARE_NAME.match(name)}
    if not spares:
        raise Failure("no spare cells in " + start_def)
    moved = sorted(name for name, entry in spares.items() if eco["components"].get(name) != entry)
    if moved:
        raise Failure("%d spares, first %s, are not placed alike in both layouts" % (len(moved), moved[0]))
    used = {}
    with open(spares_file) as table:
        if table.readline().rstrip("\n").split("\t") != SPARE_COLUMNS:
            raise Failure("%s has no header line %s" % (spares_file, " ".join(SPARE_COLUMNS)))
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(SPARE_COLUMNS):
                raise Failure("%s line %d: %d fields, not %d"
                              % (spares_file, number, len(fields), len(SPARE_COLUMNS)))
            spare, cell, group = fields[:3]
            for design, path in ((start, start_def), (eco, eco_def)):
                if design["components"].get(spare, ("",))[0] != cell:
                    raise Failure("%s line %d: no %s of cell %s in %s" % (spares_file, number, spare, cell, path))
            if spare not in spares or SPARE_NAME.match(spare).group(1) != group:
                raise Failure("%s line %d: %s is no spare of group %s" % (spares_file, number, spare, group))
            used[spare] = "register" if cell.startswith(("SDF", "DFF")) else \
                "buffer" if cell.startswith("BUF") else "gate"
    if not used:
        raise Failure("no spares in " + spares_file)

    # Nets routed again
    changed = sorted(name for name, route in eco["routes"].items() if route != start["routes"].get(name))
    if not changed:
        raise Failure("no net of %s is routed differently from %s" % (eco_def, start_def))
    nets = {name: wires(name, eco["routes"][name], vias, eco["units"]) for name in changed}
    for name, (_, metal) in nets.items():
        if metal not in METALS:
            raise Failure("net %s reaches %s, above M7" % (name, metal))

    # Shapes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("olingo_sre")
    layers = {key: layout.layer(number, 0) for number, key in enumerate(COLOURS)}
    die = eco["die"]

    # Text as polygons, so that it scales with the picture. The default font's
    # capitals are 0.7 of its magnification high.
    def text(string, x, y, height, backdrop=False):
        glyphs = db.TextGenerator.default_generator().text(string, layout.dbu, height / 0.7)
        glyphs.move(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
        top.shapes(layers["text"]).insert(glyphs)
        if backdrop:
            top.shapes(layers["backdrop"]).insert(glyphs.bbox().enlarged(300, 300))

    # Floorplan without fill, decap and tap cells
    boxes = {}
    for name, (master, x, y, orientation) in eco["components"].items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            raise Failure("no size for cell %s of %s" % (master, name))
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        boxes[name] = db.DBox(x, y, x + cell_width, y + cell_height)
        for key in ("sram", "frame") if master.startswith("fakeram") else ("cells",):
            top.shapes(layers[key]).insert(boxes[name])
    top.shapes(layers["frame"]).insert(die)

    # Spares are enlarged, as a cell row is about one pixel high.
    groups = {}
    for name in spares:
        mark = boxes[name].enlarged(0.6, 0.6) if name in used else boxes[name].enlarged(0.35, 0.35)
        top.shapes(layers[used.get(name, "spare")]).insert(mark)
        group = SPARE_NAME.match(name).group(1)
        groups[group] = groups.get(group, db.DBox()) + mark
    for group, outline in groups.items():
        outline = outline.enlarged(1.0, 1.0)
        top.shapes(layers["group"]).insert(outline)
        text(group, outline.left, outline.top + 0.6, 3.0, backdrop=True)

    # Each net in the colour of its top metal
    for segments, metal in nets.values():
        for start_point, end_point in segments:
            path = db.DPath([db.DPoint(*start_point), db.DPoint(*end_point)], 0.5, 0.25, 0.25)
            top.shapes(layers[metal]).insert(path)

    # Title and legend
    used_groups = {SPARE_NAME.match(name).group(1) for name in used}
    text("Metal-only change of olingo_sre", die.left, die.top + 12, 5.0)
    text("%d of %d spare cells used in %d of %d groups, %d nets routed again"
         % (len(used), len(spares), len(used_groups), len(groups), len(nets)), die.left, die.top + 4, 3.6)
    counts = {metal: sum(1 for _, top_metal in nets.values() if top_metal == metal) for metal in METALS}
    columns = (("Spare cells", [("spare", "Spare, unused")] + list(KINDS) + [("group", "Group and number")]),
               ("Nets by top metal", [(metal, "%s  %d nets" % (metal, counts[metal])) for metal in METALS[:4]]),
               ("", [(metal, "%s  %d nets" % (metal, counts[metal])) for metal in METALS[4:]]),
               ("Floorplan", [("sram", "SRAM macro"), ("cells", "Standard cells")]))
    column_width = die.width() / len(columns)
    for column, (title, entries) in enumerate(columns):
        left = die.left + column * column_width
        row = die.bottom - 12
        text(title, left, row, 3.6)
        for key, label in entries:
            row -= 7
            for layer in (key, "frame") if key in ("sram", "cells") else (key,):
                top.shapes(layers[layer]).insert(db.DBox(left, row, left + 5, row + 4))
            text(label, left + 7, row, 3.6)

    # Picture
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for key, colour in COLOURS.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/0" % layout.get_info(layers[key]).layer
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if key in ("frame", "group") else 0
        node.width = 2 if key == "frame" else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    box = top.dbbox().enlarged(4, 4)
    view.zoom_box(box)
    height = int(round(width * box.height() / box.width()))

    # The picture is written beside its final name and then moved, so that a
    # failed run never leaves part of one.
    partial = os.path.join(os.path.dirname(os.path.abspath(image_file)), ".partial_" + os.path.basename(image_file))
    view.save_image(partial, width, height)
    os.replace(partial, image_file)
    print("eco_picture: %s, %d spares used, %d nets routed again" % (image_file, len(used), len(nets)))


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError, IndexError) as error:
        sys.exit("eco_picture: FAIL " + str(error))
