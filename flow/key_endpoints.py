#!/usr/bin/env python3
# ==============================================================================
# key_endpoints.py
# Signed-off worst slack at the freeze and phasor endpoints of a sign-off run
# ==============================================================================
"""Usage: key_endpoints.py RUN_DIR [--level NAME]

Reads the functional mode's endpoint slacks of a sign-off run
(timing/func/SS/sta.tsv and timing/func/FF/sta.tsv) and prints the worst
setup slack at SS and the worst hold slack at FF over two classes of
endpoints: the enable pins of the clock gates, which the egress freeze
drives, and the data pins of the lanes' phasor registers, which the ramp
generators' broadcast drives. The gate class holds every clock gate enable,
so its figure is a bound on the freeze-enable endpoints alone.

Exits with 1 if a file is missing, a slack line does not parse or a class
has no endpoint.
"""

import os
import re
import sys

CLASSES = (
    ("freeze enables (clock gate ENA)", re.compile(r"\.u_cell/ENA$")),
    ("phasor registers (lane input_phasor D)", re.compile(r"(^|\.)u_lane\.input_phasor\[\d+\]\$\S*/D$")),
)
CHECKS = (("SS", "max", "setup"), ("FF", "min", "hold"))


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def main(argv):
    if len(argv) < 2:
        fail("usage: key_endpoints.py RUN_DIR [--level NAME]")
    run = argv[1]
    level = argv[argv.index("--level") + 1] if "--level" in argv else os.path.basename(os.path.normpath(run))
    for corner, side, check in CHECKS:
        path = os.path.join(run, "timing", "func", corner, "sta.tsv")
        if not os.path.isfile(path):
            fail("%s: no %s" % (level, path))
        worst = {}
        count = {}
        with open(path) as table:
            for number, line in enumerate(table, 1):
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 6 or fields[1] not in ("max", "min"):
                    fail("%s line %d does not parse: %s" % (path, number, line.strip()[:80]))
                if fields[1] != side or fields[2] != check:
                    continue
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    fail("%s line %d does not parse: %s" % (path, number, line.strip()[:80]))
                for name, pattern in CLASSES:
                    if pattern.search(fields[5]):
                        count[name] = count.get(name, 0) + 1
                        if name not in worst or slack < worst[name][0]:
                            worst[name] = (slack, fields[5])
        for name, _ in CLASSES:
            if name not in worst:
                fail("%s: no %s endpoint in %s" % (level, name, path))
            slack, pin = worst[name]
            print("Key endpoints: %s func %s %s %+.1f ps at %s, worst of %d %s" % (
                level, corner, check, slack, pin, count[name], name))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
