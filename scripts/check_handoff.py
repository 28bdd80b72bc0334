#!/usr/bin/env python3
"""Read the hand-off back as chip integration would, and fail on any bad view."""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

from check_floorplan import read_top_pins
from cut_abstract import CORRIDOR_REACH, SUPPLY_USES, clearance, corridors, read_spacing_rules, subtract

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]
LEVELS = {
    "lsm_bank": {"srams": SRAMS, "views": []},
    "lsm_top": {"srams": [], "views": ["lsm_bank_{corner}.lib"]},
}
FLAT_RUNS = ("func_slow", "func_fast", "shift_slow", "shift_fast")
# Groups of each flat run: the whole design, then six for each partition
FLAT_GROUPS = 1 + 4 * 6
# Slack read back against sign-off's, in ns
TOLERANCE_NS = 0.010
SESSION_TIMEOUT_S = 900
CHECKS = ("manifest", "signoff", "abstract", "chipgrid", "layout", "pins", "link", "sdc", "timing", "flat")
CUT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cut_abstract.py")


def expected_names():
    names = ["lsm_bank.budget.tcl", "lsm_bank.pins", "lsm_top.pins", "flat_timing.csv"]
    names += [f"flat_{run}_paths.rpt" for run in FLAT_RUNS]
    for level in LEVELS:
        names += [f"{level}.lef", f"{level}.gds", f"{level}.v"]
        names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
        names += [f"{level}.{mode}.sdc" for mode in MODES]
    return names


