# ==============================================================================
# power_breakdown.py
# Workload power of a sign-off run by class and unit
# ==============================================================================
#
# Usage: python3 power_breakdown.py SIGNOFF_DIR NETLIST [--text FILE] [--tsv FILE]

import argparse
import collections
import json
import math
import os
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 0.001

CLASSES = ("macros", "clock gates", "clock tree", "scan enable tree", "registers",
           "hold buffers", "repair buffers", "other logic")

# Cell types
MACRO = re.compile(r"fakeram_")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
REGISTER = re.compile(r"(ASYNC_DFF|DFF|SDF|DHL|DLL)")
PHYSICAL_CELL = re.compile(r"(FILLER|TAPCELL|DECAP)")
PHYSICAL_NAME = re.compile(r"(FILLER|TAP|PHY)_")

# Names that the router's repair gives to the buffers it inserts (rebuffer,
# load_slew, input and output are the ones seen in the layout).
REPAIR_NAME = re.compile(r"(rebuffer|split|load_slew|input|output|wire|max_cap|max_length)\d+$")

# Output pins of the ASAP7 cells and of the SRAM macros. Every other pin is
# taken as an input.
OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L", "rd_out"}

# A unit is the instance path down to its first u_ level, the rule of
# unit_of in flow/path_report.tcl and of flow/unit_report.tcl.
UNIT = re.compile(r"((?:[^.]*\.)*?u_[^.]+)\.")
TOP = "(top)"
MACROS = "(macros)"


class Failure(Exception):
    pass


def unit_of(name):
    found = UNIT.match(name)
    return found.group(1) if found else None


def report(name, faults, detail):
    if faults:
        print("FAIL %s: %d %s, first: %s" % (name, len(faults), "fault" if len(faults) == 1 else "faults",
                                             "; ".join(faults[:4])))
    else:
        print("PASS %s: %s" % (name, detail))
    return not faults


# ------------------------------------------------------------------------------
# Sign-off records
# ------------------------------------------------------------------------------

def read_figures(path):
    if not os.path.isfile(path):
        raise Failure("figures: no file " + path)
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (ValueError, AttributeError) as error:
        raise Failure("figures: cannot read %s (%s)" % (path, error))
    values = {}
    for key in ("power_mw", "macro_power_mw"):
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure("figures: %s has no figure %s" % (path, key))
        values[key] = float(value)
    return values


