#!/usr/bin/env python3
# ==============================================================================
# eco_diff.py
# Logic difference between a layout and a new netlist
# ==============================================================================

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

import numpy


def fail(message):
    sys.exit(f"eco_diff: FAIL {message}")


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_text(text, match.end() - 1)
            cells[name] = cell_record(body)
    return cells


def block_text(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("an unterminated Liberty group")


def cell_record(body):
    record = {"inputs": [], "outputs": {}, "sequential": False}
    if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
        record["sequential"] = True
    for match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        direction = re.search(r"direction\s*:\s*(\w+)", block_text(body, match.end() - 1))
        if direction:
            record.setdefault("buses", {})[match.group(1)] = direction.group(1)
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        pin_body = block_text(body, match.end() - 1)
        inner = re.sub(r"\b(timing|internal_power)\s*\(.*", "", pin_body, flags=re.S)
        direction = re.search(r"direction\s*:\s*(\w+)", inner)
        if not direction:
            continue
        if direction.group(1) == "input":
            record["inputs"].append(pin)
        elif direction.group(1) == "output":
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", inner)
            record["outputs"][pin] = function.group(1) if function else None
    return record


def python_function(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|\S", function)
    out = []
    for token in tokens:
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "!":
            out.append("~")
        elif token in ("(", ")"):
            out.append(token)
        elif token == "0" or token == "1":
            out.append(f"C{token}")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            out.append(f"v['{token}']")
        else:
            fail(f"an unknown token {token!r} in function {function!r}")
    return " ".join(out)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\[\d+:\d+\]|[().,;=\[\]{}:]|\S")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        fail(f"{path}: no module")
    ports = {}
    instances = {}
    assigns = []
    for number, statement in enumerate(module.group(1).split(";")):
        tokens = TOKEN.findall(statement)
        if not tokens or number == 0:
            continue
        head = tokens[0]
        if head in ("input", "output"):
            width = None
            names = tokens[1:]
            if names and names[0].startswith("["):
                high, low = map(int, names[0][1:-1].split(":"))
                width = (high, low)
                names = names[1:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{clean(name)}[{bit}]"] = head
                else:
                    ports[clean(name)] = head
        elif head in ("wire", "inout", "reg", "supply0", "supply1"):
            continue
        elif head == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                fail(f"{path}: an assign that does not parse: {statement.strip()!r}")
            assigns.append((clean(tokens[1]), clean(tokens[3])))
        elif head.startswith("(") or head == "module" or statement.strip().startswith("("):
            continue
        else:
            master = head
            name = clean(tokens[1])
            pins = {}
            index = 2
            if tokens[index] != "(":
                fail(f"{path}: instance {name} does not parse")
            index += 1
            while index < len(tokens):
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    if tokens[index + 2] != "(":
                        fail(f"{path}: pin {pin} of {name} does not parse")
                    if tokens[index + 3] == ")":
                        index += 4
                        continue
                    if tokens[index + 3] == "{":
                        close = tokens.index("}", index)
                        bits = [clean(t) for t in tokens[index + 4:close] if t != ","]
                        for offset, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                        index = close + 2
                        continue
                    net = clean(tokens[index + 3])
                    if tokens[index + 4] != ")":
                        fail(f"{path}: pin {pin} of {name} has an expression")
                    pins[pin] = net
                    index += 5
                else:
                    index += 1
            if pins:
                instances[name] = (master, pins)
    return ports, instances, assigns


# ------------------------------------------------------------------------------
# Random simulation
# ------------------------------------------------------------------------------

class Words:
    """Random patterns with a spread of biases, so that wide ANDs also toggle."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.rng = numpy.random.default_rng(seed)
        self.biases = [0.5, 0.5, 0.75, 0.25, 0.9, 0.1, 0.97, 0.03]
        self.cache = {}

    def word(self, key):
        if key not in self.cache:
            segment = self.width // len(self.biases)
            bits = numpy.concatenate([self.rng.random(segment) < bias for bias in self.biases])
            self.cache[key] = int.from_bytes(numpy.packbits(bits).tobytes(), "big")
        return self.cache[key]


def simulate(name, ports, instances, assigns, cells, words, held):
    """Signature of every net, from random state, macro outputs and inputs."""
    drivers = {}
    loads = {}
    sig = {}
    for port, direction in ports.items():
        if direction == "input":
            sig[port] = words.mask * held[port] if port in held else words.word(("port", port))
    for inst, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            fail(f"{name}: no Liberty cell {master} ({inst})")
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if "[" in pin and cell.get("buses", {}).get(base) == "output":
                cell["outputs"].setdefault(pin, None)
            if pin in cell["outputs"]:
                if net in drivers:
                    fail(f"{name}: net {net} has two drivers")
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
        if not cell["sequential"] and any(function is None for function in cell["outputs"].values()):
            cell["sequential"] = True
        if cell["sequential"]:
            for pin, net in pins.items():
                if pin not in cell["outputs"]:
                    continue
                if master.startswith("ICG"):
                    sig[net] = words.word(("clock", inst))
                elif pin == "QN":
                    sig[net] = words.mask ^ words.word(("state", inst))
                elif pin == "Q":
                    sig[net] = words.word(("state", inst))
                else:
                    sig[net] = words.word(("macro", inst, pin))
    alias = dict(assigns)

    compiled = {}
    order = []
    pending = {}
    ready = []
    for inst, (master, pins) in instances.items():
        cell = cells[master]
        if cell["sequential"]:
            continue
        needed = [pins[pin] for pin in cell["inputs"] if pin in pins]
        pending[inst] = sum(1 for net in needed if net not in sig)
        if pending[inst] == 0:
            ready.append(inst)
    waiting = {}
    for inst, count in pending.items():
        if count:
            master, pins = instances[inst]
            for pin in cells[master]["inputs"]:
                net = pins.get(pin)
                if net is not None and net not in sig:
                    waiting.setdefault(net, []).append(inst)
    constants = {"C0": 0, "C1": words.mask}
    while ready:
        inst = ready.pop()
        master, pins = instances[inst]
        cell = cells[master]
        values = {pin: sig[pins[pin]] for pin in cell["inputs"] if pin in pins}
        for pin, function in cell["outputs"].items():
            net = pins.get(pin)
            if net is None:
                continue
            if function is None:
                fail(f"{name}: output {master}/{pin} has no function")
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile(python_function(function), key[0], "eval")
            value = eval(compiled[key], {"v": values, **constants}) & words.mask
            sig[net] = value
            order.append(inst)
            for follower in waiting.pop(net, []):
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
    for target, source in assigns:
        if source in sig:
            sig[target] = sig[source]
        elif re.fullmatch(r"1'b[01]", source):
            sig[target] = words.mask * int(source[-1])
    stuck = [inst for inst, count in pending.items() if count]
    if stuck:
        fail(f"{name}: {len(stuck)} cells are never evaluated (a loop or an undriven input), first {stuck[0]}")
    return sig, drivers, loads, alias


# ------------------------------------------------------------------------------
# Difference
# ------------------------------------------------------------------------------

def registers(instances, cells):
    found = {}
    for inst, (master, pins) in instances.items():
        cell = cells[master]
        if cell["sequential"] and "D" in pins and not master.startswith("ICG"):
            found[inst] = (master, pins)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held at a value")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ignore", nargs="*", default=["spare_*"], help="start instances that the new netlist lacks")
    parser.add_argument("--weak", nargs="*", default=[], help="start cells too small to drive a spare's wire")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    words = Words(args.width, args.seed)

    start_ports, start_insts, start_assigns = read_netlist(args.start)
    new_ports, new_insts, new_assigns = read_netlist(args.new)
    if set(start_ports) != set(new_ports):
        fail(f"the ports differ: {sorted(set(start_ports) ^ set(new_ports))[:8]}")

    start_sig, start_drivers, start_loads, _ = simulate("start", start_ports, start_insts, start_assigns, cells, words, held)
    new_sig, new_drivers, new_loads, _ = simulate("new", new_ports, new_insts, new_assigns, cells, words, held)

    # Start nets by signature, for either polarity. Clock nets, constants and
    # the spare cells' own nets are never cut points.
    clock_nets = set()
    for inst, (master, pins) in start_insts.items():
        if master.startswith("ICG") or re.match(r"(BUF|INV|CKINV|CKBUF)", master) and any(
                pins.get("A", "").startswith(prefix) for prefix in ("clk", "clknet")):
            clock_nets.update(net for pin, net in pins.items() if pin in cells[master]["outputs"])
    clock_nets.update(net for net in start_sig if net == "clk" or net.startswith("clknet"))
    spare_pattern = re.compile("|".join(fnmatch_regex(pattern) for pattern in args.ignore))
    weak_pattern = re.compile("|".join(fnmatch_regex(pattern) for pattern in args.weak)) if args.weak else None
    by_signature = {}
    for net, value in start_sig.items():
        if net in clock_nets or value in (0, words.mask):
            continue
        driver = start_drivers.get(net)
        if driver and spare_pattern.fullmatch(driver[0]):
            continue
        by_signature.setdefault(value, []).append(net)

    def cut_point(value):
        if value in by_signature:
            return by_signature[value], False
        inverse = words.mask ^ value
        if inverse in by_signature:
            return by_signature[inverse], True
        return None, None

    # Targets: registers the start lacks, and registers whose next state differs.
    start_regs = registers(start_insts, cells)
    new_regs = registers(new_insts, cells)
    targets = []
    for reg, (master, pins) in sorted(new_regs.items()):
        clock_driver = new_drivers.get(pins["CLK"])
        enable = None
        if clock_driver and new_insts[clock_driver[0]][0].startswith("ICG"):
            gate = clock_driver[0]
            enable = new_insts[gate][1]["ENA"]
        if reg in start_regs:
            start_d = start_regs[reg][1]["D"]
            if new_sig[pins["D"]] == start_sig.get(start_d):
                continue
            targets.append({"register": reg, "kind": "rewire", "d": pins["D"], "enable": None,
                            "gate": clock_driver[0] if enable else None})
        else:
            targets.append({"register": reg, "kind": "new", "d": pins["D"], "enable": enable,
                            "gate": clock_driver[0] if enable else None})
    if not targets:
        fail("no register of the new netlist differs from the start layout")
    new_names = set(new_regs)
    for reg in start_regs:
        if reg not in new_names and not spare_pattern.fullmatch(reg):
            fail(f"register {reg} of the start layout is gone from the new netlist")

    # Cone of each target in the new netlist, cut where a start net has the
    # same function.
    new_registers = {t["register"] for t in targets if t["kind"] == "new"}
    cone = {}
    inputs = {}
    state_inputs = {}

    def visit(net):
        if net in cone or net in inputs or net in state_inputs:
            return
        driver = new_drivers.get(net)
        if driver and driver[0] in new_registers:
            state_inputs[net] = (driver[0], driver[1])
            return
        nets, inverted = cut_point(new_sig[net])
        if nets is not None and weak_pattern:
            # A net whose start drivers are all small cells would have to
            # carry a spare's wire. Its driver is built again from a spare.
            strong = [n for n in nets if not weak_pattern.fullmatch(start_insts.get(start_drivers.get(n, ("", ""))[0], ("",))[0])]
            if strong:
                nets = strong
            elif driver and not cells[new_insts[driver[0]][0]]["sequential"]:
                nets = None
        if nets is not None:
            inputs[net] = (nets, inverted)
            return
        if new_sig[net] in (0, words.mask):
            cone[net] = ("constant", new_sig[net] != 0)
            return
        if driver is None:
            fail(f"net {net} of the new netlist has no driver and no match")
        inst, pin = driver
        master, pins = new_insts[inst]
        if cells[master]["sequential"]:
            fail(f"net {net} comes from register {inst}, which has no match in the start layout")
        cone[net] = ("cell", inst, master, pin)
        for input_pin in cells[master]["inputs"]:
            visit(pins[input_pin])

    for target in targets:
        visit(target["d"])
        if target["enable"]:
            visit(target["enable"])
        if target["kind"] == "new":
            pins = new_insts[target["register"]][1]
            own = "QN" if "QN" in pins else "Q"
            state_inputs[pins[own]] = (target["register"], own)
            target["output"] = pins[own]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_patch(out / "eco_patch.v", targets, cone, inputs, state_inputs, new_insts, cells)
    summary = {
        "targets": targets,
        "inputs": {net: {"start_nets": nets, "drivers": [start_drivers.get(n, ("", ""))[0] for n in nets],
                         "inverted": inverted} for net, (nets, inverted) in sorted(inputs.items())},
        "state_inputs": {net: {"register": reg, "pin": pin} for net, (reg, pin) in sorted(state_inputs.items())},
        "cone_cells": sorted({entry[1] for entry in cone.values() if entry[0] == "cell"}),
    }
    (out / "eco_diff.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"eco_diff: {len(targets)} targets ({sum(t['kind'] == 'new' for t in targets)} new registers), "
          f"{len(summary['cone_cells'])} cells in the difference, {len(inputs)} cut points, "
          f"{len(state_inputs)} new register outputs")
    for target in targets:
        print(f"eco_diff: target {target['kind']:6s} {target['register']}"
              + (f" enable of {target['gate']}" if target["gate"] else ""))


def fnmatch_regex(pattern):
    return ".*".join(re.escape(part) for part in pattern.split("*"))


# ------------------------------------------------------------------------------
# Patch module
# ------------------------------------------------------------------------------

def port_name(net):
    return "n_" + re.sub(r"\W", "_", net)


def write_patch(path, targets, cone, inputs, state_inputs, instances, cells):
    lines = []
    ports = []
    for net in sorted(inputs):
        ports.append(f"input {port_name(net)}_in")
    for net in sorted(state_inputs):
        ports.append(f"input {port_name(net)}_in")
    for index, target in enumerate(targets):
        ports.append(f"output target_{index}")
    body = []
    for net, (nets, inverted) in sorted(inputs.items()):
        body.append(f"  assign {port_name(net)} = {'~' if inverted else ''}{port_name(net)}_in;")
    for net, (reg, pin) in sorted(state_inputs.items()):
        body.append(f"  assign {port_name(net)} = {'' if pin == 'QN' else '~'}{port_name(net)}_in;")
    for net, entry in sorted(cone.items()):
        if entry[0] == "constant":
            body.append(f"  assign {port_name(net)} = 1'b{int(entry[1])};")
            continue
        _, inst, master, pin = entry
        pins = instances[inst][1]
        expression = cells[master]["outputs"][pin]
        verilog = re.sub(r"[A-Za-z_]\w*", lambda m: m.group(0) if m.group(0) in ("0", "1") else port_name(pins[m.group(0)]), expression)
        verilog = verilog.replace("!", "~").replace("*", "&").replace("+", "|")
        body.append(f"  assign {port_name(net)} = {verilog};")
    for index, target in enumerate(targets):
        d = port_name(target["d"])
        if target["kind"] == "new":
            own = target["output"]
            q = port_name(own) if state_inputs[own][1] == "Q" else f"~{port_name(own)}"
            if target["enable"]:
                body.append(f"  assign target_{index} = {port_name(target['enable'])} ? {d} : {q};")
            else:
                body.append(f"  assign target_{index} = {d};")
        else:
            body.append(f"  assign target_{index} = {d};")
    wires = sorted({port_name(net) for net in list(inputs) + list(state_inputs) + list(cone)})
    lines.append("module eco_patch (")
    lines.append(",\n".join(f"  {port}" for port in ports))
    lines.append(");")
    lines.extend(f"  wire {wire};" for wire in wires)
    lines.extend(body)
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