class Results:
    def __init__(self, only):
        self.only = only
        self.passed = 0
        self.failed = 0
        self.unread = []

    def wanted(self, check):
        return check in self.only

    def record(self, check, ok, text):
        if not self.wanted(check):
            return
        print(f"{'PASS' if ok else 'FAIL'}  {check}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def not_read(self, check, text):
        self.unread.append(f"{check}: {text}")
        self.record(check, False, f"not read, {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def listed(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# Readers

def read_lef(path):
    """Macro name, size, pins (direction, use, shapes by layer) and obstructions
    of a one-macro LEF, with the lines of shapes that it does not read."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}, "unread": []}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE" and macro["size"] is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obstruction = True
            elif key == "END" and len(words) == 1:
                in_obstruction = False
            elif key == "END" and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
                if len(words) != 2:
                    macro["unread"].append(line.strip())
            elif key == "RECT" and pin is not None and not in_obstruction:
                pin["shapes"].append((layer, *map(float, words[-4:])))
            elif key == "RECT" and in_obstruction and len(words) == 5:
                macro["obstructions"].setdefault(layer, []).append(tuple(map(float, words[1:])))
            elif key in ("POLYGON", "VIA", "RECT"):
                macro["unread"].append(line.strip())
    if macro["name"] is None or macro["size"] is None:
        raise ValueError(f"no MACRO with a SIZE in {path}")
    return macro


def read_liberty_pins(path):
    """Cell name and pin directions of a one-cell Liberty file (bit-blasted pins)."""
    with open(path) as handle:
        text = handle.read()
    cell = re.search(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)
    if not cell:
        raise ValueError(f"no cell in {path}")
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"([^"]+)"\s*\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", text[start:end])
        pins[name] = direction.group(1) if direction else None
    return cell.group(1), pins


def read_verilog_ports(path, module):
    """Bit-blasted ports of a module, with their directions, and its declarations."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {module} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    declarations = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            declarations.append((direction, msb, lsb, name))
            if msb:
                step = 1 if int(lsb) <= int(msb) else -1
                for bit in range(int(lsb), int(msb) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"no ports of {module} in {path}")
    return ports, declarations


def pin_label_layers(map_path):
    """LEF layer name to the GDS layer and datatype of its pin labels."""
    layers = {}
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
                layers[words[1][:-4]] = (int(words[2]), int(words[3]))
    if not layers:
        raise ValueError(f"no pin label layers in {map_path}")
    return layers


def metal_layers(map_path):
    """LEF layer name to the GDS layers and datatypes of its wires, pins and fill."""
    layers = {}
    with open(map_path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) == 4 and words[0] != "NAME" and set(words[1].split(",")) - {"LEFOBS"}:
                layers.setdefault(words[0], set()).add((int(words[2]), int(words[3])))
    if not layers:
        raise ValueError(f"no layers in {map_path}")
    return {layer: sorted(pairs) for layer, pairs in layers.items()}


def gds_opened(path, areas):
    """Per layer, the metal of a GDS in the given open areas off its pin shapes,
    and the pins' own wires within their clearance; runs under KLayout's Python."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells in {path}")

    def region(rects):
        found = db.Region()
        for rect in rects:
            found.insert(db.DBox(*rect).to_itype(layout.dbu))
        return found

    found = {}
    for layer, area in areas.items():
        opened = region(area["open"])
        metal = db.Region()
        for number, datatype in area["gds"]:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            shapes = tops[0].begin_shapes_rec(index)
            shapes.region = opened
            metal += db.Region(shapes)
        pins = region(area["pins"])
        stray = ((metal & opened) - pins).merged()
        own = stray.interacting(pins).inside(region(area["clearance"]) - region(area["corridors"]))
        stray -= own
        found[layer] = {"shapes": stray.count(), "area": stray.area() * layout.dbu ** 2,
                        "own": own.count(), "own_area": own.area() * layout.dbu ** 2,
                        "first": [[value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)]
                                  for box in (polygon.bbox() for polygon in list(stray.each())[:3])]}
    return found


def gds_summary(path):
    """Top cells, bounding box and top-level labels of a GDS; runs under KLayout's Python."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    summary = {"tops": [cell.name for cell in tops], "bbox": None, "labels": []}
    if len(tops) == 1:
        box = tops[0].dbbox()
        summary["bbox"] = [box.left, box.bottom, box.right, box.top]
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in tops[0].shapes(index).each(db.Shapes.STexts):
                text = shape.dtext
                summary["labels"].append([info.layer, info.datatype, text.string, text.x, text.y])
    return summary


# Checks

def check_manifest(handoff, replaced, results):
    path = os.path.join(handoff, "manifest.tsv")
    try:
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
        rows = list(csv.DictReader(lines, delimiter="\t"))
        columns = {"file", "bytes", "sha256", "commit", "run", "made"}
        if any(not columns <= set(row) or None in row.values() for row in rows):
            raise ValueError(f"a line without the columns {', '.join(sorted(columns))}")
    except (OSError, ValueError) as error:
        results.not_read("manifest", f"{path}: {error}")
        return
    print(f"read: {path}, {len(rows)} files")
    listed_names = {row["file"] for row in rows}
    missing = set(expected_names()) - listed_names
    results.record("manifest", not missing,
                   "every view is listed" if not missing else f"not listed: {listed(missing)}")
    present = set(os.listdir(handoff)) - {"manifest.tsv"}
    unlisted = present - listed_names
    results.record("manifest", not unlisted,
                   "no file outside the manifest" if not unlisted else f"not in the manifest: {listed(unlisted)}")
    differing = []
    for row in rows:
        file_path = replaced.get(row["file"], os.path.join(handoff, row["file"]))
        if not os.path.isfile(file_path):
            differing.append(f"{row['file']} (missing)")
        elif str(os.path.getsize(file_path)) != row["bytes"] or sha256(file_path) != row["sha256"]:
            differing.append(row["file"])
    results.record("manifest", not differing,
                   f"{len(rows)} files match their size and sha256" if not differing
                   else f"differ from the manifest: {listed(differing)}")


def cut_lef(source, tech, out):
    """sha256 of the hand-off cut of a written abstract, made afresh, or None
    and the reason."""
    run = subprocess.run([sys.executable, CUT_SCRIPT, source, "--tech", tech, "--out", out],
                         capture_output=True, text=True, timeout=SESSION_TIMEOUT_S)
    if run.returncode != 0 or not os.path.isfile(out):
        return None, (run.stdout + run.stderr).strip()[-200:]
    return sha256(out), ""


def check_signoff(handoff, replaced, signoff_runs, work, tech, results):
    for folder in signoff_runs:
        path = os.path.join(folder, "report.json")
        try:
            with open(path) as handle:
                report = json.load(handle)
            verdict, inputs = report["verdict"], report["inputs"]
        except (OSError, ValueError, KeyError) as error:
            results.not_read("signoff", f"{path}: {error}")
            continue
        print(f"read: {path}")
        results.record("signoff", verdict == "PASS", f"{report.get('name')} ended SIGNOFF {verdict}")
        changed = [recorded for recorded, digest in inputs.items()
                   if not os.path.isfile(recorded) or sha256(recorded) != digest]
        results.record("signoff", not changed,
                       f"{report.get('name')} ran on this checkout's {len(inputs)} inputs" if not changed
                       else f"{report.get('name')} ran on other inputs than this checkout's: {listed(changed)}")
        # Layouts and views that the run read must be the hand-off's very files.
        # The netlists and SDCs of the hand-off are others: sign-off's exports
        # and the stand-alone SDCs.
        # The hand-off's abstracts are cut open around their pins, so each must
        # equal the cut of the abstract that sign-off read, made here again.
        compared, cut, differing = [], [], []
        for recorded, digest in inputs.items():
            name = os.path.basename(recorded)
            file_path = replaced.get(name, os.path.join(handoff, name))
            if name not in expected_names() or not name.endswith((".gds", ".lef", ".lib")):
                continue
            if not os.path.isfile(file_path):
                differing.append(f"{name} (missing)")
            elif not name.endswith(".lef"):
                compared.append(name)
                if sha256(file_path) != digest:
                    differing.append(name)
            elif not os.path.isfile(recorded) or sha256(recorded) != digest:
                differing.append(f"{name} (the LEF that sign-off read is gone or changed, so it cannot be cut again)")
            else:
                out = os.path.join(work, f"signoff_{report.get('name')}_{name}")
                made, reason = cut_lef(recorded, tech, out)
                cut.append(name)
                if made is None:
                    differing.append(f"{name} (the cut of {recorded} failed: {reason})")
                elif sha256(file_path) != made:
                    differing.append(f"{name} (not the cut of {recorded})")
        read = compared + cut
        summary = ", ".join(sorted(compared))
        if cut:
            summary += " and " if compared else ""
            summary += f"{', '.join(sorted(cut))} as scripts/cut_abstract.py cuts the LEF that it read"
        results.record("signoff", read and not differing,
                       f"{report.get('name')} signed off these very files: {summary}"
                       if read and not differing else
                       f"not the files that {report.get('name')} signed off: {listed(differing) or 'it read none'}")


def uncovered_area(outline, covers):
    """Area of the outline that no cover reaches, in the units of the rectangles squared."""
    left, bottom, right, top = outline
    covers = [(max(x0, left), max(y0, bottom), min(x1, right), min(y1, top)) for x0, y0, x1, y1 in covers]
    covers = sorted(cover for cover in covers if cover[0] < cover[2] and cover[1] < cover[3])
    edges = sorted({bottom, top} | {cover[1] for cover in covers} | {cover[3] for cover in covers})
    total = 0
    for low, high in zip(edges, edges[1:]):
        covered = 0
        reach = left
        for x0, _, x1, _ in (cover for cover in covers if cover[1] <= low and cover[3] >= high):
            if x1 > max(x0, reach):
                covered += x1 - max(x0, reach)
                reach = x1
        total += (right - left - covered) * (high - low)
    return total


def overlaps(rect, others):
    x0, y0, x1, y1 = rect
    return any(ox0 < x1 and ox1 > x0 and oy0 < y1 and oy1 > y0 for ox0, oy0, ox1, oy1 in others)


def check_abstract(handoff, replaced, tech, klayout_python, metal, results, levels=LEVELS):
    """Pins clear of same-layer obstructions, supply corridors open to the outline,
    the rest of each layer's outline obstructed, and the GDS bare where it is open."""
    # Lengths in tenths of a nanometre, so that every LEF grid is exact
    scale = 10000
    reach = round(CORRIDOR_REACH * scale)
    try:
        rules = read_spacing_rules(tech)
    except (OSError, ValueError, IndexError) as error:
        results.not_read("abstract", f"{tech}: {error}")
        return
    routing = [layer for layer, rule in rules.items() if rule["type"] == "ROUTING"]
    print(f"read: {tech}, spacing rules of {', '.join(routing)}")

    for level in levels:
        path = replaced.get(f"{level}.lef", os.path.join(handoff, f"{level}.lef"))
        try:
            lef = read_lef(path)
            if lef["unread"]:
                raise ValueError(f"shapes that the check does not read: {listed(lef['unread'], 3)}")
            shapes = [(name, *shape) for name, pin in lef["pins"].items() for shape in pin["shapes"]]
            used = {shape[1] for shape in shapes} | set(lef["obstructions"])
            foreign = used - set(routing)
            if foreign:
                raise ValueError(f"layers that are no routing layer of the technology: {listed(foreign)}")
            layers = routing[:max(routing.index(layer) for layer in used) + 1]
            unmapped = [layer for layer in routing if layer not in metal]
            if unmapped:
                raise ValueError(f"no GDS layer for {listed(unmapped)} in the layer map")
            spaced = []
            for name, layer, x0, y0, x1, y1 in shapes:
                width, length = sorted((x1 - x0, y1 - y0))
                value, rule = clearance(rules, layer, width, length)
                spaced.append((name, layer, value, rule, tuple(round(value * scale) for value in (x0, y0, x1, y1))))
        except (OSError, ValueError, IndexError) as error:
            results.not_read("abstract", f"{level}: {path}: {error}")
            continue
        width, height = lef["size"]
        outline = (0, 0, round(width * scale), round(height * scale))
        counts = ", ".join(f"{len(rects)} on {layer}" for layer, rects in lef["obstructions"].items())
        print(f"read: {path}, {len(shapes)} pin shapes and obstruction rectangles {counts or 'none'}")

        missing = [layer for layer in layers if layer not in lef["obstructions"]]
        results.record("abstract", not missing,
                       f"{level}: obstructions on every layer from {layers[0]} to {layers[-1]}" if not missing
                       else f"{level}: no obstruction on {', '.join(missing)}, below its top layer {layers[-1]}")
        opened = {}
        for layer in routing:
            obstacles = [tuple(round(value * scale) for value in rect) for rect in lef["obstructions"].get(layer, [])]
            pins = []
            grown = []
            bands = []
            blocked = set()
            closed = set()
            taken = set()
            for name, pin_layer, value, rule, (x0, y0, x1, y1) in spaced:
                if pin_layer != layer:
                    continue
                margin = round(value * scale)
                area = (x0 - margin, y0 - margin, x1 + margin, y1 + margin)
                pins.append((x0, y0, x1, y1))
                grown.append(area)
                taken.add(f"{value:g} um ({rule})")
                if overlaps(area, obstacles):
                    blocked.add(name)
                if lef["pins"][name]["use"] in SUPPLY_USES:
                    for band in corridors(outline, (x0, y0, x1, y1), margin, reach):
                        bands.append(band)
                        if overlaps(band, obstacles):
                            closed.add(name)
            opened[layer] = {"gds": metal[layer]}
            for key, rects in (("open", subtract(outline, obstacles)), ("pins", pins), ("clearance", grown),
                               ("corridors", bands)):
                opened[layer][key] = [[value / scale for value in rect] for rect in rects]
            if layer not in layers or layer in missing:
                continue

            # Pin clearance
            if grown:
                shown = len([shape for shape in spaced if shape[1] == layer])
                results.record("abstract", not blocked,
                               f"{level} {layer}: none of its {shown} pin shapes has a {layer} obstruction "
                               f"nearer than {'; '.join(sorted(taken))}" if not blocked else
                               f"{level} {layer}: pins under or nearer than {'; '.join(sorted(taken))} to a "
                               f"{layer} obstruction: {listed(blocked)}")

            # Supply corridors
            if bands:
                results.record("abstract", not closed,
                               f"{level} {layer}: the {len(bands)} corridors from supply pin ends within "
                               f"{CORRIDOR_REACH:g} um of the outline to its edge are free of obstruction"
                               if not closed else
                               f"{level} {layer}: corridors from supply pin ends to the outline edge under a "
                               f"{layer} obstruction: {listed(closed)}")

            free = uncovered_area(outline, obstacles) / scale ** 2
            stray = uncovered_area(outline, obstacles + grown + bands) / scale ** 2
            allowed = "the pins' clearance" + (" and the supply corridors" if bands else "")
            results.record("abstract", stray == 0,
                           (f"{level} {layer}: the outline is obstructed but for {free:.4f} um2 within {allowed}"
                            if free else f"{level} {layer}: the whole outline is obstructed")
                           if stray == 0 else
                           f"{level} {layer}: {stray:.4f} um2 of the outline is neither obstructed nor within "
                           f"{allowed}")

        # Metal under the open areas
        # Chip routing will be placed in every area that the abstract leaves
        # open, so the level's GDS must hold no metal there but its pins. A
        # signal pin's own wire runs on from its inner end through the pin's
        # clearance, so metal that touches a pin and stays inside that pin's
        # clearance is taken as the pin. The corridors must be bare.
        opened = {layer: area for layer, area in opened.items() if area["open"]}
        if not opened:
            continue
        gds = replaced.get(f"{level}.gds", os.path.join(handoff, f"{level}.gds"))
        try:
            run = subprocess.run([klayout_python, os.path.abspath(__file__), "--gds-opened", gds],
                                 input=json.dumps(opened), capture_output=True, text=True, timeout=SESSION_TIMEOUT_S)
            if run.returncode != 0:
                raise RuntimeError(f"KLayout's Python ended with {run.returncode}: {run.stderr.strip()[-300:]}")
            found = json.loads(run.stdout)
            if set(found) != set(opened):
                raise ValueError(f"no answer for {listed(set(opened) - set(found))}")
        except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
            results.not_read("abstract", f"{level}: {gds}: {error}")
            continue
        print(f"read: {gds}, metal in the open areas of {', '.join(opened)}")
        for layer, area in opened.items():
            size = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in area["open"])
            stray = found[layer]
            where = "; ".join("(" + " ".join(f"{value:.3f}" for value in box) + ")" for box in stray["first"])
            kept = f", but for its {len(area['pins'])} pin shapes" if area["pins"] else ""
            if stray["own"]:
                kept += f" and {stray['own']} wires of theirs ({stray['own_area']:.4f} um2) within their clearance"
            results.record("abstract", stray["shapes"] == 0,
                           f"{level} {layer}: {os.path.basename(gds)} has no {layer} in the {size:.4f} um2 that "
                           f"the abstract leaves open{kept}"
                           if stray["shapes"] == 0 else
                           f"{level} {layer}: {os.path.basename(gds)} has {stray['shapes']} {layer} shapes of "
                           f"{stray['area']:.4f} um2 off the pins where the abstract leaves it open, at {where}")


def check_chip_grid(handoff, replaced, work, threads, pnr, results):
    """The top's abstract in a small chip whose grid is joined to its supply pins."""
    lef = os.path.abspath(replaced.get("lsm_top.lef", os.path.join(handoff, "lsm_top.lef")))
    if not pnr:
        results.not_read("chipgrid", "no layout tool given (--pnr or PNR)")
        return
    if not os.path.isfile(lef):
        results.not_read("chipgrid", f"no {lef}")
        return
    log = os.path.join(work, "chip_trial.log")
    environment = dict(os.environ, BLOCK_LEF=lef, WORK=os.path.abspath(work))
    start = time.monotonic()
    code, text = run_session(shlex.split(pnr) + ["-threads", str(threads), "-no_splash", "-exit",
                                                 "flow/chip_trial.tcl"], environment, log)
    seconds = time.monotonic() - start
    if code != 0 or "chip: done" not in text:
        tail = " ".join(text.strip().splitlines()[-2:])[-200:]
        results.not_read("chipgrid", f"the chip trial ended with {code} ({tail}; see {log})")
        return
    placed = re.search(r"^chip: u_block of (.*)$", text, re.M)
    print(f"read: {lef} in a chip trial, u_block of {placed.group(1) if placed else 'unknown size'} (log {log})")

    pins = re.findall(r"^chip: pin (\S+) (\S+) \(([^)]*)\) (reached|not reached), (\d+) landings free of obstruction, "
                      r"([\d.]+) um of chip strap over obstruction$", text, re.M)
    for line in re.findall(r"^chip: pin .*$", text, re.M):
        print(f"  {line[6:]}")
    total = re.search(r"^chip: (\d+) of (\d+) supply pin shapes reached$", text, re.M)
    if not pins or total is None or int(total.group(2)) != len(pins):
        results.not_read("chipgrid", f"no pin lines or no total in the chip trial (see {log})")
        return
    unreached = [f"{name} at ({box})" for name, _, box, state, _, _ in pins if state != "reached"]
    results.record("chipgrid", not unreached and int(total.group(1)) == len(pins),
                   f"lsm_top.lef in a chip: {total.group(1)} of {len(pins)} supply pin shapes reached by same-net "
                   f"chip straps, which land outside the block's obstructions; {seconds:.1f} s"
                   if not unreached else
                   f"lsm_top.lef in a chip: {total.group(1)} of {len(pins)} supply pin shapes reached, "
                   f"not reached outside the block's obstructions: {listed(unreached, 3)}")
    crossing = [(float(length), f"{name} at ({box})") for name, _, box, _, _, length in pins if float(length) > 0]
    results.record("chipgrid", not crossing,
                   f"lsm_top.lef in a chip: no chip strap crosses an obstruction of the block on its way to any "
                   f"of the {len(pins)} supply pin shapes" if not crossing else
                   f"lsm_top.lef in a chip: chip straps cross up to {max(crossing)[0]:.3f} um of the block's "
                   f"obstructions to reach {len(crossing)} supply pin shapes: "
                   f"{listed([where for _, where in crossing], 3)}")
    for net in ("VDD", "VSS"):
        verdict = re.search(rf"^chip: grid check {net} (passed|failed: .*)$", text, re.M)
        results.record("chipgrid", verdict is not None and verdict.group(1) == "passed",
                       f"grid check of {net} in the chip: " + (verdict.group(1) if verdict else "no result"))
    errors = [line.strip() for line in text.splitlines() if "[ERROR" in line]
    results.record("chipgrid", not errors, "no error in the chip trial" if not errors
                   else f"errors in the chip trial: {listed(errors, 3)}")


def check_layout(handoff, replaced, level, klayout_python, label_layers, results):
    def view(name):
        return replaced.get(name, os.path.join(handoff, name))

    try:
        lef = read_lef(view(f"{level}.lef"))
        ports, _ = read_verilog_ports(view(f"{level}.v"), level)
        liberties = {corner: read_liberty_pins(view(f"{level}_{corner}.lib")) for corner in CORNERS}
        run = subprocess.run([klayout_python, os.path.abspath(__file__), "--gds-summary", view(f"{level}.gds")],
                             capture_output=True, text=True, timeout=SESSION_TIMEOUT_S)
        if run.returncode != 0:
            raise RuntimeError(f"KLayout's Python ended with {run.returncode}: {run.stderr.strip()[-300:]}")
        gds = json.loads(run.stdout)
    except (OSError, ValueError, IndexError, RuntimeError, subprocess.TimeoutExpired) as error:
        results.not_read("layout", f"{level}: {error}")
        return
    print(f"read: {level}.lef ({len(lef['pins'])} pins), {level}.gds ({len(gds['labels'])} labels), "
          f"{level}.v ({len(ports)} ports), {level}_{{{','.join(CORNERS)}}}.lib")

    # Outline
    width, height = lef["size"]
    ok = gds["tops"] == [level] and gds["bbox"] is not None and all(
        abs(got - want) < 0.0005 for got, want in zip(gds["bbox"], [0, 0, width, height]))
    results.record("layout", ok, f"{level}: LEF macro {lef['name']} {width} x {height} um, GDS top cells "
                   f"{gds['tops']} with box {gds['bbox']}")
    if lef["name"] != level:
        results.record("layout", False, f"{level}: the LEF's macro is named {lef['name']}")

    # Pin names and places against the GDS labels
    labels = {}
    for layer, datatype, text, x, y in gds["labels"]:
        labels.setdefault(text, []).append((layer, datatype, x, y))
    misplaced = []
    for name, pin in lef["pins"].items():
        spots = labels.get(name, [])
        inside = any(label_layers.get(shape[0]) == (layer, datatype)
                     and shape[1] - 1e-6 <= x <= shape[3] + 1e-6 and shape[2] - 1e-6 <= y <= shape[4] + 1e-6
                     for layer, datatype, x, y in spots for shape in pin["shapes"])
        if not inside:
            misplaced.append(name)
    extra = set(labels) - set(lef["pins"])
    results.record("layout", not misplaced and not extra,
                   f"{level}: every one of the {len(lef['pins'])} LEF pins has its GDS label on its shape"
                   if not misplaced and not extra else
                   f"{level}: LEF pins without a GDS label on their shape: {listed(misplaced) or 'none'}; "
                   f"GDS labels that are no LEF pin: {listed(extra) or 'none'}")

    # Signal pins against the netlist and the Liberty views
    signals = {name: str(pin["direction"]).lower() for name, pin in lef["pins"].items()
               if pin["use"] not in ("POWER", "GROUND")}
    for source, pins in [(f"{level}.v", ports)] + [
            (f"{level}_{corner}.lib", liberty[1]) for corner, liberty in liberties.items()]:
        only_lef = set(signals) - set(pins)
        only_other = set(pins) - set(signals)
        turned = [name for name in set(signals) & set(pins) if signals[name] != pins[name]]
        ok = not only_lef and not only_other and not turned
        results.record("layout", ok,
                       f"{level}: {source} has the {len(signals)} signal pins of the LEF, same directions" if ok
                       else f"{level}: {source} against the LEF, missing {listed(only_lef) or 'none'}, "
                            f"not in the LEF {listed(only_other) or 'none'}, other direction {listed(turned) or 'none'}")
    for corner, (cell, _) in liberties.items():
        if cell != level:
            results.record("layout", False, f"{level}: {level}_{corner}.lib names its cell {cell}")


def check_pin_map(handoff, replaced, results):
    """The top's pins on the ends of its abstract, as its pin-order file places them."""
    def view(name):
        return replaced.get(name, os.path.join(handoff, name))

    try:
        lef = read_lef(view("lsm_top.lef"))
        ends = read_top_pins(view("lsm_top.pins"))
    except (OSError, ValueError) as error:
        results.not_read("pins", str(error))
        return
    print(f"read: lsm_top.lef ({len(lef['pins'])} pins), lsm_top.pins "
          f"({len(ends['west'])} west, {len(ends['east'])} east)")
    width = lef["size"][0]
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    middle = None
    for end, edge in (("west", 0.0), ("east", width)):
        names = ends[end]
        placed = []
        off_edge = []
        for name in names:
            shapes = [shape for shape in signals.get(name, {"shapes": []})["shapes"]
                      if abs((shape[1] if end == "west" else shape[3]) - edge) < 1e-6]
            if shapes:
                layer, _, y0, _, y1 = shapes[0]
                placed.append((name, (y0 + y1) / 2, layer))
            else:
                off_edge.append(name)
        results.record("pins", not off_edge,
                       f"lsm_top {end} end: {len(placed)} of the {len(names)} {end} pins of lsm_top.pins "
                       f"on the x = {edge:g} um edge" + (f", not there: {listed(off_edge)}" if off_edge else ""))
        if len(placed) < 2:
            results.record("pins", False, f"lsm_top {end} end: {len(placed)} pins, too few for order and pitch")
            continue

        centres = [centre for _, centre, _ in placed]
        layers = [layer for _, _, layer in placed]
        steps = [after - before for before, after in zip(centres, centres[1:])]
        backward = [placed[index + 1][0] for index, step in enumerate(steps) if step <= 0]
        results.record("pins", not backward,
                       f"lsm_top {end} end: file order from south to north, {placed[0][0]} at {centres[0]:.3f} um "
                       f"to {placed[-1][0]} at {centres[-1]:.3f} um"
                       + (f"; out of order: {listed(backward)}" if backward else ""))
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1)
        uneven = max(abs(step - pitch) for step in steps) > 1e-3
        results.record("pins", not uneven,
                       f"lsm_top {end} end: pitch {pitch:.3f} um" + (
                           f", but neighbours are {min(steps):.3f} to {max(steps):.3f} um apart" if uneven
                           else " between every two neighbours"))
        alternating = (set(layers) <= {"Metal3", "Metal5"}
                       and all(first != second for first, second in zip(layers, layers[1:])))
        counts = ", ".join(f"{layers.count(layer)} on {layer}" for layer in sorted(set(layers)))
        results.record("pins", alternating,
                       f"lsm_top {end} end: layers alternate between Metal3 and Metal5 from {layers[0]} ({counts})"
                       if alternating else f"lsm_top {end} end: layers do not alternate between Metal3 and Metal5 "
                                           f"({counts})")
        # Pins sit on tracks, so the east end may be up to half a track, less
        # than half the pitch, off the middle of the west span.
        centre = (centres[0] + centres[-1]) / 2
        if end == "west":
            middle = centre
            tolerance = pitch / 2 + 1e-3
        elif middle is None:
            results.record("pins", False, f"lsm_top {end} end: no west span to centre on")
        else:
            results.record("pins", abs(centre - middle) <= tolerance,
                           f"lsm_top {end} end: centred at {centre:.3f} um, middle of the west span {middle:.3f} um "
                           f"(within half the west pitch)")

    filed = set(ends["west"]) | set(ends["east"])
    unfiled = set(signals) - filed
    results.record("pins", not unfiled, f"every one of the {len(signals)} signal pins of lsm_top.lef is in lsm_top.pins"
                   if not unfiled else f"signal pins of lsm_top.lef not in lsm_top.pins: {listed(unfiled)}")


