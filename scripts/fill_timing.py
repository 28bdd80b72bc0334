#!/usr/bin/env python3
"""Timing of both levels and flat on the filled layout, beside the unfilled one."""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
MODES = ("func", "shift")
STATES = ("unfilled", "filled")
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist")
LEVELS = ("lsm_bank", "lsm_top")
# Own unfilled timing must give sign-off's worst slack within this, ns
CORRELATION_NS = 0.001


def extraction_scale(common):
    """Corner factors of the SPEF, as the flow and sign-off scale it."""
    with open(common) as handle:
        match = re.search(r"^set extraction_scale \{([^}]*)\}", handle.read(), re.M)
    if not match:
        raise ValueError(f"no extraction_scale in {common}")
    words = match.group(1).split()
    return {name: float(value) for name, value in zip(words[::2], words[1::2])}


def write_corner_copies(nominal, folder, scale):
    """The nominal SPEF at each corner, written as sign-off writes its own.

    Sign-off scales the capacitance unit, and where a flat name holds a slash
    it takes | as divider, so that the name is read whole.
    """
    with open(nominal) as handle:
        text = handle.read()
    header_end = text.index("*NAME_MAP")
    header = text[:header_end]
    if not re.search(r"^\*C_UNIT 1 PF$", header, re.M) or not re.search(r"^\*DIVIDER /$", header, re.M):
        raise ValueError(f"{nominal}: expected *C_UNIT 1 PF and *DIVIDER / in its header")
    if re.search(r"^\*\d+ \S*/", text[header_end:], re.M):
        header = re.sub(r"^\*DIVIDER /$", "*DIVIDER |", header, flags=re.M)
    for name, corner in CORNERS.items():
        copy = re.sub(r"^\*C_UNIT 1 PF$", f"*C_UNIT {scale[name]:g} PF", header, flags=re.M)
        with open(f"{folder}/{corner}.spef", "w") as handle:
            handle.write(copy)
            handle.write(text[header_end:])


def net_capacitance(spef):
    """Total capacitance of every net of a SPEF, pF by name."""
    names = {}
    totals = {}
    unit = None
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, prefix = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[prefix]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                totals[names.get(key, key)] = float(total) * unit
            elif line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
    if unit is None or not totals:
        raise ValueError(f"{spef}: no *C_UNIT or no *D_NET")
    return totals


def differing_lines(first, second):
    """Lines in which two SPEFs differ, leaving out the date."""
    count = 0
    with open(first) as one, open(second) as other:
        for left, right in zip(one, other):
            if left != right and not left.startswith("*DATE"):
                count += 1
        count += sum(1 for _ in one) + sum(1 for _ in other)
    return count


def run(command, log, environment, timeout):
    """Runs a tool; returns its end (0, a code, or "time-out") and seconds."""
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            end = result.returncode
        except subprocess.TimeoutExpired:
            end = "time-out"
    return end, time.time() - start


