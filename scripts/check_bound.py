#!/usr/bin/env python3
"""Settings of one level's current bound, held to its phase runs and views, with the table of its power runs."""

import argparse
import json
import pathlib
import re
import sys
import tomllib

BREAKDOWN = ("clock", "sequential", "combinational", "macro", "leakage", "internal", "switching")


class BoundError(Exception):
    pass


def read_report(path):
    path = pathlib.Path(path)
    if path.is_dir():
        path = path / "report.json"
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
    except (OSError, ValueError, KeyError) as error:
        raise BoundError(f"{path}: no power check ({error})") from None
    if power.get("status") != "pass":
        raise BoundError(f"{path}: the power check did not pass")
    text = " ".join(item.get("text", "") for item in power.get("items", []))
    match = re.search(r"corner (\S+)", text)
    if not match:
        raise BoundError(f"{path}: the power check names no corner")
    corner = match.group(1)
    figures = {name: power["figures"].get(f"{name}_power_mw", {}).get("value") for name in BREAKDOWN}
    figures["power"] = power["figures"].get("power_mw", {}).get("value")
    if any(value is None for value in figures.values()):
        raise BoundError(f"{path}: a power figure is missing")
    ir = report["checks"].get("ir", {})
    ir_pct = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    return {"path": str(path), "corner": corner, "volts": corner_volts(corner), "figures": figures,
            "ir_pct": ir_pct, "ir_status": ir.get("status")}


def corner_volts(corner):
    match = re.search(r"(\d+)p(\d+)V", corner)
    if not match:
        raise BoundError(f"corner {corner} gives no supply voltage")
    return float(f"{match.group(1)}.{match.group(2)}")


def clock_period(limits):
    with open(limits, "rb") as file:
        clocks = tomllib.load(file).get("timing", {}).get("clock", [])
    for clock in clocks:
        if clock.get("name") == "clk" and "func" in clock.get("modes", []):
            return clock["period_ns"]
    raise BoundError(f"{limits}: no period of clk in func")


def largest_access_energy(path):
    """Largest internal energy of a rising clock edge, in pJ, and the cell's name."""
    text = pathlib.Path(path).read_text()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise BoundError(f"{path}: energy is not in pF times V squared")
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text)
    clock = re.search(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*clock\s*:\s*\"?true", text)
    if not cell or not clock:
        raise BoundError(f"{path}: no cell or no clock pin")
    start = clock.start()
    end = re.compile(r"\n\s*pin\s*\(").search(text, clock.end())
    body = text[start:end.start() if end else len(text)]
    energies = [float(value) for value in re.findall(r"rise_power\s*\(\s*\"scalar\"\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.eE+]+)", body)]
    if not energies:
        raise BoundError(f"{path}: no rising energy on clock pin {clock.group(1)}")
    return cell.group(1), max(energies)


def check(args):
    with open(args.settings, "rb") as file:
        settings = tomllib.load(file).get("power", {})
    problems = []
    signoff = read_report(args.signoff)
    phases = {}
    for run in args.phases:
        name = pathlib.Path(run).name.removeprefix(f"{args.level}_")
        phases[name] = read_report(run)
    bound = read_report(args.bound)

    # Corner and window
    corners = {report["corner"] for report in phases.values()} | {bound["corner"]}
    if len(corners) != 1 or settings.get("corner") not in corners:
        problems.append(f"the bound's corner {settings.get('corner')} is not that of every phase run ({sorted(corners)})")
    elif "fast" not in settings["corner"]:
        problems.append(f"the bound's corner {settings['corner']} is not the fast one")
    highest = max(phases, key=lambda name: phases[name]["figures"]["power"])
    window = (settings.get("from_ns"), settings.get("to_ns"))
    if window != (f"{highest}_start_ns", f"{highest}_end_ns"):
        problems.append(f"the bound's window is {window[0]} to {window[1]}, but the {highest} phase draws the most")

    # Additions to the macros
    added = settings.get("macro_mw", {})
    period = clock_period(args.limits)
    for lib in args.sram_libs or []:
        cell, energy = largest_access_energy(lib)
        needed = energy / period
        print(f"{cell}: {energy:.4f} pJ a cycle of {period} ns is {needed:.3f} mW, the bound adds {added.get(cell)}")
        if added.get(cell, 0.0) < needed:
            problems.append(f"{cell} is charged {added.get(cell, 0.0)} mW, one access a cycle takes {needed:.3f} mW")
    if args.partition_bound:
        partition = read_report(args.partition_bound)["figures"]["power"]
        print(f"lsm_bank: its bound draws {partition:.3f} mW, the top's bound charges {added.get('lsm_bank')}")
        if added.get("lsm_bank", 0.0) < partition:
            problems.append(f"each partition is charged {added.get('lsm_bank', 0.0)} mW, its bound draws {partition:.3f} mW")

    # Table of the runs
    rows = [("signoff", signoff)] + [(f"phase {name}", report) for name, report in phases.items()] + [("bound", bound)]
    header = ["run", "corner", "power_mw"] + [f"{name}_mw" for name in BREAKDOWN] + \
        ["current_ma", "ir_drop_pct", "power_ratio", "current_ratio", "ir_ratio"]
    lines = ["\t".join(header)]
    reference_current = signoff["figures"]["power"] / signoff["volts"]
    for label, report, scale in [(label, report, 1.0) for label, report in rows] + [("bound with margin", bound, args.glitch_scale)]:
        figures = {name: value * scale for name, value in report["figures"].items()}
        current = figures["power"] / report["volts"]
        ir_pct = report["ir_pct"] * scale if report["ir_pct"] is not None else None
        cells = [label, report["corner"], f"{figures['power']:.3f}"] + [f"{figures[name]:.3f}" for name in BREAKDOWN]
        cells += [f"{current:.3f}", "" if ir_pct is None else f"{ir_pct:.4f}",
                  f"{figures['power'] / signoff['figures']['power']:.2f}", f"{current / reference_current:.2f}",
                  "" if ir_pct is None or not signoff["ir_pct"] else f"{ir_pct / signoff['ir_pct']:.2f}"]
        lines.append("\t".join(cells))
    print("\n".join(line.replace("\t", "  ") for line in lines))
    if args.tsv:
        pathlib.Path(args.tsv).write_text("\n".join(lines) + "\n")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--current-ma", metavar="REPORT", help="print the supply current of one run, in mA, and stop")
    parser.add_argument("--level")
    parser.add_argument("--settings", help="the bound's power settings")
    parser.add_argument("--limits", help="the level's limits, for the clock period")
    parser.add_argument("--sram-libs", nargs="*", help="fast-corner views of the SRAMs")
    parser.add_argument("--partition-bound", help="report of the partition's bound run")
    parser.add_argument("--signoff", help="report of the sign-off run")
    parser.add_argument("--phases", nargs="*", default=[], help="folders of the phase runs, named LEVEL_PHASE")
    parser.add_argument("--bound", help="report of the bound run")
    parser.add_argument("--glitch-scale", type=float, default=1.0)
    parser.add_argument("--tsv")
    args = parser.parse_args()

    try:
        if args.current_ma:
            report = read_report(args.current_ma)
            print(f"{report['figures']['power'] / report['volts']:.4f}")
            return 0
        if not args.phases:
            raise BoundError("no phase run")
        problems = check(args)
    except (BoundError, OSError, ValueError, KeyError) as error:
        print(f"BOUND FAIL: {error}")
        return 1
    if problems:
        print("BOUND FAIL: " + "; ".join(problems))
        return 1
    print(f"BOUND PASS: {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
