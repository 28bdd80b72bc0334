#!/usr/bin/env python3
"""Hold a placed lsm_bank or lsm_top DEF to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PASS_CELLS = re.compile(r"(buf|inv|dlygate|dll)")
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E",
              "MXR90": "FW", "MYR90": "FE"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"\nSITE\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            rects = {}
            for pin, pin_body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                if rect:
                    rects[pin] = tuple(float(value) for value in rect.groups())
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))),
                            "class": kind.group(1) if kind else "CORE", "pins": pins, "rects": rects}
    return macros, sites


def transform(rect, orient):
    x0, y0, x1, y1 = rect
    if orient in ("S", "FN"):
        x0, x1 = -x1, -x0
    if orient in ("S", "FS"):
        y0, y1 = -y1, -y0
    if orient in ("E", "W", "FE", "FW"):
        x0, y0, x1, y1 = -y1, x0, -y0, x1
    return x0, y0, x1, y1


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [v / units for v in die]

    design["rows"] = [(int(x) / units, int(y) / units, int(count))
                      for x, y, count in re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+)", text)]
    design["row_sites"] = set(re.findall(r"\nROW \S+ (\S+) ", text))

    tracks = {}
    for axis, start, count, step, layers in re.findall(
            r"\nTRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);", text):
        for layer in layers.split():
            tracks[(layer, axis)] = (int(start) / units, int(count), int(step) / units)
    design["tracks"] = tracks

    components = {}
    unplaced = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status, "orient": orient,
                                "x": int(x) / units, "y": int(y) / units}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                unplaced[match.group(1)] = match.group(2)
    design["components"] = components
    design["unplaced"] = unplaced

    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        pin = {"special": "+ SPECIAL" in entry, "layer": layer.group(1) if layer else None, "box": None}
        if layer and place:
            rect = transform([int(v) for v in layer.groups()[1:]], place.group(3))
            x, y = int(place.group(1)), int(place.group(2))
            pin["box"] = ((x + rect[0]) / units, (y + rect[1]) / units,
                          (x + rect[2]) / units, (y + rect[3]) / units)
        pins[name.group(1)] = pin
    design["pins"] = pins

    nets = {}
    uses = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        head = entry.split("+")[0]
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        uses[name.group(1)] = use.group(1) if use else "SIGNAL"
        routed = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry)
        if routed:
            nets[name.group(1) + " layers"] = routed
    design["nets"] = nets
    design["net_uses"] = uses

    blockages = re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["blockages"] = [tuple(int(v) / units for v in box) for box in blockages]
    return design


def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, text):
        print(f"  {text}")

    def check(self, ok, text):
        print(f"  {'ok  ' if ok else 'MISS'} {text}")
        if not ok:
            self.misses += 1


def net_index(design):
    pin_nets = {}
    for net, members in design["nets"].items():
        if net.endswith(" layers"):
            continue
        for component, pin in members:
            pin_nets[(component, pin)] = net
    return pin_nets


def chain_step(design, macros, pin_nets, net):
    """From a net, find the next chain element behind any buffers, inverters and latches."""
    components = design["components"]
    queue = [(net, [])]
    seen = set()
    while queue:
        net, latches = queue.pop(0)
        if net is None or net in seen:
            continue
        seen.add(net)
        members = design["nets"].get(net, [])
        for component, pin in members:
            if component == "PIN" and pin.startswith("scan_out"):
                return ("port", pin, None), latches
            if component in components:
                macro = macros[components[component]["master"]]
                if pin == "SCD":
                    return ("flop", component, None), latches
                if macro["class"] == "BLOCK" and pin.startswith("scan_in"):
                    return ("partition", component, pin), latches
        for component, pin in members:
            if component not in components or pin not in ("A", "D"):
                continue
            master = components[component]["master"]
            if not PASS_CELLS.search(master):
                continue
            outputs = [p for p, d in macros[master]["pins"].items() if d == "OUTPUT"]
            found = latches + [component] if "dll" in master else latches
            queue.append((pin_nets.get((component, outputs[0])), found))
    return None, []


def trace_chain(design, macros, pin_nets, start_net, partition_chains, report, order=None):
    """Follow a chain from a net to a scan output port; returns flops, the port and the latches met."""
    order = [] if order is None else order
    flops = 0
    latches = []
    net = start_net
    for _ in range(len(design["components"]) + 1):
        step, found = chain_step(design, macros, pin_nets, net)
        latches += found
        if step is None:
            return flops, None, latches
        kind, component, pin = step
        if kind == "port":
            return flops, component, latches
        order.extend(found)
        if kind == "flop":
            flops += 1
            order.append(component)
            net = pin_nets.get((component, "Q"))
        else:
            if partition_chains is None:
                report.check(False, f"chain enters {component} {pin}, but no partition DEF was given to count it")
                return flops, None, latches
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            flops += partition_chains[index]
            order.append(f"{component}/{pin}")
            net = pin_nets.get((component, pin.replace("scan_in", "scan_out")))
    return flops, None, latches


def check_chains(design, macros, settings, report, partition_chains=None, orders=None):
    pin_nets = net_index(design)
    count = int(settings["scan_chains"])
    lengths = []
    for index in range(count):
        port = f"scan_in[{index}]"
        start = design["pins"].get(port) and pin_nets.get(("PIN", port))
        if not start:
            report.check(False, f"{port} drives no chain")
            continue
        order = []
        flops, end, latches = trace_chain(design, macros, pin_nets, start, partition_chains, report, order)
        if orders is not None:
            orders[index] = order
        report.check(end == f"scan_out[{index}]", f"chain {index}: {port} to {end}, {flops} flops")
        if "lockup_latch" in settings:
            good = [c for c in latches if design["components"][c]["master"] == settings["lockup_latch"]]
            report.check(len(good) >= 1, f"chain {index}: lockup latch ({settings['lockup_latch']}) "
                                          f"before the partition, {len(good)} found")
        lengths.append(flops)
    scan_flops = sum(1 for c in design["components"].values()
                     if "SCD" in macros.get(c["master"], {"pins": {}})["pins"])
    report.figure(f"scan flops in this level: {scan_flops}")
    if lengths:
        spread = max(lengths) - min(lengths)
        allowed = max(1, int(0.01 * sum(lengths) / len(lengths)))
        report.check(len(lengths) == count, f"{len(lengths)} chains of {count}")
        report.check(spread <= allowed, f"chain balance: {min(lengths)} to {max(lengths)} flops "
                                        f"(spread {spread}, at most {allowed})")
    return lengths


def check_layers(design, settings, report):
    low = ROUTING_LAYERS.index(settings["min_routing_layer"])
    high = ROUTING_LAYERS.index(settings["max_routing_layer"])
    report.check(0 <= low <= high, f"signal routing layers {settings['min_routing_layer']} to "
                                   f"{settings['max_routing_layer']}, within Metal1 to Metal5")
    signal_layers = {p["layer"] for p in design["pins"].values() if not p["special"]}
    report.check(signal_layers <= set(ROUTING_LAYERS), f"signal pin layers {sorted(signal_layers)}")
    supply_layers = {p["layer"] for p in design["pins"].values() if p["special"]}
    report.check(supply_layers == {settings["supply_pin_layer"]},
                 f"supply pin layers {sorted(supply_layers)}, wanted {settings['supply_pin_layer']}")
    wired = set()
    for name, layers in design["nets"].items():
        if name.endswith(" layers"):
            wired.update(layers)
    report.check(wired <= set(ROUTING_LAYERS), f"signal wiring layers {sorted(wired) or 'none yet'}")


def setting_text(settings, name):
    value = settings[name]
    return " ".join(value) if isinstance(value, list) else value


def check_sram_rows(srams, macros, settings, core, site_width, row_height, report):
    """Check the two SRAM rows and return the channel between them."""
    rows = {}
    for role in ("data", "check"):
        pattern = re.compile(setting_text(settings, f"{role}_sram_pattern"))
        master = settings[f"{role}_sram_master"]
        for name, component in srams.items():
            match = pattern.match(name)
            if match and component["master"] == master:
                rows.setdefault(match.group(1), {})[role] = (name, component_box(component, macros),
                                                             component["orient"])
    found = sorted(f"{role}{pair}" for pair, row in rows.items() for role in row)
    report.check(found == ["check0", "check1", "data0", "data1"] and len(srams) == 4,
                 f"SRAMs by master and name: {', '.join(found) or 'none'} of {len(srams)} blocks")
    if found != ["check0", "check1", "data0", "data1"]:
        return None

    for pair, side in (("1", "north"), ("0", "south")):
        wanted = DEF_ORIENT[settings[f"{side}_row_orientation"]]
        (data_name, data, data_orient), (check_name, check, check_orient) = rows[pair]["data"], rows[pair]["check"]
        report.check(data_orient == wanted and check_orient == wanted,
                     f"pair {pair} ({side} row) orientation {data_orient} and {check_orient}, wanted {wanted}")
        report.check(data[1] == check[1], f"{data_name} and {check_name} in one row "
                                          f"(bottoms at {data[1]:.2f} and {check[1]:.2f} um)")
        report.check(abs(data[0] - core[0]) < site_width, f"{data_name} at the west end of the core "
                                                     f"(left at {data[0]:.2f} um)")
        report.check(check[0] >= data[2], f"{check_name} east of {data_name} "
                                          f"(gap {check[0] - data[2]:.2f} um)")

    north = rows["1"]["data"][1], rows["1"]["check"][1]
    south = rows["0"]["data"][1], rows["0"]["check"][1]
    report.check(all(core[3] - box[3] < row_height for box in north),
                 f"pair 1 along the far edge (top at {max(box[3] for box in north):.2f} um)")
    channel = (max(box[3] for box in south), min(box[1] for box in north))
    halo = float(settings["sram_halo"])
    report.check(channel[1] - channel[0] >= 2 * halo + row_height,
                 f"channel between the rows {channel[1] - channel[0]:.2f} um, "
                 f"at least two halos and a row ({2 * halo + row_height:.2f} um)")

    clearance = float(settings["sram_clearance"])
    opening = core[2] - max(box[2] for box in north + south) - halo
    band = min(box[1] for box in south) - halo - core[1]
    report.check(opening >= clearance, f"open core east of the SRAMs {opening:.2f} um, at least {clearance} um")
    report.check(band >= clearance, f"band south of the SRAMs {band:.2f} um, at least {clearance} um")
    return channel


def check_capture_flops(design, macros, settings, channel, report):
    patterns = settings["capture_pattern"]
    patterns = patterns if isinstance(patterns, list) else [patterns]
    flops = [(name, component_box(component, macros)) for name, component in design["components"].items()
             if any(fnmatch.fnmatchcase(name, p) for p in patterns)
             and "SCD" in macros[component["master"]]["pins"]]
    if channel is None:
        report.check(False, "capture flops: no channel to hold them")
        return
    outside = [name for name, box in flops if box[1] < channel[0] or box[3] > channel[1]]
    report.check(flops and not outside, f"{len(flops)} capture flops in the channel"
                                        + (f": {len(outside)} are not, first {outside[0]}" if outside else ""))


def check_bank(design, macros, sites, settings, pin_file, report):
    x0, y0, x1, y1 = design["die"]
    site_width, row_height = next(iter(sites.values()))
    margin_x = int(settings["core_margin_sites"]) * site_width
    margin_y = int(settings["core_margin_rows"]) * row_height
    core = (x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    report.figure(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    wanted = float(settings["aspect_ratio"])
    tolerance = float(settings["aspect_tolerance"])
    report.check(abs(aspect - wanted) <= tolerance,
                 f"core aspect {aspect:.2f}:1, wanted {wanted:.1f} +/- {tolerance}")

    cells = 0.0
    srams = {}
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        area = macro["size"][0] * macro["size"][1]
        if macro["class"] == "BLOCK":
            srams[name] = component
            cells += area
        elif not re.search(r"(fill|decap|tap)", component["master"]):
            cells += area
    utilization = cells / core_area
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    report.check(abs(utilization - target) <= tolerance,
                 f"utilization {100 * utilization:.1f}% (cells and SRAMs over the core), "
                 f"wanted {100 * target:.0f} +/- {100 * tolerance:.0f}%")

    halo = float(settings["sram_halo"])
    channel = check_sram_rows(srams, macros, settings, core, site_width, row_height, report)
    check_capture_flops(design, macros, settings, channel, report)

    intruders = []
    for name, component in design["components"].items():
        if macros[component["master"]]["class"] == "BLOCK":
            continue
        box = component_box(component, macros)
        for sram in srams.values():
            s = component_box(sram, macros)
            if overlaps(box, (s[0] - halo, s[1] - halo, s[2] + halo, s[3] + halo)):
                intruders.append(name)
                break
    report.check(not intruders, f"keep-out of {halo} um round the SRAMs: {len(intruders)} cells inside"
                                + (f" (first {intruders[0]})" if intruders else ""))

    order = []
    with open(pin_file) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                order.append(line)
    signal_pins = {name for name, pin in design["pins"].items() if not pin["special"]}
    report.figure(f"pin order file: {len(order)} pins; DEF: {len(signal_pins)} signal pins")
    report.check(set(order) == signal_pins, "pin order file and DEF name the same pins"
                 + "".join(f"; {sorted(s)[:5]}" for s in (set(order) - signal_pins, signal_pins - set(order)) if s))
    off_edge = [name for name in order if name in design["pins"]
                and (design["pins"][name]["box"] is None or design["pins"][name]["box"][1] > y0)]
    report.check(not off_edge, f"every pin on the south (interface) edge"
                               + (f": {len(off_edge)} are not, first {off_edge[0]}" if off_edge else ""))
    wrong_layer = [name for name in order if name in design["pins"]
                   and design["pins"][name]["layer"] != settings["pin_layer"]]
    report.check(not wrong_layer, f"every pin on {settings['pin_layer']}"
                                  + (f": {len(wrong_layer)} are not, first {wrong_layer[0]}" if wrong_layer else ""))
    xs = [design["pins"][name]["box"][0] for name in order if name in design["pins"] and design["pins"][name]["box"]]
    disorder = [order[i + 1] for i in range(len(xs) - 1) if xs[i + 1] <= xs[i]]
    report.check(not disorder, "pins in file order from west to east"
                               + (f": {len(disorder)} out of order, first {disorder[0]}" if disorder else ""))
    if "clk" in design["pins"] and design["pins"]["clk"]["box"]:
        box = design["pins"]["clk"]["box"]
        middle = (x0 + x1) / 2
        report.check(abs((box[0] + box[2]) / 2 - middle) <= 1.0,
                     f"clk at {(box[0] + box[2]) / 2:.2f} um, middle of the edge {middle:.2f} um")


def read_pin_order(pin_file):
    with open(pin_file) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def check_instance_pins(design, macros, banks, spine, pin_file, report):
    """Every partition instance has the pin order of the one pin-order file, on the edge facing the spine."""
    order = read_pin_order(pin_file)
    for index, box in sorted(banks.items()):
        master = macros[design["components"][f"u_bank{index}"]["master"]]
        x0, y0, x1, y1 = box[:4]
        north = index < 2
        placed = []
        off_edge = []
        for pin in order:
            rect = master["rects"].get(pin)
            if rect is None:
                off_edge.append(pin)
                continue
            centre_x = x0 + (rect[0] + rect[2]) / 2
            # North instances face the spine with their lower edge; the
            # mirrored south ones with their upper edge
            low, high = (y0 + rect[1], y0 + rect[3]) if north else (y1 - rect[3], y1 - rect[1])
            edge = spine[1] if not north else spine[3]
            if min(abs(low - edge), abs(high - edge)) > 1.0:
                off_edge.append(pin)
            placed.append(centre_x)
        in_order = all(a < b for a, b in zip(placed, placed[1:]))
        report.check(not off_edge and in_order and len(placed) == len(order),
                     f"u_bank{index}: {len(placed)} of {len(order)} pins in file order on the edge facing the spine"
                     + (f", first off the edge {off_edge[0]}" if off_edge else "")
                     + ("" if in_order else ", order broken"))


# Same rounding as the flow's snap: up to a whole number of grid steps
def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def read_top_pins(path):
    """Ports of each end of the top's spine, south to north, from its pin-order file."""
    ends = {"west": [], "east": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[0] not in ends:
                raise ValueError(f"line {number} is not 'west NAME' or 'east NAME': {line.strip()}")
            ends[words[0]].append(words[1])
    seen = set()
    doubled = []
    for name in ends["west"] + ends["east"]:
        if name in seen:
            doubled.append(name)
        seen.add(name)
    if doubled:
        raise ValueError(f"{len(doubled)} ports named twice, first {doubled[0]}")
    if not ends["west"] or not ends["east"]:
        raise ValueError("no west or no east ports")
    return ends


TOP_OUTLINE_SETTINGS = ("core_margin_sites", "core_margin_rows", "partition_halo", "spine_pin_margin",
                        "spine_track_share", "spine_density", "pin_layers", "pin_tracks")


def top_outline_inputs(design, sites, settings, top_pins, report):
    """Site, track pitch of the pin layers and the top's pin order; None for what cannot be had."""
    missing = [name for name in TOP_OUTLINE_SETTINGS if name not in settings]
    report.check(not missing, "outline settings present" + (f": missing {', '.join(missing)}" if missing else ""))
    if missing:
        return None, None, None

    site = None
    names = sorted(design["row_sites"])
    if len(names) == 1 and names[0] in sites:
        site = sites[names[0]]
        report.figure(f"site {names[0]} {site[0]:.2f} x {site[1]:.2f} um")
    else:
        report.check(False, f"row site: the DEF's rows name {names or 'no site'}, "
                            f"the LEF has {sorted(sites) or 'none'}")

    track_y = None
    layers = settings["pin_layers"]
    pitches = {layer: design["tracks"].get((layer, "Y")) for layer in layers}
    known = {tracks[2] for tracks in pitches.values() if tracks}
    if len(known) == 1 and all(pitches.values()):
        track_y = known.pop()
        report.figure(f"horizontal tracks {track_y:.3f} um apart on {' and '.join(layers)}")
    else:
        report.check(False, "one horizontal track pitch on the pin layers: "
                            + ", ".join(f"{layer} {tracks[2] if tracks else 'without TRACKS Y'}"
                                        for layer, tracks in pitches.items()))

    ends = None
    try:
        ends = read_top_pins(top_pins)
        report.figure(f"pin-order file {top_pins}: {len(ends['west'])} west, {len(ends['east'])} east")
    except (OSError, ValueError) as error:
        report.check(False, f"pin-order file {top_pins}: {error}")
    return site, track_y, ends


def east_links(design, banks):
    """Signal pins of the east partitions that have a net, as the floorplan counts its link wires."""
    east = {f"u_bank{index}" for index in banks if index % 2 == 1}
    count = 0
    for net, members in design["nets"].items():
        if net.endswith(" layers") or design["net_uses"].get(net, "SIGNAL") != "SIGNAL":
            continue
        count += sum(1 for component, _ in members if component in east)
    return count


def top_cell_area(design, macros):
    """Standard-cell area of the level itself, placed or not, without partitions and physical cells."""
    masters = [component["master"] for component in design["components"].values()]
    masters += list(design["unplaced"].values())
    area = 0.0
    for master in masters:
        macro = macros[master]
        if macro["class"] == "BLOCK" or re.search(r"(fill|decap|tap)", master):
            continue
        area += macro["size"][0] * macro["size"][1]
    return area


def check_spine_height(design, macros, settings, site, track_y, ends, banks, spine, report):
    x0, y0, x1, y1 = design["die"]
    row_height = site[1]
    layers = len(settings["pin_layers"])
    pitch = int(settings["pin_tracks"]) * track_y / layers
    pin_span = len(ends["west"]) * pitch + 2 * float(settings["spine_pin_margin"])
    links = east_links(design, banks)
    wire_height = links * track_y / (layers * float(settings["spine_track_share"]))
    area = top_cell_area(design, macros)
    cell_height = area / ((x1 - x0) * float(settings["spine_density"]))
    derived = snap(max(pin_span, wire_height + cell_height), row_height)
    height = spine[3] - spine[1]
    report.figure(f"spine terms: pins {pin_span:.2f} um for {len(ends['west'])} west ports, "
                  f"wires {wire_height:.2f} um for {links} east links, "
                  f"cells {cell_height:.2f} um for {area:.0f} um2")
    report.check(abs(height - derived) <= 1e-3,
                 f"spine {height:.2f} um high, derived {derived:.2f} um "
                 f"({'pins' if pin_span >= wire_height + cell_height else 'wires and cells'} "
                 f"snapped up to {row_height} um rows)")
    report.check(wire_height + cell_height <= height + 1e-3,
                 f"link wires and cells {wire_height + cell_height:.2f} um fit the spine {height:.2f} um")


def check_edge_margins(design, settings, site, banks, report):
    site_width, row_height = site
    x0, y0, x1, y1 = design["die"]
    halo = float(settings["partition_halo"])
    edge_x = snap(int(settings["core_margin_sites"]) * site_width + halo, site_width)
    edge_y = int(settings["core_margin_rows"]) * row_height + snap(halo, row_height)
    report.figure(f"edge margin {edge_x:.2f} um across, {edge_y:.2f} um up and down")
    for index, box in sorted(banks.items()):
        across, side_x = (box[0] - x0, "west") if index % 2 == 0 else (x1 - box[2], "east")
        upright, side_y = (y1 - box[3], "north") if index < 2 else (box[1] - y0, "south")
        ok = abs(across - edge_x) <= 1e-3 and abs(upright - edge_y) <= 1e-3
        report.check(ok, f"u_bank{index} {across:.2f} um from the {side_x} edge and {upright:.2f} um "
                         f"from the {side_y} edge, wanted {edge_x:.2f} and {edge_y:.2f} um")


def check_end_pins(design, settings, track_y, ends, spine, report):
    x0, y0, x1, y1 = design["die"]
    layers = settings["pin_layers"]
    pitch = int(settings["pin_tracks"]) * track_y / len(layers)
    middle = (spine[1] + spine[3]) / 2
    report.figure(f"pin pitch {pitch:.3f} um ({settings['pin_tracks']} tracks on each of {' and '.join(layers)}), "
                  f"spine middle at {middle:.3f} um")
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}

    for end, edge in (("west", x0), ("east", x1)):
        names = ends[end]
        absent = [name for name in names if name not in signal or signal[name]["box"] is None]
        placed = [(index, name, signal[name]) for index, name in enumerate(names) if name not in absent]
        off_end = [name for _, name, pin in placed
                   if not pin["box"][0] <= edge <= pin["box"][2]
                   or pin["box"][1] < spine[1] - 1e-3 or pin["box"][3] > spine[3] + 1e-3]
        report.check(not absent and not off_end,
                     f"{len(names) - len(absent) - len(off_end)} of the {len(names)} {end} ports of the pin-order "
                     f"file on the {end} end of the spine"
                     + (f", first missing {absent[0]}" if absent else "")
                     + (f", first elsewhere {off_end[0]}" if off_end else ""))
        stray = sorted(name for name, pin in signal.items() if name not in names and pin["box"]
                       and pin["box"][0] <= edge <= pin["box"][2])
        report.check(not stray, f"no other port on the {end} end"
                                + (f": {len(stray)} are, first {stray[0]}" if stray else ""))
        if len(placed) < 2:
            report.check(False, f"{end} ports: {len(placed)} placed, too few for order and pitch")
            continue

        centres = [(pin["box"][1] + pin["box"][3]) / 2 for _, _, pin in placed]
        report.figure(f"{end} end: first {placed[0][1]} at {centres[0]:.3f} um, "
                      f"last {placed[-1][1]} at {centres[-1]:.3f} um")
        steps = [(after - before, placed[number + 1][1]) for number, (before, after)
                 in enumerate(zip(centres, centres[1:]))]
        backward = [name for step, name in steps if step <= 0]
        report.check(not backward, f"{end} ports in file order from south to north"
                                   + (f": {len(backward)} out of order, first {backward[0]}" if backward else ""))
        off_pitch = [(step, name) for step, name in steps if abs(step - pitch) > 1e-3]
        between = abs(pitch / track_y - round(pitch / track_y)) > 1e-6
        report.check(not off_pitch, f"{end} ports {pitch:.3f} um apart"
                                    + (f": {len(off_pitch)} steps are not, first {off_pitch[0][1]} "
                                       f"{off_pitch[0][0]:.3f} um above the port before it; steps "
                                       f"{', '.join(f'{s:.3f}' for s in sorted({round(s, 3) for s, _ in steps}))} um"
                                       if off_pitch else "")
                                    + (f" (the pitch is no whole number of {track_y:.3f} um tracks, and every "
                                       f"pin is snapped to a track)" if off_pitch and between else ""))
        wrong_layer = [name for index, name, pin in placed if pin["layer"] != layers[index % len(layers)]]
        report.check(not wrong_layer, f"{end} ports alternate over {' and '.join(layers)}, {layers[0]} first"
                                      + (f": {len(wrong_layer)} do not, first {wrong_layer[0]}"
                                         if wrong_layer else ""))
        # The placer moves each pin onto a track, so the row of pins may sit
        # up to half a track off the requested middle.
        centre = (centres[0] + centres[-1]) / 2
        report.check(abs(centre - middle) <= track_y / 2 + 1e-3,
                     f"{end} ports centred at {centre:.3f} um, spine middle {middle:.3f} um "
                     f"(within half a track)")

    unfiled = sorted(set(signal) - set(ends["west"]) - set(ends["east"]))
    report.check(not unfiled, "every signal port in the pin-order file"
                              + (f": {len(unfiled)} are not, first {unfiled[0]}" if unfiled else ""))


