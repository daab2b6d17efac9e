#!/usr/bin/env python3
# ==============================================================================
# handoff_compare.py
# The hand-off views of a metal-only change against those of its start
# ==============================================================================
#
# Usage: handoff_compare.py --lef NEW.lef --start-lef START.lef
#                           --liberty NEW_SS.lib [NEW_FF.lib ...] --arc PIN
#
# A metal-only change keeps the block's abstract: the LEF written from the
# changed layout must equal the one written from the start layout, line for
# line but for comment lines (the writer's version line). Each Liberty view
# of the changed layout must time output PIN from the rising edge of clk, as
# the change's new output register drives it. Each finding is one FAIL line;
# the exit status is 1 on any finding and 2 when an input can't be read.

import argparse
import re
import sys
from pathlib import Path


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        print(f"handoff_compare: cannot read {path}: {error}")
        sys.exit(2)


def lef_lines(text):
    return [line.rstrip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--start-lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--arc", required=True, help="output pin that must have a clk rising-edge arc")
    args = parser.parse_args()

    findings = []
    new, start = lef_lines(read(args.lef)), lef_lines(read(args.start_lef))
    if not start or not any(line.startswith("MACRO ") for line in start):
        print(f"handoff_compare: {args.start_lef} holds no MACRO")
        sys.exit(2)
    if new != start:
        for number, (a, b) in enumerate(zip(new, start), start=1):
            if a != b:
                findings.append(f"FAIL lef: line {number} differs from the start's: {a.strip()!r} against {b.strip()!r}")
                break
        else:
            findings.append(f"FAIL lef: {len(new)} lines against the start's {len(start)}")
    else:
        print(f"PASS lef: {len(new)} lines equal to the start's")

    for path in args.liberty:
        text = read(path)
        match = re.search(r'\bpin\s*\(\s*"?' + re.escape(args.arc) + r'"?\s*\)\s*\{', text)
        if not match:
            findings.append(f"FAIL {Path(path).name}: no pin {args.arc}")
            continue
        body = group_body(text, match.end() - 1)
        if body is None:
            print(f"handoff_compare: {path}: the group of pin {args.arc} does not end")
            sys.exit(2)
        arcs = 0
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = group_body(body, timing.end() - 1) or ""
            if re.search(r'related_pin\s*:\s*"clk"', group) and re.search(r"timing_type\s*:\s*rising_edge", group) \
                    and re.search(r"\bcell_rise\s*\(", group) and re.search(r"\bcell_fall\s*\(", group):
                arcs += 1
        if arcs == 0:
            findings.append(f"FAIL {Path(path).name}: pin {args.arc} has no arc from the rising edge of clk")
        else:
            print(f"PASS {Path(path).name}: pin {args.arc} has {arcs} arcs from the rising edge of clk")

    for line in findings:
        print(line)
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
