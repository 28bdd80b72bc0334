#!/usr/bin/env python3
"""Flat timing of lsm_top with its four partitions, in every mode and corner.

Reads the final netlists that the sign-off runs of both levels left and the
extracted parasitics of each level (sign-off's, or another extraction's SPEF by
corner), times the whole design flat with the top's constraints, and
prints the worst setup and hold slack of each partition context and boundary
port group. The worst path of each goes to MODE_CORNER_paths.rpt. Exits 1 on a
negative slack, a missing path or a run that fails.
"""

import argparse
import csv
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
# Insertion delay limit at the slow corner, from the clk port to any flop or SRAM
INSERTION_LIMIT_NS = 5.1


def largest_latency(path):
    """Largest rise or fall clock latency of a clock latency report."""
    values = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$", line)
            if match:
                values.append(float(match.group(2)))
    if not values:
        raise ValueError(f"no latency line in {path}")
    return max(values)


def missing_worst_paths(path, rows):
    """Groups of the table whose worst setup or hold path is not in the path report."""
    with open(path) as handle:
        text = handle.read()
    missing = []
    for row in rows:
        for kind, column in (("max", "setup_ns"), ("min", "hold_ns")):
            title = f"path: {row['mode']} {row['corner']} {row['context']} {row['group']} {kind} {row[column]}"
            start = text.find(title + "\n")
            if start < 0:
                missing.append(f"{row['context']} {row['group']} {kind}")
                continue
            if row[column] != "none":
                following = text.find("\npath: ", start + len(title))
                if "slack" not in text[start:following if following > 0 else len(text)]:
                    missing.append(f"{row['context']} {row['group']} {kind}")
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/lsm_top", help="sign-off output of lsm_top")
    parser.add_argument("--bank", default="build/signoff/lsm_bank", help="sign-off output of lsm_bank")
    parser.add_argument("--top-parasitics", help="folder of lsm_top's SPEF by corner, sign-off's if not given")
    parser.add_argument("--bank-parasitics", help="folder of lsm_bank's SPEF by corner, sign-off's if not given")
    parser.add_argument("--out", default="build/flat", help="folder for logs and the table")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--liberty", default="build/views", help="folder of the cell and SRAM timing views")
    parser.add_argument("--setup-target", type=float, default=0.0, help="least setup slack of every group, ns")
    args = parser.parse_args()
    os.environ["LIBERTY_DIR"] = os.path.abspath(args.liberty)
    os.makedirs(args.out, exist_ok=True)
    top_parasitics = args.top_parasitics or f"{args.top}/parasitics"
    bank_parasitics = args.bank_parasitics or f"{args.bank}/parasitics"
    print(f"parasitics: lsm_top from {top_parasitics}, lsm_bank from {bank_parasitics}")

    rows = []
    failures = 0
    for mode in MODES:
        for corner, corner_name in CORNERS.items():
            inputs = {
                "TOP_NETLIST": f"{args.top}/layout/final.v",
                "BANK_NETLIST": f"{args.bank}/layout/final.v",
                "TOP_SPEF": f"{top_parasitics}/{corner_name}.spef",
                "BANK_SPEF": f"{bank_parasitics}/{corner_name}.spef",
                "TOP_SDC": f"constraints/lsm_top.{mode}.sdc",
            }
            missing = [path for path in inputs.values() if not os.path.exists(path)]
            if missing:
                print(f"{mode} {corner}: FAIL, missing {', '.join(missing)}")
                failures += 1
                continue
            report = f"{args.out}/{mode}_{corner}.csv"
            paths = f"{args.out}/{mode}_{corner}_paths.rpt"
            for old in (report, paths):
                if os.path.exists(old):
                    os.remove(old)
            environment = dict(os.environ, MODE=mode, CORNER=corner, REPORT=report, PATHS=paths, **inputs)
            log = f"{args.out}/{mode}_{corner}.log"
            with open(log, "w") as handle:
                result = subprocess.run([args.sta, "-threads", args.threads, "-no_splash", "-exit",
                                         "flow/flat_timing.tcl"], env=environment, stdout=handle,
                                        stderr=subprocess.STDOUT)
            if result.returncode != 0 or not os.path.exists(report):
                print(f"{mode} {corner}: FAIL, the timing run ended with {result.returncode} (see {log})")
                failures += 1
                continue
            with open(report) as handle:
                run_rows = list(csv.DictReader(handle))
            rows += run_rows
            try:
                missing_paths = missing_worst_paths(paths, run_rows)
            except OSError as error:
                missing_paths = [str(error)]
            if missing_paths:
                print(f"{mode} {corner}: FAIL, worst paths missing from {paths}: {', '.join(missing_paths[:5])}")
                failures += 1
            if corner == "slow" and mode == "func":
                try:
                    latency = largest_latency(report + ".latency")
                except (OSError, ValueError) as error:
                    print(f"insertion delay: FAIL, {error}")
                    failures += 1
                else:
                    verdict = "ok" if latency <= INSERTION_LIMIT_NS else "miss"
                    print(f"insertion delay, slow corner: {latency:.2f} ns, limit {INSERTION_LIMIT_NS} ns: {verdict}")
                    failures += verdict == "miss"

    table = f"{args.out}/flat_timing.csv"
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["mode", "corner", "context", "group", "setup_ns", "hold_ns"])
        writer.writeheader()
        writer.writerows(rows)

    print(f"{'mode':6} {'corner':6} {'context':8} {'group':10} {'setup':>8} {'hold':>8}")
    for row in rows:
        print(f"{row['mode']:6} {row['corner']:6} {row['context']:8} {row['group']:10} "
              f"{row['setup_ns']:>8} {row['hold_ns']:>8}")
        for kind, least in (("setup_ns", args.setup_target), ("hold_ns", 0.0)):
            if row[kind] != "none" and float(row[kind]) < least:
                failures += 1
    print(f"{len(rows)} groups read from {len(MODES) * len(CORNERS)} runs; table in {table}, "
          f"worst paths in {args.out}/MODE_CORNER_paths.rpt")
    print(f"flat timing: {failures} misses, setup target {args.setup_target:.2f} ns, hold target 0 ns")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