def check_top(design, macros, settings, partition_def, report, pin_file=None, sites=None, top_pins=None,
              orders=None):
    x0, y0, x1, y1 = design["die"]
    report.figure(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {(x1 - x0) * (y1 - y0):.0f} um2")
    banks = {}
    for name, component in design["components"].items():
        match = re.fullmatch(r"u_bank(\d)", name)
        if match and macros[component["master"]]["class"] == "BLOCK":
            banks[int(match.group(1))] = component_box(component, macros) + (component["orient"],)
    report.check(sorted(banks) == [0, 1, 2, 3], f"partitions {sorted(banks)}")
    if sorted(banks) != [0, 1, 2, 3]:
        return
    for index, box in banks.items():
        wanted = DEF_ORIENT[settings["north_orientation" if index < 2 else "south_orientation"]]
        report.check(box[4] == wanted, f"u_bank{index} orientation {box[4]}, wanted {wanted}")
    report.check(banks[0][1] > banks[2][3] and banks[1][1] > banks[3][3] and banks[0][0] < banks[1][0]
                 and banks[2][0] < banks[3][0], "u_bank0 and u_bank1 north of u_bank2 and u_bank3, west to east")
    limit = float(settings["channel_limit"])
    for west, east in ((0, 1), (2, 3)):
        channel = banks[east][0] - banks[west][2]
        report.check(0 <= channel <= limit, f"channel between u_bank{west} and u_bank{east}: {channel:.2f} um, "
                                            f"at most {limit} um")
    spine = (x0, banks[2][3], x1, banks[0][1])
    report.figure(f"spine {spine[3] - spine[1]:.2f} um high, {spine[1]:.2f} to {spine[3]:.2f} um")

    if pin_file:
        check_instance_pins(design, macros, banks, spine, pin_file, report)

    site, track_y, ends = top_outline_inputs(design, sites or {}, settings, top_pins, report)
    if site and track_y and ends:
        check_spine_height(design, macros, settings, site, track_y, ends, banks, spine, report)
    if site:
        check_edge_margins(design, settings, site, banks, report)
    if track_y and ends and site:
        check_end_pins(design, settings, track_y, ends, spine, report)

    # Edges are sums of micron values, so they are compared to a thousandth of a micron
    rows_outside = [r for r in design["rows"] if r[1] < spine[1] - 1e-3 or r[1] > spine[3] + 1e-3]
    report.check(not rows_outside, f"rows only in the spine: {len(rows_outside)} outside")

    for side, patterns, edge in (("west", settings["west_ports"] + ["clk"], x0),
                                 ("east", settings["east_ports"], x1)):
        names = [n for n in design["pins"] if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
        wrong = [n for n in names if design["pins"][n]["box"] is None
                 or not (design["pins"][n]["box"][0] <= edge <= design["pins"][n]["box"][2])
                 or not (spine[1] <= design["pins"][n]["box"][1] and design["pins"][n]["box"][3] <= spine[3])]
        report.check(names and not wrong, f"{len(names)} ports on the {side} end of the spine"
                                          + (f": {len(wrong)} are not, first {wrong[0]}" if wrong else ""))
    layers = {design["pins"][n]["layer"] for n in design["pins"] if not design["pins"][n]["special"]}
    report.check(layers <= set(settings["pin_layers"]), f"port layers {sorted(layers)}")
    box = design["pins"]["clk"]["box"]
    middle = (spine[1] + spine[3]) / 2
    report.check(abs((box[1] + box[3]) / 2 - middle) <= 2.0,
                 f"clk at {(box[1] + box[3]) / 2:.2f} um, middle of the spine {middle:.2f} um")

    partition_chains = None
    if partition_def:
        print(f"partition: {partition_def}")
        partition = read_def(partition_def)
        partition_report = Report()
        lengths = check_chains(partition, macros, {"scan_chains": settings["partition_chains"]},
                               partition_report)
        partition_chains = lengths if partition_report.misses == 0 else None
    check_chains(design, macros, settings, report, partition_chains, orders)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the level's settings.tcl")
    parser.add_argument("--pins", help="pin order file (partition)")
    parser.add_argument("--partition-def", help="placed partition DEF, to count its chains (top)")
    parser.add_argument("--partition-pins", help="the partition's pin order file, checked on every instance (top)")
    parser.add_argument("--top-pins", help="the top's pin-order file (top); default lsm_top.pins in the "
                                           "folder above the settings' own")
    parser.add_argument("--lef", action="append", default=[], help="LEF files; default the kit's cells and SRAMs")
    parser.add_argument("--chain-order", help="file for the order of each chain's flops, partitions and latches")
    parser.add_argument("--chains-only", action="store_true",
                        help="trace the scan chains alone, as on a routed DEF, whose fill and buffers "
                             "leave the placement figures behind")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
        lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
        abstract = os.path.join(os.path.dirname(args.partition_def or ""), "..", "abstract", "lsm_bank.lef")
        if args.partition_def and os.path.exists(abstract):
            lefs.append(abstract)
    settings = read_settings(args.settings)
    macros, sites = read_lef(lefs)
    design = read_def(args.def_file)
    print(f"def: {args.def_file}")
    print(f"settings: {args.settings}")
    print(f"lef: {len(lefs)} files, {len(macros)} masters")
    print(f"components: {len(design['components'])}, pins: {len(design['pins'])}, nets: {len(design['nets'])}")

    masters = {c["master"] for c in design["components"].values()} | set(design["unplaced"].values())
    missing = sorted(masters - set(macros))
    report = Report()
    if missing:
        report.check(False, f"masters without a LEF: {missing[:5]}")
        return 1
    orders = {}
    if args.chains_only:
        partition_chains = None
        if args.partition_def:
            print(f"partition: {args.partition_def}")
            partition_report = Report()
            lengths = check_chains(read_def(args.partition_def), macros,
                                   {"scan_chains": settings["partition_chains"]}, partition_report)
            partition_chains = lengths if partition_report.misses == 0 else None
        check_chains(design, macros, settings, report, partition_chains, orders)
    elif args.pins:
        check_bank(design, macros, sites, settings, args.pins, report)
        check_chains(design, macros, settings, report, orders=orders)
    else:
        top_pins = args.top_pins or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.settings))),
                                                 "lsm_top.pins")
        print(f"top pins: {top_pins}")
        check_top(design, macros, settings, args.partition_def, report, args.partition_pins,
                  sites=sites, top_pins=top_pins, orders=orders)
    if not args.chains_only:
        check_layers(design, settings, report)
    if args.chain_order:
        with open(args.chain_order, "w") as out:
            for index in sorted(orders):
                for element in orders[index]:
                    out.write(f"{index} {element}\n")

    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
