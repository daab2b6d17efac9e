#!/usr/bin/env python3
# ==============================================================================
# design_grade.py
# Writes the design file of a speed grade from the block's design file
# ==============================================================================
"""Write a speed grade's design file.

The grade's file is the block's design.json with the clock's period and
target set to the grade's and the functional SDC replaced by the grade's
own. Everything else (top, RTL, bench, model, macros) stays the block's, so
that both grades name one design.

Usage: design_grade.py DESIGN PERIOD_NS FUNC_SDC GRADE_SDC OUTPUT
"""

import json
import sys


def main(argv):
    if len(argv) != 6:
        sys.exit(__doc__)
    design_path, period, func_sdc, grade_sdc, output = argv[1:]
    design = json.load(open(design_path))
    clocks = design.get("clocks", [])
    if len(clocks) != 1 or clocks[0].get("port") != "clk":
        sys.exit(f"FAIL {design_path}: expected one clock on port clk")
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)
    sdcs = design.get("flow", {}).get("sdc", [])
    if sdcs.count(func_sdc) != 1:
        sys.exit(f"FAIL {design_path}: {func_sdc} is not listed once under flow.sdc")
    sdcs[sdcs.index(func_sdc)] = grade_sdc
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main(sys.argv)
