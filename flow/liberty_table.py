# ==============================================================================
# liberty_table.py
# Port timing of the hand-off Liberty models against budgets
# ==============================================================================
#
# Usage: python3 liberty_table.py HANDOFF_DIR [SIGNOFF_DIR] [--grade PERIOD_PS PREFIX]
#
# By default the models are olingo_sre_SS.lib and _FF.lib, judged at 714 ps.
# With --grade, they are PREFIX_SS.lib and PREFIX_FF.lib of a speed grade,
# judged at its period, such as --grade 666 olingo_sre_1g5.

import json
import os
import re
import sys

PERIOD = 714.0
SETUP_UNCERTAINTY = 21.0
HOLD_UNCERTAINTY = 8.0

# Interfaces with their outside delay, inputs, outputs and output load
INTERFACES = (
    ("Ingress", 285.0, ("s_axis_tdata", "s_axis_tvalid", "s_axis_tlast"), ("s_axis_tready",), 4.0),
    ("Matrix", 390.0, ("m_axis_mat_tready",), ("m_axis_mat_tdata", "m_axis_mat_tvalid", "m_axis_mat_tlast"), 10.0),
    ("Report", 355.0, ("m_axis_rpt_tready",), ("m_axis_rpt_tdata", "m_axis_rpt_tvalid"), 10.0),
)

# Clock and data slew at the pins. The SDC drives every input with a BUFx4,
# which gives about these slews at clk in the sign-off timing reports.
SLEWS = {"SS": 20.0, "FF": 10.0}

TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}


def fail(message):
    sys.exit("liberty_table: " + message)


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)))
        elif match.group(2):
            tokens.append((match.group(2), match.group(2)))
        elif match.group(3):
            tokens.append(("word", match.group(3)))
    return tokens


def parse_liberty(path):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    root = Group("file", [])
    stack = [root]
    index = 0

    def expect(kind):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != kind:
            found = tokens[index][1] if index < len(tokens) else "end of file"
            fail("%s: expected %r near token %d, found %r" % (path, kind, index, found))
        index += 1
        return tokens[index - 1][1]

    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "}":
            if len(stack) == 1:
                fail("%s: unbalanced '}' at token %d" % (path, index))
            stack.pop()
            index += 1
            continue
        name = expect("word")
        if index < len(tokens) and tokens[index][0] == ":":
            index += 1
            if tokens[index][0] not in ("word", "string"):
                fail("%s: attribute %s has no value" % (path, name))
            stack[-1].attributes[name] = tokens[index][1]
            index += 1
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            continue
        expect("(")
        args = []
        while tokens[index][0] != ")":
            if tokens[index][0] in ("word", "string"):
                args.append(tokens[index][1])
            elif tokens[index][0] != ",":
                fail("%s: unexpected %r in the arguments of %s" % (path, tokens[index][1], name))
            index += 1
        index += 1
        if index < len(tokens) and tokens[index][0] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(name, []).append(args)
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
    if len(stack) != 1:
        fail("%s: %d groups left open at the end" % (path, len(stack) - 1))
    return root


def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