def read_instances(path):
    if not os.path.isfile(path):
        raise Failure("rows: no file " + path)
    rows = []
    faults = []
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure("columns: %s has no column %s" % (path, ", ".join(missing)))
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError("%d fields" % len(fields))
                name, cell = fields[index[0]], fields[index[1]]
                powers = [float(fields[column]) for column in index[2:]]
                if not name or not cell or not all(math.isfinite(value) and value >= 0 for value in powers):
                    raise ValueError("empty or negative field")
            except ValueError as error:
                faults.append("line %d %r (%s)" % (number, line.strip()[:60], error))
                continue
            if name in seen:
                faults.append("line %d: %s given twice" % (number, name))
                continue
            seen.add(name)
            rows.append((name, cell, powers[3]))
    if not rows and not faults:
        faults.append("no rows")
    if not report("rows", faults, "%d instances in %s" % (len(rows), path)):
        raise Failure(None)
    return rows


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bodhBODH][0-9a-fA-FxXzZ_]+)|(\d+)|(.)",
                   re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_nets = set()
        self.cells = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.alias = {}
        if not os.path.isfile(path):
            raise Failure("netlist: no file " + path)
        with open(path) as handle:
            text = handle.read()
        statement = []
        modules = 0
        try:
            for match in TOKEN.finditer(text):
                if match.lastindex is None:
                    continue
                kind = match.lastindex
                value = match.group(kind)
                if kind == 5 and value == ";":
                    modules += self.statement(statement)
                    statement = []
                elif kind == 2 and value == "endmodule":
                    statement = []
                else:
                    statement.append((kind, value))
        except (IndexError, ValueError):
            self.fault(statement, "cannot read the statement")
        if modules != 1:
            raise Failure("netlist: %s holds %d modules, where one flat module was expected" % (path, modules))
        self.resolve()

    def fault(self, tokens, reason):
        raise Failure("netlist: %s: %s near %r" % (self.path, reason, " ".join(value for _, value in tokens[:8])))

    # One net name from the tokens at index, joining a bit select to its name
    def net(self, tokens, index):
        kind, value = tokens[index]
        if kind in (3, 4):
            return None, index + 1
        if kind not in (1, 2):
            self.fault(tokens, "unexpected %r" % value)
        if index + 3 < len(tokens) and tokens[index + 1][1] == "[" and tokens[index + 3][1] == "]":
            return "%s[%s]" % (value, tokens[index + 2][1]), index + 4
        return value, index + 1

    def statement(self, tokens):
        if not tokens:
            return 0
        head = tokens[0][1]
        if head == "module":
            return 1
        if head in ("input", "output", "inout"):
            self.declare(head, tokens[1:])
        elif head == "assign":
            if len(tokens) < 4:
                self.fault(tokens, "short assign")
            target, index = self.net(tokens, 1)
            if tokens[index][1] != "=":
                self.fault(tokens, "assign without =")
            source, _ = self.net(tokens, index + 1)
            if target and source:
                self.alias[target] = source
        elif head not in ("wire", "supply0", "supply1"):
            self.instance(tokens)
        return 0

    def declare(self, direction, tokens):
        bits = None
        index = 0
        if tokens and tokens[0][1] == "[":
            if len(tokens) < 5 or tokens[2][1] != ":" or tokens[4][1] != "]":
                self.fault(tokens, "cannot read the range")
            low, high = sorted((int(tokens[1][1]), int(tokens[3][1])))
            bits = range(low, high + 1)
            index = 5
        for kind, value in tokens[index:]:
            if value == ",":
                continue
            if kind not in (1, 2):
                self.fault(tokens, "unexpected %r" % value)
            self.ports[value] = direction
            if bits is None:
                self.port_nets.add(value)
            else:
                self.port_nets.update("%s[%d]" % (value, bit) for bit in bits)

    def instance(self, tokens):
        if len(tokens) < 4 or tokens[1][0] not in (1, 2) or tokens[2][1] != "(":
            self.fault(tokens, "cannot read the instance")
        cell, name = tokens[0][1], tokens[1][1]
        if name in self.cells:
            self.fault(tokens, "instance given twice")
        self.cells[name] = cell
        index = 3
        while index < len(tokens) and tokens[index][1] != ")":
            if tokens[index][1] == ",":
                index += 1
                continue
            if tokens[index][1] != "." or tokens[index + 2][1] != "(":
                self.fault(tokens, "cannot read a connection")
            pin = tokens[index + 1][1]
            index += 3
            depth = 1
            while depth:
                value = tokens[index][1]
                if value == "(":
                    self.fault(tokens, "nested expression")
                if value == ")":
                    depth -= 1
                    index += 1
                elif value in ("{", "}", ","):
                    index += 1
                else:
                    net, index = self.net(tokens, index)
                    if net is None:
                        continue
                    if pin in OUTPUT_PINS:
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))

    # Nets joined by assign statements are folded into their source, and a
    # port bit driven that way loads its source.
    def resolve(self):
        def source(net):
            steps = 0
            while net in self.alias and steps < len(self.alias):
                net = self.alias[net]
                steps += 1
            return net

        for target in self.alias:
            root = source(target)
            if target in self.loads:
                self.loads[root].extend(self.loads.pop(target))
            if target in self.port_nets:
                self.loads[root].append((None, target))
        for name, nets in self.outputs.items():
            self.outputs[name] = [source(net) for net in nets]

    # Instances reached from a port through buffers and inverters, and
    # through clock gates from their clock pin when gates is set
    def trace(self, port, gates):
        if port not in self.ports or port not in self.port_nets:
            return None
        found = set()
        frontier = [port]
        visited = {port}
        while frontier:
            net = frontier.pop()
            for name, pin in self.loads.get(net, ()):
                if name is None or name in found:
                    continue
                cell = self.cells[name]
                if not (BUFFER.match(cell) or (gates and CLOCK_GATE.match(cell) and pin == "CLK")):
                    continue
                found.add(name)
                for output in self.outputs.get(name, ()):
                    if output not in visited:
                        visited.add(output)
                        frontier.append(output)
        return found


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Cells without a unit prefix take the unit that most of their loads belong
# to, walking on through loads that have no prefix either, in the way that
# chain_sinks in flow/hold_report.tcl walks through hold buffers. Loads at
# ports count for the top.
def load_units(netlist, names):
    memo = {}
    for start in names:
        if start in memo:
            continue
        stack = [(start, False)]
        open_names = set()
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            loads = [load for net in netlist.outputs.get(name, ()) for load, _ in netlist.loads.get(net, ())]
            if not expanded:
                open_names.add(name)
                stack.append((name, True))
                for load in loads:
                    if load is not None and load not in memo and load not in open_names and unit_of(load) is None:
                        stack.append((load, False))
                continue
            counts = collections.Counter()
            for load in loads:
                if load is None:
                    counts[TOP] += 1
                elif unit_of(load) is not None:
                    counts[unit_of(load)] += 1
                else:
                    counts.update(memo.get(load, {}))
            memo[name] = counts
            open_names.discard(name)
    return {name: min(memo[name], key=lambda unit: (-memo[name][unit], unit)) if memo[name] else TOP
            for name in names}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def text_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(text).rjust(width) for text, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def row(name, cells, watts, total):
    return [name, cells if isinstance(cells, str) else "{:,}".format(cells), "%.3f" % (watts * 1e3),
            "%.2f" % (100.0 * watts / total)]


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off run by class and unit")
    parser.add_argument("signoff_dir")
    parser.add_argument("netlist")
    parser.add_argument("--text")
    parser.add_argument("--tsv")
    arguments = parser.parse_args()
    run = arguments.signoff_dir

    try:
        figures = read_figures(os.path.join(run, "report.json"))
        print("PASS figures: power_mw %.3f, macro_power_mw %.3f" % (figures["power_mw"], figures["macro_power_mw"]))
        rows = read_instances(os.path.join(run, "power", "instances.tsv"))
        netlist = Netlist(arguments.netlist)
    except Failure as failure:
        if failure.args[0]:
            print("FAIL " + failure.args[0])
        print("CHECK FAIL")
        sys.exit(1)
    passed = True

    # Instances against the netlist
    physical = [(name, cell, watts) for name, cell, watts in rows
                if PHYSICAL_CELL.match(cell) or PHYSICAL_NAME.match(name)]
    placed = [(name, cell, watts) for name, cell, watts in rows
              if not (PHYSICAL_CELL.match(cell) or PHYSICAL_NAME.match(name))]
    names = {name for name, _, _ in placed}
    faults = ["%s only in the power table" % name for name in sorted(names - set(netlist.cells))]
    faults += ["%s has no power row" % name for name in sorted(set(netlist.cells) - names)]
    faults += ["%s is %s in the power table, %s in the netlist" % (name, cell, netlist.cells[name])
               for name, cell, _ in placed if name in netlist.cells and netlist.cells[name] != cell]
    passed &= report("instances", faults, "%d placed instances, all in the netlist with the same cell" % len(placed))

    physical_watts = sum(watts for _, _, watts in physical)
    faults = ["%s (%s) %.3g W" % (name, cell, watts) for name, cell, watts in physical if watts != 0.0]
    passed &= report("physical", faults, "%d filler, tap and decap cells at 0 W" % len(physical))

    # Clock network and scan enable tree
    clock = netlist.trace("clk", True)
    if clock is None:
        passed &= report("clock", ["no port clk in %s" % netlist.path], "")
        clock = set()
    else:
        buffers = {name for name in clock if BUFFER.match(netlist.cells[name])}
        gates = len(clock) - len(buffers)
        clock = buffers
        passed &= report("clock", [] if clock else ["no buffer or inverter on the net of clk"],
                         "%d buffers and inverters, %d clock gates" % (len(clock), gates))
    scan = netlist.trace("scan_en", False)
    if scan is None:
        passed &= report("scan_en", ["no port scan_en in %s" % netlist.path], "")
        scan = set()
    else:
        passed &= report("scan_en", [] if scan else ["no buffer or inverter on the net of scan_en"],
                         "%d buffers and inverters" % len(scan))

    # Classes
    def class_of(name, cell):
        if MACRO.match(cell):
            return "macros"
        if CLOCK_GATE.match(cell):
            return "clock gates"
        if name in clock:
            return "clock tree"
        if name in scan:
            return "scan enable tree"
        if REGISTER.match(cell):
            return "registers"
        if name.startswith("hold"):
            return "hold buffers"
        if REPAIR_NAME.match(name) and BUFFER.match(cell):
            return "repair buffers"
        return "other logic"

    classes = {name: class_of(name, cell) for name, cell, _ in placed}
    class_cells = collections.Counter(classes.values())
    class_watts = collections.Counter()
    for name, _, watts in placed:
        class_watts[classes[name]] += watts
    macro_liberty = class_watts["macros"]
    addition = figures["macro_power_mw"] / 1e3 - macro_liberty
    class_watts["macros"] += addition
    total = sum(class_watts.values())
    power = figures["power_mw"] / 1e3
    error = abs(total - power) / power if power > 0 else math.inf
    passed &= report("total", [] if error <= TOLERANCE else
                     ["classes sum to %.3f mW, power_mw is %.3f mW (%.3f%%)" % (total * 1e3, power * 1e3, 100 * error)],
                     "classes sum to %.3f mW, power_mw is %.3f mW (%.4f%%)" % (total * 1e3, power * 1e3, 100 * error))
    macros = class_cells["macros"]
    print("INFO macros: %.3f mW from their Liberty, %.3f mW added (%.3f mW for each of %d)"
          % (macro_liberty * 1e3, addition * 1e3, addition * 1e3 / max(1, macros), macros))

    # Name families against the classes found by tracing
    families = []
    for prefix in ("clkbuf", "hold", "rebuffer"):
        members = [watts for name, _, watts in placed if name.startswith(prefix)]
        families.append("%s* %d cells %.3f mW" % (prefix, len(members), sum(members) * 1e3))
    print("INFO names: " + ", ".join(families))

    if not passed:
        print("CHECK FAIL")
        sys.exit(1)

    # Units
    unprefixed = [name for name, cell, _ in placed if not MACRO.match(cell) and unit_of(name) is None]
    driven = load_units(netlist, unprefixed)
    units = {}
    for name, cell, _ in placed:
        units[name] = MACROS if MACRO.match(cell) else unit_of(name) or driven[name]
    unit_cells = collections.Counter(units.values())
    unit_watts = collections.Counter()
    for name, _, watts in placed:
        unit_watts[units[name]] += watts
    unit_watts[MACROS] += addition

    # Report
    class_rows = []
    for name in CLASSES:
        class_rows.append(row(name, class_cells[name], class_watts[name], total))
        if name == "macros":
            class_rows.append(row("  Liberty model", class_cells[name], macro_liberty, total))
            class_rows.append(row("  per-macro addition", "-", addition, total))
    class_rows.append(row("total", len(placed), total, total))
    class_rows.append(row("  outside the macros", len(placed) - macros, total - class_watts["macros"], total))
    class_rows.append(row("physical cells", len(physical), physical_watts, total))
    unit_rows = [row(name, unit_cells[name], unit_watts[name], total)
                 for name in [MACROS] + sorted(set(unit_cells) - {MACROS, TOP}) + [TOP] if name in unit_cells]
    unit_rows.append(row("total", len(placed), sum(unit_watts.values()), total))

    header = ["Class", "Cells", "Power mW", "Share %"]
    text = ["Generated by flow/power_breakdown.py from %s and %s" % (run, arguments.netlist), "",
            "Workload power by class", "", text_table(header, class_rows), "",
            "Workload power by unit", "", text_table(["Unit"] + header[1:], unit_rows)]
    print("\n" + "\n".join(text[2:]))
    if arguments.text:
        with open(arguments.text, "w") as handle:
            handle.write("\n".join(text) + "\n")
    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("# Generated by flow/power_breakdown.py from %s and %s\n" % (run, arguments.netlist))
            handle.write("table\tname\tcells\tpower_mw\tshare_pct\n")
            for table, table_rows in (("class", class_rows), ("unit", unit_rows)):
                parent = ""
                for name, cells, watts, share in table_rows:
                    if name.startswith(" "):
                        name = parent + ", " + name.strip()
                    else:
                        parent = name
                    handle.write("\t".join([table, name, cells.replace(",", ""), watts, share]) + "\n")
    print("CHECK PASS")


if __name__ == "__main__":
    main()
