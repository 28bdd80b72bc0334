#!/usr/bin/env python3
"""Hold the DC current density of the supply nets to the kit's limits."""

import argparse
import csv
import math
import os
import sys
from collections import defaultdict

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SHAPE_HEADER = ["kind", "net", "layer", "cut_layer", "top_layer", "cuts",
                "x0", "y0", "x1", "y1", "source"]
KIT_LEF = os.path.join("ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
TABLE_COLUMNS = ["net", "layer", "segments", "use_pct", "current_ma", "width_or_cuts",
                 "density", "limit", "unit", "x_um", "y_um"]

# Node coordinates and shape edges are on the database grid (1 nm)
TOLERANCE = 0.001
BUCKET = 5.0


class InputError(Exception):
    pass


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{what}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{what}: '{text}' is not a finite number")
    return value


# Technology LEF

class Technology:
    def __init__(self, layers, routing, cuts, limits, problems):
        self.layers = layers
        self.routing = routing
        self.cuts = cuts
        self.limits = limits
        self.problems = problems


def read_limits(path):
    """Layer order and DC limits, with every statement that could not be read."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"technology LEF {path}: {error.strerror}")
    layers = []
    routing = []
    cuts = []
    limits = {}
    problems = []
    name = None
    body = []
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if name is None:
            # A layer definition opens on a line of its own. LAYER inside
            # PROPERTYDEFINITIONS, VIA or VIARULE ends with a semicolon.
            if len(words) == 2 and words[0] == "LAYER" and ";" not in words[1]:
                name = words[1]
                body = []
            continue
        if words[:2] == ["END", name]:
            statements = [part.split() for part in " ".join(body).split(";")]
            kind = next((words[1] for words in statements if len(words) == 2 and words[0] == "TYPE"), None)
            layers.append(name)
            if kind == "ROUTING":
                routing.append(name)
            elif kind == "CUT":
                cuts.append(name)
            found = [words for words in statements if words and words[0] == "DCCURRENTDENSITY"]
            if len(found) > 1:
                problems.append(f"{name} has {len(found)} DCCURRENTDENSITY statements")
            elif found:
                words = found[0]
                value = None
                if len(words) == 3 and words[1] == "AVERAGE":
                    try:
                        value = float(words[2])
                    except ValueError:
                        pass
                if value is None or not math.isfinite(value) or value <= 0:
                    problems.append(f"{name}: cannot read '{' '.join(words)}'")
                else:
                    limits[name] = value
            name = None
            continue
        body.append(" ".join(words))
    if name is not None:
        problems.append(f"layer {name} has no END")
    if not routing:
        raise InputError(f"technology LEF {path}: no routing layer")
    return Technology(layers, routing, cuts, limits, problems)


# Supply shapes

class Grid:
    """Boxes by the buckets they cover, for point and box queries."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box, item):
        for column in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
            for row in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
                self.buckets[(column, row)].append((box, item))

    def at(self, x, y):
        return [(box, item) for box, item in self.buckets.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), ())
                if holds(box, x, y)]

    def near(self, box):
        seen = {}
        for column in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
            for row in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
                for found, item in self.buckets.get((column, row), ()):
                    seen[id(item)] = (found, item)
        return list(seen.values())


def holds(box, x, y):
    return (box[0] - TOLERANCE <= x <= box[2] + TOLERANCE
            and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE)


def touch(first, second):
    return (first[0] <= second[2] + TOLERANCE and second[0] <= first[2] + TOLERANCE
            and first[1] <= second[3] + TOLERANCE and second[1] <= first[3] + TOLERANCE)


def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] <= box[2] + TOLERANCE and box[1] <= box[3] + TOLERANCE else None


def crosses(box, x0, y0, x1, y1):
    """Whether the segment meets the box, by clipping it to the box."""
    low, high = 0.0, 1.0
    for start, step, lower, upper in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
        if step == 0:
            if start < lower or start > upper:
                return False
            continue
        first, second = (lower - start) / step, (upper - start) / step
        low = max(low, min(first, second))
        high = min(high, max(first, second))
        if low > high:
            return False
    return True


def point_to_segment(x, y, x0, y0, x1, y1):
    dx, dy = x1 - x0, y1 - y0
    length = dx * dx + dy * dy
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((x - x0) * dx + (y - y0) * dy) / length))
    return math.hypot(x0 + t * dx - x, y0 + t * dy - y)


def point_to_box(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def segment_to_box(box, x0, y0, x1, y1):
    if crosses(box, x0, y0, x1, y1):
        return 0.0
    corners = ((box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3]))
    return min([point_to_box(box, x0, y0), point_to_box(box, x1, y1)]
               + [point_to_segment(x, y, x0, y0, x1, y1) for x, y in corners])