def worst_paths(report):
    """Start and end of the worst setup and hold path, and the nets of its data path."""
    paths = []
    with open(report) as handle:
        text = handle.read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].split(" (")[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        kind = re.search(r"Path Type: (\w+)", block).group(1)
        # The data path begins where the startpoint first appears
        arrival = block.split("data arrival time")[0]
        first = re.search(r"[v^] " + re.escape(start) + r"[/ ]", arrival)
        nets = re.findall(r"(\S+) \(net\)", arrival[first.start() if first else 0:])
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        paths.append({"kind": kind, "start": start, "end": end, "nets": nets,
                      "slack": slack.group(1) if slack else "?"})
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off runs of both levels")
    parser.add_argument("--out", default="build/fill_timing")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--flat", action=argparse.BooleanOptionalAction, default=True,
                        help="flat timing, which needs both levels")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4, help="tool threads at once")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each tool run")
    parser.add_argument("--setup-target", type=float, default=0.10, help="least setup slack, ns")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    signoff_runs = os.path.abspath(args.signoff)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    flow = os.path.abspath("flow")
    views = f"{build}/views"
    scale = extraction_scale("flow/common.tcl")
    failures = []
    runs = []

    layouts = {
        "lsm_bank": {"unfilled": f"{build}/lsm_bank/final/lsm_bank.def",
                     "filled": f"{build}/lsm_bank/fill/lsm_bank.def"},
        "lsm_top": {"unfilled": f"{build}/lsm_top/final/lsm_top.def",
                    "filled": f"{build}/lsm_top/fill/lsm_top.def"},
    }
    level_env = {
        "lsm_bank": {"SRAMS": " ".join(SRAMS), "EXTRA_LEFS": ""},
        "lsm_top": {"SRAMS": "", "EXTRA_LEFS": f"{build}/lsm_bank/abstract/lsm_bank.lef"},
    }
    base_env = dict(os.environ, FLOW_DIR=flow, LIBERTY_DIR=views)

    def libraries(level, corner):
        files = [f"{views}/sg13g2_stdcell_{CORNERS[corner]}.lib"]
        files += [f"{views}/{sram}_{SRAM_CORNERS[corner]}.lib" for sram in SRAMS]
        if level == "lsm_top":
            files.append(f"{build}/lsm_bank/bound/lsm_bank_{corner}.lib")
        return files

    def pool(jobs):
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as executor:
            futures = {executor.submit(run, *job[1:]): job[0] for job in jobs}
            for future in concurrent.futures.as_completed(futures):
                name = futures[future]
                end, seconds = future.result()
                runs.append((name, end, seconds))
                print(f"run: {name} ended {end} after {seconds:.0f} s", flush=True)

    def ending(name):
        return next((end for run_name, end, _ in runs if run_name == name), "not run")

    # Extraction of every level, unfilled and filled
    jobs = []
    inputs = []
    for level in args.levels:
        for state in STATES:
            folder = f"{out}/{level}/{state}"
            os.makedirs(folder, exist_ok=True)
            for old in os.listdir(folder):
                os.remove(f"{folder}/{old}")
            if not os.path.exists(layouts[level][state]):
                failures.append(f"{level} {state}: no layout {layouts[level][state]}")
                continue
            with open(layouts[level][state], "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
            inputs.append(f"  {level} {state}: {layouts[level][state]}, sha256 {digest}")
            environment = dict(base_env, DEF=layouts[level][state], SPEF=f"{folder}/nominal.spef",
                               **level_env[level])
            jobs.append((f"extract {level} {state}",
                         [args.openroad, "-threads", "1", "-no_splash", "-exit", f"{flow}/fill_parasitics.tcl"],
                         f"{folder}/extract.log", environment, args.timeout))
    pool(jobs)

    capacitance = {}
    extracted = set()
    for level in args.levels:
        for state in STATES:
            folder = f"{out}/{level}/{state}"
            name = f"extract {level} {state}"
            if ending(name) != 0 or not os.path.exists(f"{folder}/nominal.spef"):
                failures.append(f"{name}: ended {ending(name)} (see {folder}/extract.log)")
                continue
            with open(f"{folder}/extract.log") as handle:
                shapes = re.search(r"^fill: (\d+) shapes in all, 0 fill objects left$", handle.read(), re.M)
            if not shapes:
                failures.append(f"{name}: no fill count in {folder}/extract.log")
                continue
            if (int(shapes.group(1)) > 0) != (state == "filled"):
                failures.append(f"{name}: {shapes.group(1)} fill shapes in the {state} layout")
                continue
            try:
                write_corner_copies(f"{folder}/nominal.spef", folder, scale)
                capacitance[level, state] = net_capacitance(f"{folder}/nominal.spef")
            except (OSError, ValueError, KeyError) as error:
                failures.append(f"{name}: {error}")
                continue
            extracted.add((level, state))
            inputs.append(f"  {level} {state}: {shapes.group(1)} fill shapes grounded")
            print(f"extract: {level} {state}, {shapes.group(1)} fill shapes grounded, "
                  f"{len(capacitance[level, state])} signal nets, "
                  f"{sum(capacitance[level, state].values()):.3f} pF", flush=True)

    # The fill may join no net and lose none
    for level in args.levels:
        if (level, "unfilled") in extracted and (level, "filled") in extracted:
            if capacitance[level, "unfilled"].keys() != capacitance[level, "filled"].keys():
                failures.append(f"{level}: the filled SPEF holds other nets than the unfilled one")

    # Own unfilled SPEF beside the one that sign-off timed
    spef_lines = []
    for level in args.levels:
        if (level, "unfilled") not in extracted:
            continue
        for corner in CORNERS.values():
            own = f"{out}/{level}/unfilled/{corner}.spef"
            signoff = f"{signoff_runs}/{level}/parasitics/{corner}.spef"
            if not os.path.exists(signoff):
                failures.append(f"{level}: no sign-off SPEF {signoff}")
                continue
            spef_lines.append(f"  {level} {corner}: own unfilled and sign-off's SPEF differ in "
                              f"{differing_lines(own, signoff)} lines besides the date")
            print(spef_lines[-1], flush=True)

    # Timing of each level alone, every mode, corner and state
    # The filled DEF adds the fill alone, so both states read the final DEF's
    # netlist, each with its own SPEF.
    jobs = []
    for level in args.levels:
        for state in STATES:
            if (level, state) not in extracted:
                continue
            folder = f"{out}/{level}/{state}"
            for mode in MODES:
                for corner, corner_name in CORNERS.items():
                    stem = f"{folder}/{mode}_{corner}"
                    environment = dict(base_env, DEF=layouts[level]["unfilled"], SPEF=f"{folder}/{corner_name}.spef",
                                       SDC=os.path.abspath(f"constraints/{level}.{mode}.sdc"),
                                       LIBS=" ".join(libraries(level, corner)),
                                       REPORT=f"{stem}.tsv", PATHS=f"{stem}_paths.rpt", **level_env[level])
                    jobs.append((f"timing {level} {state} {mode} {corner}",
                                 [args.openroad, "-threads", "1", "-no_splash", "-exit", f"{flow}/level_timing.tcl"],
                                 f"{stem}.log", environment, args.timeout))
    pool(jobs)

    slacks = {}
    for level in args.levels:
        for state in STATES:
            for mode in MODES:
                for corner in CORNERS:
                    stem = f"{out}/{level}/{state}/{mode}_{corner}"
                    name = f"timing {level} {state} {mode} {corner}"
                    if (level, state) not in extracted:
                        continue
                    try:
                        with open(f"{stem}.tsv") as handle:
                            row = next(csv.DictReader(handle, delimiter="\t"))
                        slacks[level, state, mode, corner] = (float(row["setup_ns"]), float(row["hold_ns"]))
                    except (OSError, StopIteration, KeyError, ValueError) as error:
                        failures.append(f"{name}: no slack read from {stem}.tsv ({error})")
                        continue
                    if ending(name) != 0:
                        failures.append(f"{name}: ended {ending(name)} (see {stem}.log)")

    # Correlation of own unfilled timing with sign-off
    correlation = []
    for level in args.levels:
        try:
            with open(f"{signoff_runs}/{level}/report.json") as handle:
                figures = json.load(handle)["figures"]
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{level}: sign-off report unread ({error})")
            continue
        for mode in MODES:
            for corner, corner_name in CORNERS.items():
                if (level, "unfilled", mode, corner) not in slacks:
                    continue
                own = slacks[level, "unfilled", mode, corner]
                for index, kind in enumerate(("setup", "hold")):
                    key = f"{kind}_slack_{mode}_{corner_name}_ns"
                    if key not in figures:
                        failures.append(f"{level}: sign-off report has no {key}")
                        continue
                    difference = own[index] - figures[key]
                    correlation.append([level, mode, corner, kind, f"{figures[key]:.6f}", f"{own[index]:.6f}",
                                        f"{difference:+.6f}"])
                    if abs(difference) > CORRELATION_NS:
                        failures.append(f"{level} {mode} {corner} {kind}: own unfilled {own[index]:.6f} ns against "
                                        f"sign-off's {figures[key]:.6f} ns")
    with open(f"{out}/correlation.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "mode", "corner", "check", "signoff_ns", "own_unfilled_ns", "difference_ns"])
        writer.writerows(correlation)

    # Flat timing, unfilled on sign-off's parasitics and filled on own
    flat = {}
    if args.flat and set(args.levels) == set(LEVELS):
        sources = {"unfilled": [], "filled": ["--top-parasitics", f"{out}/lsm_top/filled",
                                              "--bank-parasitics", f"{out}/lsm_bank/filled"]}
        for state, options in sources.items():
            if state == "filled" and not {("lsm_top", "filled"), ("lsm_bank", "filled")} <= extracted:
                failures.append("flat filled: not run, a level's filled extraction is missing")
                continue
            folder = f"{out}/flat_{state}"
            command = [sys.executable, "scripts/flat_timing.py", "--sta", args.sta, "--threads", str(args.threads),
                       "--liberty", views, "--setup-target", f"{args.setup_target}",
                       "--top", f"{signoff_runs}/lsm_top", "--bank", f"{signoff_runs}/lsm_bank",
                       "--out", folder] + options
            os.makedirs(folder, exist_ok=True)
            end, seconds = run(command, f"{folder}/flat.log", dict(os.environ), args.timeout)
            runs.append((f"flat {state}", end, seconds))
            print(f"run: flat {state} ended {end} after {seconds:.0f} s", flush=True)
            if end != 0:
                failures.append(f"flat {state}: flat timing ended {end} (see {folder}/flat.log)")
            try:
                with open(f"{folder}/flat_timing.csv") as handle:
                    rows = list(csv.DictReader(handle))
            except OSError as error:
                failures.append(f"flat {state}: {error}")
                continue
            if len(rows) != 100:
                failures.append(f"flat {state}: {len(rows)} groups in {folder}/flat_timing.csv, 100 expected")
            for row in rows:
                flat[state, row["mode"], row["corner"], row["context"], row["group"]] = (row["setup_ns"], row["hold_ns"])
    elif args.flat:
        failures.append("flat: not run, since it needs both levels")

    # Table: setup of the filled layout, hold the worse of both
    table = []

    def add_row(level, mode, corner, unfilled, filled):
        setup_change = filled[0] - unfilled[0]
        hold = min(unfilled[1], filled[1])
        verdict = "ok"
        if filled[0] < args.setup_target or hold < 0 or unfilled[0] < 0:
            verdict = "miss"
            failures.append(f"{level} {mode} {corner}: setup {filled[0]:.3f} ns filled, hold {hold:.3f} ns")
        table.append([level, mode, corner, f"{unfilled[0]:.3f}", f"{filled[0]:.3f}", f"{setup_change:+.3f}",
                      f"{unfilled[1]:.3f}", f"{filled[1]:.3f}", f"{filled[1] - unfilled[1]:+.3f}",
                      f"{hold:.3f}", verdict])

    for level in args.levels:
        for mode in MODES:
            for corner in CORNERS:
                if (level, "unfilled", mode, corner) in slacks and (level, "filled", mode, corner) in slacks:
                    add_row(level, mode, corner, slacks[level, "unfilled", mode, corner],
                            slacks[level, "filled", mode, corner])
    contexts = sorted({key[3] for key in flat}, key=lambda name: (name != "all", name))
    for context in contexts:
        for mode in MODES:
            for corner in CORNERS:
                readings = {}
                for state in STATES:
                    values = [flat[key] for key in flat if key[:4] == (state, mode, corner, context)]
                    setups = [float(setup) for setup, _ in values if setup != "none"]
                    holds = [float(hold) for _, hold in values if hold != "none"]
                    if setups and holds:
                        readings[state] = (min(setups), min(holds))
                if len(readings) == 2:
                    add_row(f"flat {context}", mode, corner, readings["unfilled"], readings["filled"])
                else:
                    failures.append(f"flat {context} {mode} {corner}: no reading of both states")

    with open(f"{out}/fill_timing.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "mode", "corner", "setup_unfilled_ns", "setup_filled_ns", "setup_change_ns",
                         "hold_unfilled_ns", "hold_filled_ns", "hold_change_ns", "hold_ns", "verdict"])
        writer.writerows(table)

    with open(f"{out}/capacitance.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "signal_nets", "unfilled_pf", "filled_pf", "increase_pct"])
        for level in args.levels:
            if (level, "unfilled") in capacitance and (level, "filled") in capacitance:
                before = sum(capacitance[level, "unfilled"].values())
                after = sum(capacitance[level, "filled"].values())
                writer.writerow([level, len(capacitance[level, "filled"]), f"{before:.3f}", f"{after:.3f}",
                                 f"{100 * (after / before - 1):.2f}"])

    with open(f"{out}/runs.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "end", "seconds"])
        writer.writerows([name, end, f"{seconds:.0f}"] for name, end, seconds in runs)

    # Summary
    lines = [f"Timing on the filled layout, setup target {args.setup_target:.2f} ns, hold target 0 ns.",
             "Setup is read on the filled layout, hold is the worse of the two readings.", ""]
    lines.append(f"{'level':14} {'mode':5} {'corner':6} {'setup':>7} {'filled':>7} {'change':>7} "
                 f"{'hold':>7} {'filled':>7} {'change':>7} {'hold':>7}")
    for row in table:
        lines.append(f"{row[0]:14} {row[1]:5} {row[2]:6} " + " ".join(f"{value:>7}" for value in row[3:10])
                     + ("" if row[10] == "ok" else "  MISS"))
    lines += ["", "Layouts read:"] + sorted(inputs)
    lines += ["", "Own unfilled extraction against the SPEF that sign-off timed:"] + spef_lines
    lines += ["", "Own unfilled timing against sign-off's worst slack (ns):"]
    for row in correlation:
        lines.append(f"  {row[0]:9} {row[1]:5} {row[2]:5} {row[3]:5} sign-off {row[4]:>9} own {row[5]:>9} "
                     f"difference {row[6]}")
    lines += ["", "Total capacitance of the signal nets (nominal SPEF):"]
    for level in args.levels:
        if (level, "unfilled") not in capacitance or (level, "filled") not in capacitance:
            continue
        before = capacitance[level, "unfilled"]
        after = capacitance[level, "filled"]
        total_before = sum(before.values())
        total_after = sum(after.values())
        lines.append(f"  {level}: {total_before:.3f} pF unfilled, {total_after:.3f} pF filled, "
                     f"{100 * (total_after / total_before - 1):+.2f}% over {len(after)} nets")
        gains = sorted(((after[net] - before.get(net, 0.0), net) for net in after), reverse=True)
        lines.append(f"  {level}, nets that gained the most:")
        for gain, net in gains[:8]:
            lines.append(f"    {net}: {1000 * before.get(net, 0.0):.1f} fF to {1000 * after[net]:.1f} fF "
                         f"({1000 * gain:+.1f} fF)")

        # Worst filled paths and what fill added on them
        for mode in MODES:
            for corner in CORNERS:
                report = f"{out}/{level}/filled/{mode}_{corner}_paths.rpt"
                if not os.path.exists(report):
                    continue
                kind = "max" if corner == "slow" else "min"
                paths = [path for path in worst_paths(report) if path["kind"] == kind and path["slack"] != "?"]
                for path in sorted(paths, key=lambda path: float(path["slack"]))[:1]:
                    added = sorted(((after.get(net, 0.0) - before.get(net, 0.0), net) for net in set(path["nets"])
                                    if net in after), reverse=True)
                    lines.append(f"  {level} {mode} {corner} worst {'setup' if path['kind'] == 'max' else 'hold'} "
                                 f"{path['slack']} ns: {path['start']} to {path['end']}, {len(path['nets'])} nets, "
                                 f"fill added {1000 * sum(gain for gain, _ in added):.1f} fF; most on "
                                 + ", ".join(f"{net} ({1000 * gain:+.1f} fF)" for gain, net in added[:3]))
    lines += ["", "Runs:"]
    lines += [f"  {name}: ended {end}, {seconds:.0f} s" for name, end, seconds in runs]
    lines += ["", f"Tables: {out}/fill_timing.csv, correlation.csv, capacitance.csv, runs.csv"]
    lines += [f"fill timing: {len(table)} rows, {len(failures)} failures"]
    lines += [f"  {failure}" for failure in failures]
    with open(f"{out}/summary.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
