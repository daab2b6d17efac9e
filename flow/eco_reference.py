#!/usr/bin/env python3
# ==============================================================================
# eco_reference.py
# The synthesized netlist of the new RTL, as the start's netlist with the
# changed registers' cones copied in
# ==============================================================================
#
# Usage: eco_reference.py --start START.v --new NEW.v --diff eco_diff.json
#                         --liberty LIB... --out OUT.v
#
# START.v is the synthesized netlist of the start layout's RTL, NEW.v the
# synthesized netlist of the new RTL, and eco_diff.json the difference of the
# two that flow/eco_diff.py found (targets: registers that are new or whose
# next state differs; cut points: nets of START.v with the function of a net
# of NEW.v). The output is START.v with, for each target, the cone of NEW.v
# that drives its D pin copied in, cell for cell, down to the cut points; the
# new registers copied from NEW.v with their clocks (clock gates included);
# and each changed register's D pin moved to its new cone. Gates of START.v
# that nothing reads any more stay. Unchanged logic is then the start's,
# gate for gate, so that the sign-off comparison with the changed layout
# meets the same structure there, where a whole new synthesis builds some
# of the unchanged arithmetic differently.

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_diff import liberty_cells, read_netlist  # noqa: E402


def fail(message):
    print(f"eco_reference: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--diff", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R", help="cell for a cut point of the other polarity")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    if args.inverter not in cells:
        fail(f"no cell {args.inverter} in the libraries")
    start_ports, start_insts, _ = read_netlist(args.start)
    new_ports, new_insts, new_assigns = read_netlist(args.new)
    if new_assigns:
        fail(f"{args.new} has assigns, which this copy does not follow")
    diff = json.loads(Path(args.diff).read_text())

    new_driver = {}
    for inst, (master, pins) in new_insts.items():
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                new_driver[net] = inst
    start_driver = {}
    for inst, (master, pins) in start_insts.items():
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                start_driver[net] = (inst, pin)

    cone = set(diff["cone_cells"])
    inputs = diff["inputs"]
    state_inputs = diff["state_inputs"]
    targets = diff["targets"]
    new_registers = {t["register"] for t in targets if t["kind"] == "new"}
    for name in sorted(cone | new_registers):
        if name not in new_insts:
            fail(f"{name} of the difference is not in {args.new}")
    for name in sorted(new_registers):
        if name in start_insts:
            fail(f"new register {name} is already in {args.start}")

    added_cells = []
    mapped = {}
    inverters = 0

    def fresh(net):
        return "eco_ref_" + re.sub(r"\W", "_", net)

    def net_of(net):
        nonlocal inverters
        if net in mapped:
            return mapped[net]
        if net in inputs:
            entry = inputs[net]
            start_net = entry["start_nets"][0]
            if start_net not in start_driver and start_net not in start_ports:
                fail(f"cut point {net}: net {start_net} is not driven in {args.start}")
            if entry["inverted"]:
                inverters += 1
                name = fresh(net) + "_inverted"
                added_cells.append((args.inverter, f"eco_ref.inverter_{inverters}", {"A": start_net, "Y": name}))
                mapped[net] = name
            else:
                mapped[net] = start_net
        elif net in state_inputs or new_driver.get(net) in cone:
            mapped[net] = fresh(net)
        elif net in ("1'b0", "1'b1"):
            mapped[net] = net
        else:
            fail(f"net {net} of the new cone is neither a cut point, a cone net nor a new register's output")
        return mapped[net]

    # The clock pin of a new register: the port, or the output of the clock
    # gate of the same name in the start netlist
    def clock_of(net):
        if net in start_ports:
            return net
        gate = new_driver.get(net)
        if gate is None or gate not in start_insts or not new_insts[gate][0].startswith("ICG"):
            fail(f"clock net {net} comes from {gate}, which the start netlist lacks")
        master, pins = start_insts[gate]
        outputs = [n for p, n in pins.items() if p in cells[master]["outputs"]]
        if len(outputs) != 1:
            fail(f"clock gate {gate} has {len(outputs)} outputs in the start netlist")
        return outputs[0]

    for name in sorted(cone):
        master, pins = new_insts[name]
        added_cells.append((master, "eco_ref." + name, {pin: net_of(net) for pin, net in pins.items()}))
    for name in sorted(new_registers):
        master, pins = new_insts[name]
        connected = {}
        for pin, net in pins.items():
            connected[pin] = clock_of(net) if pin == "CLK" else net_of(net)
        added_cells.append((master, name, connected))
    rewired = {}
    for target in targets:
        if target["kind"] != "new":
            if target["register"] not in start_insts:
                fail(f"changed register {target['register']} is not in {args.start}")
            rewired[target["register"]] = net_of(target["d"])

    def written(net):
        if net in start_ports or re.fullmatch(r"[A-Za-z_][\w$]*", net) or net in ("1'b0", "1'b1"):
            return net
        return "\\" + net + " "

    text = Path(args.start).read_text()
    for register, net in rewired.items():
        pattern = re.compile(r"(\s" + re.escape(written(register).rstrip()) + r"\s*\((?:[^;]*?))\.D\(([^)]*)\)", re.S)
        text, count = pattern.subn(lambda m: m.group(1) + ".D(" + written(net) + ")", text, count=1)
        if count != 1:
            fail(f"the D pin of {register} was not found in {args.start}")
    wires = sorted({net for net in mapped.values() if net.startswith("eco_ref_")})
    lines = [f"  wire {written(net)};" for net in wires]
    for master, name, pins in added_cells:
        body = ", ".join(f".{pin}({written(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {written(name)} ({body});")
    end = text.rfind("endmodule")
    if end < 0:
        fail(f"{args.start} has no endmodule")
    header = ("// Generated by flow/eco_reference.py: the synthesized netlist of the\n"
              "// start RTL with the changed registers' cones of the new RTL's\n"
              "// synthesized netlist copied in. Not edited by hand.\n")
    Path(args.out).write_text(header + text[:end] + "\n".join(lines) + "\n" + text[end:])
    print(f"eco_reference: {len(cone)} cone cells, {len(new_registers)} new registers, {inverters} inverters "
          f"and {len(rewired)} changed D pins copied into the start netlist")


if __name__ == "__main__":
    main()
