#!/usr/bin/env python3
"""Supply current at each feed point and strap of one power and IR run."""

import argparse
import collections
import csv
import pathlib
import sys
import tomllib

NETS = ("VDD", "VSS")


def read_feed(path):
    with open(path, "rb") as file:
        feed = tomllib.load(file)
    sources = feed.get("power", {}).get("sources", {})
    points = {}
    for net in NETS:
        if not sources.get(net):
            raise ValueError(f"{path}: no feed points for {net}")
        points[net] = [(layer, round(x, 3), round(y, 3)) for layer, x, y in sources[net]]
    return points


def node_currents(path, layers):
    """Sum of segment currents at every node on the given layers, in A."""
    total = collections.defaultdict(float)
    with open(path, newline="") as file:
        rows = csv.reader(file)
        header = next(rows, None)
        if header is None or len(header) != 7:
            raise ValueError(f"{path}: no header of seven columns")
        count = 0
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise ValueError(f"{path}:{number}: {len(row)} columns")
            try:
                first = (row[0], round(float(row[1]), 3), round(float(row[2]), 3))
                second = (row[3], round(float(row[4]), 3), round(float(row[5]), 3))
                current = abs(float(row[6]))
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read {row}") from None
            count += 1
            for node in (first, second):
                if node[0] in layers:
                    total[node] += current
    if count == 0:
        raise ValueError(f"{path}: no segments")
    return total


def nearest_node(currents, point, reach):
    """The solver joins a feed point to the grid node nearest to it."""
    layer, x, y = point
    best = None
    for node in currents:
        if node[0] != layer or abs(node[1] - x) > reach or abs(node[2] - y) > reach:
            continue
        distance = abs(node[1] - x) + abs(node[2] - y)
        if best is None or distance < best[0]:
            best = (distance, node)
    if best is None:
        raise ValueError(f"no grid node within {reach} um of the feed point {point}")
    return best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--feed", required=True, help="sign-off settings file with the feed points")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv of the run")
    parser.add_argument("--strap-axis", choices=("x", "y"), required=True,
                        help="coordinate shared by the feed points of one strap")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every current (the bound's margin)")
    parser.add_argument("--reach", type=float, default=5.0, help="farthest grid node from a feed point, in um")
    parser.add_argument("--expect-ma", type=float,
                        help="the level's supply current; the feed points' sum must be within 1%% of it")
    parser.add_argument("--tsv", help="current of every feed point")
    args = parser.parse_args()

    try:
        feed = read_feed(args.feed)
        rows = []
        for net in NETS:
            layers = {layer for layer, _, _ in feed[net]}
            currents = node_currents(pathlib.Path(args.ir) / f"{net}.current.csv", layers)
            straps = collections.defaultdict(list)
            for point in feed[net]:
                node = nearest_node(currents, point, args.reach)
                milliamps = currents[node] * 1000 * args.scale
                rows.append((net, *point, milliamps))
                key = point[1] if args.strap_axis == "x" else point[2]
                straps[key].append(milliamps)
            points = [current for strap in straps.values() for current in strap]
            per_strap = [sum(strap) for strap in straps.values()]
            if args.expect_ma and abs(sum(points) - args.expect_ma * args.scale) > 0.01 * args.expect_ma * args.scale:
                raise ValueError(f"{net}: the feed points carry {sum(points):.2f} mA, "
                                 f"the level draws {args.expect_ma * args.scale:.2f} mA")
            print(f"{net}: {sum(points):.2f} mA over {len(straps)} straps and {len(points)} feed points; "
                  f"a strap {min(per_strap):.2f} to {max(per_strap):.2f} mA, "
                  f"a feed point {min(points):.3f} to {max(points):.3f} mA")
    except (OSError, ValueError, KeyError) as error:
        print(f"FEED FAIL: {error}")
        return 1

    if args.tsv:
        with open(args.tsv, "w") as file:
            file.write("net\tlayer\tx_um\ty_um\tcurrent_ma\n")
            for net, layer, x, y, milliamps in rows:
                file.write(f"{net}\t{layer}\t{x:.3f}\t{y:.3f}\t{milliamps:.4f}\n")
    if args.scale != 1.0:
        print(f"every current is scaled by {args.scale}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
