#!/usr/bin/env python3
"""Fill of one level: filler shapes on the kit's density layers, in tiles.

Reads the level's merged GDS (cells, SRAMs and, at the top, the filled
partitions) and its DEF, and writes the fill of the level's own top cell:

  --def-out the level's DEF with the metal fill (Metal1 to TopMetal2) as
            its FILLS section, so that the database holds it and the GDS
            gets it from there (filler datatype 22);
  --frontend the front-end fill (Activ, GatPoly) as a GDS, since those
            layers are not in the technology LEF; make merges it into the
            level's top cell;
  --report  what was filled, layer by layer, as JSON.

The rule values are read at run time from the kit's DRC rule values
(sg13g2_tech_default.json); the few that the kit states only in its rule
text are constants below, cited by the SG13G2 Layout Rules section.

Fill stays out of:
  - every shape of its own layer, by the kit's filler-to-layer spacing, or by
    the larger wire spacing given with --wire-space (metal layers);
  - the other layers that the kit's filler rules space it from;
  - every SRAM's footprint and halo, on Activ, GatPoly and Metal1 to Metal4;
  - every instance's outline, on Activ and GatPoly (no device layer over a
    cell);
  - the outlines of hardened partitions, on every layer the partition owns
    (--partition-layers), since the partition fills them itself;
  - a band along the level's outline, half the layer's filler spacing wide;
  - each pin of the level, grown by --pin-access and, where it lies at an
    edge, run out to that edge, so that its access stays open.

Each tile is filled from a fixed grid of squares, largest first, and the
squares are taken in a fixed spread order until the tile reaches the layer's
target density. The result does not depend on the order of the tiles or on
the machine, so the stage repeats exactly.
"""

import argparse
import json
import math
import re
import sys
import time

import klayout.db as db

FILLER = 22

# Values that the kit's rule values file does not carry
# SG13G2 Layout Rules, section 5.18: minimum Metal(n):filler width 1.0 um
# (M1Fil.a1 to M5Fil.a1).
METAL_FILL_MIN_WIDTH = 1.0


def rules_of(path):
    with open(path) as f:
        return json.load(f)["drc_rules"]


