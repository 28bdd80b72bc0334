#!/usr/bin/env python3
"""Density of the kit's density layers over a layout's extent and in 800 um windows."""
import argparse, json, sys, time
import klayout.db as db

# (name, drawn layers, filler, slit) as the kit's density rules combine them
LAYERS = [
    ("Activ", [(1, 0), (1, 20)], (1, 22), None),
    ("GatPoly", [(5, 0)], (5, 22), None),
    ("Metal1", [(8, 0)], (8, 22), (8, 24)),
    ("Metal2", [(10, 0)], (10, 22), (10, 24)),
    ("Metal3", [(30, 0)], (30, 22), (30, 24)),
    ("Metal4", [(50, 0)], (50, 22), (50, 24)),
    ("Metal5", [(67, 0)], (67, 22), (67, 24)),
    ("TopMetal1", [(126, 0)], (126, 22), (126, 24)),
    ("TopMetal2", [(134, 0)], (134, 22), (134, 24)),
]

def region(layout, top, ld):
    idx = layout.find_layer(ld[0], ld[1])
    if idx is None:
        return db.Region()
    r = db.Region(top.begin_shapes_rec(idx))
    return r

def windows(bbox, size, step):
    """The density rules' windows: a grid from the lower left, and extra
    windows flush with the top and right edges where the grid stops short."""
    def starts(lo, hi):
        span = hi - lo
        if span <= size:
            return [lo]
        n = 1 + int((span - size) // step)
        s = [lo + i * step for i in range(n)]
        if s[-1] + size < hi:
            s.append(hi - size)
        return s
    return [(x, y) for x in starts(bbox.left, bbox.right) for y in starts(bbox.bottom, bbox.top)]

def main():
    p = argparse.ArgumentParser(description=__doc__)
    p.add_argument("gds")
    p.add_argument("--json")
    p.add_argument("--window", type=float, default=800.0)
    a = p.parse_args()
    t0 = time.time()
    layout = db.Layout()
    layout.read(a.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    pr = region(layout, top, (189, 0)).merged()
    if not pr.is_empty():
        chip, source = pr, "prBoundary"
    else:
        chip, source = db.Region(top.bbox()), "extent"
    bbox = chip.bbox()
    chip_area = chip.area() * dbu * dbu
    size = int(round(a.window / dbu)); step = size // 2
    wins = windows(bbox, size, step)
    out = {"gds": a.gds, "top": top.name, "chip": source, "chip_area_um2": chip_area,
           "bbox_um": [bbox.left * dbu, bbox.bottom * dbu, bbox.right * dbu, bbox.top * dbu],
           "windows": len(wins), "layers": {}}
    for name, drawn, filler, slit in LAYERS:
        r = db.Region()
        for ld in drawn:
            r += region(layout, top, ld)
        f = region(layout, top, filler)
        r += f
        r.merge()
        if slit:
            s = region(layout, top, slit)
            if not s.is_empty():
                r -= s
        area = r.area() * dbu * dbu
        fill_area = f.merged().area() * dbu * dbu
        dens = []
        for (x, y) in wins:
            box = db.Box(x, y, x + size, y + size) & bbox
            wa = (chip & db.Region(box)).area()
            la = (r & db.Region(box)).area()
            dens.append((la / wa if wa else 0.0, x * dbu, y * dbu))
        lo = min(dens); hi = max(dens)
        out["layers"][name] = {"area_um2": area, "fill_um2": fill_area, "global_pct": 100 * area / chip_area,
                               "window_min_pct": 100 * lo[0], "window_min_at": [lo[1], lo[2]],
                               "window_max_pct": 100 * hi[0], "window_max_at": [hi[1], hi[2]]}
        print(f"{name:10s} global {100*area/chip_area:6.2f}%  fill {fill_area:12.0f} um2  window {100*lo[0]:6.2f}% at ({lo[1]:.0f},{lo[2]:.0f}) .. {100*hi[0]:6.2f}% at ({hi[1]:.0f},{hi[2]:.0f})", flush=True)
    out["seconds"] = round(time.time() - t0, 1)
    print(f"{top.name}: chip {source} {chip_area:.0f} um2, {len(wins)} windows, {out['seconds']} s")
    if a.json:
        json.dump(out, open(a.json, "w"), indent=1)

if __name__ == "__main__":
    sys.exit(main())
