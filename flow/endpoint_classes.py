#!/usr/bin/env python3
# ==============================================================================
# endpoint_classes.py
# Failing setup endpoints of a sign-off run, by slack bin and by class
# ==============================================================================
"""Sort a sign-off run's failing setup endpoints into slack bins and classes.

Slacks are the sign-off run's own (its sta.tsv of one mode at SS). Each
failing endpoint's path shape (start and end unit, depth, cell and wire
delay, port and SRAM) comes from the TSV that endpoint_classes.tcl wrote
for the same layout and parasitics. A failing endpoint that the shape file
lacks is an error, as are an empty or unparsed input.

A class is the pair of start and end units, with the port or SRAM that the
path touches. The two ready ports are reported against the delay left
inside the block for them (period less budget less setup uncertainty).

With --near PS, the classes also take the endpoints that pass with less
than PS of slack, so that a layout that meets timing still shows what
binds it; the shape file must then hold them too.

Usage: endpoint_classes.py STA_TSV SHAPES_TSV PERIOD_PS [--near PS] [--markdown OUT]
"""

import argparse
import collections
import sys

READY_LEFT_PS = {"m_axis_rpt_tready": 355.0, "m_axis_mat_tready": 390.0}
SETUP_UNCERTAINTY_PS = 21.0
BINS = [(-5.0, 0.0), (-10.0, -5.0), (-15.0, -10.0), (-20.0, -15.0), (-25.0, -20.0), (-50.0, -25.0)]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    """Worst setup slack (ps) and start point of every endpoint."""
    slacks = {}
    lines = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                fail(f"{path} line {number}: cannot parse a slack line")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path} line {number}: slack {fields[4]!r} is not a number")
            slacks[fields[5]] = (slack, fields[6])
            lines += 1
    if not lines:
        fail(f"{path}: no setup slack lines")
    return slacks


def read_shapes(path):
    shapes = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        wanted = ["slack_ps", "start", "end", "start_unit", "end_unit", "depth", "cell_ps", "wire_ps", "port", "sram"]
        if header != wanted:
            fail(f"{path}: header is not {' '.join(wanted)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(wanted):
                fail(f"{path} line {number}: cannot parse")
            row = dict(zip(wanted, fields))
            try:
                for key in ("slack_ps", "cell_ps", "wire_ps"):
                    row[key] = float(row[key])
                for key in ("depth", "port", "sram"):
                    row[key] = int(row[key])
            except ValueError:
                fail(f"{path} line {number}: cannot parse a number")
            shapes[row["end"]] = row
    return shapes


def class_of(row, start):
    where = []
    if start in READY_LEFT_PS or start.startswith(("s_axis_", "m_axis_", "rst_n", "scan_")):
        where.append(f"port {start.split('[')[0]}")
    elif row["port"]:
        where.append("output port")
    if row["sram"]:
        where.append("SRAM")
    name = f"{row['start_unit']} to {row['end_unit']}"
    return name + (f" ({', '.join(where)})" if where else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sta_tsv")
    parser.add_argument("shapes_tsv")
    parser.add_argument("period_ps", type=float)
    parser.add_argument("--near", type=float, default=0.0)
    parser.add_argument("--markdown")
    args = parser.parse_args()

    slacks = read_slacks(args.sta_tsv)
    shapes = read_shapes(args.shapes_tsv)
    failing = {end: value for end, value in slacks.items() if value[0] < 0.0}
    lines = []
    out = lines.append

    if failing:
        worst = min(value[0] for value in failing.values())
        total = sum(value[0] for value in failing.values())
    else:
        worst = min(value[0] for value in slacks.values())
        total = 0.0
    out(f"WNS {worst:+.1f} ps, TNS {total:+.1f} ps, {len(failing)} failing endpoints of {len(slacks)}")
    out("")
    out("| Slack bin (ps) | Endpoints |")
    out("|---|---|")
    for low, high in BINS:
        count = sum(1 for slack, _ in failing.values() if low <= slack < high)
        out(f"| {low:.0f} to {high:.0f} | {count} |")
    below = sum(1 for slack, _ in failing.values() if slack < BINS[-1][0])
    out(f"| below {BINS[-1][0]:.0f} | {below} |")
    out("")

    classes = collections.defaultdict(list)
    near = {end: value for end, value in slacks.items() if value[0] < args.near}
    for end, (slack, start) in near.items():
        row = shapes.get(end)
        if row is None:
            fail(f"{args.shapes_tsv}: no path shape for endpoint {end} (slack {slack:+.1f} ps)")
        classes[class_of(row, start)].append((slack, row, start))
    if args.near > 0.0:
        out(f"Classes of the {len(near)} endpoints with less than {args.near:+.1f} ps of slack")
        out("")

    out("| Class (start unit to end unit) | Endpoints | Worst (ps) | Depth (cells) | Cell delay (ps) | Wire delay (ps) | Wire share | Worst start point |")
    out("|---|---|---|---|---|---|---|---|")
    for name, members in sorted(classes.items(), key=lambda item: min(m[0] for m in item[1])):
        members.sort(key=lambda member: member[0])
        depths = [m[1]["depth"] for m in members]
        cells = [m[1]["cell_ps"] for m in members]
        wires = [m[1]["wire_ps"] for m in members]
        share = sum(wires) / max(sum(cells) + sum(wires), 1e-9)
        out(f"| {name} | {len(members)} | {members[0][0]:+.1f} | {min(depths)} to {max(depths)} | "
            f"{min(cells):.0f} to {max(cells):.0f} | {min(wires):.0f} to {max(wires):.0f} | {100 * share:.0f}% | "
            f"`{members[0][2]}` |")
    out("")

    out("| Ready port | Left inside (ps) | Worst endpoint | Slack (ps) | Used (ps) |")
    out("|---|---|---|---|---|")
    for port, budget in READY_LEFT_PS.items():
        left = args.period_ps - budget - SETUP_UNCERTAINTY_PS
        ends = [(slack, end) for end, (slack, start) in slacks.items() if start == port]
        if not ends:
            fail(f"{args.sta_tsv}: no endpoint whose worst path starts at {port}")
        slack, end = min(ends)
        out(f"| `{port}` | {left:.0f} | `{end}` | {slack:+.1f} | {left - slack:.0f} |")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
