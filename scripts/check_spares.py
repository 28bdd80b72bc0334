#!/usr/bin/env python3
"""Hold a placed or routed DEF to the spare-cell and tie-pair targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, component_box, read_def, read_lef, read_settings  # noqa: E402

# One island as the plan gives it
ISLAND = Counter({
    "sg13g2_inv_2": 2, "sg13g2_buf_2": 1, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2,
    "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_1": 1, "sg13g2_xor2_1": 1,
    "sg13g2_sdfrbpq_1": 1, "sg13g2_tiehi": 1, "sg13g2_tielo": 1,
})
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
TIE_PINS = {TIE_LOW: "L_LO", TIE_HIGH: "L_HI"}
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp)")
SPARE = re.compile(r"^spare_(\d+)_")


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def unescape(name):
    return name.replace("\\", "")


def pin_nets(design):
    index = {}
    for net, members in design["nets"].items():
        if net.endswith(" layers"):
            continue
        for component, pin in members:
            index[(unescape(component), pin)] = net
    return index


def net_loads(design, net, macros):
    loads = []
    for component, pin in design["nets"].get(net, []):
        name = unescape(component)
        master = design["masters"].get(name)
        if master and macros[master]["pins"].get(pin) == "INPUT":
            loads.append((name, pin))
    return loads


def check_islands(design, macros, settings, report):
    components = design["comps"]
    islands = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            islands.setdefault(int(match.group(1)), []).append(name)

    nets = pin_nets(design)
    complete = {}
    cells = 0
    area = 0.0
    for index in sorted(islands):
        names = islands[index]
        kinds = Counter(components[name]["master"] for name in names)
        cells += len(names)
        for name in names:
            width, height = macros[components[name]["master"]]["size"]
            area += width * height
        if kinds != ISLAND:
            report.check(False, f"island {index} holds {dict(kinds)}, not the planned 14 cells")
            continue
        boxes = [component_box(components[name], macros) for name in names]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        if any(components[name]["status"] not in ("FIXED", "FIRM") for name in names):
            report.check(False, f"island {index} is not fixed in place")
        low = [name for name in names if components[name]["master"] == TIE_LOW][0]
        tie_net = nets.get((low, TIE_PINS[TIE_LOW]))
        wiring = check_island_pins(design, macros, names, tie_net, nets)
        if wiring:
            report.check(False, f"island {index}: {wiring}")
            continue
        complete[index] = center(box)

    function_area = 0.0
    function_cells = []
    for name, component in components.items():
        master = component["master"]
        kind = macros[master]["class"]
        if SPARE.match(name) or kind != "CORE" or PHYSICAL.match(master):
            continue
        width, height = macros[master]["size"]
        function_area += width * height
        function_cells.append(name)

    share = area / function_area if function_area else float("inf")
    report.figure(f"islands {len(islands)}, complete and wired {len(complete)}, spare cells {cells}, "
                  f"area {area:.0f} um2, {100 * share:.2f}% of {function_area:.0f} um2 of function cells")
    report.check(len(islands) > 0 and len(complete) == len(islands), "every island complete, fixed and wired as planned")
    limit = float(settings["spare_area_limit"])
    report.check(share <= limit, f"spare area {100 * share:.2f}% of the function cells' (limit {100 * limit:.1f}%)")

    reach = float(settings["spare_reach"])
    worst = 0.0
    worst_name = None
    beyond = 0
    centers = list(complete.values())
    for name in function_cells:
        here = center(component_box(components[name], macros))
        distance = min((manhattan(here, island) for island in centers), default=float("inf"))
        if distance > worst:
            worst, worst_name = distance, name
        if distance > reach:
            beyond += 1
    report.figure(f"farthest function cell from a complete island: {worst:.1f} um ({worst_name})")
    report.check(beyond == 0, f"{beyond} of {len(function_cells)} function cells farther than {reach:.0f} um "
                              f"(Manhattan) from a complete island")


def check_island_pins(design, macros, names, tie_net, nets):
    if tie_net is None:
        return "its tie-low cell drives no net"
    for name in names:
        master = design["comps"][name]["master"]
        for pin, direction in sorted(macros[master]["pins"].items()):
            if pin in ("VDD", "VSS"):
                continue
            net = nets.get((name, pin))
            if master == TIE_LOW:
                continue
            if master == TIE_HIGH:
                if net is not None:
                    return f"{name}/{pin} is connected"
                continue
            if master.startswith("sg13g2_sdf"):
                if pin == "D" and net != tie_net:
                    return f"{name}/D is not tied low"
                if pin != "D" and (net is None or net == tie_net):
                    return f"{name}/{pin} is {'open' if net is None else 'tied'}"
                continue
            if direction == "INPUT" and net != tie_net:
                return f"{name}/{pin} is not on the island's tie-low net"
            if direction == "OUTPUT" and net is not None:
                return f"{name}/{pin} drives a net"
    return None


def check_ties(design, macros, settings, tie_pattern, register_pattern, bits, report):
    components = design["comps"]
    nets = pin_nets(design)
    gap = float(settings["tie_pair_gap"])
    beside = float(settings["tie_register_distance"])
    good = 0
    for bit in range(bits):
        cells = {}
        for cell in ("u_high", "u_low"):
            name = tie_pattern.format(bit=bit, cell=cell)
            if name not in components:
                report.check(False, f"bit {bit}: no tie cell {name}")
                break
            cells[cell] = name
        if len(cells) != 2:
            continue
        masters = {cell: components[name]["master"] for cell, name in cells.items()}
        if masters != {"u_high": TIE_HIGH, "u_low": TIE_LOW}:
            report.check(False, f"bit {bit}: tie cells are {masters}")
            continue
        boxes = {cell: component_box(components[name], macros) for cell, name in cells.items()}
        spacing = manhattan(center(boxes["u_high"]), center(boxes["u_low"]))
        registers = [name for name in components if fnmatch.fnmatchcase(name, register_pattern.format(bit=bit))]
        driven = []
        for cell, name in cells.items():
            net = nets.get((name, TIE_PINS[masters[cell]]))
            loads = net_loads(design, net, macros) if net is not None else []
            if loads:
                driven.append((cell, net, loads))
        problems = []
        if any(components[name]["status"] not in ("FIXED", "FIRM") for name in cells.values()):
            problems.append("not fixed")
        if spacing > gap:
            problems.append(f"cells {spacing:.1f} um apart")
        if len(registers) != 1:
            problems.append(f"{len(registers)} read data registers match")
        else:
            pair = center((min(boxes["u_high"][0], boxes["u_low"][0]), min(boxes["u_high"][1], boxes["u_low"][1]),
                           max(boxes["u_high"][2], boxes["u_low"][2]), max(boxes["u_high"][3], boxes["u_low"][3])))
            distance = manhattan(pair, center(component_box(components[registers[0]], macros)))
            spacing_text = f"{spacing:.2f} um apart, {distance:.1f} um from its register"
            if distance > beside:
                problems.append(f"{distance:.1f} um from its read data register")
        if len(driven) != 1:
            problems.append(f"{len(driven)} of its two cells drive a load")
        if problems:
            report.check(False, f"bit {bit}: " + ", ".join(problems))
        else:
            good += 1
            report.figure(f"bit {bit}: {driven[0][0]} drives {len(driven[0][2])} pin(s), pair {spacing_text}")
    report.check(good == bits, f"{good} of {bits} tie pairs fixed, {gap:.0f} um apart at most, within "
                               f"{beside:.0f} um of their read data register, one cell of each driving its bit")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="the level's settings.tcl")
    parser.add_argument("--lef", action="append", default=[], help="LEF files; default the kit's cells and SRAMs")
    parser.add_argument("--ties", help="tie cell names, with {bit} and {cell} (u_high or u_low)")
    parser.add_argument("--registers", help="read data register names (glob), with {bit}")
    parser.add_argument("--bits", type=int, default=16, help="tie pairs expected")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
        lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
    settings = read_settings(args.settings)
    macros, _ = read_lef(lefs)
    design = read_def(args.def_file)
    design["comps"] = {unescape(name): component for name, component in design["components"].items()}
    design["masters"] = {name: component["master"] for name, component in design["comps"].items()}
    print(f"def: {args.def_file}")
    print(f"settings: {args.settings}")
    print(f"lef: {len(lefs)} files, {len(macros)} masters")

    report = Report()
    if design["unplaced"]:
        report.check(False, f"{len(design['unplaced'])} components unplaced")
    masters = {c["master"] for c in design["comps"].values()}
    missing = sorted(masters - set(macros))
    if missing:
        report.check(False, f"masters without a LEF: {missing[:5]}")
        print(f"{report.misses} misses")
        return 1
    for key in ("spare_reach", "spare_area_limit"):
        if key not in settings:
            report.check(False, f"setting {key} missing")
            print(f"{report.misses} misses")
            return 1
    check_islands(design, macros, settings, report)
    if args.ties:
        if not args.registers or "tie_pair_gap" not in settings or "tie_register_distance" not in settings:
            report.check(False, "tie pairs need --registers and the settings tie_pair_gap and tie_register_distance")
        else:
            check_ties(design, macros, settings, args.ties, args.registers, args.bits, report)
    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
