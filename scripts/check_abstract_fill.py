#!/usr/bin/env python3
"""Hold each filled GDS against its hand-off abstract, layer by layer: every
fill shape lies under an obstruction of its layer, and no obstruction closes a
pin's access."""

import argparse
import os
import sys

import klayout.db as db

from check_handoff import read_lef
from cut_abstract import CORRIDOR_REACH, clearance, read_spacing_rules

FILLER_PURPOSE = "FILL"
FILLER_DATATYPE = 22


def fill_layers(map_path):
    """LEF layer name to the GDS layer and datatype of its fill."""
    layers = {}
    with open(map_path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) == 4 and FILLER_PURPOSE in words[1].split(","):
                layers[words[0]] = (int(words[2]), int(words[3]))
    if not layers:
        raise ValueError(f"no {FILLER_PURPOSE} layers in {map_path}")
    return layers


def access(outline, shape, margin, reach):
    """A pin's access: the pin grown by its clearance, and from each end of its
    long axis that lies within reach of the outline a band out to that edge, as
    wide as the grown pin."""
    left, bottom, right, top = outline
    x0, y0, x1, y1 = shape
    boxes = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin)]
    if x1 - x0 >= y1 - y0:
        if x0 - left <= reach:
            boxes.append((left, y0 - margin, x0, y1 + margin))
        if right - x1 <= reach:
            boxes.append((x1, y0 - margin, right, y1 + margin))
    else:
        if y0 - bottom <= reach:
            boxes.append((x0 - margin, bottom, x1 + margin, y0))
        if top - y1 <= reach:
            boxes.append((x0 - margin, y1, x1 + margin, top))
    return [(max(bx0, left), max(by0, bottom), min(bx1, right), min(by1, top)) for bx0, by0, bx1, by1 in boxes]


def boxes_region(rects, dbu):
    region = db.Region()
    for rect in rects:
        box = db.DBox(*rect)
        if box.width() > 0 and box.height() > 0:
            region.insert(box.to_itype(dbu))
    region.merge()
    return region


def micron_box(box, dbu):
    return "(" + " ".join(f"{value * dbu:.3f}" for value in (box.left, box.bottom, box.right, box.top)) + ")"


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_level(lef_path, gds_path, rules, filled, reach, results):
    try:
        lef = read_lef(lef_path)
        if lef["unread"]:
            raise ValueError(f"shapes that the check does not read: {lef['unread'][0]}")
        layout = db.Layout()
        layout.read(gds_path)
    except (OSError, ValueError, RuntimeError) as error:
        results.record(False, f"not read: {error}")
        return
    tops = layout.top_cells()
    name = lef["name"]
    if [cell.name for cell in tops] != [name]:
        results.record(False, f"{name}: {os.path.basename(gds_path)} has the top cells "
                              f"{', '.join(cell.name for cell in tops) or 'none'}, not {name}")
        return
    top = tops[0]
    dbu = layout.dbu
    width, height = lef["size"]
    outline = (0.0, 0.0, width, height)
    print(f"read: {lef_path} ({name}, {width} x {height} um, {len(lef['pins'])} pins, obstructions on "
          f"{', '.join(lef['obstructions']) or 'no layer'}) and {gds_path}")

    # Fill on layers that no abstract holds
    mapped = set(filled.values())
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILLER_DATATYPE and (info.layer, info.datatype) not in mapped:
            count = db.Region(top.begin_shapes_rec(index)).count()
            if count:
                print(f"note: {name} {info.layer}/{info.datatype}: {count} fill shapes on a layer that is no "
                      f"routing layer of the abstract, not judged here")

    total = 0
    for layer, (number, datatype) in filled.items():
        index = layout.find_layer(number, datatype)
        fill = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        count = fill.count()
        total += count
        obstructed = boxes_region(lef["obstructions"].get(layer, []), dbu)

        # Pin access
        openings = []
        pins = set()
        rule_names = set()
        for pin_name, pin in lef["pins"].items():
            for pin_layer, x0, y0, x1, y1 in pin["shapes"]:
                if pin_layer != layer:
                    continue
                narrow, long = sorted((x1 - x0, y1 - y0))
                try:
                    margin, rule = clearance(rules, layer, narrow, long)
                except (ValueError, IndexError) as error:
                    results.record(False, f"{name} {layer}: no clearance for {pin_name}: {error}")
                    continue
                rule_names.add(f"{margin:g} um ({rule})")
                for box in access(outline, (x0, y0, x1, y1), margin, reach):
                    openings.append((pin_name, box))
                pins.add(pin_name)
        if openings:
            closed = sorted({pin_name for pin_name, box in openings
                             if not (boxes_region([box], dbu) & obstructed).is_empty()})
            shapes = sum(len([shape for shape in lef["pins"][pin_name]["shapes"] if shape[0] == layer])
                         for pin_name in pins)
            results.record(not closed,
                           f"{name} {layer}: no obstruction in the access of its {shapes} pin shapes, each grown "
                           f"by {' or '.join(sorted(rule_names))} and run out to the edge from an end within "
                           f"{reach:g} um of it" if not closed else
                           f"{name} {layer}: obstructions close the access of {len(closed)} pins: "
                           f"{', '.join(closed[:5])}{' and more' if len(closed) > 5 else ''}")

        # Fill under obstruction
        if not count:
            continue
        if obstructed.is_empty():
            results.record(False, f"{name} {layer}: {count} fill shapes and no {layer} obstruction in the abstract")
            continue
        bare = fill.not_inside(obstructed)
        area = fill.area() * dbu * dbu
        first = "; ".join(micron_box(polygon.bbox(), dbu) for polygon in list(bare.each())[:3])
        results.record(bare.is_empty(),
                       f"{name} {layer}: all {count} fill shapes ({area:,.0f} um2) lie under its "
                       f"{len(lef['obstructions'][layer])} obstruction rectangles" if bare.is_empty() else
                       f"{name} {layer}: {bare.count()} of {count} fill shapes lie not wholly under an "
                       f"obstruction, first at {first}")
    if not total:
        results.record(False, f"{name}: {os.path.basename(gds_path)} holds no fill on any layer of the map")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("LEF", "GDS"),
                        help="a hand-off abstract and the filled GDS of its level")
    parser.add_argument("--tech", required=True, help="technology LEF with the layers' spacing")
    parser.add_argument("--map", required=True, help="layer map with the fill datatypes")
    parser.add_argument("--reach", type=float, default=CORRIDOR_REACH,
                        help="pin ends this near an edge, in um, have their access run out to it")
    args = parser.parse_args()

    results = Results()
    try:
        rules = read_spacing_rules(args.tech)
        filled = fill_layers(args.map)
    except (OSError, ValueError, IndexError) as error:
        results.record(False, f"not read: {error}")
    else:
        print(f"read: {args.tech} and {args.map}, fill of {', '.join(filled)}")
        for lef_path, gds_path in args.pair:
            check_level(lef_path, gds_path, rules, filled, args.reach, results)
    print(f"abstract fill: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed or not results.passed else 0


if __name__ == "__main__":
    sys.exit(main())