class Model:
    def __init__(self, path):
        libraries = parse_liberty(path).find("library")
        if len(libraries) != 1:
            fail("%s: %d library groups, where one was expected" % (path, len(libraries)))
        library = libraries[0]
        time_unit = library.attributes.get("time_unit", "")
        if time_unit not in TIME_UNITS:
            fail("%s: time_unit %r not known" % (path, time_unit))
        self.time_scale = TIME_UNITS[time_unit]
        cap_unit = library.attributes.get("capacitive_load_unit")
        if not cap_unit or cap_unit[0][1].lower() not in CAP_UNITS:
            fail("%s: capacitive_load_unit %r not known" % (path, cap_unit))
        self.cap_scale = float(cap_unit[0][0]) * CAP_UNITS[cap_unit[0][1].lower()]

        self.templates = {}
        for template in library.find("lu_table_template"):
            self.templates[template.args[0]] = template

        cells = library.find("cell")
        if len(cells) != 1:
            fail("%s: %d cells, where one was expected" % (path, len(cells)))
        self.pins = {}
        for group in cells[0].find("pin"):
            self.pins[group.args[0]] = group
        for bus in cells[0].find("bus"):
            for group in bus.find("pin"):
                self.pins[group.args[0]] = group
        if not self.pins:
            fail("%s: no pins" % path)

    def matching(self, bases):
        found = [name for name in self.pins if re.sub(r"\[\d+\]$", "", name) in bases]
        if not found:
            fail("no pin of %s in the model" % ", ".join(bases))
        return sorted(found)

    def arcs(self, pin, kind):
        return [group for group in self.pins[pin].find("timing")
                if group.attributes.get("timing_type") == kind]

    # Interpolates a table at the named axis values, extending the end
    # segments linearly beyond the index as a timer does.
    def lookup(self, table, point):
        template = table.args[0] if table.args else "scalar"
        values = [numbers(row) for arg in table.attributes["values"] for row in arg]
        if template == "scalar":
            return values[0][0] * self.time_scale
        if template not in self.templates:
            fail("table template %s not found" % template)
        layout = self.templates[template]
        axes = []
        for number in (1, 2):
            variable = layout.attributes.get("variable_%d" % number)
            if variable is None:
                break
            index = table.attributes.get("index_%d" % number) or layout.attributes.get("index_%d" % number)
            if variable not in point:
                fail("no value given for table variable %s" % variable)
            scale = self.cap_scale if "capacitance" in variable else self.time_scale
            axes.append(([value * scale for value in numbers(index[0][0])], point[variable]))
        if len(axes) == 1:
            grid = values[0] if len(values) == 1 else [row[0] for row in values]
            return interpolate(axes[0][0], grid, axes[0][1]) * self.time_scale
        rows = [interpolate(axes[1][0], row, axes[1][1]) for row in values]
        return interpolate(axes[0][0], rows, axes[0][1]) * self.time_scale

    def worst(self, pins, kind, tables, point, pick):
        found = []
        for pin in pins:
            for arc in self.arcs(pin, kind):
                for table in arc.groups:
                    if table.kind in tables:
                        found.append((self.lookup(table, point), pin))
        return pick(found) if found else None

    def capacitance(self, pin):
        group = self.pins[pin]
        values = [float(group.attributes[name]) for name in ("capacitance", "rise_capacitance", "fall_capacitance")
                  if name in group.attributes]
        for name in ("rise_capacitance_range", "fall_capacitance_range"):
            for args in group.attributes.get(name, []):
                values.extend(float(value) for value in args)
        return max(values) * self.cap_scale if values else 0.0


def interpolate(index, values, at):
    if len(index) != len(values):
        fail("table of %d values on an index of %d" % (len(values), len(index)))
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and at > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    share = (at - low) / (high - low)
    return values[segment] + share * (values[segment + 1] - values[segment])


# ------------------------------------------------------------------------------
# Sign-off slack
# ------------------------------------------------------------------------------

# Worst slack in ps of the endpoints whose worst path starts at an input or
# ends at an output, from sign-off's timing records.
def signoff_slacks(signoff_dir, corner):
    path = os.path.join(signoff_dir, "timing", "func", corner, "sta.tsv")
    if not os.path.isfile(path):
        fail("no sign-off timing records in " + path)
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail("%s: cannot read %r" % (path, line.strip()))
            _, side, role, _, slack, endpoint, startpoint = fields
            port = endpoint if role.startswith("output") else startpoint
            key = (re.sub(r"\[\d+\]$", "", port), role)
            value = float(slack) * 1000.0
            slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        fail("no slack records in " + path)
    return slacks


def signoff_arrival(signoff_dir, corner):
    path = os.path.join(signoff_dir, "report.json")
    if not os.path.isfile(path):
        fail("no sign-off report " + path)
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    key = "clock_arrival_clk_func_%s_ns" % corner
    if key not in figures:
        fail("%s has no figure %s" % (path, key))
    return figures[key] * 1000.0


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def label(bases):
    head = bases[0]
    prefix = head[:head.rindex("_t") + 1]
    return ", ".join([head] + [base[len(prefix):] if base.startswith(prefix) else base for base in bases[1:]])


