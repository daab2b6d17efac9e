#!/usr/bin/env python3
# ==============================================================================
# eco_assign.py
# Mapped logic difference onto the nearest spare cells
# ==============================================================================

import argparse
import heapq
import json
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_diff import clean, liberty_cells, port_name, read_netlist  # noqa: E402


def fail(message):
    sys.exit(f"eco_assign: FAIL {message}")


def plain(name):
    return name.replace("\\", "")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--diff", required=True, help="eco_diff.json")
    parser.add_argument("--mapped", required=True, help="logic difference mapped onto spare types")
    parser.add_argument("--places", required=True, help="instance centres of the start layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--arrivals", help="latest arrival at each cut-point net, in ps")
    parser.add_argument("--cut-wire", type=float, default=2.8, help="delay of a cut point's added wire, in ps per um")
    parser.add_argument("--buffer-slack", type=float, default=150.0, help="cut points below this slack are buffered, in ps")
    parser.add_argument("--slack-margin", type=float, default=25.0, help="slack kept on the start layout's paths, in ps")
    parser.add_argument("--register-arrival", type=float, default=420.0, help="arrival at a new register's output, in ps")
    parser.add_argument("--required", type=float, default=950.0, help="required time at a register input less a margin, in ps")
    parser.add_argument("--long-net", type=float, default=90.0, help="a spare-driven net with a longer half perimeter takes a spare buffer, in um")
    parser.add_argument("--buffer-reach", type=float, default=30.0, help="farthest spare buffer from a long net's driver, in um")
    parser.add_argument("--near-load", type=float, default=20.0, help="loads within this of the driver stay on its net, in um")
    parser.add_argument("--anneal-steps", type=int, default=20000, help="annealing steps after the first descent")
    parser.add_argument("--anneal-seed", type=int, default=1, help="seed of the annealing draws")
    parser.add_argument("--anneal-start", type=float, default=2000.0, help="first temperature, in cost units")
    parser.add_argument("--anneal-end", type=float, default=5.0, help="last temperature, in cost units")
    parser.add_argument("--clocks", help="late and early clock arrival at each register, in ps")
    parser.add_argument("--macros", help="macro outlines, which wires held to M5 go around")
    parser.add_argument("--macro-gap", type=float, default=2.0, help="macros closer than this block as one, in um")
    parser.add_argument("--period", type=float, default=714.0, help="clock period, in ps")
    parser.add_argument("--setup", type=float, default=35.0, help="setup time of a spare flop, in ps")
    parser.add_argument("--uncertainty", type=float, default=21.0, help="setup uncertainty, in ps")
    parser.add_argument("--clock-to-output", type=float, default=105.0, help="clock to QN of a spare flop, in ps")
    parser.add_argument("--required-margin", type=float, default=10.0, help="margin below the required time, in ps")
    parser.add_argument("--plan", required=True, help="connection commands for the layout session")
    parser.add_argument("--table", required=True, help="spare table, tab separated")
    args = parser.parse_args()

    diff = json.loads(Path(args.diff).read_text())
    cells = liberty_cells(args.liberty)

    places = {}
    masters = {}
    odb_names = {}
    for line in Path(args.places).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{args.places}: a line does not parse: {line!r}")
        name = plain(fields[0])
        places[name] = (float(fields[2]), float(fields[3]))
        masters[name] = fields[1]
        odb_names[name] = fields[0]

    # Free spares by master
    spares = {}
    for name, master in masters.items():
        match = re.fullmatch(r"spare_(\d+)_\w+_\d+", name)
        if match:
            spares.setdefault(master, []).append(name)
    if not spares:
        fail("the start layout has no spare cells")

    ports, gates, assigns = read_netlist(args.mapped)
    for gate, (master, _) in gates.items():
        if master not in spares:
            fail(f"mapped gate {gate} is a {master}, which no spare group holds")

    # Ports of the mapped module
    input_nets = {}
    for net, entry in diff["inputs"].items():
        input_nets[port_name(net) + "_in"] = ("cut", entry)
    for net, entry in diff["state_inputs"].items():
        input_nets[port_name(net) + "_in"] = ("state", entry)
    for port, direction in ports.items():
        if direction == "input" and port not in input_nets:
            fail(f"mapped port {port} is not in the difference")
    targets = diff["targets"]

    # Nets of the mapped module: driver and loads
    driver, loads = connections(gates, cells)
    alias = {}
    for left, right in assigns:
        alias[left] = right

    def source(net):
        seen = 0
        while net in alias:
            net = alias[net]
            seen += 1
            if seen > 100:
                fail(f"an assign loop at {net}")
        return net

    # Fixed points
    fixed = {}
    for port, (kind, entry) in input_nets.items():
        if kind == "cut":
            points = [places[plain(d)] for d in entry["drivers"] if plain(d) in places]
            if not points:
                fail(f"cut point {port} has no placed driver")
            fixed[port] = centroid(points)

    net_arrival = {}
    net_slack = {}
    if args.arrivals:
        for line in Path(args.arrivals).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 3:
                fail(f"{args.arrivals}: a line does not parse: {line!r}")
            net_arrival[fields[0]] = float(fields[1])
            net_slack[fields[0]] = float(fields[2])
    clock_arrival = {}
    if args.clocks:
        for line in Path(args.clocks).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 3:
                fail(f"{args.clocks}: a line does not parse: {line!r}")
            clock_arrival[plain(fields[0])] = (float(fields[1]), float(fields[2]))
        needed = [t["register"] for t in targets if t["kind"] != "new"] + spares.get(args.spare_flop, [])
        for name in needed:
            if name not in clock_arrival:
                fail(f"{args.clocks}: no clock arrival for {name}")
    cut_arrival = {}
    cut_slack = {}
    for port, (kind, entry) in input_nets.items():
        if kind == "cut":
            known = [net_arrival[n] for n in entry["start_nets"] if n in net_arrival]
            if args.arrivals and not known:
                fail(f"cut point {port} has no arrival")
            cut_arrival[port] = max(known) if known else args.register_arrival
            slacks = [net_slack[n] for n in entry["start_nets"] if n in net_slack]
            cut_slack[port] = min(slacks) if slacks else 1000.0

    # Wire length between two points with every macro in the way: M4, the
    # one horizontal layer up to M5, is blocked over the SRAMs, so a wire
    # held to M5 runs around a column of them rather than across it.
    macros = []
    if args.macros:
        for line in Path(args.macros).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 5:
                fail(f"{args.macros}: a line does not parse: {line!r}")
            macros.append(tuple(float(f) for f in fields[1:]))
        if not macros:
            fail(f"{args.macros} lists no macro")
    routed_cache = {}

    def routed(a, b):
        key = (a, b) if a <= b else (b, a)
        if key in routed_cache:
            return routed_cache[key]
        (xa, ya), (xb, yb) = key
        low, high = min(xa, xb), max(xa, xb)
        spans = sorted((box[1], box[3]) for box in macros if box[0] < high and box[2] > low)
        merged = []
        for start, end in spans:
            if merged and start <= merged[-1][1] + args.macro_gap:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        heights = [ya, yb] + [edge for span in merged for edge in span]
        clear = [y for y in heights if not any(start < y < end for start, end in merged)]
        length = (high - low) + min(abs(ya - y) + abs(yb - y) for y in clear)
        routed_cache[key] = length
        return length

    # A cut point with little slack of its own and several loads in the patch
    # feeds them through one spare buffer, so that its own paths see one pin.
    buffer_master = master_like(spares, "BUF")
    buffered = 0
    for port, (kind, entry) in sorted(input_nets.items()):
        readers = [(gate, pin) for gate, (master, pins) in gates.items() for pin, net in pins.items()
                   if source(net) == port and pin not in cells[master]["outputs"]]
        if kind != "cut" or len(readers) < 2 or cut_slack[port] > args.buffer_slack or not buffer_master:
            continue
        inner = f"{port}_buffered"
        for gate, pin in readers:
            gates[gate][1][pin] = inner
        gates[f"{port}_buffer"] = (buffer_master, {"A": port, "Y": inner})
        buffered += 1
    if buffered:
        print(f"eco_assign: {buffered} cut points with little slack feed the patch through a spare buffer")

    # Each group holds one AO22 but two inverters, so an AO22 whose inputs lie
    # far from any free AO22 is built from an AOI22 and an inverter where that
    # pair is nearer.
    def group_of(name):
        return name.split("_")[1]

    reserve = {master: set(names) for master, names in spares.items()}
    substituted = 0
    candidates = []
    for gate, (master, pins) in gates.items():
        if not master.startswith("AO22"):
            continue
        output = next(pin for pin in pins if pin in cells[master]["outputs"])
        reach = fan_in_ports(pins[output], driver, gates, cells, source)
        points = [fixed[port] for port in sorted(reach) if port in fixed]
        if points:
            candidates.append((gate, centroid(points)))
    aoi_master = master_like(spares, "AOI22")
    inv_master = master_like(spares, "INV")
    for gate, want in sorted(candidates, key=lambda item: item[1]):
        master = gates[gate][0]
        options = []
        for name in sorted(reserve[master]):
            options.append((distance(places[name], want), "keep", name, None))
        if aoi_master and inv_master:
            # The first free inverter of each group by name
            inverters = {}
            for name in sorted(reserve[inv_master]):
                inverters.setdefault(group_of(name), name)
            for name in sorted(reserve[aoi_master]):
                if group_of(name) in inverters:
                    options.append((distance(places[name], want) + 4.0, "split", name, inverters[group_of(name)]))
        if not options:
            continue
        cost, action, first, second = min(options)
        reserve[masters[first]].discard(first)
        if action == "keep":
            continue
        reserve[inv_master].discard(second)
        _, pins = gates.pop(gate)
        output = next(pin for pin in pins if pin in cells[master]["outputs"])
        inner = f"{gate}_inverted"
        gates[f"{gate}_aoi"] = (aoi_master, {**{pin: net for pin, net in pins.items() if pin != output}, "Y": inner})
        gates[f"{gate}_inv"] = (inv_master, {"A": inner, "Y": pins[output]})
        substituted += 1
    if substituted:
        print(f"eco_assign: {substituted} AO22 cells built from an AOI22 and an inverter")
    driver, loads = connections(gates, cells)

    # Spare flops for the new registers, next to their siblings
    flops_free = list(spares.get(args.spare_flop, []))
    flop_of = {}
    for index, target in enumerate(targets):
        if target["kind"] != "new":
            continue
        register = target["register"]
        stem = re.sub(r"\[\d+\](?=\$|$)", "[*]", register)
        pattern = re.compile(re.escape(stem).replace(r"\[\*\]", r"\[\d+\]"))
        siblings = [places[name] for name in places if name != register and pattern.fullmatch(name)]
        if not siblings and target.get("gate"):
            siblings = [places[target["gate"]]] if target["gate"] in places else []
        if not siblings:
            reach = fan_in_ports(f"target_{index}", driver, gates, cells, source)
            siblings = [fixed[p] for p in sorted(reach) if p in fixed]
        want = centroid(siblings)
        if want is None:
            fail(f"no place is known for new register {register}")
        if not flops_free:
            fail(f"no spare flop is left for {register}")
        best = min(flops_free, key=lambda name: distance(places[name], want))
        flops_free.remove(best)
        flop_of[register] = best
        target["spare"] = best
        target["want"] = want
    for port, (kind, entry) in input_nets.items():
        if kind == "state":
            fixed[port] = places[flop_of[entry["register"]]]
    target_place = {}
    for index, target in enumerate(targets):
        name = f"target_{index}"
        if target["kind"] == "new":
            target_place[name] = places[target["spare"]]
        else:
            if target["register"] not in places:
                fail(f"register {target['register']} is not in the start layout")
            target_place[name] = places[target["register"]]

    # Gate positions by repeated averaging over their neighbours
    position = {gate: None for gate in gates}
    neighbours = {gate: [] for gate in gates}
    for gate, (master, pins) in gates.items():
        for pin, net in pins.items():
            net = source(net)
            if pin in cells[master]["outputs"]:
                for load, _ in loads.get(net, []):
                    neighbours[gate].append(("gate", load))
                for left, right in assigns:
                    if source(right) == net and left in target_place:
                        neighbours[gate].append(("fixed", target_place[left]))
                if net in target_place:
                    neighbours[gate].append(("fixed", target_place[net]))
            else:
                if net in fixed:
                    neighbours[gate].append(("fixed", fixed[net]))
                elif net in driver:
                    neighbours[gate].append(("gate", driver[net][0]))
    everything = [p for p in fixed.values()] + list(target_place.values())
    start = centroid(everything)
    for gate in position:
        position[gate] = start
    for _ in range(200):
        for gate in position:
            points = [p if kind == "fixed" else position[p] for kind, p in neighbours[gate]]
            if points:
                position[gate] = centroid(points)

    # Greedy assignment: the closest gate-to-spare pair first
    free = {master: set(names) for master, names in spares.items()}
    free[args.spare_flop] = set(flops_free)
    chosen = {}
    heap = []

    def push(gate):
        master = gates[gate][0]
        if not free[master]:
            fail(f"no spare {master} is left for gate {gate}")
        best = min(free[master], key=lambda name: (distance(places[name], position[gate]), name))
        heapq.heappush(heap, (distance(places[best], position[gate]), gate, best))

    for gate in sorted(gates):
        push(gate)
    while heap:
        cost, gate, spare = heapq.heappop(heap)
        if gate in chosen:
            continue
        if spare not in free[gates[gate][0]]:
            push(gate)
            continue
        free[gates[gate][0]].discard(spare)
        chosen[gate] = spare
        position[gate] = places[spare]

    # Local search over the assignment: a cell moves to a free spare of its
    # type, or swaps with another cell of its type, while that shortens the
    # connections. Squared lengths weigh the long wires, since a spare gate or
    # a small cut-point driver has little drive.
    slot_of = {("gate", gate): spare for gate, spare in chosen.items()}
    for index, target in enumerate(targets):
        if target["kind"] == "new":
            slot_of[("flop", target["register"])] = target["spare"]
    state_owner = {port: ("flop", entry["register"]) for port, (kind, entry) in input_nets.items() if kind == "state"}
    # Edges in the order of their nets' names, so that the cost's sums and
    # the annealing's draws repeat in every process
    edges = []
    for net in sorted(set(list(driver) + list(input_nets)) | {source(n) for n in loads}):
        if net in input_nets:
            start_end = state_owner.get(net, ("cut", net))
        elif net in driver:
            start_end = ("gate", driver[net][0])
        else:
            continue
        for gate, _ in loads.get(net, []):
            edges.append((start_end, ("gate", gate)))
        for left, right in assigns:
            if source(right) == net and left.startswith("target_"):
                index = int(left.split("_")[1])
                target = targets[index]
                end = ("flop", target["register"]) if target["kind"] == "new" else ("fixed", target_place[left])
                edges.append((start_end, end))
        if net.startswith("target_"):
            index = int(net.split("_")[1])
            target = targets[index]
            end = ("flop", target["register"]) if target["kind"] == "new" else ("fixed", target_place[net])
            edges.append((start_end, end))
    incident = {}
    for number, (a, b) in enumerate(edges):
        for end in (a, b):
            if end[0] not in ("fixed", "cut"):
                incident.setdefault(end, []).append(number)

    def point(end):
        if end[0] == "fixed":
            return end[1]
        if end[0] == "cut":
            return fixed[end[1]]
        return places[slot_of[end]]

    # The cost is an estimate of each register input's arrival at SS, from
    # the start layout's arrival at each cut point and from the clock-to-output
    # of a new register, with 30 ps a gate and 1.9 ps a micrometre of wire, as
    # spare gates of drive one showed. Arrivals within a margin of the
    # required time weigh most, and wire length breaks ties.
    fan_in = {}
    for number, (a, b) in enumerate(edges):
        fan_in.setdefault(b, []).append(a)
    gate_order = []
    seen_gates = set()

    def visit_gate(end):
        if end in seen_gates or end[0] != "gate":
            return
        seen_gates.add(end)
        for a in fan_in.get(end, []):
            visit_gate(a)
        gate_order.append(end)

    for end in list(fan_in):
        visit_gate(end)
    sinks = [end for end in fan_in if end[0] != "gate"]

    # Delay of a spare cell at SS: an intrinsic part, and a part for each
    # micrometre to a load, by cell type, as the changed layout of run 14
    # showed at SS on the paths into its 14 new registers (the flow's timer,
    # with extracted wires). A spare flop's output counts as a NAND2's
    # wire. A cut point's driver is a small cell of the start layout, sized
    # for its own loads, so the spare's wire costs it more.
    timing_by_type = [("NOR2", 25.0, 1.6), ("NAND2", 35.0, 1.6), ("AO22", 50.0, 1.0), ("AOI22", 40.0, 1.3),
                      ("INV", 22.0, 0.65), ("OAI21", 20.0, 0.8), ("AOI21", 30.0, 0.8), ("OAI22", 28.0, 1.0),
                      ("BUF", 35.0, 0.7)]

    def cell_timing(master):
        for stem, intrinsic, per_um in timing_by_type:
            if master.startswith(stem):
                return intrinsic, per_um
        return 30.0, 1.9

    def wire_delay(end):
        if end[0] == "cut":
            return args.cut_wire
        if end[0] == "gate":
            return cell_timing(gates[end[1]][0])[1]
        return 1.6

    def gate_delay(end):
        return cell_timing(gates[end[1]][0])[0]

    def input_arrival(a, end, arrivals):
        return arrival_of(a, arrivals) + wire_delay(a) * routed(point(a), point(end))

    def arrival_map():
        arrivals = {}
        for end in gate_order:
            arrivals[end] = gate_delay(end) + max((input_arrival(a, end, arrivals) for a in fan_in.get(end, [])),
                                                  default=0.0)
        return arrivals

    def sink_lates(arrivals):
        return [(input_arrival(a, end, arrivals) - required_of(end), end, a) for end in sinks for a in fan_in[end]]

    # With the start layout's clock arrivals, a new register launches at its
    # spare flop's late clock arrival and clock-to-output, and a register
    # input is required by its flop's early clock arrival, one period on,
    # less setup and uncertainty. Without them, fixed times stand in.
    fixed_register = {place: target["register"] for name, place in target_place.items()
                      for target in [targets[int(name.split("_")[1])]] if target["kind"] != "new"}

    def clock_of(end):
        if end[0] == "flop":
            return clock_arrival.get(slot_of[end])
        if end[0] == "fixed":
            return clock_arrival.get(fixed_register.get(end[1]))
        return None

    def arrival_of(end, arrivals):
        if end[0] == "gate":
            return arrivals[end]
        if end[0] == "flop":
            clock = clock_of(end)
            return clock[0] + args.clock_to_output if clock else args.register_arrival
        return cut_arrival.get(end[1], args.register_arrival)

    def required_of(end):
        clock = clock_of(end)
        if clock is None:
            return args.required
        return clock[1] + args.period - args.setup - args.uncertainty - args.required_margin

    def total_cost():
        cost = 0.0
        for late, _, _ in sink_lates(arrival_map()):
            if late > 0:
                cost += late * late
        # The added wire also slows the start layout's own paths through a
        # cut point, which must keep their slack.
        added = {}
        for a, b in edges:
            if a[0] == "cut":
                added[a[1]] = added.get(a[1], 0.0) + routed(point(a), point(b))
        for port, length in added.items():
            late = args.cut_wire * length - (cut_slack.get(port, 1000.0) - args.slack_margin)
            if late > 0:
                cost += late * late
        return cost + sum(routed(point(a), point(b)) for a, b in edges)

    def local_cost(item):
        return total_cost()

    kind_of = {item: (masters[spare]) for item, spare in slot_of.items()}
    free_all = {master: set(names) - set(slot_of.values()) for master, names in spares.items()}
    def descend():
        for _ in range(100):
            improved = False
            for item in sorted(slot_of):
                master = kind_of[item]
                before = local_cost(item)
                best = (0.0, None)
                home = slot_of[item]
                for spare in sorted(free_all[master]):
                    slot_of[item] = spare
                    gain = before - local_cost(item)
                    if gain > best[0] + 1e-6:
                        best = (gain, ("move", spare))
                slot_of[item] = home
                for other in sorted(slot_of):
                    if other == item or kind_of[other] != master:
                        continue
                    other_home = slot_of[other]
                    pair_before = before + local_cost(other)
                    slot_of[item], slot_of[other] = other_home, home
                    gain = pair_before - local_cost(item) - local_cost(other)
                    slot_of[item], slot_of[other] = home, other_home
                    if gain > best[0] + 1e-6:
                        best = (gain, ("swap", other))
                if best[1] is None:
                    continue
                improved = True
                action, what = best[1]
                if action == "move":
                    free_all[master].discard(what)
                    free_all[master].add(home)
                    slot_of[item] = what
                else:
                    slot_of[item], slot_of[what] = slot_of[what], home
            # A register moves together with the gate that drives its D pin,
            # since neither gains alone.
            for item in sorted(slot_of):
                if item[0] != "flop":
                    continue
                feeders = [edges[n][0] for n in incident.get(item, []) if edges[n][1] == item and edges[n][0][0] == "gate"]
                if len(feeders) != 1:
                    continue
                feeder = feeders[0]
                pair = (item, feeder)
                homes = (slot_of[item], slot_of[feeder])
                before = local_cost(item) + local_cost(feeder)
                best = (0.0, None)
                flop_master, gate_master = kind_of[item], kind_of[feeder]
                for flop_spare in sorted(free_all[flop_master]):
                    group = flop_spare.split("_")[1]
                    for gate_spare in sorted(free_all[gate_master]):
                        if gate_spare.split("_")[1] != group:
                            continue
                        slot_of[item], slot_of[feeder] = flop_spare, gate_spare
                        gain = before - local_cost(item) - local_cost(feeder)
                        if gain > best[0] + 1e-6:
                            best = (gain, (flop_spare, gate_spare))
                slot_of[item], slot_of[feeder] = homes
                if best[1] is None:
                    continue
                improved = True
                for thing, home, new_spare in zip(pair, homes, best[1]):
                    free_all[kind_of[thing]].discard(new_spare)
                    free_all[kind_of[thing]].add(home)
                    slot_of[thing] = new_spare
            if not improved:
                break

    def lateness():
        return max((late for late, _, _ in sink_lates(arrival_map())), default=0.0)

    # The descent stops in the first local minimum. Annealing from there, by
    # moves to free spares and swaps of like cells drawn from a fixed seed,
    # then a second descent, finds assignments that it can't reach: in run 14
    # the descent left a register input 77 ps late by the model (21 ps at
    # sign-off), with its cone drawn out to a far column of spare groups.
    def anneal(steps, seed):
        draw = random.Random(seed)
        items = sorted(slot_of)
        current = total_cost()
        best_cost, best = current, dict(slot_of)
        for step in range(steps):
            heat = args.anneal_start * (args.anneal_end / args.anneal_start) ** (step / steps)
            item = items[draw.randrange(len(items))]
            master = kind_of[item]
            like = [other for other in items if other != item and kind_of[other] == master]
            choices = sorted(free_all[master])
            if not choices and not like:
                continue
            pick = draw.randrange(len(choices) + len(like))
            home = slot_of[item]
            if pick < len(choices):
                spare = choices[pick]
                slot_of[item] = spare
                cost = total_cost()
                if cost <= current or draw.random() < math.exp((current - cost) / heat):
                    free_all[master].discard(spare)
                    free_all[master].add(home)
                    current = cost
                else:
                    slot_of[item] = home
            else:
                other = like[pick - len(choices)]
                slot_of[item], slot_of[other] = slot_of[other], home
                cost = total_cost()
                if cost <= current or draw.random() < math.exp((current - cost) / heat):
                    current = cost
                else:
                    slot_of[other], slot_of[item] = slot_of[item], home
            if current < best_cost - 1e-6:
                best_cost, best = current, dict(slot_of)
        for item in items:
            slot_of[item] = best[item]
        used = set(slot_of.values())
        for master in free_all:
            free_all[master] = set(spares[master]) - used

    # The latest register inputs by the model, each with its cone's latest
    # chain of spares and their output arrivals
    def worst_report(count):
        arrivals = arrival_map()
        rows = sorted(sink_lates(arrivals), key=lambda row: -row[0])
        for late, end, a in rows[:count]:
            chain = []
            node = a
            while node[0] == "gate":
                chain.append(f"{slot_of[node]}@{arrivals[node]:.0f}")
                node = max(fan_in[node], key=lambda b, n=node: input_arrival(b, n, arrivals))
            chain.append(f"{node[0]}:{node[1] if node[0] != 'flop' else slot_of[node]}@{arrival_of(node, arrivals):.0f}")
            print(f"eco_assign: model {late:+.1f} ps at {end[0]} {end[1] if end[0] != 'fixed' else fixed_register.get(end[1])} "
                  f"(required {required_of(end):.0f}): " + " < ".join(chain))

    descend()
    print(f"eco_assign: after descent, cost {total_cost():.0f}, latest register input {lateness():+.1f} ps "
          f"against the required time (model)")
    if args.anneal_steps > 0:
        anneal(args.anneal_steps, args.anneal_seed)
        descend()
        print(f"eco_assign: after annealing, cost {total_cost():.0f}, latest register input {lateness():+.1f} ps "
              f"against the required time (model)")
    worst_report(5)
    for (kind, name), spare in slot_of.items():
        if kind == "gate":
            chosen[name] = spare
            position[name] = places[spare]
        else:
            target = next(t for t in targets if t["register"] == name)
            target["spare"] = spare
            flop_of[name] = spare
    for port, (kind, entry) in input_nets.items():
        if kind == "state":
            fixed[port] = places[flop_of[entry["register"]]]
    longest = max((distance(point(a), point(b)), a, b) for a, b in edges)
    print(f"eco_assign: longest connection {longest[0]:.1f} um")

    # A spare gate or spare flop has the drive of a x1 cell. In run 14 the
    # QN of a spare flop drove 115 um to its far load, and the net's slew at
    # SS was 0.377 ns against the 0.32 ns limit. A net driven by a spare gate
    # or flop (not a spare buffer) whose half perimeter around driver and
    # loads exceeds --long-net um takes the free spare buffer nearest its
    # driver, within --buffer-reach um (the next group in the column), and
    # the loads farther than --near-load um move behind it.
    driver, loads = connections(gates, cells)
    buffer_free = sorted(free_all.get(buffer_master, set())) if buffer_master else []

    def driver_place(net):
        if net in input_nets:
            kind, entry = input_nets[net]
            return places[flop_of[entry["register"]]] if kind == "state" else None
        if net in driver:
            return places[chosen[driver[net][0]]]
        return None

    def load_places(net):
        found = [(places[chosen[gate]], ("gate", gate, pin)) for gate, pin in loads.get(net, [])]
        for left, right in assigns:
            if source(right) == net and left in target_place:
                index = int(left.split("_")[1])
                where = places[targets[index]["spare"]] if targets[index]["kind"] == "new" else target_place[left]
                found.append((where, ("target", left, None)))
        if net in target_place:
            index = int(net.split("_")[1])
            where = places[targets[index]["spare"]] if targets[index]["kind"] == "new" else target_place[net]
            found.append((where, ("target", net, None)))
        return found

    long_nets = []
    for net in sorted(set(driver) | {p for p, (k, _) in input_nets.items() if k == "state"}):
        origin = driver_place(net)
        if origin is None:
            continue
        if net in driver and gates[driver[net][0]][0] == buffer_master:
            continue
        reach = load_places(net)
        xs = [origin[0]] + [where[0] for where, _ in reach]
        ys = [origin[1]] + [where[1] for where, _ in reach]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        long_nets.append((length, net, origin, reach))
    long_nets.sort(reverse=True)
    for length, net, _, _ in long_nets[:5]:
        print(f"eco_assign: spare-driven net {net}: half perimeter {length:.1f} um")
    long_buffers = 0
    for length, net, origin, reach in long_nets:
        if length <= args.long_net:
            break
        far = [(where, what) for where, what in reach if distance(origin, where) > args.near_load]
        if not far:
            continue
        movable = [what for _, what in far if what[0] == "gate"]
        if len(movable) != len(far):
            fail(f"net {net} is {length:.1f} um long and a far load is a register input, which no spare buffer serves here")
        if not buffer_free:
            fail(f"net {net} is {length:.1f} um long and no spare buffer is left")
        spare = min(buffer_free, key=lambda name: (distance(places[name], origin), name))
        if distance(places[spare], origin) > args.buffer_reach:
            print(f"eco_assign: net {net} ({length:.1f} um) has no free spare buffer within {args.buffer_reach:.0f} um "
                  f"of its driver and stays unbuffered")
            continue
        buffer_free.remove(spare)
        inner = f"{net}_long"
        for _, gate, pin in movable:
            gates[gate][1][pin] = inner
        name = f"{net}_long_buffer"
        gates[name] = (buffer_master, {"A": net, "Y": inner})
        chosen[name] = spare
        position[name] = places[spare]
        long_buffers += 1
        print(f"eco_assign: net {net} ({length:.1f} um) drives {len(movable)} far loads through {spare}, "
              f"{distance(places[spare], origin):.1f} um from its driver")
    if long_buffers:
        driver, loads = connections(gates, cells)

    # Nets: mapped internal nets become new nets, cut points take the start
    # net whose driver is nearest to the gates that read it.
    net_name = {}
    for port, (kind, entry) in input_nets.items():
        if kind == "cut":
            readers = [position[g] for g, _ in loads.get(port, [])]
            readers += [target_place[left] for left, right in assigns if source(right) == port and left in target_place]
            want = centroid(readers) or fixed[port]
            options = [(n, d) for n, d in zip(entry["start_nets"], entry["drivers"]) if plain(d) in places]
            net_name[port] = min(options, key=lambda o: distance(places[plain(o[1])], want))[0]
        else:
            net_name[port] = f"eco_{flop_of[entry['register']]}_qn"
    counter = 0
    for gate, (master, pins) in sorted(gates.items()):
        for pin, net in sorted(pins.items()):
            net = source(net)
            if net not in net_name:
                net_name[net] = f"eco_net_{counter}"
                counter += 1

    plan = []
    table = []
    for index, target in enumerate(targets):
        if target["kind"] == "new":
            spare = target["spare"]
            output_port = port_name(target["output"]) + "_in"
            plan.append(f"eco_output {{{odb_names[spare]}}} QN {{{net_name[output_port]}}}")
    for gate, (master, pins) in sorted(gates.items()):
        spare = chosen[gate]
        for pin, net in sorted(pins.items()):
            plan.append(f"eco_connect {{{odb_names[spare]}}} {pin} {{{net_name[source(net)]}}}")
    for index, target in enumerate(targets):
        net = source(f"target_{index}")
        if net not in net_name:
            fail(f"target_{index} ({target['register']}) is driven by nothing in the mapped logic")
        pin_owner = target["spare"] if target["kind"] == "new" else target["register"]
        plan.append(f"eco_connect {{{odb_names[pin_owner]}}} D {{{net_name[net]}}}")

    # Which targets each spare serves
    serves = {gate: set() for gate in gates}
    for index, target in enumerate(targets):
        stack = [source(f"target_{index}")]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            gate = driver[net][0]
            serves[gate].add(short(target["register"]))
            stack.extend(source(n) for p, n in gates[gate][1].items() if p not in cells[gates[gate][0]]["outputs"])
    for index, target in enumerate(targets):
        if target["kind"] == "new":
            spare = target["spare"]
            table.append((spare, masters[spare], spare.split("_")[1], *places[spare],
                          f"register {short(target['register'])}", distance(places[spare], target["want"])))
    for gate in sorted(gates, key=lambda g: chosen[g]):
        spare = chosen[gate]
        table.append((spare, masters[spare], spare.split("_")[1], *places[spare],
                      "logic for " + ", ".join(sorted(serves[gate])), distance(places[spare], position[gate])))

    Path(args.plan).write_text("\n".join(plan) + "\n")
    with open(args.table, "w") as handle:
        handle.write("spare\tcell\tgroup\tx_um\ty_um\tfunction\tdistance_um\n")
        for row in sorted(table):
            handle.write("{}\t{}\t{}\t{:.1f}\t{:.1f}\t{}\t{:.1f}\n".format(*row))
    used = {}
    for row in table:
        used[row[1]] = used.get(row[1], 0) + 1
    print(f"eco_assign: {len(table)} spares in {len({row[2] for row in table})} groups: "
          + ", ".join(f"{count} {cell}" for cell, count in sorted(used.items())))
    print(f"eco_assign: {len(plan)} connections, {counter} new nets")


def connections(gates, cells):
    driver = {}
    loads = {}
    for gate, (master, pins) in gates.items():
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                driver[net] = (gate, pin)
            else:
                loads.setdefault(net, []).append((gate, pin))
    return driver, loads


def master_like(spares, stem):
    found = sorted(master for master in spares if master.startswith(stem + "x"))
    return found[0] if found else None


def short(register):
    return re.sub(r"\$_\w+$", "", register)


def fan_in_ports(net, driver, gates, cells, source):
    reach = set()
    stack = [source(net)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in driver:
            gate = driver[net][0]
            master, pins = gates[gate]
            stack.extend(source(n) for p, n in pins.items() if p not in cells[master]["outputs"])
        else:
            reach.add(net)
    return reach


if __name__ == "__main__":
    main()