class Shapes:
    def __init__(self):
        self.nets = []
        self.metal = defaultdict(Grid)
        self.vias = defaultdict(list)
        self.via_grids = {}
        self.wiring = defaultdict(set)


class Via:
    def __init__(self, box, cut_layer, cuts):
        self.box = box
        self.cut_layer = cut_layer
        self.cuts = cuts
        self.current = 0.0
        self.segments = 0


def read_shapes(path):
    """Wire and pin boxes by net and layer, vias by net and layer pair."""
    try:
        with open(path, newline="") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"shapes file {path}: {error.strerror}")
    if not lines:
        raise InputError(f"shapes file {path} is empty")
    if lines[0].split("\t") != SHAPE_HEADER:
        raise InputError(f"shapes file {path}: line 1 is not the header {' '.join(SHAPE_HEADER)}")
    shapes = Shapes()
    for line_number, line in enumerate(lines[1:], start=2):
        where = f"shapes file {path} line {line_number}"
        fields = line.split("\t")
        if len(fields) != len(SHAPE_HEADER):
            raise InputError(f"{where}: {len(fields)} fields where {len(SHAPE_HEADER)} are due")
        kind, net, layer, cut_layer, top_layer, cuts = fields[:6]
        box = tuple(number(value, where) for value in fields[6:10])
        if box[0] > box[2] or box[1] > box[3]:
            raise InputError(f"{where}: box corners are out of order")
        if not net or not layer:
            raise InputError(f"{where}: no net or layer")
        if net not in shapes.nets:
            shapes.nets.append(net)
        if kind in ("wire", "pin"):
            shapes.metal[(net, layer)].add(box, fields[10])
            if kind == "wire":
                shapes.wiring[net].add(layer)
        elif kind == "via":
            if not cut_layer or not top_layer or not cuts.isdigit() or int(cuts) == 0:
                raise InputError(f"{where}: a via needs a cut layer, a top layer and its cuts")
            shapes.vias[(net, layer, top_layer)].append(Via(box, cut_layer, int(cuts)))
            shapes.wiring[net].add(cut_layer)
        else:
            raise InputError(f"{where}: kind '{kind}' is none of wire, via, pin")
    if not shapes.nets:
        raise InputError(f"shapes file {path} holds no shape")
    for key, items in shapes.vias.items():
        grid = shapes.via_grids[key] = Grid()
        for via in items:
            grid.add(via.box, via)
    return shapes


# Current files

def read_segments(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"current file {path}: {error.strerror}")
    segments = []
    with handle:
        rows = csv.reader(handle)
        try:
            header = next(rows, None)
            if header is None:
                raise InputError(f"current file {path} is empty")
            if [field.strip() for field in header] != CURRENT_HEADER:
                raise InputError(f"current file {path}: line 1 is not the header {','.join(CURRENT_HEADER)}")
            for row in rows:
                where = f"current file {path} line {rows.line_num}"
                if len(row) != 7:
                    raise InputError(f"{where}: {len(row)} fields where 7 are due")
                if not row[0] or not row[3]:
                    raise InputError(f"{where}: a node has no layer")
                values = [number(row[index], where) for index in (1, 2, 4, 5, 6)]
                segments.append((row[0], values[0], values[1], row[3], values[2], values[3], values[4]))
        except csv.Error as error:
            raise InputError(f"current file {path}: {error}")
    return segments


# Judgement

class Worst:
    def __init__(self):
        self.segments = 0
        self.use = -1.0
        self.place = None

    def offer(self, use, current, size, density, x, y, segments=1):
        self.segments += segments
        if use > self.use:
            self.use = use
            self.place = (current, size, density, x, y)


FALLBACKS = ("not axis-aligned", "ends in different shapes", "shapes of different widths")


def wire_width(grid, x0, y0, x1, y1):
    """Drawn width of the shape a segment runs in, and the fallback that chose it, if any.

    An axis-aligned segment takes the dimension across it of the shape that
    holds both ends. A segment that is not axis-aligned, or whose ends lie in
    different overlapping shapes or in several shapes of different widths,
    takes the narrowest of the shapes that hold its ends.
    """
    first = grid.at(x0, y0)
    second = grid.at(x1, y1)
    horizontal = y0 == y1 and x0 != x1
    vertical = x0 == x1 and y0 != y1

    def width(box):
        if horizontal:
            return box[3] - box[1]
        if vertical:
            return box[2] - box[0]
        return min(box[2] - box[0], box[3] - box[1])

    both = [box for box, _ in first if any(box is other for other, _ in second)]
    if both:
        widths = [width(box) for box in both]
        if not (horizontal or vertical):
            return min(widths), FALLBACKS[0]
        if max(widths) - min(widths) > TOLERANCE:
            return min(widths), FALLBACKS[2]
        return widths[0], None
    if any(touch(box, other) for box, _ in first for other, _ in second):
        return min(width(box) for box, _ in first + second), \
            FALLBACKS[1] if horizontal or vertical else FALLBACKS[0]
    return None, None


