#!/usr/bin/env python3
"""Density of the kit's density layers over a layout's extent and in 800 um windows."""
import argparse
import json
import multiprocessing
import sys
import time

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

def measure(job):
    """Density of one layer: over the chip area and in every window."""
    path, name, window = job
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    chip, source = chip_of(layout, top)
    bbox = chip.bbox()
    size = int(round(window / dbu))
    wins = windows(bbox, size, size // 2)
    drawn, filler, slit = next((d, f, s) for n, d, f, s in LAYERS if n == name)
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
    chip_area = chip.area()
    dens = []
    for (x, y) in wins:
        box = db.Box(x, y, x + size, y + size) & bbox
        wa = (chip & db.Region(box)).area()
        la = (r & db.Region(box)).area()
        dens.append((la / wa if wa else 0.0, x * dbu, y * dbu))
    lo = min(dens)
    hi = max(dens)
    return name, {"area_um2": r.area() * dbu * dbu, "fill_um2": f.merged().area() * dbu * dbu,
                  "global_pct": 100 * r.area() / chip_area,
                  "window_min_pct": 100 * lo[0], "window_min_at": [lo[1], lo[2]],
                  "window_max_pct": 100 * hi[0], "window_max_at": [hi[1], hi[2]]}


def chip_of(layout, top):
    """The chip area of the density rules: prBoundary where drawn, else the
    layout's extent."""
    pr = region(layout, top, (189, 0)).merged()
    if not pr.is_empty():
        return pr, "prBoundary"
    return db.Region(top.bbox()), "extent"


def main():
    p = argparse.ArgumentParser(description=__doc__)
    p.add_argument("gds")
    p.add_argument("--json")
    p.add_argument("--window", type=float, default=800.0)
    p.add_argument("--jobs", type=int, default=1, help="layers measured side by side")
    a = p.parse_args()
    t0 = time.time()
    layout = db.Layout()
    layout.read(a.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    chip, source = chip_of(layout, top)
    bbox = chip.bbox()
    chip_area = chip.area() * dbu * dbu
    size = int(round(a.window / dbu))
    wins = windows(bbox, size, size // 2)
    out = {"gds": a.gds, "top": top.name, "chip": source, "chip_area_um2": chip_area,
           "bbox_um": [bbox.left * dbu, bbox.bottom * dbu, bbox.right * dbu, bbox.top * dbu],
           "window_um": a.window, "windows": len(wins), "layers": {}}
    jobs = [(a.gds, name, a.window) for name, _, _, _ in LAYERS]
    if a.jobs > 1:
        with multiprocessing.Pool(a.jobs) as pool:
            results = pool.map(measure, jobs)
    else:
        results = [measure(job) for job in jobs]
    for name, d in results:
        out["layers"][name] = d
        print(f"{name:10s} global {d['global_pct']:6.2f}%  fill {d['fill_um2']:12.0f} um2  "
              f"window {d['window_min_pct']:6.2f}% at ({d['window_min_at'][0]:.0f},{d['window_min_at'][1]:.0f}) .. "
              f"{d['window_max_pct']:6.2f}% at ({d['window_max_at'][0]:.0f},{d['window_max_at'][1]:.0f})", flush=True)
    out["seconds"] = round(time.time() - t0, 1)
    print(f"{top.name}: chip {source} {chip_area:.0f} um2, {len(wins)} windows, {out['seconds']} s")
    if a.json:
        with open(a.json, "w") as handle:
            json.dump(out, handle, indent=1)


if __name__ == "__main__":
    sys.exit(main())