def layer_settings(r, wire_space):
    """Per layer: GDS layer number, keep-off distances to other layers,
    square sizes (largest first), filler spacing, target density and the
    rule range over the extent."""
    mspace = max(r["MFil_c"], wire_space)
    metals = {
        "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    }
    out = {}
    # 5.6 Activ:filler. AFil.a (max width), AFil.b (filler space),
    # AFil.c (to Cont and GatPoly), AFil.c1 (to Activ), AFil.d (to NWell and
    # nBuLay), AFil.e (to TRANS), AFil.i (to PWell:block).
    out["Activ"] = dict(
        gds=1, drawn=[(1, 0), (1, 20)],
        keep=[((1, 0), r["AFil_c1"]), ((1, 20), r["AFil_c1"]), ((5, 0), r["AFil_c"]),
              ((6, 0), r["AFil_c"]), ((31, 0), r["AFil_d"]), ((32, 0), r["AFil_d"]),
              ((26, 0), r["AFil_e"]), ((46, 21), r["AFil_i"])],
        sizes=[r["AFil_size_x"], 2 * r["AFil_a1"]], space=r["AFil_b"], longest=r["AFil_a"],
        target=0.50, low=r["AFil_g"], high=r["AFil_g1"], frontend=True)
    # 5.9 GatPoly:filler. GFil.c (filler space), GFil.d (to Activ, GatPoly,
    # Cont, pSD, nSD:block, SalBlock), GFil.e (to NWell, nBuLay), GFil.f (to
    # TRANS); squares from GFil.b (min width) to GFil.a (max width).
    out["GatPoly"] = dict(
        gds=5, drawn=[(5, 0)],
        keep=[((1, 0), r["GFil_d"]), ((1, 22), r["GFil_d"]), ((5, 0), r["GFil_d"]),
              ((6, 0), r["GFil_d"]), ((14, 0), r["GFil_d"]), ((7, 21), r["GFil_d"]),
              ((28, 0), r["GFil_d"]), ((31, 0), r["GFil_e"]), ((32, 0), r["GFil_e"]),
              ((26, 0), r["GFil_f"])],
        sizes=[r["GFil_a"], 2 * r["GFil_b"]], space=r["GFil_c"], longest=r["GFil_a"],
        target=0.25, low=r["GFil_g"], high=1.0, frontend=True)
    # 5.18 Metal(n):filler. MFil.a2 (max width), MFil.b (filler space),
    # MFil.c (to Metal(n)), MFil.d (to TRANS).
    for name, num in metals.items():
        out[name] = dict(
            gds=num, drawn=[(num, 0), (num, 2), (num, 4)],
            keep=[((num, 0), mspace), ((num, 2), mspace), ((num, 4), mspace),
                  ((26, 0), r["MFil_d"])],
            sizes=[r["MFil_a2"], ("strip", METAL_FILL_MIN_WIDTH)], longest=r["MFil_a2"],
            space=r["MFil_b"], target=0.50, low=r["MFil_h"] + 0.10, high=r["MFil_k"] - 0.15,
            slit=(num, 24), frontend=False)
    # 5.23 / 5.26 TopMetal1/2:filler. TMnFil.a (min width), TMnFil.a1 (max
    # width), TMnFil.b (filler space), TMnFil.c (to TopMetaln), TMnFil.d (to
    # TRANS).
    for name, num, key in (("TopMetal1", 126, "TM1Fil"), ("TopMetal2", 134, "TM2Fil")):
        out[name] = dict(
            gds=num, drawn=[(num, 0), (num, 2), (num, 4)],
            keep=[((num, 0), r[key + "_c"]), ((num, 2), r[key + "_c"]), ((num, 4), r[key + "_c"]),
                  ((26, 0), r[key + "_d"])],
            sizes=[r[key + "_a1"], ("strip", r[key + "_a"])], space=r[key + "_b"], longest=r[key + "_a1"],
            target=0.45, low=0.25, high=0.70, slit=(num, 24), frontend=False)
    return out


def read_def(path):
    """Die box, instances (name, master, box) and pins (layer, box) of a DEF,
    in DEF units; only what fill needs."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    d = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = tuple(int(v) for v in d.groups())
    comps = []
    sec = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for m in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", sec.group(1)):
        comps.append((m.group(1), m.group(2), int(m.group(3)), int(m.group(4)), m.group(5)))
    pins = []
    sec = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for block in sec.group(1).split("\n    - ")[1:] if sec else []:
        placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not placed:
            continue
        px, py, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        special = "+ SPECIAL" in block.split("\n")[0]
        for lm in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            x1, y1, x2, y2 = (int(v) for v in lm.groups()[1:])
            box = orient_box(x1, y1, x2, y2, orient)
            pins.append((lm.group(1), special, (box[0] + px, box[1] + py, box[2] + px, box[3] + py)))
    return units, die, comps, pins


def orient_box(x1, y1, x2, y2, orient):
    pts = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y),
           "FS": lambda x, y: (x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
           "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    a, b = pts(x1, y1), pts(x2, y2)
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))


def spread_key(i, j):
    """A fixed order that spreads the squares of a tile evenly when only some
    are taken: the bit-reversed Morton code of the grid position."""
    code = 0
    for bit in range(16):
        code |= ((i >> bit) & 1) << (2 * bit) | ((j >> bit) & 1) << (2 * bit + 1)
    rev = int(f"{code:032b}"[::-1], 2)
    return rev


def main():
    p = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    p.add_argument("--gds", required=True, help="the level's merged GDS")
    p.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    p.add_argument("--lef", required=True, help="technology LEF (routing directions)")
    p.add_argument("--rules", required=True, help="the kit's DRC rule values (JSON)")
    p.add_argument("--sram", nargs="*", default=[], help="SRAM masters")
    p.add_argument("--sram-halo", type=float, required=True, help="SRAM halo of the floorplan, um")
    p.add_argument("--partition", nargs="*", default=[], help="masters of hardened partitions")
    p.add_argument("--partition-layers", nargs="*", default=[],
                   help="layers the partitions own and fill themselves")
    p.add_argument("--layers", nargs="+", required=True, help="layers to fill")
    p.add_argument("--wire-space", type=float, default=0.0, help="metal fill to same-layer metal, um (at least the rule)")
    p.add_argument("--pin-access", type=float, default=2.0, help="keep-out round each pin, um")
    p.add_argument("--row", type=float, default=0.0, help="cell row height, um (Metal1 fill between rails)")
    p.add_argument("--rail", type=float, default=0.0, help="width of the cells' supply rails, um")
    p.add_argument("--tile", type=float, default=100.0, help="tile size, um")
    p.add_argument("--def-out", required=True, help="the level's DEF with its metal fill")
    p.add_argument("--frontend", required=True, help="front-end fill GDS out")
    p.add_argument("--report", required=True, help="JSON report out")
    a = p.parse_args()
    t0 = time.time()

    rules = rules_of(a.rules)
    directions = {}
    for m in re.finditer(r"\nLAYER (\S+)(.*?)\nEND \1", open(a.lef).read(), re.S):
        d = re.search(r"DIRECTION\s+(\w+)", m.group(2))
        if d:
            directions[m.group(1)] = d.group(1)
    settings = layer_settings(rules, a.wire_space)
    units, die, comps, pins = read_def(a.def_file)

    layout = db.Layout()
    layout.read(a.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    if abs(dbu * units - 1.0) > 1e-9:
        print(f"fill: GDS unit {dbu} um and DEF unit 1/{units} um differ", file=sys.stderr)
        return 1

    def um(v):
        return int(round(v / dbu))

    die_box = db.Box(*die)
    # Instance outlines as the GDS places them, each master's whole layout:
    # an SRAM's layout reaches 0.225 um below its LEF origin
    outlines = db.Region()
    srams = db.Region()
    partitions = db.Region()
    masters = {master for _, master, _, _, _ in comps}
    placed = 0
    for inst in top.each_inst():
        if inst.cell.name not in masters:
            continue
        box = inst.bbox()
        placed += 1
        outlines.insert(box)
        if inst.cell.name in a.sram:
            srams.insert(box)
        if inst.cell.name in a.partition:
            partitions.insert(box)
    if placed != len(comps):
        print(f"fill: the GDS places {placed} of the DEF's {len(comps)} instances", file=sys.stderr)
        return 1
    outlines.merge()
    # SRAMs inside the partitions too: their halos reach past a partition's
    # outline into the top's margin and channels
    for partition in a.partition:
        cell = layout.cell(partition)
        if cell is None:
            continue
        inside = db.Region()
        for sram in a.sram:
            sram_cell = layout.cell(sram)
            if sram_cell is None:
                continue
            for inst in cell.each_inst():
                if inst.cell_index == sram_cell.cell_index():
                    inside.insert(inst.bbox())
        for inst in top.each_inst():
            if inst.cell.name == partition:
                srams += inside.transformed(inst.cplx_trans)
    sram_keepout = srams.sized(um(a.sram_halo))
    if a.sram and srams.is_empty():
        print("fill: no SRAM placed in the DEF", file=sys.stderr)
        return 1

    layer_index = {}

    def index(ld):
        if ld not in layer_index:
            layer_index[ld] = layout.find_layer(ld[0], ld[1])
        return layer_index[ld]

    def shapes(ld, box):
        li = index(ld)
        if li is None:
            return db.Region()
        it = top.begin_shapes_rec_overlapping(li, box)
        return db.Region(it)

    lef_layer = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                 "TopMetal1": 126, "TopMetal2": 134}

    out_layout = db.Layout()
    out_layout.dbu = dbu
    out_top = out_layout.create_cell(top.name)
    fills_text = []
    report = {"top": top.name, "gds": a.gds, "def": a.def_file, "tile_um": a.tile,
              "sram_halo_um": a.sram_halo, "wire_space_um": a.wire_space,
              "pin_access_um": a.pin_access, "layers": {}}
    tile = um(a.tile)
    nx = math.ceil(die_box.width() / tile)
    ny = math.ceil(die_box.height() / tile)
    for name in a.layers:
        s = settings[name]
        t1 = time.time()
        if s["frontend"]:
            # Front-end fill only where a rule needs it: the layer's density
            # over the level's extent below the rule's minimum
            drawn = db.Region()
            for ld in s["drawn"]:
                li = index(ld)
                if li is not None:
                    drawn += db.Region(top.begin_shapes_rec(li))
            have = drawn.merged().area() / die_box.area()
            if have >= s["low"]:
                report["layers"][name] = {"fill_shapes": 0, "fill_um2": 0.0,
                                          "before_pct": round(100 * have, 2), "after_pct": round(100 * have, 2),
                                          "not_needed": f"{100 * have:.2f}% over the extent, rule minimum {100 * s['low']:.0f}%"}
                print(f"fill: {name:9s} not needed, {100 * have:.2f}% against a minimum of {100 * s['low']:.0f}%")
                continue
        half = um(s["space"] / 2)
        allowed = db.Region(die_box.enlarged(-half, -half))
        if s["frontend"]:
            allowed -= outlines
        if name in ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4"):
            allowed -= sram_keepout
        if name in a.partition_layers:
            allowed -= partitions.sized(half)
        # Pin access: each pin of the level on this layer
        access = db.Region()
        for lname, special, (x1, y1, x2, y2) in pins:
            if lname != name or special:
                continue
            b = db.Box(x1, y1, x2, y2).enlarged(um(a.pin_access), um(a.pin_access))
            edge = um(a.pin_access) * 2
            if x1 - die_box.left < edge:
                b = db.Box(die_box.left, b.bottom, b.right, b.top)
            if die_box.right - x2 < edge:
                b = db.Box(b.left, b.bottom, die_box.right, b.top)
            if y1 - die_box.bottom < edge:
                b = db.Box(b.left, die_box.bottom, b.right, b.top)
            if die_box.top - y2 < edge:
                b = db.Box(b.left, b.bottom, b.right, die_box.top)
            access.insert(b)
        allowed -= access
        allowed.merge()
        space = um(s["space"])
        # Patterns of fill shapes, tried in turn: a grid of boxes (width,
        # height, x and y pitch, y offset, x offset), or strips of a given
        # width along the layer's routing direction, cut wherever the free
        # room ends (where no box fits, between wires and via pads).
        patterns = []
        vertical = directions.get(name) == "VERTICAL"
        if name == "Metal1" and a.row > 0:
            # Between the rails of a cell row: the rails are rail wide and
            # centred on the row edges, so the band between them, less the
            # spacing to metal on each side, takes one row of rectangles.
            edge = um(a.rail / 2 + max(rules["MFil_c"], a.wire_space))
            height = um(a.row) - 2 * edge
            length = um(4 * METAL_FILL_MIN_WIDTH)
            if height >= um(METAL_FILL_MIN_WIDTH):
                patterns.append(("box", length, height, length + space, um(a.row), edge, 0))
        for size in s["sizes"]:
            if isinstance(size, tuple):
                # strips on the grid, then halfway between, for the gaps
                # that the first leave
                patterns.append(("strip", um(size[1]), 0))
                patterns.append(("strip", um(size[1]), (um(size[1]) + space) // 2))
                continue
            w = um(size)
            # each grid at its origin and shifted by half its pitch, so that
            # a gap that the first misses can take a box of the second
            patterns.append(("box", w, w, w + space, w + space, 0, 0))
            patterns.append(("box", w, w, w + space, w + space, (w + space) // 2, (w + space) // 2))

        def fits(pattern, tb, window, free):
            """Shapes of a pattern that lie wholly in free room and start
            in the tile."""
            if pattern[0] == "strip":
                _, width, off = pattern
                pitch = width + space
                stripes = []
                if vertical:
                    for i in range(math.floor(window.left / pitch) - 1, math.ceil(window.right / pitch)):
                        stripes.append(db.Box(i * pitch + off, window.bottom, i * pitch + off + width, window.top))
                else:
                    for j in range(math.floor(window.bottom / pitch) - 1, math.ceil(window.top / pitch)):
                        stripes.append(db.Box(window.left, j * pitch + off, window.right, j * pitch + off + width))
                pieces = (free & db.Region(stripes))
                # what is narrower than the width goes; what is left is
                # whole rectangles of the strip's width
                # (by one unit less than half the width, which takes away
                # every part narrower than the strip on the 5 nm grid)
                pieces = pieces.sized(-(width // 2 - 1)).sized(width // 2 - 1)
                # Runs are cut into shapes no longer than the rule's maximum
                # width, which the kit's deck applies to the longer side
                longest = um(s["longest"])
                boxes = []
                for piece in pieces.each():
                    if not piece.is_box():
                        continue
                    b = piece.bbox()
                    start, end = (b.bottom, b.top) if vertical else (b.left, b.right)
                    while end - start >= width:
                        stop = min(start + longest, end)
                        part = db.Box(b.left, start, b.right, stop) if vertical else db.Box(start, b.bottom, stop, b.top)
                        boxes.append(part)
                        start = stop + space
                boxes = [b for b in boxes if tb.contains(db.Point(b.left, b.bottom))
                         and b.width() >= width and b.height() >= width]
                return sorted(boxes, key=lambda b: (spread_key(b.left // pitch, b.bottom // pitch), b.left, b.bottom))
            _, w, h, px, py, oy, ox = pattern
            i0 = math.ceil((tb.left - ox) / px)
            i1 = math.ceil((tb.right - ox) / px)
            j0 = math.ceil((tb.bottom - oy) / py)
            j1 = math.ceil((tb.top - oy) / py)
            cand = [db.Box(i * px + ox, j * py + oy, i * px + ox + w, j * py + oy + h)
                    for i in range(i0, i1) for j in range(j0, j1)]
            if not cand:
                return []
            # A box is taken where it overlaps nothing that is not free (a
            # test on the complement, since a large free polygon with holes
            # may come in several pieces)
            inside = db.Region(cand).not_overlapping(db.Region(window) - free)
            return sorted((b.bbox() for b in inside.each()),
                          key=lambda b: (spread_key((b.left - ox) // px, (b.bottom - oy) // py), b.left, b.bottom))

        placed_tiles = {}
        placed_all = db.Region()
        count = 0
        before_area = 0
        reach = max(d for _, d in s["keep"])
        for ti in range(nx):
            for tj in range(ny):
                tb = db.Box(die_box.left + ti * tile, die_box.bottom + tj * tile,
                            min(die_box.left + (ti + 1) * tile, die_box.right),
                            min(die_box.bottom + (tj + 1) * tile, die_box.top))
                window = tb.enlarged(tile // 5, tile // 5)
                free = allowed & db.Region(window)
                if free.is_empty():
                    # still count what is drawn there
                    drawn = db.Region()
                    for ld in s["drawn"]:
                        drawn += shapes(ld, tb)
                    before_area += (drawn & db.Region(tb)).area()
                    continue
                look = tb.enlarged(um(reach) + tile // 5 + 1, um(reach) + tile // 5 + 1)
                blocked = db.Region()
                for ld, dist in s["keep"]:
                    r = shapes(ld, look)
                    if not r.is_empty():
                        blocked += r.sized(um(dist))
                if "slit" in s:
                    blocked += shapes(s["slit"], look)
                # fill already placed in neighbouring tiles
                for di in (-1, 0, 1):
                    for dj in (-1, 0, 1):
                        if (ti + di, tj + dj) in placed_tiles:
                            blocked += placed_tiles[(ti + di, tj + dj)].sized(space)
                free -= blocked
                drawn = db.Region()
                for ld in s["drawn"]:
                    drawn += shapes(ld, tb)
                drawn = (drawn & db.Region(tb)).merged()
                have = drawn.area()
                before_area += have
                need = s["target"] * tb.area() - have
                added = []
                for pattern in patterns:
                    if need <= 0 or free.is_empty():
                        break
                    boxes = fits(pattern, tb, window, free)
                    taken = []
                    for b in boxes:
                        if need <= 0:
                            break
                        taken.append(b)
                        need -= b.area()
                    if taken:
                        treg = db.Region(taken)
                        added.extend(taken)
                        free -= treg.sized(space)
                if added:
                    placed_tiles[(ti, tj)] = db.Region(added)
                    placed_all += placed_tiles[(ti, tj)]
                    count += len(added)
        placed_all.merge()
        fill_area = placed_all.area()
        if s["frontend"]:
            li = out_layout.layer(s["gds"], FILLER)
            out_top.shapes(li).insert(placed_all)
        else:
            rects = sorted((b.bbox() for b in placed_all.each()), key=lambda b: (b.bottom, b.left))
            fills_text.append(f"    - LAYER {name}")
            for b in rects:
                fills_text.append(f"      RECT ( {b.left} {b.bottom} ) ( {b.right} {b.top} )")
            fills_text.append("    ;")
        area_um2 = die_box.area() * dbu * dbu
        report["layers"][name] = {
            "fill_shapes": count, "fill_um2": round(fill_area * dbu * dbu, 1),
            "drawn_um2": round(before_area * dbu * dbu, 1),
            "before_pct": round(100 * before_area / die_box.area(), 2),
            "after_pct": round(100 * (before_area + fill_area) / die_box.area(), 2),
            "target_pct": 100 * s["target"], "seconds": round(time.time() - t1, 1)}
        print(f"fill: {name:9s} {count:7d} shapes {fill_area*dbu*dbu:11.0f} um2  "
              f"{report['layers'][name]['before_pct']:6.2f}% -> {report['layers'][name]['after_pct']:6.2f}%  "
              f"({time.time()-t1:.0f} s)", flush=True)
    # The level's DEF with the metal fill as its FILLS section, ahead of
    # the special nets as the DEF's order of sections has it
    section = f"FILLS {len([t for t in fills_text if t.startswith('    - LAYER')])} ;\n"
    section += "\n".join(fills_text) + ("\n" if fills_text else "") + "END FILLS\n\n"
    text = open(a.def_file).read()
    if "\nFILLS " in text:
        print("fill: the DEF has fill already", file=sys.stderr)
        return 1
    at = text.index("\nSPECIALNETS ") + 1
    with open(a.def_out, "w") as f:
        f.write(text[:at] + section + text[at:])
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    out_layout.write(a.frontend, save)
    report["seconds"] = round(time.time() - t0, 1)
    with open(a.report, "w") as f:
        json.dump(report, f, indent=1, sort_keys=True)
    print(f"fill: {top.name} in {report['seconds']} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
