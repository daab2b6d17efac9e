#!/usr/bin/env python3
# ==============================================================================
# drop_map.py
# Static IR drop of a sign-off run by region of the floorplan, with its map
# ==============================================================================
"""Usage: drop_map.py RUN_DIR DEF PNG [--supply VOLTS]

Reads the per-pin voltages of a sign-off run's static drop analysis
(ir/VDD.voltage.csv and ir/VSS.voltage.csv) and the macros of the layout's
DEF, and prints the worst and mean drop of each rail in each region: the
SRAM macros' own pins, the macro field between the stacks (the channels),
the strip under the stacks, the column west of the field and the region
east of it. It draws the larger of the two rails' drops on a 2.5 um grid,
with the macros outlined, into PNG.

Exits with 1 if a file is missing, a line does not parse, a VDD pin lies
above the supply or a region holds no pin.
"""

import os
import re
import struct
import sys
import zlib

import numpy as np

GRID = 2.5
SCALE = 4


def fail(message):
    print("FAIL drop map: " + message)
    sys.exit(1)


def macro_boxes(def_file):
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = {}
    for name in ("fakeram_256x128", "fakeram_256x64"):
        with open(os.path.join(lef_dir, name + ".lef")) as lef:
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
        if not found:
            fail("no size in the LEF of " + name)
        sizes[name] = (float(found.group(1)), float(found.group(2)))
    units = die = None
    boxes = []
    section = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (0.0, 0.0, max(points[0::2]) / units, max(points[1::2]) / units)
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif section == "COMPONENTS" and words[0] == "END":
                break
            elif section == "COMPONENTS" and words[0] == "-" and "fakeram" in line:
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not placed or words[2] not in sizes:
                    fail("cannot place macro " + words[1])
                x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
                width, height = sizes[words[2]]
                boxes.append((words[1], x, y, x + width, y + height))
    if units is None or die is None or not boxes:
        fail("no units, die or macros in " + def_file)
    return die, boxes


def read_rail(path, supply, rail):
    if not os.path.isfile(path):
        fail("no " + path)
    points = []
    with open(path) as table:
        header = table.readline().strip().split(",")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail("%s has no voltage header" % path)
        for number, line in enumerate(table, 2):
            fields = line.strip().split(",")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                fail("%s line %d does not parse" % (path, number))
            if rail == "VDD" and volts > supply + 1e-6:
                fail("%s line %d: %s at %.6f V, above the %.3f V supply" % (path, number, fields[0], volts, supply))
            drop = supply - volts if rail == "VDD" else volts
            points.append((fields[0], x, y, drop))
    if not points:
        fail(path + " holds no pin")
    return points


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) < 4:
        fail("usage: drop_map.py RUN_DIR DEF PNG [--supply VOLTS]")
    run, def_file, png = argv[1:4]
    supply = float(argv[argv.index("--supply") + 1]) if "--supply" in argv else 0.7
    die, boxes = macro_boxes(def_file)
    banks = [box for box in boxes if "u_bank_" in box[0]]
    if not banks:
        fail("no bank macros in " + def_file)
    field_lx = min(box[1] for box in banks)
    field_ux = max(box[3] for box in banks)
    strip_top = min(box[2] for box in banks)
    macro_names = {box[0] for box in boxes}

    def region(name, x, y):
        if name in macro_names:
            return "SRAM pins"
        if x < field_lx:
            return "west column"
        if x >= field_ux:
            return "east region"
        if y < strip_top:
            return "south strip"
        return "macro field"

    regions = ("SRAM pins", "macro field", "south strip", "west column", "east region")
    columns = int(np.ceil(die[2] / GRID))
    rows = int(np.ceil(die[3] / GRID))
    grid = np.zeros((rows, columns))
    print("Drop: run %s, supply %.3f V, die %.2f x %.2f um" % (run, supply, die[2], die[3]))
    for rail in ("VDD", "VSS"):
        points = read_rail(os.path.join(run, "ir", rail + ".voltage.csv"), supply, rail)
        by_region = {name: [] for name in regions}
        for name, x, y, drop in points:
            by_region[region(name, x, y)].append(drop)
            column = min(int(x / GRID), columns - 1)
            row = min(int(y / GRID), rows - 1)
            grid[row, column] = max(grid[row, column], drop)
        worst = max(point[3] for point in points)
        place = max(points, key=lambda point: point[3])
        print("Drop: %s worst %.2f mV (%.2f%%) at %s (%.1f, %.1f)" % (
            rail, worst * 1e3, 100.0 * worst / supply, place[0], place[1], place[2]))
        for name in regions:
            values = by_region[name]
            if not values:
                fail("no %s pin in the %s" % (rail, name))
            print("Drop: %s %-12s %7d pins  worst %5.2f mV (%.2f%%)  mean %5.2f mV" % (
                rail, name, len(values), max(values) * 1e3, 100.0 * max(values) / supply,
                1e3 * sum(values) / len(values)))
    # White at no drop to dark red at the worst, macros outlined in blue
    scale = grid / grid.max() if grid.max() > 0 else grid
    image = np.empty((rows, columns, 3), dtype=np.uint8)
    image[..., 0] = 255 - (75 * scale).astype(np.uint8)
    image[..., 1] = (255 * (1.0 - scale)).astype(np.uint8)
    image[..., 2] = (255 * (1.0 - scale)).astype(np.uint8)
    image = np.repeat(np.repeat(image, SCALE, axis=0), SCALE, axis=1)
    for _, lx, ly, ux, uy in boxes:
        x0, x1 = int(lx / GRID * SCALE), min(int(ux / GRID * SCALE), image.shape[1] - 1)
        y0, y1 = int(ly / GRID * SCALE), min(int(uy / GRID * SCALE), image.shape[0] - 1)
        image[y0:y1 + 1, [x0, x1]] = (40, 60, 200)
        image[[y0, y1], x0:x1 + 1] = (40, 60, 200)
    write_png(png, np.ascontiguousarray(image[::-1]))
    print("Drop: map %s, %.1f x %.1f um cells, white 0 to red %.2f mV" % (png, GRID, GRID, grid.max() * 1e3))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
