#!/usr/bin/env python3
"""Fill keep-outs of a filled GDS: no fill in an SRAM's footprint or halo.

Every fill shape (filler datatype) on Activ, GatPoly and Metal1 to Metal4,
in any cell of the layout, is held against every placed SRAM's box grown by
the halo. Metal5 and TopMetal1 over the SRAMs may be filled. Exits 1 on a
fill shape in a keep-out, on a layout with no SRAM or no fill, or on a file
that cannot be read.
"""

import argparse
import sys

import klayout.db as db

FILLER = 22
KEPT_OUT = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50}
FILLED = {**KEPT_OUT, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def sram_boxes(layout, cell, names, trans, found):
    for inst in cell.each_inst():
        child = inst.cell
        placements = [inst.dcplx_trans]
        if inst.is_regular_array():
            step_a = inst.a.to_dtype(layout.dbu)
            step_b = inst.b.to_dtype(layout.dbu)
            placements = [db.DCplxTrans(step_a * i + step_b * j) * inst.dcplx_trans
                          for i in range(inst.na) for j in range(inst.nb)]
        for placement in placements:
            where = trans * placement
            if child.name in names:
                found.append((child.name, child.dbbox().transformed(where)))
            elif child.child_cells():
                sram_boxes(layout, child, names, where, found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--sram", nargs="+", required=True, help="SRAM masters")
    parser.add_argument("--halo", type=float, required=True, help="halo round each SRAM, um")
    parser.add_argument("--report", help="keep-out breaches, one a line")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"check_fill: cannot read {args.gds}: {error}")
        return 1
    top = layout.top_cell()
    dbu = layout.dbu

    srams = []
    sram_boxes(layout, top, set(args.sram), db.DCplxTrans(), srams)
    if not srams:
        print(f"check_fill: no SRAM of {' '.join(args.sram)} in {top.name}")
        return 1
    keepout = db.Region()
    for _, box in srams:
        keepout.insert(box.enlarged(args.halo, args.halo).to_itype(dbu))
    keepout.merge()

    counts = {}
    breaches = []
    for name, number in FILLED.items():
        index = layout.find_layer(number, FILLER)
        fill = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        counts[name] = fill.count()
        if name in KEPT_OUT and not fill.is_empty():
            for polygon in fill.overlapping(keepout).each():
                box = polygon.bbox().to_dtype(dbu)
                breaches.append(f"{name} fill at ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})")
    if sum(counts.values()) == 0:
        print(f"check_fill: {top.name} holds no fill")
        return 1

    print(f"check_fill: {top.name}, {len(srams)} SRAMs with a {args.halo:g} um halo")
    for name, count in counts.items():
        print(f"  {name:10s} {count:8d} fill shapes" + ("  (kept out of the SRAMs)" if name in KEPT_OUT else ""))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("".join(line + "\n" for line in breaches))
    if breaches:
        for line in breaches[:10]:
            print("  breach: " + line)
        print(f"check_fill: FAIL, {len(breaches)} fill shapes in an SRAM keep-out")
        return 1
    print("check_fill: PASS, no fill shape in an SRAM keep-out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
