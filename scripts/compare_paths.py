#!/usr/bin/env python3
"""Stage-by-stage difference of one timing path between two sign-off reports."""

import argparse
import re
import sys

STAGE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def read_paths(path):
    """Paths of a report: start, end, stages of the data arrival and slack."""
    paths = []
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "end": None, "stages": [], "slack": None, "arrived": False}
                paths.append(current)
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif "data arrival time" in line:
                current["arrived"] = True
            elif not current["arrived"]:
                found = STAGE.match(line)
                if found:
                    _, cap, slew, delay, time, edge, pin, cell = found.groups()
                    current["stages"].append({"pin": pin, "cell": cell, "edge": edge, "cap": float(cap or 0),
                                              "slew": float(slew), "delay": float(delay), "time": float(time)})
            else:
                found = SLACK.match(line)
                if found and current["slack"] is None:
                    current["slack"] = float(found.group(1))
    return [path for path in paths if path["slack"] is not None]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="report of the first run")
    parser.add_argument("after", help="report of the second run, whose worst path is compared")
    parser.add_argument("--top", type=int, default=8, help="stages listed, largest change first")
    args = parser.parse_args()

    after = read_paths(args.after)
    before = read_paths(args.before)
    if not after or not before:
        print(f"compare: no path read from {args.after if not after else args.before}")
        return 1
    worst = min(after, key=lambda path: path["slack"])
    match = [path for path in before if path["start"] == worst["start"] and path["end"] == worst["end"]]
    if not match:
        print(f"compare: {worst['start']} to {worst['end']} is not among the paths of {args.before}")
        return 1
    old = match[0]
    old_stages = {stage["pin"]: stage for stage in old["stages"]}
    missing = [stage["pin"] for stage in worst["stages"] if stage["pin"] not in old_stages]
    if len(missing) * 2 > len(worst["stages"]):
        print(f"compare: the paths differ in {len(missing)} of {len(worst['stages'])} stages, first {missing[0]}")
        return 1

    print(f"path {worst['start']} to {worst['end']}")
    print(f"slack {old['slack']:.4f} -> {worst['slack']:.4f} ns ({worst['slack'] - old['slack']:+.4f})")
    print(f"arrival {old['stages'][-1]['time']:.4f} -> {worst['stages'][-1]['time']:.4f} ns "
          f"({worst['stages'][-1]['time'] - old['stages'][-1]['time']:+.4f}) over {len(worst['stages'])} stages")
    if missing:
        print(f"stages of the first report's path elsewhere: {len(missing)}, such as {missing[0]}")
    rows = []
    for stage in worst["stages"]:
        if stage["pin"] not in old_stages:
            continue
        previous = old_stages[stage["pin"]]
        rows.append((stage["delay"] - previous["delay"], stage, previous))
    by_cell = {}
    for change, stage, _ in rows:
        by_cell.setdefault(stage["cell"], [0, 0.0])
        by_cell[stage["cell"]][0] += 1
        by_cell[stage["cell"]][1] += change
    print("stages with the largest change (delay ns, load fF, slew ns):")
    for change, stage, previous in sorted(rows, key=lambda row: -abs(row[0]))[:args.top]:
        print(f"  {stage['pin']:48s} {stage['cell']:34s} {previous['delay']:.4f} -> {stage['delay']:.4f} "
              f"({change:+.4f}), load {previous['cap']:.1f} -> {stage['cap']:.1f}, "
              f"slew {previous['slew']:.4f} -> {stage['slew']:.4f}")
    print("change by cell:")
    for cell, (count, change) in sorted(by_cell.items(), key=lambda item: -abs(item[1][1])):
        print(f"  {cell:34s} {count:3d} stages {change:+.4f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
