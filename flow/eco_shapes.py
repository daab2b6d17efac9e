#!/usr/bin/env python3
# ==============================================================================
# eco_shapes.py
# Changed routing shapes by layer between two DEF files
# ==============================================================================

import argparse
import re
import sys
from collections import Counter


def fail(message):
    sys.exit(f"eco_shapes: FAIL {message}")


def sections(path):
    found = {}
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if name is None:
                match = re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|ROWS?|DIEAREA)\b", line)
                if match and not line.startswith("END"):
                    if match.group(1) in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
                        name = match.group(1)
                        lines = [line]
                    else:
                        found.setdefault("FLOORPLAN", []).append(line)
                continue
            lines.append(line)
            if line.startswith(f"END {name}"):
                found[name] = lines
                name = None
    if name is not None:
        fail(f"{path}: section {name} has no end")
    for needed in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if needed not in found:
            fail(f"{path}: no {needed} section")
    return found


def nets(lines, path):
    result = {}
    current = None
    for line in lines[1:-1]:
        text = line.strip()
        if text.startswith("- "):
            current = text.split()[1]
            if current in result:
                fail(f"{path}: net {current} twice")
            result[current] = {"pins": [], "shapes": Counter()}
            text = text[len(current) + 2:]
            result[current]["pins"] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
            continue
        if current is None:
            fail(f"{path}: a line outside any net: {text!r}")
        if text.startswith("+ ROUTED") or text.startswith("NEW") or text.startswith("+ FIXED") or text.startswith("+ COVER"):
            body = re.sub(r"^(\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+", "", text).rstrip(" ;")
            result[current]["shapes"][body] += 1
        elif text.startswith("+") or text.startswith("("):
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
            if text.startswith("("):
                result[current]["pins"].extend(pins)
        elif text in (";", ""):
            continue
        else:
            fail(f"{path}: a net line does not parse: {text!r}")
    return result


def layers_of(shape):
    fields = shape.split()
    layer = fields[0]
    via = re.search(r"\)\s+(\w+)$", shape)
    if via and not via.group(1).startswith("RECT") and re.search(r"VIA|via", via.group(1)):
        level = re.match(r"M(\d+)", layer)
        if not level:
            fail(f"a via on {layer}: {shape!r}")
        bottom = int(level.group(1))
        return [f"M{bottom}", f"V{bottom}", f"M{bottom + 1}"]
    return [layer]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    start = sections(args.start)
    changed = sections(args.changed)
    for name in ("FLOORPLAN", "COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        if start.get(name) != changed.get(name):
            print(f"eco_shapes: {name} differs")
        else:
            print(f"eco_shapes: {name} equal")

    start_nets = nets(start["NETS"], args.start)
    changed_nets = nets(changed["NETS"], args.changed)
    removed = Counter()
    added = Counter()
    nets_by_layer = {}
    rerouted = 0
    for name in sorted(set(start_nets) | set(changed_nets)):
        before = start_nets.get(name, {"shapes": Counter(), "pins": []})
        after = changed_nets.get(name, {"shapes": Counter(), "pins": []})
        if before["shapes"] == after["shapes"]:
            continue
        rerouted += 1
        for shape, count in (before["shapes"] - after["shapes"]).items():
            for layer in layers_of(shape):
                removed[layer] += count
                nets_by_layer.setdefault(layer, set()).add(name)
        for shape, count in (after["shapes"] - before["shapes"]).items():
            for layer in layers_of(shape):
                added[layer] += count
                nets_by_layer.setdefault(layer, set()).add(name)
    order = sorted(set(removed) | set(added), key=lambda l: (int(l[1:]) if l[1:].isdigit() else 99, l[0] == "M"))
    with open(args.tsv, "w") as handle:
        handle.write("layer\tshapes_removed\tshapes_added\tnets\n")
        for layer in order:
            handle.write(f"{layer}\t{removed[layer]}\t{added[layer]}\t{len(nets_by_layer[layer])}\n")
    print(f"eco_shapes: {rerouted} nets rerouted, {len(set(changed_nets) - set(start_nets))} new, "
          f"{len(set(start_nets) - set(changed_nets))} removed")
    print("eco_shapes: masks that change: " + (" ".join(order) if order else "none"))
    for layer in order:
        print(f"eco_shapes: {layer:4s} {removed[layer]:6d} removed {added[layer]:6d} added on {len(nets_by_layer[layer])} nets")


if __name__ == "__main__":
    main()
