#!/usr/bin/env python3
"""Compare the fill of named layers in two filled GDS by a hash of their shapes.

Every shape on the filler datatype of a layer, in the top cell and every cell
below it, is taken in top-cell coordinates, and the sorted shapes are hashed
(sha256). Exits 1 when a layer's hash differs, when the base holds no fill
on any of the layers, or when a file cannot be read.
"""

import argparse
import hashlib
import sys

import klayout.db as db

FILLER = 22
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}


def fill_shapes(layout, number):
    index = layout.find_layer(number, FILLER)
    if index is None:
        return []
    shapes = []
    walk = layout.top_cell().begin_shapes_rec(index)
    while not walk.at_end():
        shape = walk.shape()
        if not shape.is_text():
            polygon = shape.polygon
            if polygon is None:
                raise ValueError(f"a shape on {number}/{FILLER} that is not a polygon: {shape}")
            shapes.append(str(polygon.transformed(walk.trans())))
        walk.next()
    return sorted(shapes)


def digest(shapes):
    return hashlib.sha256("\n".join(shapes).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="filled GDS whose fill is kept")
    parser.add_argument("--trial", required=True, help="filled GDS that must hold the same fill")
    parser.add_argument("--layers", nargs="+", required=True, choices=sorted(LAYERS))
    args = parser.parse_args()

    layouts = {}
    for label in ("base", "trial"):
        path = getattr(args, label)
        layouts[label] = db.Layout()
        try:
            layouts[label].read(path)
        except Exception as error:
            print(f"compare_fill: cannot read {path}: {error}")
            return 1
        print(f"compare_fill: {label} {path}, top cell {layouts[label].top_cell().name}")

    differ = []
    base_total = 0
    whole = {"base": hashlib.sha256(), "trial": hashlib.sha256()}
    print(f"{'layer':10s} {'base shapes':>11s} {'trial shapes':>12s}  {'base sha256':16s}  {'trial sha256':16s}")
    for name in args.layers:
        counts = {}
        hashes = {}
        for label, layout in layouts.items():
            try:
                shapes = fill_shapes(layout, LAYERS[name])
            except ValueError as error:
                print(f"compare_fill: {label}: {error}")
                return 1
            counts[label] = len(shapes)
            hashes[label] = digest(shapes)
            whole[label].update(hashes[label].encode())
        base_total += counts["base"]
        same = hashes["base"] == hashes["trial"]
        if not same:
            differ.append(name)
        print(f"{name:10s} {counts['base']:11d} {counts['trial']:12d}  {hashes['base'][:16]}  "
              f"{hashes['trial'][:16]}  {'equal' if same else 'DIFFERENT'}")
    print(f"{'all':10s} {'':11s} {'':12s}  {whole['base'].hexdigest()[:16]}  {whole['trial'].hexdigest()[:16]}")

    if base_total == 0:
        print(f"compare_fill: FAIL, the base holds no fill on {' '.join(args.layers)}")
        return 1
    if differ:
        print(f"compare_fill: FAIL, fill differs on {' '.join(differ)}")
        return 1
    print(f"compare_fill: PASS, {base_total} fill shapes on {' '.join(args.layers)} equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