def check_release_pins(handoff, replaced, pin_map, results):
    """Every pin shape of both abstracts and both pin-order files as the pin map of an earlier release gives them."""
    def view(name):
        return replaced.get(name, os.path.join(handoff, name))

    try:
        with open(pin_map) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
        release = open(pin_map).readline().strip("# \n")
    except OSError as error:
        results.not_read("pins", f"pin map: {error}")
        return
    files = {row[1]: row[2] for row in rows if row[0] == "file"}
    wanted = {}
    for row in rows:
        if row[0] == "pin":
            wanted.setdefault(row[1], set()).add(tuple(row[2:]))
    if set(files) != {f"{level}.pins" for level in LEVELS} or set(wanted) != set(LEVELS):
        results.not_read("pins", f"{pin_map} does not hold both levels and both pin-order files")
        return
    print(f"read: {pin_map} ({release}), {sum(len(shapes) for shapes in wanted.values())} pin shapes")
    for name, digest in sorted(files.items()):
        try:
            got = sha256(view(name))
        except OSError as error:
            results.not_read("pins", str(error))
            continue
        results.record("pins", got == digest, f"{name} as in the pin map" if got == digest
                       else f"{name} differs from the pin map's (sha256 {got[:12]}, map {digest[:12]})")
    for level in LEVELS:
        try:
            macro = read_lef(view(f"{level}.lef"))
        except (OSError, ValueError) as error:
            results.not_read("pins", str(error))
            continue
        shapes = set()
        for name, pin in macro["pins"].items():
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                shapes.add((name, pin["direction"] or "", pin["use"], layer,
                            f"{x0:.3f}", f"{y0:.3f}", f"{x1:.3f}", f"{y1:.3f}"))
        lost = wanted[level] - shapes
        added = shapes - wanted[level]
        pins = len({shape[0] for shape in wanted[level]})
        results.record("pins", not lost and not added,
                       f"{level}.lef: all {len(shapes)} shapes of its {pins} pins as in the pin map"
                       if not lost and not added else
                       f"{level}.lef: {len(lost)} shapes of the pin map missing "
                       f"({listed(sorted({shape[0] for shape in lost}))}), {len(added)} new "
                       f"({listed(sorted({shape[0] for shape in added}))})")


