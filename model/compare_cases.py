#!/usr/bin/env python3
# ==============================================================================
# compare_cases.py
# Compares a case folder with a reference case folder
# ==============================================================================

import argparse
import pathlib
import re
import sys

SUFFIXES = ("in", "mat", "cnt", "rpt")
EXACT = ("in", "mat", "cnt")
CLIP = 1 << 14
REPORT_LINE = re.compile(r"[0-9A-Fa-f]{32}")
CASE_FILE = re.compile(r"(.+)\.(in|mat|cnt|rpt)\.hex")


class Comparison:
    def __init__(self):
        self.faults = []

    def fail(self, text):
        self.faults.append(text)
        print(f"FAIL {text}")


def cases(folder):
    names = set()
    others = []
    for path in sorted(folder.iterdir()):
        match = CASE_FILE.fullmatch(path.name)
        if match:
            names.add(match.group(1))
        else:
            others.append(path.name)
    return sorted(names), others


def first_difference(reference, candidate):
    reference_lines = reference.splitlines()
    candidate_lines = candidate.splitlines()
    for number, (old, new) in enumerate(zip(reference_lines, candidate_lines), 1):
        if old != new:
            return f"line {number}"
    if len(reference_lines) != len(candidate_lines):
        return f"{len(candidate_lines)} lines against {len(reference_lines)}"
    return "line endings"


def read_reports(path, comparison):
    """Comment lines and report values of a report file, None if a line does not parse."""
    comments = []
    reports = []
    good = True
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("//"):
            comments.append((len(reports), line))
        elif REPORT_LINE.fullmatch(line):
            reports.append(int(line, 16))
        else:
            comparison.fail(f"{path.name} line {number}: cannot parse {line[:40]!r}")
            good = False
    return (comments, reports) if good else None


def compare_case(name, reference, candidate, comparison):
    paths = {}
    for suffix in SUFFIXES:
        file_name = f"{name}.{suffix}.hex"
        for folder, side in ((reference, "reference"), (candidate, "candidate")):
            if not (folder / file_name).is_file():
                comparison.fail(f"{file_name}: missing in the {side}")
        paths[suffix] = (reference / file_name, candidate / file_name)
    if any(not path.is_file() for pair in paths.values() for path in pair):
        return

    # inputs, matrix and counts byte for byte
    for suffix in EXACT:
        old, new = paths[suffix]
        old_bytes = old.read_bytes()
        new_bytes = new.read_bytes()
        if old_bytes != new_bytes:
            where = first_difference(old_bytes.decode(errors="replace"), new_bytes.decode(errors="replace"))
            comparison.fail(f"{new.name}: differs from the reference at {where}")

    # reports alike but for bit 14
    old, new = paths["rpt"]
    old_parsed = read_reports(old, comparison)
    new_parsed = read_reports(new, comparison)
    if old_parsed is None or new_parsed is None:
        return
    old_comments, old_reports = old_parsed
    new_comments, new_reports = new_parsed
    if old_comments != new_comments:
        comparison.fail(f"{new.name}: comment lines differ from the reference")
    if len(old_reports) != len(new_reports):
        comparison.fail(f"{new.name}: {len(new_reports)} reports against {len(old_reports)} in the reference")
        return
    for index, (old_value, new_value) in enumerate(zip(old_reports, new_reports)):
        other = (old_value ^ new_value) & ~CLIP
        if other:
            bits = [bit for bit in range(128) if other >> bit & 1]
            comparison.fail(f"{new.name}: report {index} differs from the reference outside bit 14, "
                            f"in bits {', '.join(str(bit) for bit in bits[:8])}{' ...' if len(bits) > 8 else ''}")
    clipped = sum(bool(value & CLIP) for value in new_reports)
    reference_clipped = sum(bool(value & CLIP) for value in old_reports)
    note = f", {reference_clipped} in the reference" if reference_clipped else ""
    print(f"{name:14s} in, mat, cnt equal  {len(new_reports):3d} reports, {clipped:3d} with bit 14 set{note}")


def describe_new(name, candidate, comparison):
    missing = [f"{name}.{suffix}.hex" for suffix in SUFFIXES if not (candidate / f"{name}.{suffix}.hex").is_file()]
    for file_name in missing:
        comparison.fail(f"{file_name}: missing in the candidate")
    if missing:
        return
    parsed = read_reports(candidate / f"{name}.rpt.hex", comparison)
    if parsed is not None:
        reports = parsed[1]
        clipped = sum(bool(value & CLIP) for value in reports)
        print(f"new case {name}: {len(reports)} reports, {clipped} with bit 14 set")


def main():
    parser = argparse.ArgumentParser(
        description="Check that a case folder equals a reference folder but for report bit 14.")
    parser.add_argument("reference", type=pathlib.Path)
    parser.add_argument("candidate", type=pathlib.Path)
    args = parser.parse_args()

    comparison = Comparison()
    for folder, side in ((args.reference, "reference"), (args.candidate, "candidate")):
        if not folder.is_dir():
            comparison.fail(f"{folder}: the {side} folder is missing")
    if comparison.faults:
        sys.exit("compare_cases: FAIL, a folder is missing")

    reference_cases, reference_others = cases(args.reference)
    candidate_cases, candidate_others = cases(args.candidate)
    if not reference_cases:
        comparison.fail(f"{args.reference}: holds no case")

    for name in reference_cases:
        compare_case(name, args.reference, args.candidate, comparison)
    new_cases = [name for name in candidate_cases if name not in reference_cases]
    for name in new_cases:
        describe_new(name, args.candidate, comparison)

    others = sorted(set(reference_others) | set(candidate_others))
    if others:
        print(f"not compared: {', '.join(others)}")
    if comparison.faults:
        count = len(comparison.faults)
        sys.exit(f"compare_cases: FAIL, {count} fault{'' if count == 1 else 's'}")
    print(f"compare_cases: pass, {len(reference_cases)} cases equal but for bit 14, "
          f"{len(new_cases)} new ({', '.join(new_cases) or 'none'})")


if __name__ == "__main__":
    main()
