#!/usr/bin/env python3
# ==============================================================================
# hold_step.py
# Step from estimated to extracted hold slack
# ==============================================================================

import argparse
import math
import sys


def read_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            slack = float(fields[1])
        except (IndexError, ValueError):
            sys.exit(f"FAIL {path} line {number} does not parse: {line!r}")
        if len(fields) != 2 or not math.isfinite(slack):
            sys.exit(f"FAIL {path} line {number} does not parse: {line!r}")
        if fields[0] in slacks:
            sys.exit(f"FAIL {path} line {number} repeats endpoint {fields[0]}")
        slacks[fields[0]] = slack
    if not slacks:
        sys.exit(f"FAIL {path} holds no endpoint")
    return slacks


def unmatched(path, names, other, count):
    if names:
        sys.exit(f"FAIL {path} lacks {len(names)} of the {count} endpoints in {other}, such as {sorted(names)[0]}")


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


parser = argparse.ArgumentParser()
parser.add_argument("estimate")
parser.add_argument("extracted")
parser.add_argument("--margin", type=float, required=True)
parser.add_argument("--window", type=float, default=5.0)
arguments = parser.parse_args()

estimate = read_slacks(arguments.estimate)
extracted = read_slacks(arguments.extracted)
# Both sessions time the same layout, so every endpoint must be in both.
unmatched(arguments.extracted, set(estimate) - set(extracted), arguments.estimate, len(estimate))
unmatched(arguments.estimate, set(extracted) - set(estimate), arguments.extracted, len(extracted))
common = sorted(estimate)

# The step counts only where repair worked: endpoints that the estimate puts
# within the window above the margin.
near = sorted(estimate[name] - extracted[name] for name in common
              if estimate[name] < arguments.margin + arguments.window)
if not near:
    sys.exit("FAIL no endpoint lies near the margin")
worst = min(common, key=lambda name: extracted[name])
print(f"Hold step: {len(common)} endpoints, {len(near)} within {arguments.window:.0f} ps above "
      f"the {arguments.margin:.0f} ps margin")
print(f"Hold step: estimate minus extraction, median {quantile(near, 0.5):+.1f} ps, "
      f"95% {quantile(near, 0.95):+.1f} ps, 99% {quantile(near, 0.99):+.1f} ps, largest {near[-1]:+.1f} ps")
print(f"Hold step: least estimated slack {min(estimate.values()):.1f} ps, least extracted "
      f"{extracted[worst]:.1f} ps at {worst}")
