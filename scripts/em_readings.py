#!/usr/bin/env python3
"""List the highest current density readings of one supply net and layer."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_em  # noqa: E402


class Readings:
    def __init__(self, key, found):
        self.key = key
        self.found = found

    def offer(self, use, current, size, density, x, y, segments=None):
        if segments is None:
            self.found.append((use, current, size, Readings.last, self.key[1]))


class Table(dict):
    def __init__(self, found):
        super().__init__()
        self.found = found

    def __missing__(self, key):
        self[key] = Readings(key, self.found)
        return self[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shapes", required=True, help="supply shapes of one level (flow/supply_shapes.tcl)")
    parser.add_argument("--ir", required=True, help="ir folder of one power and IR run, with NET.current.csv")
    parser.add_argument("--lef", required=True, help="technology LEF with the DC limits")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--layer", default="Metal1")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every current, as in check_em.py")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    # Keep the width reading of each wire segment with its figure
    width_of = check_em.wire_width

    def wire_width(grid, x0, y0, x1, y1):
        width, fallback = width_of(grid, x0, y0, x1, y1)
        Readings.last = (fallback or "one shape", x0, y0, x1, y1)
        return width, fallback

    check_em.wire_width = wire_width
    try:
        technology = check_em.read_limits(args.lef)
        shapes = check_em.read_shapes(args.shapes)
        segments = check_em.read_segments(os.path.join(args.ir, f"{args.net}.current.csv"))
    except check_em.InputError as error:
        print(f"em_readings: {error}")
        return 1
    found = []
    check_em.check_net(args.net, segments, shapes, technology, args.scale, Table(found), check_em.Report())
    found = [item for item in found if item[4] == args.layer]
    if not found:
        print(f"em_readings: no {args.layer} segment of {args.net}")
        return 1
    found.sort(key=lambda item: item[0], reverse=True)
    print("use_pct  current_ma  width_um  reading          segment (um)")
    for use, current, width, (reading, x0, y0, x1, y1), _ in found[:args.count]:
        print(f"{use:7.1f}  {current:10.4f}  {width:8.3f}  {reading:<16} ({x0}, {y0}) to ({x1}, {y1})")
    print(f"{sum(1 for item in found if item[0] > 100)} of {len(found)} readings over the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