def find_via(via_grid, bottom, top, x0, y0, x1, y1):
    """The via array that joins a bottom node to a top node.

    The solver puts each node on a grid point of its own layer, which can lie
    outside the via, and joins it to the via through that layer's metal. So a
    via qualifies where the metal that holds the bottom node meets the metal
    that holds the top node, a via holding a node standing in for the metal
    there. Of those, the via nearest the segment is taken.
    """
    lower = [box for box, _ in bottom.at(x0, y0)] if bottom else []
    upper = [box for box, _ in top.at(x1, y1)] if top else []
    lower += [via.box for _, via in via_grid.at(x0, y0)]
    upper += [via.box for _, via in via_grid.at(x1, y1)]
    found = {}
    for first in lower:
        for second in upper:
            region = overlap(first, second)
            if region is None:
                continue
            for box, via in via_grid.near(region):
                if touch(box, region):
                    found[id(via)] = via
    if not found:
        return None
    return min(found.values(), key=lambda via: (segment_to_box(via.box, x0, y0, x1, y1),
                                                point_to_segment((via.box[0] + via.box[2]) / 2,
                                                                 (via.box[1] + via.box[3]) / 2, x0, y0, x1, y1)))


def check_net(net, segments, shapes, technology, scale, table, report):
    metal, vias, via_grids, limits = shapes.metal, shapes.vias, shapes.via_grids, technology.limits
    order = {layer: index for index, layer in enumerate(technology.routing)}
    seen = set()
    unmatched = []
    fallbacks = dict.fromkeys(FALLBACKS, 0)
    for layer0, x0, y0, layer1, x1, y1, current in segments:
        current *= scale

        # Wires and pins
        if layer0 == layer1:
            seen.add(layer0)
            grid = metal.get((net, layer0))
            width, fallback = wire_width(grid, x0, y0, x1, y1) if grid else (None, None)
            if width is None or width <= 0:
                unmatched.append(f"{layer0} ({x0}, {y0}) to ({x1}, {y1}) lies in no {net} shape")
                continue
            if fallback:
                fallbacks[fallback] += 1
            if layer0 not in limits:
                report.missing_limit.add(layer0)
                continue
            density = abs(current) * 1000 / width
            table[(net, layer0)].offer(100 * density / limits[layer0], abs(current) * 1000, width, density,
                                       (x0 + x1) / 2, (y0 + y1) / 2)
            continue

        # Vias
        if layer0 not in order or layer1 not in order or abs(order[layer0] - order[layer1]) != 1:
            unmatched.append(f"{layer0} ({x0}, {y0}) to {layer1} ({x1}, {y1}) joins no adjacent routing layers")
            continue
        if order[layer0] > order[layer1]:
            layer0, x0, y0, layer1, x1, y1, current = layer1, x1, y1, layer0, x0, y0, -current
        via_grid = via_grids.get((net, layer0, layer1))
        via = via_grid and find_via(via_grid, metal.get((net, layer0)), metal.get((net, layer1)), x0, y0, x1, y1)
        if not via:
            unmatched.append(f"{layer0} ({x0}, {y0}) to {layer1} ({x1}, {y1}) runs through no {net} via")
            continue
        via.current += current
        via.segments += 1
        seen.update((layer0, layer1, via.cut_layer))

    # One figure for each via array, from the sum of its segments. The kit
    # gives a cut layer's limit in mA per cut, although LEF defines it per
    # um2 of cut, so it is divided by the cuts alone.
    for (via_net, _, _), items in vias.items():
        if via_net != net:
            continue
        for via in items:
            if via.segments == 0:
                continue
            if via.cut_layer not in limits:
                report.missing_limit.add(via.cut_layer)
                continue
            density = abs(via.current) * 1000 / via.cuts
            table[(net, via.cut_layer)].offer(100 * density / limits[via.cut_layer], abs(via.current) * 1000,
                                              via.cuts, density, (via.box[0] + via.box[2]) / 2,
                                              (via.box[1] + via.box[3]) / 2, via.segments)
    return seen, unmatched, fallbacks


class Report:
    def __init__(self):
        self.reasons = []
        self.missing_limit = set()


def unit_of(layer, technology):
    return "mA/cut" if layer in technology.cuts else "mA/um"