def run_session(command, environment, log):
    """Exit code (or what stopped the session) and the session's output."""
    try:
        with open(log, "w") as handle:
            run = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=SESSION_TIMEOUT_S)
        code = run.returncode
    except subprocess.TimeoutExpired:
        code = f"a time-out after {SESSION_TIMEOUT_S} s"
    except OSError as error:
        return f"no start ({error})", ""
    with open(log) as handle:
        return code, handle.read()


def check_link(handoff, replaced, work, threads, results):
    """The top's abstract and each timing view, linked into a chip netlist in openroad."""
    try:
        _, declarations = read_verilog_ports(replaced.get("lsm_top.v", os.path.join(handoff, "lsm_top.v")), "lsm_top")
    except (OSError, ValueError) as error:
        results.not_read("link", str(error))
        return
    chip = os.path.join(work, "chip.v")
    names = [name for _, _, _, name in declarations]
    with open(chip, "w") as handle:
        handle.write("module chip (\n    " + ",\n    ".join(names) + ");\n")
        for direction, msb, lsb, name in declarations:
            width = f"[{msb}:{lsb}] " if msb else ""
            handle.write(f"  {direction} {width}{name};\n")
        handle.write("\n  lsm_top u_block (\n    " + ",\n    ".join(f".{name}({name})" for name in names) + ");\n")
        handle.write("endmodule\n")
    for corner in CORNERS:
        log = os.path.join(work, f"link_{corner}.log")
        environment = dict(os.environ, TASK="link", CORNER=corner, SRAMS="", CHIP_NETLIST=chip,
                           BLOCK_LEF=os.path.abspath(replaced.get("lsm_top.lef", os.path.join(handoff, "lsm_top.lef"))),
                           BLOCK_LIB=os.path.abspath(replaced.get(f"lsm_top_{corner}.lib",
                                                                  os.path.join(handoff, f"lsm_top_{corner}.lib"))))
        code, text = run_session(["openroad", "-threads", str(threads), "-no_splash", "-exit",
                                   "flow/check_handoff.tcl"], environment, log)
        if code != 0 or "check: done" not in text:
            results.not_read("link", f"openroad ended with {code} at {corner} (see {log})")
            continue
        print(f"read: lsm_top.lef and lsm_top_{corner}.lib with the kit's own LEF and Liberty, and {chip}")
        complaints = [line.strip() for line in text.splitlines()
                      if re.search(r"\b(WARNING|Warning|ERROR|Error)\b", line) or "is not connected" in line]
        linked = re.search(r"check: linked u_block to (\S+), .*", text)
        results.record("link", not complaints and linked is not None,
                       f"chip netlist links u_block at {corner}: {linked.group(0)[7:] if linked else 'no instance'}"
                       if not complaints else f"at {corner}: {listed(complaints, 4)}")


REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


def signoff_reference(folder, mode, corner):
    """The register that sign-off's run counted port delays from at this mode and corner."""
    path = os.path.join(folder, "timing", mode, CORNERS[corner], "sta.tsv")
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if "-reference_pin" in words:
                return words[words.index("-reference_pin") + 1].removeprefix("pins:")
    return None


def timing_sessions(handoff, replaced, work, threads, references):
    """Each level in each mode and corner, on the hand-off SDC and, where sign-off
    counted the port delays from another register, on a copy that counts from it."""
    def view(name):
        return os.path.abspath(replaced.get(name, os.path.join(handoff, name)))

    runs = [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS]
    sessions = []
    for level, mode, corner in runs:
        sdc = view(f"{level}.{mode}.sdc")
        environment = dict(
            os.environ, TASK="timing", CORNER=corner, DESIGN=level,
            SRAMS=" ".join(LEVELS[level]["srams"]),
            VIEWS=" ".join(view(pattern.format(corner=corner)) for pattern in LEVELS[level]["views"]),
            NETLIST=view(f"{level}.v"), SPEF=view(f"{level}_{corner}.spef"), SDC=sdc)
        log = os.path.join(work, f"timing_{level}_{mode}_{corner}.log")
        sessions.append(((level, mode, corner, "handoff"), environment, log))
        wanted = references.get((level, mode, corner))
        with open(sdc) as handle:
            text = handle.read()
        found = set(REFERENCE.findall(text))
        if wanted and found and found != {wanted}:
            copy = os.path.join(work, f"timing_{level}_{mode}_{corner}_signoff_reference.sdc")
            with open(copy, "w") as handle:
                handle.write(REFERENCE.sub(lambda match: f"-reference_pin [get_pins {{{wanted}}}]", text))
            sessions.append(((level, mode, corner, "signoff"), dict(environment, SDC=copy),
                             os.path.join(work, f"timing_{level}_{mode}_{corner}_signoff_reference.log")))

    def start(session):
        key, environment, log = session
        return key, log, run_session(["sta", "-threads", str(threads), "-no_splash", "-exit",
                                      "flow/check_handoff.tcl"], environment, log)

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        return list(pool.map(start, sessions))


