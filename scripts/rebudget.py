#!/usr/bin/env python3
"""Partition budgets from flat timing: what each boundary port group really needs.

For each group, the flat slack of its worst path in the worst of the four
placed contexts is compared with the partition's own slack on the same group
under its present budget. Their difference is time that the outside part of the
path did not use (or overran), so the outside part really takes the budget
before less that difference. The budget after is that time plus a reserve for
the top, rounded up to 0.05 ns. Prints the table that the budget file records;
writes nothing into the repository.
"""

import argparse
import csv
import math
import os
import re
import subprocess
import sys

# Time kept for the top beyond what its part of a boundary path takes now
RESERVE_NS = 0.5
GROUPS = {"request": "request_input", "injection": "inject_input", "reset": "reset_input",
          "response": "response_output"}


def budgets(path, name):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*dict set bank_budget (\w+) (\w+) ([\d.]+)", line)
            if match and match.group(1) == name:
                found[match.group(2)] = float(match.group(3))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", default="build/flat/flat_timing.csv")
    parser.add_argument("--bank", default="build/signoff/lsm_bank", help="sign-off output of lsm_bank")
    parser.add_argument("--budget-file", default="constraints/lsm_bank.budget.tcl")
    parser.add_argument("--set", default="first", help="the budget set in force")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--liberty", default="build/views", help="folder of the cell and SRAM timing views")
    args = parser.parse_args()

    report = f"{args.out}/partition_timing.csv"
    environment = dict(os.environ, BANK_NETLIST=f"{args.bank}/layout/final.v",
                       BANK_SPEF=f"{args.bank}/parasitics/slow_1p08V_125C.spef",
                       BANK_SDC="constraints/lsm_bank.func.sdc", REPORT=report,
                       LIBERTY_DIR=os.path.abspath(args.liberty))
    for name in ("BANK_NETLIST", "BANK_SPEF"):
        if not os.path.exists(environment[name]):
            print(f"rebudget: FAIL, missing {environment[name]}")
            return 1
    with open(f"{args.out}/partition_timing.log", "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-exit", "flow/partition_timing.tcl"], env=environment,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(report):
        print("rebudget: FAIL, the partition timing run failed")
        return 1
    with open(report) as handle:
        partition = {row["group"]: row["setup_ns"] for row in csv.DictReader(handle)}
    with open(args.flat) as handle:
        flat = [row for row in csv.DictReader(handle) if row["mode"] == "func" and row["corner"] == "slow"]
    before = budgets(args.budget_file, args.set)

    print(f"reserve for the top: {RESERVE_NS} ns")
    print(f"{'group':10} {'budget':>8} {'flat':>8} {'context':>8} {'partition':>10} {'unused':>8} {'after':>8}")
    misses = 0
    for group, key in GROUPS.items():
        rows = [row for row in flat if row["group"] == group and row["setup_ns"] != "none"]
        if not rows or partition.get(group, "none") == "none" or key not in before:
            print(f"{group:10} FAIL, no flat, partition or budget figure")
            misses += 1
            continue
        worst = min(rows, key=lambda row: float(row["setup_ns"]))
        unused = float(worst["setup_ns"]) - float(partition[group])
        after = math.ceil((before[key] - unused + RESERVE_NS) / 0.05 - 1e-9) * 0.05
        print(f"{group:10} {before[key]:8.2f} {float(worst['setup_ns']):8.3f} {worst['context']:>8} "
              f"{float(partition[group]):10.3f} {unused:8.3f} {after:8.2f}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
