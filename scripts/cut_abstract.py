#!/usr/bin/env python3
"""Open a block abstract's obstructions around its pins, at the kit's spacing,
and from the ends of its supply straps to the outline."""

import argparse
import sys

# Supply pins that end this near the outline get a corridor to it, in um
CORRIDOR_REACH = 10.0
SUPPLY_USES = ("POWER", "GROUND")


# Technology rules

def read_spacing_rules(path):
    """Type, plain SPACING values and the PARALLELRUNLENGTH table of every
    layer, in the order of the technology LEF."""
    rules = {}
    layer = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if layer is None:
                if words[0] == "LAYER" and len(words) == 2 and not words[1].endswith(";"):
                    layer = words[1]
                    rules[layer] = {"type": None, "spacing": [], "table": None}
                continue
            if words[:2] == ["END", layer]:
                layer = None
                statement = []
                continue
            for word in words:
                if word != ";":
                    statement.append(word.rstrip(";"))
                if word.endswith(";"):
                    add_rule(rules[layer], statement, path)
                    statement = []
    return rules


def add_rule(rule, words, path):
    if words[0] == "TYPE":
        rule["type"] = words[1]
    elif words[0] == "SPACING" and len(words) == 2:
        rule["spacing"].append(float(words[1]))
    elif words[0] == "SPACINGTABLE" and words[1:2] == ["PARALLELRUNLENGTH"]:
        rows = " ".join(words[2:]).split("WIDTH")
        lengths = [float(word) for word in rows[0].split()]
        table = []
        for row in rows[1:]:
            numbers = [float(word) for word in row.split()]
            if len(numbers) != len(lengths) + 1:
                raise ValueError(f"{path}: a SPACINGTABLE row of {len(numbers) - 1} values for {len(lengths)} lengths")
            table.append((numbers[0], numbers[1:]))
        rule["table"] = (lengths, table)


def clearance(rules, layer, width, length):
    """Spacing that a same-layer obstruction must keep from a pin shape, in um,
    and the rule it comes from.

    The table is read in the row of the pin's width and in the column of a run
    as long as the pin, the longest that an obstruction edge can run beside it.
    A row or column applies from its own value up, and where a layer has both
    kinds of rule the larger value is taken."""
    rule = rules.get(layer)
    if rule is None or (not rule["spacing"] and rule["table"] is None):
        raise ValueError(f"no SPACING or SPACINGTABLE for {layer} in the technology LEF")
    found = []
    if rule["spacing"]:
        found.append((max(rule["spacing"]), "SPACING"))
    if rule["table"] is not None:
        lengths, table = rule["table"]
        row_width, values = [row for row in table if row[0] <= width + 1e-9][-1]
        column = max(index for index, value in enumerate(lengths) if value <= length + 1e-9)
        found.append((values[column], f"SPACINGTABLE row WIDTH {row_width:g}, column PARALLELRUNLENGTH "
                                      f"{lengths[column]:g}"))
    return max(found)


# Abstract