def print_table(rows):
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(TABLE_COLUMNS)]
    for row in [TABLE_COLUMNS] + rows:
        cells = [value.ljust(width) if column in ("net", "layer", "unit") else value.rjust(width)
                 for column, value, width in zip(TABLE_COLUMNS, row, widths)]
        print("  ".join(cells).rstrip())


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Signal and clock nets are not checked, because they carry current both ways and the LEF gives "
               "no AC limit.")
    parser.add_argument("--shapes", required=True, help="supply shapes of one level (flow/supply_shapes.tcl)")
    parser.add_argument("--ir", required=True, help="ir folder of one power and IR run, with NET.current.csv")
    parser.add_argument("--lef", help="technology LEF with the DC limits (default: the kit's)")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every current, for a margin")
    parser.add_argument("--tsv", help="write the table here too")
    args = parser.parse_args()

    lef = args.lef
    if lef is None:
        if "PDK_ROOT" not in os.environ:
            print("EM FAIL: PDK_ROOT is not set and no --lef is given")
            return 1
        lef = os.path.join(os.environ["PDK_ROOT"], KIT_LEF)
    if not math.isfinite(args.scale) or args.scale <= 0:
        print(f"EM FAIL: scale {args.scale} is not a positive factor")
        return 1
    print(f"shapes: {args.shapes}")
    print(f"currents: {args.ir}")
    print(f"limits: {lef}")
    print(f"scale: {args.scale:g} on every current")
    try:
        technology = read_limits(lef)
        shapes = read_shapes(args.shapes)
    except InputError as error:
        print(f"EM FAIL: {error}")
        return 1

    report = Report()
    report.reasons += [f"LEF limit of {problem}" for problem in technology.problems]
    table = defaultdict(Worst)
    fallbacks = dict.fromkeys(FALLBACKS, 0)
    wire_segments = 0
    rank = {layer: index for index, layer in enumerate(technology.layers)}
    for net in shapes.nets:
        path = os.path.join(args.ir, f"{net}.current.csv")
        try:
            segments = read_segments(path)
        except InputError as error:
            report.reasons.append(str(error))
            continue
        if not segments:
            report.reasons.append(f"{net} has no segment in {path}")
            continue
        wire_segments += sum(1 for segment in segments if segment[0] == segment[3])
        seen, unmatched, net_fallbacks = check_net(net, segments, shapes, technology, args.scale, table, report)
        for kind, count in net_fallbacks.items():
            fallbacks[kind] += count
        for layer in sorted(shapes.wiring[net] - seen, key=lambda name: rank.get(name, len(rank))):
            report.reasons.append(f"{net} wiring on {layer} has no segment in {path}")
        if unmatched:
            report.reasons.append(f"{len(unmatched)} of {len(segments)} segments of {net} match no shape or via")
            for line in unmatched[:5]:
                print(f"unmatched {net}: {line}")
        for layer in shapes.wiring[net] - set(technology.limits):
            report.missing_limit.add(layer)
    for layer in sorted(report.missing_limit, key=lambda name: rank.get(name, len(rank))):
        report.reasons.append(f"{layer} carries supply current and has no DCCURRENTDENSITY in the LEF")

    # A layer whose wiring carries no segment of its own, such as patches
    # under stacked vias, is listed with none.
    for net in shapes.nets:
        for layer in shapes.wiring[net]:
            if layer in technology.limits:
                table.setdefault((net, layer), Worst())
    rows = []
    for (net, layer), worst in sorted(table.items(), key=lambda item: (item[0][0], rank.get(item[0][1], 0))):
        if worst.place is None:
            rows.append([net, layer, "0", "-", "-", "-", "-", f"{technology.limits[layer]:g}",
                         unit_of(layer, technology), "-", "-"])
            continue
        current, size, density, x, y = worst.place
        rows.append([net, layer, str(worst.segments), f"{worst.use:.2f}", f"{current:.4f}", f"{size:g}",
                     f"{density:.4f}", f"{technology.limits[layer]:g}", unit_of(layer, technology),
                     f"{x:.3f}", f"{y:.3f}"])
        if worst.use > 100:
            report.reasons.append(f"{net} {layer} at {worst.use:.1f} % of its limit at ({x:.3f}, {y:.3f})")
    if rows:
        print()
        print_table(rows)
        print()
    print(f"fallback widths: {sum(fallbacks.values())} of {wire_segments} wire segments ("
          + ", ".join(f"{count} {kind}" for kind, count in fallbacks.items()) + ")")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            for row in [TABLE_COLUMNS] + rows:
                handle.write("\t".join(row) + "\n")

    if report.reasons:
        print("EM FAIL: " + "; ".join(report.reasons))
        return 1
    print("EM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