def check_sdc_and_timing(handoff, replaced, signoff_runs, work, threads, results):
    reports = {}
    folders = {}
    for folder in signoff_runs:
        try:
            with open(os.path.join(folder, "report.json")) as handle:
                report = json.load(handle)
            # Keyed by the design's top, so that an ECO's run (lsm_top_eco)
            # times the level that it hands over (lsm_top).
            level = report.get("top", report["name"])
            reports[level] = report["figures"]
            folders[level] = folder
        except (OSError, ValueError, KeyError) as error:
            results.not_read("timing", f"{folder}: {error}")

    # Sign-off picks the register nearest the mean clock arrival in each mode
    # and corner, and the hand-off SDC keeps one for all corners. Two such
    # registers share the mean but not the spread of early and late arrival,
    # which port delays count from, so the slack is compared on a copy of the
    # hand-off SDC that counts from sign-off's register, and the hand-off SDC's
    # own slack is reported beside it.
    references = {}
    for level, folder in folders.items():
        for mode in MODES:
            for corner in CORNERS:
                try:
                    references[(level, mode, corner)] = signoff_reference(folder, mode, corner)
                except OSError as error:
                    results.not_read("timing", f"{level} {mode} {corner}: {error}")

    sessions = timing_sessions(handoff, replaced, work, threads, references)
    copied = {(level, mode, corner) for (level, mode, corner, source), _, _ in sessions if source == "signoff"}
    own = {}
    for (level, mode, corner, source), log, (code, text) in sessions:
        sdc = f"{level}.{mode}.sdc"
        where = f"{level} {mode} {corner}"
        if source == "signoff":
            where += f", counted from sign-off's {references[(level, mode, corner)]}"
        if code != 0 or "check: done" not in text:
            tail = " ".join(text.strip().splitlines()[-2:])[-200:]
            results.not_read("sdc" if results.wanted("sdc") else "timing",
                             f"{sdc}, {where}: sta ended with {code} ({tail}; see {log})")
            continue
        start = text.find("check: reading")
        end = text.find("check: read ", start)
        warnings = [line.strip() for line in text[start:end].splitlines() if re.search(r"Warning|Error", line)]
        others = [line.strip() for line in text[:start].splitlines() + text[end:].splitlines()
                  if re.search(r"Warning|Error", line)]
        if source == "handoff":
            print(f"read: {level}.v, {level}_{corner}.spef and {sdc} in sta")
            results.record("sdc", not warnings,
                           f"{sdc} loads on {level}.v, {where}, without a warning" if not warnings
                           else f"{sdc} on {level}.v, {where}: {listed(warnings, 3)}")
        if others:
            results.record("timing", False, f"{where}: {listed(others, 3)}")

        slacks = {kind: re.search(rf"check: worst {kind} (\S+)", text) for kind in ("setup", "hold")}
        if any(found is None for found in slacks.values()):
            results.not_read("timing", f"{where}: no worst slack in the session (see {log})")
            continue
        slacks = {kind: float(found.group(1)) for kind, found in slacks.items()}
        if source == "handoff" and (level, mode, corner) in copied:
            own[(level, mode, corner)] = slacks
            continue

        for kind, got in slacks.items():
            name = f"{kind}_slack_{mode}_{CORNERS[corner]}_ns"
            if name not in reports.get(level, {}):
                results.not_read("timing", f"{where} {kind}: no {name} in the report")
                continue
            want = reports[level][name]
            results.record("timing", abs(got - want) <= TOLERANCE_NS,
                           f"{where} {kind} slack {got:.4f} ns, sign-off {want:.4f} ns "
                           f"(within {TOLERANCE_NS * 1000:.0f} ps)")

    for (level, mode, corner), slacks in sorted(own.items()):
        for kind, got in slacks.items():
            want = reports.get(level, {}).get(f"{kind}_slack_{mode}_{CORNERS[corner]}_ns")
            if want is not None:
                print(f"note: {level} {mode} {corner} {kind} slack on the hand-off SDC as written {got:.4f} ns, "
                      f"sign-off {want:.4f} ns ({(got - want) * 1000:+.1f} ps from the reference register)")


