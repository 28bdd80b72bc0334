#!/usr/bin/env python3
"""What changes between two revisions of a cell Liberty: pin capacitance ranges and table values."""

import argparse
import re
import statistics
import sys

RANGE = re.compile(r"(rise|fall)_capacitance_range \(([\d.e-]+), ([\d.e-]+)\)")
NUMBER = re.compile(r"-?[\d.]+(?:e-?\d+)?")


def cells(text):
    return {part.split(")")[0]: part for part in re.split(r"\n  cell \(", text)[1:]}


def revision(text):
    found = re.search(r'revision\s*:\s*"\$Revision:\s*(\S+)\s*\$"', text)
    return found.group(1) if found else "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("older")
    parser.add_argument("newer")
    args = parser.parse_args()
    older = open(args.older).read()
    newer = open(args.newer).read()
    print(f"revision {revision(older)} -> {revision(newer)}")

    before = RANGE.findall(older)
    after = RANGE.findall(newer)
    if len(before) != len(after) or not before:
        print(f"compare: {len(before)} and {len(after)} capacitance ranges, not one for one")
        return 1
    single = sum(low == high for _, low, high in before)
    lows = [float(new[1]) / float(old[1]) for old, new in zip(before, after)]
    highs = [float(new[2]) / float(old[2]) for old, new in zip(before, after)]
    print(f"input pin capacitance ranges: {len(before)}, {single} of them a single value in the older file")
    print(f"  lower end / older: median {statistics.median(lows):.3f}, from {min(lows):.3f} to {max(lows):.3f}")
    print(f"  upper end / older: median {statistics.median(highs):.3f}, from {min(highs):.3f} to {max(highs):.3f}")

    old_cells = cells(older)
    new_cells = cells(newer)
    changed = []
    for name, body in sorted(old_cells.items()):
        if name not in new_cells:
            continue
        old_values = [float(x) for table in re.findall(r"values \((.*?)\);", body, re.S) for x in NUMBER.findall(table)]
        new_values = [float(x) for table in re.findall(r"values \((.*?)\);", new_cells[name], re.S)
                      for x in NUMBER.findall(table)]
        if len(old_values) != len(new_values):
            changed.append((name, "tables of another shape"))
            continue
        ratios = [new / old for old, new in zip(old_values, new_values) if abs(old) > 1e-3]
        if any(abs(ratio - 1) > 1e-3 for ratio in ratios):
            changed.append((name, f"entries {min(ratios):.3f} to {max(ratios):.3f} times the older"))
    print(f"cells with other table values: {len(changed)} of {len(old_cells)}")
    for name, what in changed:
        print(f"  {name}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
