#!/usr/bin/env python3
# ==============================================================================
# design_m64.py
# Design file of the single-macro derivative, from the released one
# ==============================================================================
"""Usage: design_m64.py DESIGN_JSON OUT_JSON

Writes the single-macro derivative's design file: the released design file
with the bank wrapper rtl/sre_sram_256x128.sv replaced by
rtl/m64/sre_sram_256x128.sv, which builds it from two 256x64 macros, and
fakeram_256x64 as the only macro. Everything else stays as released.
Fails if the released file does not list the wrapper or the 256x64 macro.
"""

import json
import sys

RELEASED = "rtl/sre_sram_256x128.sv"
DERIVED = "rtl/m64/sre_sram_256x128.sv"


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: design_m64.py DESIGN_JSON OUT_JSON")
    design = json.load(open(argv[1]))
    if design["files"].count(RELEASED) != 1:
        sys.exit("design_m64: %s lists %s %d times, not once" % (argv[1], RELEASED, design["files"].count(RELEASED)))
    if "fakeram_256x64" not in design["macros"]:
        sys.exit("design_m64: %s has no fakeram_256x64 macro" % argv[1])
    design["files"] = [DERIVED if name == RELEASED else name for name in design["files"]]
    design["macros"] = ["fakeram_256x64"]
    with open(argv[2], "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
