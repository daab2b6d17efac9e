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

    # A net is touched when the change gives it other pins, makes it or
    # removes it. Every other net must keep its wiring.
    kinds = ("touched", "untouched")
    removed = {kind: Counter() for kind in kinds}
    added = {kind: Counter() for kind in kinds}
    nets_by_layer = {kind: {} for kind in kinds}
    rerouted = {kind: [] for kind in kinds}
    layers = set()
    empty = {"shapes": Counter(), "pins": []}
    for name in sorted(set(start_nets) | set(changed_nets)):
        before = start_nets.get(name, empty)
        after = changed_nets.get(name, empty)
        for shape in list(before["shapes"]) + list(after["shapes"]):
            layers.update(layers_of(shape))
        if before["shapes"] == after["shapes"]:
            continue
        touched = name not in start_nets or name not in changed_nets or \
            sorted(before["pins"]) != sorted(after["pins"])
        kind = kinds[0] if touched else kinds[1]
        rerouted[kind].append(name)
        for shape, count in (before["shapes"] - after["shapes"]).items():
            for layer in layers_of(shape):
                removed[kind][layer] += count
                nets_by_layer[kind].setdefault(layer, set()).add(name)
        for shape, count in (after["shapes"] - before["shapes"]).items():
            for layer in layers_of(shape):
                added[kind][layer] += count
                nets_by_layer[kind].setdefault(layer, set()).add(name)

    order = sorted(layers, key=lambda l: (int(l[1:]) if l[1:].isdigit() else 99, l[0] == "M"))
    changed_masks = [layer for layer in order if any(layer in nets_by_layer[kind] for kind in kinds)]
    with open(args.tsv, "w") as handle:
        handle.write("layer\ttouched_removed\ttouched_added\ttouched_nets"
                     "\tuntouched_removed\tuntouched_added\tuntouched_nets\tmask_changes\n")
        for layer in order:
            row = [layer]
            for kind in kinds:
                row += [removed[kind][layer], added[kind][layer], len(nets_by_layer[kind].get(layer, ()))]
            row.append("yes" if layer in changed_masks else "no")
            handle.write("\t".join(str(field) for field in row) + "\n")
    print(f"eco_shapes: {len(rerouted['touched']) + len(rerouted['untouched'])} nets rerouted, "
          f"{len(set(changed_nets) - set(start_nets))} new, {len(set(start_nets) - set(changed_nets))} removed")
    print(f"eco_shapes: {len(rerouted['touched'])} touched nets and {len(rerouted['untouched'])} untouched nets "
          f"have other wiring")
    for name in rerouted["untouched"][:10]:
        print(f"eco_shapes: untouched net rerouted: {name}")
    print("eco_shapes: masks that change: " + (" ".join(changed_masks) if changed_masks else "none"))
    print("eco_shapes: masks kept: " + (" ".join(l for l in order if l not in changed_masks) or "none"))
    for layer in changed_masks:
        print(f"eco_shapes: {layer:4s} touched {removed['touched'][layer]:6d} removed {added['touched'][layer]:6d} added "
              f"on {len(nets_by_layer['touched'].get(layer, ())):4d} nets; untouched "
              f"{removed['untouched'][layer]:6d} removed {added['untouched'][layer]:6d} added "
              f"on {len(nets_by_layer['untouched'].get(layer, ())):4d} nets")

if __name__ == "__main__":
    main()
