#!/usr/bin/env python3
# ==============================================================================
# eco_rename.py
# Names each spare flop of the changed netlist after the register it serves
# ==============================================================================
#
# Usage: eco_rename.py SPARE_TABLE SYNTH_NETLIST NETLIST OUT
#
# The metal-only change makes each new register of the new RTL from a spare
# flop, which keeps its spare name in the layout. For the proof of the
# changed netlist against the resynthesized netlist, each such flop takes the
# instance name that the register has in the resynthesized netlist, as the
# spare table gives it. Only the instance names change; the proof pairs
# registers by behaviour and takes the names as a guide. It fails when a
# register of the table is not found exactly once in the resynthesized
# netlist, or its spare not exactly once in the changed netlist.

import re
import sys
from pathlib import Path


def fail(message):
    print(f"eco_rename: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: eco_rename.py SPARE_TABLE SYNTH_NETLIST NETLIST OUT")
    table, synth, netlist, out = (Path(a) for a in sys.argv[1:])
    rows = table.read_text().splitlines()
    if not rows or rows[0].split("\t")[:2] != ["spare", "cell"]:
        fail(f"{table}: no header line")
    synth_text = synth.read_text()
    text = netlist.read_text()
    renamed = 0
    for number, line in enumerate(rows[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{table} line {number}: does not parse: {line!r}")
        spare, function = fields[0], fields[5]
        if not function.startswith("register "):
            continue
        register = function[len("register "):]
        # A register's cell in the resynthesized netlist: the escaped
        # register name, with the suffix that synthesis gave its cell
        names = set(re.findall(r"\\" + re.escape(register) + r"(?:\$\S*)?(?=\s+\()", synth_text))
        if len(names) != 1:
            fail(f"register {register} has {len(names)} cells in {synth}")
        name = names.pop()
        text, count = re.subn(r"(?<=\s)" + re.escape(spare) + r"\s+\(", lambda _: name + " (", text)
        if count != 1:
            fail(f"spare {spare} has {count} instances in {netlist}")
        renamed += 1
    if renamed == 0:
        fail(f"{table} names no register")
    out.write_text(text)
    print(f"eco_rename: {renamed} spare flops named after their registers")


if __name__ == "__main__":
    main()
