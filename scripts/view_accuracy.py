#!/usr/bin/env python3
"""Timing views of both levels against their routed netlists, port by port."""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

from check_handoff import read_verilog_ports

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]
LEVELS = {
    "lsm_bank": {"srams": SRAMS, "views": ["lsm_bank_{corner}.lib"]},
    "lsm_top": {"srams": [], "views": ["lsm_top_{corner}.lib"]},
}
# The views below a level, with which its netlist is timed
BELOW = {"lsm_bank": [], "lsm_top": ["lsm_bank_{corner}.lib"]}
SESSION_TIMEOUT_S = 900
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\] ?")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*)$")


def port_group(level, port):
    name = port.split("[")[0]
    if name.startswith("scan_"):
        return "scan"
    if name == "rst_n":
        return "reset"
    if level == "lsm_top":
        return "register" if name.startswith("reg_") else "core"
    if name.startswith("inject_pos"):
        return "injection"
    return "request" if name.startswith("req_") else "response"


def run_session(environment, log):
    try:
        with open(log, "w") as handle:
            run = subprocess.run(["sta", "-threads", environment["THREADS"], "-no_splash", "-exit",
                                  "flow/view_accuracy.tcl"], env=environment, stdout=handle,
                                 stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        code = run.returncode
    except subprocess.TimeoutExpired:
        code = f"a time-out after {SESSION_TIMEOUT_S} s"
    except OSError as error:
        return f"no start ({error})", ""
    with open(log) as handle:
        return code, handle.read()


def read_slacks(path):
    references, ports = {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] in ("reference", "latency") and len(words) == 4:
                references[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "port" and len(words) == 4:
                ports[words[1]] = tuple(None if word == "none" else float(word) for word in words[2:])
            else:
                raise ValueError(f"unread line in {path}: {line.strip()}")
    return references, ports


def varied_sdc(sdc_text, drive=None, load_scale=None, derate=True):
    """The SDC with another driver on the data inputs, its port loads scaled,
    or its derates left out, for a context other than the specification's."""
    lines = []
    for line in sdc_text.replace("\\\n", " ").splitlines():
        if drive and line.startswith("set_driving_cell") and "[get_ports {clk}]" not in line:
            line = re.sub(r"-lib_cell \S+", f"-lib_cell {drive}", line)
        if load_scale and line.startswith("set_load -pin_load "):
            value = float(line.split()[2])
            line = line.replace(f"-pin_load {line.split()[2]}", f"-pin_load {value * load_scale:.6f}", 1)
        if not derate and line.startswith("set_timing_derate"):
            continue
        lines.append(line)
    return "\n".join(lines) + "\n"


def context_sdc(sdc_text, references):
    """The level's SDC for its view in a one-instance context. A budget that
    counts from a reference pin counts from that pin's arrival instead, early
    for -min and late for -max, as the timer takes it on the netlist."""
    lines = []
    for line in sdc_text.replace("\\\n", " ").splitlines():
        if line.startswith("current_design"):
            line = "current_design context"
        found = REFERENCE.search(line)
        if found:
            delay = PORT_DELAY.match(line)
            if not delay or (" -min " in line) == (" -max " in line):
                raise ValueError(f"a reference pin outside a one-sided port delay: {line[:120]}")
            early, late = references[found.group(1)]
            arrival = late if " -max " in line else early
            value = float(delay.group(2))
            value = value + arrival if delay.group(1) == "set_input_delay" else value - arrival
            line = f"{delay.group(1)} {value:.6f} {REFERENCE.sub('', delay.group(3))}"
        lines.append(line)
    return "\n".join(lines) + "\n"


def context_netlist(netlist, level, path):
    _, declarations = read_verilog_ports(netlist, level)
    names = [name for _, _, _, name in declarations]
    with open(path, "w") as handle:
        handle.write("module context (\n    " + ",\n    ".join(names) + ");\n")
        for direction, msb, lsb, name in declarations:
            width = f"[{msb}:{lsb}] " if msb else ""
            handle.write(f"  {direction} {width}{name};\n")
        handle.write(f"\n  {level} u_block (\n    " + ",\n    ".join(f".{name}({name})" for name in names) + ");\n")
        handle.write("endmodule\n")


def differences(netlist, view):
    """{(port, check): view slack less netlist slack in ps, or None where the
    view has no such check}. The clock's earliest and latest arrival count as
    a hold and a setup check of the clock pin."""
    found = {}
    for port, slacks in netlist.items():
        if port == "clk":
            continue
        for index, check in enumerate(("setup", "hold")):
            timed, modelled = slacks[index], view.get(port, (None, None))[index]
            if timed is not None:
                found[(port, check)] = None if modelled is None else (modelled - timed) * 1000
    return found


def clock_differences(netlist_latency, view_latency):
    """Latest arrival short of the netlist's, and earliest arrival beyond it, in ps."""
    return {("clk", "setup"): (netlist_latency[1] - view_latency[1]) * 1000,
            ("clk", "hold"): (view_latency[0] - netlist_latency[0]) * 1000}


def group_rows(level, mode, corner, found, limit_ps):
    groups = {}
    for (port, check), delta in found.items():
        name = "clock" if port == "clk" else port_group(level, port)
        group = groups.setdefault(name, {"ports": set(), "checks": 0, "missing": [],
                                         "optimism": None, "pessimism": None})
        group["ports"].add(port)
        if delta is None:
            group["missing"].append(f"{port} {check}")
            continue
        group["checks"] += 1
        if group["optimism"] is None or delta > group["optimism"][0]:
            group["optimism"] = (delta, f"{port} {check}")
        if group["pessimism"] is None or -delta > group["pessimism"][0]:
            group["pessimism"] = (-delta, f"{port} {check}")
    rows = []
    for name, group in sorted(groups.items()):
        optimism, pessimism = group["optimism"], group["pessimism"]
        ok = not group["missing"] and group["checks"] > 0 and optimism[0] <= limit_ps
        rows.append({
            "level": level, "mode": mode, "corner": corner, "group": name, "ports": len(group["ports"]),
            "checks": group["checks"], "missing": len(group["missing"]),
            "optimism_ps": f"{optimism[0]:.1f}" if optimism else "none",
            "optimism_at": optimism[1] if optimism else "",
            "pessimism_ps": f"{pessimism[0]:.1f}" if pessimism else "none",
            "pessimism_at": pessimism[1] if pessimism else "",
            "ok": ok, "missing_list": group["missing"]})
    return rows


# Corrections
# The writer's tables keep their shape over slew and load, and each arc of a
# port is moved by what the port lacked against its netlist, in the worse of
# the two modes, plus a guard. The context derates delay arcs by 5%, which a
# second pass takes up.
TABLES = re.compile(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{")
ARC_KINDS = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold",
             "removal_rising": "hold", "max_clock_tree_path": "latest", "min_clock_tree_path": "earliest"}


def block_end(text, start):
    """Index after the brace that closes the block opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def shift_values(block, delta):
    def shifted(match):
        return f"{float(match.group(0)) + delta:.5f}"
    edits = []
    for table in TABLES.finditer(block):
        end = block_end(block, table.start())
        values = re.search(r"values\s*\((.*?)\)\s*;", block[table.end():end], re.S)
        if not values:
            raise ValueError("a table without values")
        first, last = table.end() + values.start(1), table.end() + values.end(1)
        edits.append((first, last, re.sub(r"-?\d+(\.\d*)?(e-?\d+)?", shifted, block[first:last])))
    for first, last, text in reversed(edits):
        block = block[:first] + text + block[last:]
    return block, len(edits)


def correct_view(text, shifts):
    """The view with each arc moved by shifts[(pin, kind)] ns; kinds are
    setup, hold, late, early, latest and earliest. Returns the text and the
    kinds that were found and moved."""
    edits, moved = [], set()
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        pin_end = block_end(text, pin.start())
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.start():pin_end]):
            first = pin.start() + timing.start()
            last = block_end(text, first)
            block = text[first:last]
            arc_type = re.search(r"timing_type\s*:\s*(\w+)", block)
            arc_type = arc_type.group(1) if arc_type else "combinational"
            kind = ARC_KINDS.get(arc_type)
            if arc_type == "rising_edge":
                kind = "early" if "sdf_cond" in block else "late"
            delta = shifts.get((pin.group(1), kind))
            if kind is None or delta is None:
                continue
            block, tables = shift_values(block, delta)
            if not tables:
                raise ValueError(f"no table in the {arc_type} arc of {pin.group(1)}")
            edits.append((first, last, block))
            moved.add((pin.group(1), kind))
    for first, last, block in sorted(edits, reverse=True):
        text = text[:first] + block + text[last:]
    return text, moved


def view_shifts(found_by_mode, directions, guard_ps):
    """Shifts in ns, from the per-mode differences of one level and corner."""
    worst = {}
    for found in found_by_mode:
        for key, delta in found.items():
            if delta is None:
                raise ValueError(f"the view has no {key[1]} check at {key[0]}, which no shift can add")
            worst[key] = max(delta, worst.get(key, delta))
    shifts = {}
    for (port, check), delta in worst.items():
        needed = (delta + guard_ps) / 1000
        if needed <= 0:
            continue
        if port == "clk":
            shifts[(port, "latest" if check == "setup" else "earliest")] = \
                needed / 1.05 if check == "setup" else -needed / 0.95
        elif directions[port] == "input":
            shifts[(port, check)] = needed
        else:
            shifts[(port, "late" if check == "setup" else "early")] = needed / 1.05 if check == "setup" \
                else -needed / 0.95
    return shifts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--work", default="build/view_accuracy")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--liberty", default="build/views", help="folder of the cell and SRAM timing views")
    parser.add_argument("--limit-ps", type=float, default=5.0)
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--replace", nargs="*", default=[], metavar="NAME=PATH",
                        help="read PATH in place of the hand-off's NAME")
    parser.add_argument("--table", help="CSV of the comparison by port group")
    parser.add_argument("--correct-into", metavar="DIR",
                        help="write views moved to bound their netlists into DIR, then judge those")
    parser.add_argument("--passes", type=int, default=2)
    parser.add_argument("--guard-ps", type=float, default=2.0)
    parser.add_argument("--drive", metavar="CELL", help="another driving cell on the data inputs, in both timings")
    parser.add_argument("--load-scale", type=float, help="port loads times this, in both timings")
    parser.add_argument("--without-derate", action="store_true", help="the view's context without derates")
    args = parser.parse_args()

    if any("=" not in item for item in args.replace):
        parser.error("--replace takes NAME=PATH")
    if args.correct_into and (args.drive or args.load_scale or args.without_derate):
        parser.error("views are moved in the specification's context only")
    replaced = dict(item.split("=", 1) for item in args.replace)
    for name, path in replaced.items():
        print(f"read: {path} in place of {name}")

    def view(name):
        return os.path.abspath(replaced.get(name, os.path.join(args.handoff, name)))

    runs = [(level, mode, corner) for level in args.levels.split(",")
            for mode in args.modes.split(",") for corner in args.corners.split(",")]
    base = dict(os.environ, THREADS=str(max(1, args.threads // 2)), LIBERTY_DIR=os.path.abspath(args.liberty))

    def netlist_session(run, work):
        level, mode, corner = run
        out = os.path.join(work, f"{level}_{mode}_{corner}_netlist.tsv")
        sdc = view(f"{level}.{mode}.sdc")
        with open(sdc) as handle:
            sdc_text = handle.read()
        pins = sorted(set(REFERENCE.findall(sdc_text.replace("\\\n", " "))))
        if args.drive or args.load_scale:
            sdc = out.replace(".tsv", ".sdc")
            with open(sdc, "w") as handle:
                handle.write(varied_sdc(sdc_text, args.drive, args.load_scale))
        environment = dict(base, CORNER=corner, DESIGN=level, SRAMS=" ".join(LEVELS[level]["srams"]),
                           VIEWS=" ".join(view(item.format(corner=corner)) for item in BELOW[level]),
                           NETLIST=view(f"{level}.v"), SPEF=view(f"{level}_{corner}.spef"), SDC=sdc,
                           REFERENCE_PINS=" ".join("{" + pin + "}" for pin in pins), OUT=out)
        return run_session(environment, out.replace(".tsv", ".log")), out

    def view_session(run, references, work):
        level, mode, corner = run
        prefix = os.path.join(work, f"{level}_{mode}_{corner}")
        with open(view(f"{level}.{mode}.sdc")) as handle:
            sdc_text = handle.read()
        sdc_text = varied_sdc(sdc_text, args.drive, args.load_scale, not args.without_derate)
        with open(prefix + "_context.sdc", "w") as handle:
            handle.write(context_sdc(sdc_text, references))
        context_netlist(view(f"{level}.v"), level, prefix + "_context.v")
        environment = dict(base, CORNER=corner, DESIGN="context", SRAMS="",
                           VIEWS=" ".join(view(item.format(corner=corner)) for item in LEVELS[level]["views"]),
                           NETLIST=prefix + "_context.v", SPEF="", SDC=prefix + "_context.sdc",
                           REFERENCE_PINS="", OUT=prefix + "_view.tsv")
        return run_session(environment, prefix + "_view.log"), prefix + "_view.tsv"

    def one_run(run, work):
        (code, text), out = netlist_session(run, work)
        if code != 0 or "accuracy: done" not in text:
            return run, f"netlist session ended with {code} (see {out.replace('.tsv', '.log')})", None
        references, netlist = read_slacks(out)
        (code, text), out = view_session(run, references, work)
        if code != 0 or "accuracy: done" not in text:
            return run, f"view session ended with {code} (see {out.replace('.tsv', '.log')})", None
        complaints = [line for line in text.splitlines() if re.search(r"\b(Warning|Error)\b", line)]
        if complaints:
            return run, f"view session: {complaints[0].strip()}", None
        view_references, modelled = read_slacks(out)
        found = differences(netlist, modelled)
        found.update(clock_differences(references["clk"], view_references["clk"]))
        return run, None, (references, found)

    def all_runs(work):
        os.makedirs(work, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            return list(pool.map(lambda run: one_run(run, work), runs))

    if args.correct_into:
        os.makedirs(args.correct_into, exist_ok=True)
        for number in range(1, args.passes + 1):
            results = all_runs(os.path.join(args.work, f"pass{number}"))
            problems = [f"{' '.join(run)}: {problem}" for run, problem, _ in results if problem]
            if problems:
                print(f"FAIL  correction pass {number}: not read, {problems[0]}")
                return 1
            for level in args.levels.split(","):
                directions, _ = read_verilog_ports(view(f"{level}.v"), level)
                for corner in args.corners.split(","):
                    name = f"{level}_{corner}.lib"
                    found_by_mode = [found for (run_level, _, run_corner), _, (_, found) in results
                                     if (run_level, run_corner) == (level, corner)]
                    shifts = view_shifts(found_by_mode, directions, args.guard_ps)
                    with open(view(name)) as handle:
                        text, moved = correct_view(handle.read(), shifts)
                    unmoved = set(shifts) - moved
                    if unmoved:
                        print(f"FAIL  correction pass {number}: {name} has no arc for "
                              f"{', '.join(' '.join(key) for key in sorted(unmoved)[:4])}")
                        return 1
                    target = os.path.join(args.correct_into, name)
                    with open(target, "w") as handle:
                        handle.write(text)
                    largest = max(shifts.items(), key=lambda item: abs(item[1]), default=None)
                    print(f"correction pass {number}: {name}, {len(shifts)} arcs moved"
                          + (f", most {largest[1] * 1000:+.1f} ps at {' '.join(largest[0])}" if largest else ""))
                    replaced[name] = target

    failed, rows = 0, []
    for (level, mode, corner), problem, result in all_runs(os.path.join(args.work, "check")):
        where = f"{level} {mode} {corner}"
        if problem:
            print(f"FAIL  {where}: not read, {problem}")
            failed += 1
            continue
        references, found = result
        print(f"read: {view(level + '.v')}, {view(f'{level}_{corner}.spef')}, {view(f'{level}.{mode}.sdc')} "
              f"and {view(f'{level}_{corner}.lib')}; "
              + ", ".join(f"{'reference ' + pin if pin != 'clk' else 'clock arrival'} "
                          f"{early:.3f} to {late:.3f} ns" for pin, (early, late) in references.items()))
        for row in group_rows(level, mode, corner, found, args.limit_ps):
            rows.append(row)
            failed += not row["ok"]
            text = (f"{where} {row['group']}: {row['checks']} checks of {row['ports']} ports, view optimistic by "
                    f"at most {row['optimism_ps']} ps ({row['optimism_at']}), pessimistic by up to "
                    f"{row['pessimism_ps']} ps ({row['pessimism_at']})")
            if row["missing"]:
                text += f"; {row['missing']} checks not in the view: {', '.join(row['missing_list'][:4])}"
            print(f"{'PASS' if row['ok'] else 'FAIL'}  {text}")

    if args.table:
        columns = ["level", "mode", "corner", "group", "ports", "checks", "missing",
                   "optimism_ps", "optimism_at", "pessimism_ps", "pessimism_at"]
        with open(args.table, "w", newline="") as handle:
            writer = csv.DictWriter(handle, columns, extrasaction="ignore")
            writer.writeheader()
            writer.writerows(rows)
    varied = [f"drive {args.drive}" if args.drive else "", f"loads x {args.load_scale:g}" if args.load_scale else "",
              "view without derate" if args.without_derate else ""]
    context = ", ".join(item for item in varied if item) or "the specification's context"
    print(f"view accuracy: {len(rows)} groups, {failed} failed, limit {args.limit_ps:g} ps of optimism, in {context}")
    return 1 if failed or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