def read_abstract(path):
    """Lines of a one-macro LEF, its outline and pins in database units, and
    where its OBS section stands."""
    with open(path) as handle:
        lines = handle.readlines()
    abstract = {"lines": lines, "units": 1000, "name": None, "size": None, "pins": [], "uses": {},
                "obstruction": None, "obstructed": {}}
    pin = None
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        where = f"{path}:{number + 1}"
        if key == "DATABASE" and words[1:2] == ["MICRONS"]:
            abstract["units"] = int(words[2])
        elif key == "MACRO":
            if abstract["name"] is not None:
                raise ValueError(f"{where}: a second MACRO")
            abstract["name"] = words[1]
        elif key == "ORIGIN" and any(float(word) != 0 for word in words[1:3]):
            raise ValueError(f"{where}: an ORIGIN off 0 0")
        elif key == "SIZE" and abstract["size"] is None:
            abstract["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
        elif key == "USE" and pin is not None:
            abstract["uses"][pin] = words[1]
        elif key == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif key == "OBS":
            abstract["obstruction"] = [number, None]
        elif key == "END" and len(words) == 1 and abstract["obstruction"] and abstract["obstruction"][1] is None:
            abstract["obstruction"][1] = number
        elif key == "LAYER":
            if len(words) != 2:
                raise ValueError(f"{where}: LAYER with rules of its own")
            layer = words[1]
        elif key == "RECT":
            if len(words) != 5:
                raise ValueError(f"{where}: RECT with a mask or iterate")
            rect = tuple(round(float(word) * abstract["units"]) for word in words[1:])
            inside = abstract["obstruction"] and abstract["obstruction"][1] is None
            if inside:
                abstract["obstructed"].setdefault(layer, []).append(rect)
            elif pin is not None:
                abstract["pins"].append((pin, layer, rect))
        elif key in ("POLYGON", "VIA"):
            raise ValueError(f"{where}: {key} shapes are not cut")
    if abstract["name"] is None or abstract["size"] is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    if abstract["obstruction"] is None or abstract["obstruction"][1] is None:
        raise ValueError(f"{path}: no OBS section")
    width, height = abstract["size"]
    abstract["outline"] = (0, 0, round(width * abstract["units"]), round(height * abstract["units"]))
    return abstract


# Geometry

def subtract(outline, holes):
    """Rectangles that cover the outline less the holes, each band of equal
    x extent merged upwards."""
    left, bottom, right, top = outline
    holes = [(max(x0, left), max(y0, bottom), min(x1, right), min(y1, top)) for x0, y0, x1, y1 in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({bottom, top} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    done = []
    open_rects = {}
    for low, high in zip(edges, edges[1:]):
        covered = sorted((x0, x1) for x0, y0, x1, y1 in holes if y0 <= low and y1 >= high)
        spans = []
        start = left
        for x0, x1 in covered:
            if x0 > start:
                spans.append((start, x0))
            start = max(start, x1)
        if start < right:
            spans.append((start, right))
        still_open = {}
        for span in spans:
            if span in open_rects:
                still_open[span] = open_rects.pop(span)
            else:
                still_open[span] = low
        for (x0, x1), y0 in open_rects.items():
            done.append((x0, y0, x1, low))
        open_rects = still_open
    for (x0, x1), y0 in open_rects.items():
        done.append((x0, y0, x1, top))
    return sorted(done, key=lambda rect: (rect[1], rect[0]))


def corridors(outline, shape, margin, reach):
    """Bands from each end of a supply pin shape that lies within reach of the
    outline edge along its long axis to that edge, as wide as the shape plus the
    margin on each side."""
    left, bottom, right, top = outline
    x0, y0, x1, y1 = shape
    bands = []
    if x1 - x0 >= y1 - y0:
        if left < x0 <= left + reach:
            bands.append((left, y0 - margin, x0, y1 + margin))
        if right - reach <= x1 < right:
            bands.append((x1, y0 - margin, right, y1 + margin))
    else:
        if bottom < y0 <= bottom + reach:
            bands.append((x0 - margin, bottom, x1 + margin, y0))
        if top - reach <= y1 < top:
            bands.append((x0 - margin, y1, x1 + margin, top))
    return [(max(bx0, left), max(by0, bottom), min(bx1, right), min(by1, top)) for bx0, by0, bx1, by1 in bands]


def micron(value, units):
    return f"{value / units:.6f}".rstrip("0").rstrip(".")


def cut(abstract, rules):
    """New OBS lines, and per layer the rectangle counts, clearances taken and
    corridor sizes."""
    units = abstract["units"]
    reach = round(CORRIDOR_REACH * units)
    lines = ["  OBS\n"]
    report = []
    for layer in abstract["obstructed"]:
        holes = []
        taken = {}
        bands = {}
        for name, pin_layer, (x0, y0, x1, y1) in abstract["pins"]:
            if pin_layer != layer:
                continue
            width, length = sorted((x1 - x0, y1 - y0))
            value, rule = clearance(rules, layer, width / units, length / units)
            grow = round(value * units)
            holes.append((x0 - grow, y0 - grow, x1 + grow, y1 + grow))
            taken[value, rule] = taken.get((value, rule), 0) + 1
            if abstract["uses"].get(name) in SUPPLY_USES:
                for bx0, by0, bx1, by1 in corridors(abstract["outline"], (x0, y0, x1, y1), grow, reach):
                    holes.append((bx0, by0, bx1, by1))
                    size = (by1 - by0, bx1 - bx0) if x1 - x0 >= y1 - y0 else (bx1 - bx0, by1 - by0)
                    bands[size] = bands.get(size, 0) + 1
        rects = subtract(abstract["outline"], holes)
        lines.append(f"    LAYER {layer} ;\n")
        for rect in rects:
            lines.append("     RECT  " + " ".join(micron(value, units) for value in rect) + " ;\n")
        report.append((layer, len(abstract["obstructed"][layer]), taken, bands, len(rects)))
    lines.append("  END\n")
    return lines, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract as the layout tool wrote it")
    parser.add_argument("--tech", required=True, help="the kit's technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rules = read_spacing_rules(args.tech)
        abstract = read_abstract(args.lef)
        obstruction, report = cut(abstract, rules)
    except (OSError, ValueError, IndexError) as error:
        print(f"cut_abstract: {error}")
        return 1

    first, last = abstract["obstruction"]
    lines = abstract["lines"]
    with open(args.out, "w") as handle:
        handle.write("# Obstructions opened around the pins and the supply corridors by scripts/cut_abstract.py\n")
        handle.writelines(lines[:first] + obstruction + lines[last + 1:])

    units = abstract["units"]
    for layer, before, taken, bands, after in report:
        cleared = [f"{count} pin shapes cleared by {value:g} um ({rule})" for (value, rule), count in taken.items()]
        cleared += [f"{count} supply corridors {micron(width, units)} um wide and {micron(length, units)} um long "
                    f"to the outline" for (width, length), count in sorted(bands.items())]
        print(f"cut_abstract: {abstract['name']} {layer}: {before} obstruction rectangles before, {after} after; "
              + ("; ".join(cleared) or "no pins"))
    print(f"cut_abstract: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