def corner_table(corner, model, signoff_dir):
    slew = SLEWS[corner]
    point = {"input_net_transition": slew}
    early = model.worst(["clk"], "min_clock_tree_path", ("cell_rise",), point, min)
    late = model.worst(["clk"], "max_clock_tree_path", ("cell_rise",), point, max)
    if early is None or late is None:
        fail("%s model has no min_clock_tree_path or max_clock_tree_path arc on clk" % corner)
    early, late = early[0], late[0]
    arrival = (early + late) / 2.0
    slacks = signoff_slacks(signoff_dir, corner) if signoff_dir else {}

    def signoff(bases, role):
        if not signoff_dir:
            return "not read"
        found = [slacks[(base, role)] for base in bases if (base, role) in slacks]
        return "%.1f" % min(found) if found else "none"

    def row(name, bases, check, figure, used, limit, margin, role):
        return [name, label(bases), check, "%.1f" % figure, "%.1f" % used, limit, "%+.1f" % margin,
                signoff(bases, role)]

    rows = []
    constraint = {"related_pin_transition": slew, "constrained_pin_transition": slew}
    for name, outside, inputs, outputs, load in INTERFACES:
        left = PERIOD - outside - SETUP_UNCERTAINTY
        pins = model.matching(inputs)
        setup = model.worst(pins, "setup_rising", ("rise_constraint", "fall_constraint"), constraint, max)
        hold = model.worst(pins, "hold_rising", ("rise_constraint", "fall_constraint"), constraint, max)
        if setup is None or hold is None:
            fail("%s model has no setup or hold arc on %s" % (corner, ", ".join(inputs)))
        rows.append(row(name, inputs, "setup", setup[0], setup[0] + arrival, "<= %.0f" % left,
                        left - setup[0] - arrival, "setup"))
        rows.append(row(name, inputs, "hold", hold[0], hold[0] - arrival, "<= %.0f" % -HOLD_UNCERTAINTY,
                        -HOLD_UNCERTAINTY - hold[0] + arrival, "hold"))

        pins = model.matching(outputs)
        delay = {"input_net_transition": slew, "total_output_net_capacitance": load}
        late_out = model.worst(pins, "rising_edge", ("cell_rise", "cell_fall"), delay, max)
        early_out = model.worst(pins, "rising_edge", ("cell_rise", "cell_fall"), delay, min)
        if late_out is None:
            fail("%s model has no clock-to-output arc on %s" % (corner, ", ".join(outputs)))
        rows.append(row(name, outputs, "clock to out", late_out[0], late_out[0] - arrival, "<= %.0f" % left,
                        left - late_out[0] + arrival, "output setup"))
        rows.append(row(name, outputs, "min clock to out", early_out[0], early_out[0] - arrival,
                        ">= %.0f" % HOLD_UNCERTAINTY, early_out[0] - arrival - HOLD_UNCERTAINTY, "output hold"))

    header = ["Interface", "Pins", "Check", "Model", "From mean", "Limit", "Margin", "Sign-off"]
    title = "%s corner, %.0f ps clock and data slew, outputs at the SDC's load (ps)" % (corner, slew)
    table = "\n".join([title, "", rst_table(header, rows), ""])

    inputs = [name for name in model.pins if model.pins[name].attributes.get("direction") == "input"]
    widest = max(inputs, key=model.capacitance)
    idle = {}
    for name in inputs:
        if name != "clk" and not model.arcs(name, "setup_rising"):
            base = re.sub(r"\[\d+\]$", "", name)
            idle[base] = idle.get(base, 0) + 1
    items = [("Insertion delay, min_clock_tree_path", "%.1f ps" % early),
             ("Insertion delay, max_clock_tree_path", "%.1f ps" % late),
             ("Mean arrival taken (midpoint)", "%.1f ps" % arrival)]
    if signoff_dir:
        items.append(("Mean arrival in sign-off", "%.1f ps" % signoff_arrival(signoff_dir, corner)))
    items.append(("Largest input capacitance", "%.2f fF (%s)" % (model.capacitance(widest), widest)))
    idle_text = ", ".join("%s (%d)" % (base, count) if count > 1 else base for base, count in sorted(idle.items()))
    items.append(("Inputs without setup arc", idle_text or "none"))
    return table, items


def main():
    global PERIOD
    arguments = sys.argv[1:]
    prefix = "olingo_sre"
    if "--grade" in arguments:
        index = arguments.index("--grade")
        if len(arguments) < index + 3:
            fail("--grade needs a period in ps and a library prefix")
        try:
            PERIOD = float(arguments[index + 1])
        except ValueError:
            fail("period %r is not a number" % arguments[index + 1])
        prefix = arguments[index + 2]
        del arguments[index:index + 3]
    if len(arguments) not in (1, 2):
        fail("usage: liberty_table.py HANDOFF_DIR [SIGNOFF_DIR] [--grade PERIOD_PS PREFIX]")
    handoff_dir = arguments[0]
    signoff_dir = arguments[1] if len(arguments) == 2 else None
    if signoff_dir and not os.path.isdir(signoff_dir):
        fail("no sign-off folder " + signoff_dir)
    corners = ("SS", "FF")
    summaries = []
    print("Models %s_SS.lib and %s_FF.lib at %.0f ps" % (prefix, prefix, PERIOD))
    print("")
    for corner in corners:
        path = os.path.join(handoff_dir, "%s_%s.lib" % (prefix, corner))
        if not os.path.isfile(path):
            fail("no model " + path)
        table, items = corner_table(corner, Model(path), signoff_dir)
        print(table)
        summaries.append(items)
    rows = [[item] + [dict(items)[item] for items in summaries] for item, _ in summaries[0]]
    print("Clock and pins")
    print("")
    print(rst_table(["Item"] + list(corners), rows))


if __name__ == "__main__":
    main()
