#!/usr/bin/env python3
"""Count the flops of the three request-queue copies in a partition netlist.

Every queue bit must be held by exactly one flop in each of the three copies of
its pair's queue; synthesis or layout that merged the copies would leave the
voter with one source.
"""

import argparse
import re
import sys
from collections import defaultdict

COPIES = ("u_copy0", "u_copy1", "u_copy2")

instance_line = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(")
queue_flop = re.compile(r"u_queue_pair(\d+)\.(u_copy\d)/(.+)")
# Suffixes that synthesis appends to a register's name
register_suffix = re.compile(r"\$_\w+_$")


def flops_of(netlist, flop_cells):
    found = []
    with open(netlist) as handle:
        for line in handle:
            match = instance_line.match(line)
            if match and flop_cells.match(match.group(1)):
                found.append(match.group(2).lstrip("\\"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--pairs", type=int, default=2)
    parser.add_argument("--bits", type=int, required=True,
                        help="flops in one copy of one pair's queue")
    parser.add_argument("--flops", default=r"sg13g2_s?dfrbpq?_\d$")
    args = parser.parse_args()

    flop_cells = re.compile(args.flops)
    names = flops_of(args.netlist, flop_cells)
    print(f"read {args.netlist}: {len(names)} flops")

    holders = defaultdict(lambda: defaultdict(int))
    for name in names:
        match = queue_flop.search(name)
        if match:
            pair, copy, register = match.groups()
            register = register_suffix.sub("", register)
            holders[(int(pair), register)][copy] += 1

    misses = 0
    for pair in range(args.pairs):
        keys = [key for key in holders if key[0] == pair]
        print(f"pair {pair}: {len(keys)} queue bits")
        if len(keys) != args.bits:
            print(f"  miss: {len(keys)} bits, expected {args.bits}")
            misses += 1
        for key in sorted(keys):
            counts = [holders[key][copy] for copy in COPIES]
            if counts != [1, 1, 1]:
                print(f"  miss: {key[1]} held by {counts} flops in copies 0, 1, 2")
                misses += 1

    print(f"{misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