def check_flat(handoff, replaced, results):
    path = replaced.get("flat_timing.csv", os.path.join(handoff, "flat_timing.csv"))
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
        paths = {}
        for run in FLAT_RUNS:
            name = f"flat_{run}_paths.rpt"
            with open(replaced.get(name, os.path.join(handoff, name))) as handle:
                paths[run] = handle.read()
    except OSError as error:
        results.not_read("flat", str(error))
        return
    print(f"read: flat_timing.csv ({len(rows)} rows) and the worst paths of {len(paths)} runs")
    negative = [f"{row['mode']} {row['corner']} {row['context']} {row['group']}" for row in rows
                for column in ("setup_ns", "hold_ns") if row[column] != "none" and float(row[column]) < 0]
    results.record("flat", len(rows) == len(FLAT_RUNS) * FLAT_GROUPS and not negative,
                   f"{len(rows)} groups, none negative" if not negative else f"negative: {listed(negative)}")
    short = [run for run, text in paths.items() if text.count("\npath: ") != 2 * FLAT_GROUPS]
    results.record("flat", not short, "a worst setup and hold path for every group" if not short
                   else f"paths missing in {', '.join(short)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", nargs="+", default=["build/signoff/lsm_bank", "build/signoff/lsm_top"])
    parser.add_argument("--work", default="build/handoff_check")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--liberty", default="build/views", help="folder of the cell and SRAM timing views")
    parser.add_argument("--pin-map", default="flow/pins_release_1_2.tsv", help="pin map of the release that chip integration follows")
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE", sys.executable))
    parser.add_argument("--pnr", default=os.environ.get("PNR"), help="layout tool for the chip trial")
    parser.add_argument("--replace", nargs="*", default=[], metavar="NAME=PATH",
                        help="read PATH in place of the hand-off's NAME")
    parser.add_argument("--only", default=",".join(CHECKS), help=f"some of {','.join(CHECKS)}")
    parser.add_argument("--gds-summary", help=argparse.SUPPRESS)
    parser.add_argument("--gds-opened", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.gds_summary:
        print(json.dumps(gds_summary(args.gds_summary)))
        return 0
    if args.gds_opened:
        print(json.dumps(gds_opened(args.gds_opened, json.load(sys.stdin))))
        return 0

    unknown = set(args.only.split(",")) - set(CHECKS)
    if unknown or any("=" not in item for item in args.replace):
        parser.error(f"--only takes {','.join(CHECKS)}, --replace NAME=PATH")
    replaced = dict(item.split("=", 1) for item in args.replace)
    os.environ["LIBERTY_DIR"] = os.path.abspath(args.liberty)
    results = Results(args.only.split(","))
    os.makedirs(args.work, exist_ok=True)
    for name, path in replaced.items():
        print(f"read: {path} in place of {name}")

    if results.wanted("manifest"):
        check_manifest(args.handoff, replaced, results)
    tech = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    if results.wanted("signoff"):
        check_signoff(args.handoff, replaced, args.signoff, args.work, tech, results)
    if results.wanted("abstract"):
        try:
            metal = metal_layers(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map"))
        except (OSError, KeyError, ValueError) as error:
            results.not_read("abstract", f"layer map: {error}")
        else:
            check_abstract(args.handoff, replaced, tech, args.klayout_python, metal, results)
    if results.wanted("chipgrid"):
        check_chip_grid(args.handoff, replaced, args.work, args.threads, args.pnr, results)
    if results.wanted("layout"):
        try:
            label_layers = pin_label_layers(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map"))
        except (OSError, KeyError, ValueError) as error:
            results.not_read("layout", f"layer map: {error}")
        else:
            for level in LEVELS:
                check_layout(args.handoff, replaced, level, args.klayout_python, label_layers, results)
    if results.wanted("pins"):
        check_pin_map(args.handoff, replaced, results)
        check_release_pins(args.handoff, replaced, args.pin_map, results)
    if results.wanted("link"):
        check_link(args.handoff, replaced, args.work, args.threads, results)
    if results.wanted("sdc") or results.wanted("timing"):
        check_sdc_and_timing(args.handoff, replaced, args.signoff, args.work, args.threads, results)
    if results.wanted("flat"):
        check_flat(args.handoff, replaced, results)

    for line in results.unread:
        print(f"not read: {line}")
    print(f"handoff read-back: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed or not results.passed else 0


if __name__ == "__main__":
    sys.exit(main())
