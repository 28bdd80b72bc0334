#!/usr/bin/env python3
"""Density of a filled layout along its die edges, and the distance that a
chip's fill must keep from them, as tables for the integration notes."""

import argparse
import json
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow"))
from density import LAYERS  # noqa: E402

FILLER = 22
EDGES = ("west", "east", "south", "north")

# Filler space and filler-to-layer space of each filled layer: the keys of
# the kit's rule values and the SG13G2 Layout Rules section that gives them
SPACING = {
    "Activ": ("AFil_b", "AFil_c1", "5.6"),
    "Metal1": ("MFil_b", "MFil_c", "5.18"),
    "Metal2": ("MFil_b", "MFil_c", "5.18"),
    "Metal3": ("MFil_b", "MFil_c", "5.18"),
    "Metal4": ("MFil_b", "MFil_c", "5.18"),
    "Metal5": ("MFil_b", "MFil_c", "5.18"),
    "TopMetal1": ("TM1Fil_b", "TM1Fil_c", "5.23"),
    "TopMetal2": ("TM2Fil_b", "TM2Fil_c", "5.26"),
}


def band(die, edge, width):
    if edge == "west":
        return db.Box(die.left, die.bottom, die.left + width, die.top)
    if edge == "east":
        return db.Box(die.right - width, die.bottom, die.right, die.top)
    if edge == "south":
        return db.Box(die.left, die.bottom, die.right, die.bottom + width)
    return db.Box(die.left, die.top - width, die.right, die.top)


def edge_windows(die, edge, size):
    """Windows of the density rules' size that lie against one edge, from one
    corner in steps of half their size, the last flush with the far corner."""
    along = die.width() if edge in ("south", "north") else die.height()
    starts = list(range(0, max(along - size, 0) + 1, size // 2))
    if starts[-1] + size < along:
        starts.append(along - size)
    boxes = []
    for start in starts:
        if edge == "west":
            boxes.append(db.Box(die.left, die.bottom + start, die.left + size, die.bottom + start + size))
        elif edge == "east":
            boxes.append(db.Box(die.right - size, die.bottom + start, die.right, die.bottom + start + size))
        elif edge == "south":
            boxes.append(db.Box(die.left + start, die.bottom, die.left + start + size, die.bottom + size))
        else:
            boxes.append(db.Box(die.left + start, die.top - size, die.left + start + size, die.top))
    return boxes


def gap(region, die, edge):
    """Distance from an edge to the nearest shape of a region, in dbu, or None."""
    if region.is_empty():
        return None
    boxes = [polygon.bbox() for polygon in region.each()]
    if edge == "west":
        return min(box.left - die.left for box in boxes)
    if edge == "east":
        return min(die.right - box.right for box in boxes)
    if edge == "south":
        return min(box.bottom - die.bottom for box in boxes)
    return min(die.top - box.top for box in boxes)


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the level's filled GDS")
    parser.add_argument("--rules", required=True, help="the kit's DRC rule values (JSON)")
    parser.add_argument("--band", type=float, default=50.0, help="width of the band along each edge, um")
    parser.add_argument("--window", type=float, default=800.0, help="density window, um")
    parser.add_argument("--json", help="the figures as JSON")
    args = parser.parse_args()

    try:
        with open(args.rules) as handle:
            rules = json.load(handle)["drc_rules"]
        missing = [key for keys in SPACING.values() for key in keys[:2] if key not in rules]
        if missing:
            raise ValueError(f"no {', '.join(sorted(set(missing)))} in {args.rules}")
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"edge_density: {error}", file=sys.stderr)
        return 1
    if len(layout.top_cells()) != 1:
        print(f"edge_density: {len(layout.top_cells())} top cells in {args.gds}", file=sys.stderr)
        return 1
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    width = int(round(args.band / dbu))
    size = int(round(args.window / dbu))

    def shapes(pairs, box):
        region = db.Region()
        for number, datatype in pairs:
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec_overlapping(index, box))
        return region & db.Region(box)

    def density(drawn, filler, slit, box):
        covered = (shapes(drawn + [filler], box)).merged()
        if slit:
            covered -= shapes([slit], box)
        return covered.area() / box.area()

    figures = {"gds": args.gds, "top": top.name, "band_um": args.band, "window_um": args.window, "layers": {}}
    for name, drawn, filler, slit in LAYERS:
        entry = {"band_pct": {}, "windows": [], "fill_gap_um": {}, "drawn_gap_um": {}}
        for edge in EDGES:
            strip = band(die, edge, width)
            entry["band_pct"][edge] = 100 * density(drawn, filler, slit, strip)
            for box in edge_windows(die, edge, size):
                entry["windows"].append((edge, box.left * dbu, box.bottom * dbu, 100 * density(drawn, filler, slit, box)))
            fill_gap = gap(shapes([filler], strip), die, edge)
            drawn_gap = gap(shapes(drawn, strip), die, edge)
            entry["fill_gap_um"][edge] = None if fill_gap is None else fill_gap * dbu
            entry["drawn_gap_um"][edge] = None if drawn_gap is None else drawn_gap * dbu
        figures["layers"][name] = entry
        low = min(entry["windows"], key=lambda window: window[3])
        print(f"edge_density: {name:9s} bands " + " ".join(f"{edge} {entry['band_pct'][edge]:5.1f}%" for edge in EDGES)
              + f", lowest window {low[3]:.1f}%", file=sys.stderr, flush=True)

    def percent(value):
        return f"{value:.1f}"

    def distance(values):
        known = [value for value in values.values() if value is not None]
        return f"{min(known):.2f}" if known else f"none within {args.band:g}"

    band_rows = []
    window_rows = []
    keep_rows = []
    for name, entry in figures["layers"].items():
        band_rows.append([name] + [percent(entry["band_pct"][edge]) for edge in EDGES])
        low = min(entry["windows"], key=lambda window: window[3])
        high = max(entry["windows"], key=lambda window: window[3])
        window_rows.append([name, f"{percent(low[3])} ({low[0]}, at {low[1]:,.0f}, {low[2]:,.0f})",
                            f"{percent(high[3])} ({high[0]}, at {high[1]:,.0f}, {high[2]:,.0f})"])
        if name not in SPACING:
            continue
        space_key, layer_key, section = SPACING[name]
        fill_gaps = [value for value in entry["fill_gap_um"].values() if value is not None]
        drawn_gaps = [value for value in entry["drawn_gap_um"].values() if value is not None]
        # The fill stage may place fill half the filler space from the edge,
        # wherever this layout's fill happens to stop
        need = [rules[space_key] - min(fill_gaps + [rules[space_key] / 2])]
        if drawn_gaps:
            need.append(rules[layer_key] - min(drawn_gaps))
        entry["chip_keepout_um"] = max(need)
        keep_rows.append([name, distance(entry["fill_gap_um"]), distance(entry["drawn_gap_um"]),
                          f"{rules[space_key]:g} ({space_key.replace('_', '.')})",
                          f"{rules[layer_key]:g} ({layer_key.replace('_', '.')})", section,
                          f"{max(need):.2f}"])

    windows = len(figures["layers"][LAYERS[0][0]]["windows"])
    source = f"scripts/edge_density.py from {os.path.basename(args.gds)} ({top.name})"
    print(f".. Table written by {source}\n")
    print(table(["Layer", "Our fill from the edge (um)", "Our other shapes from the edge (um)",
                 "Filler space (um)", "Filler to layer (um)", "Section", "Chip's fill keeps from the edge (um)"],
                keep_rows, [12, 14, 14, 16, 16, 10, 18]))
    print(f".. Tables written by {source}, {args.band:g} um bands and {windows} windows of {args.window:g} um\n")
    print(table(["Layer"] + [f"{edge.capitalize()} band (%)" for edge in EDGES], band_rows, [16, 21, 21, 21, 21]))
    print(table(["Layer", f"Lowest {args.window:g} um edge window (%), lower left corner (um)",
                 "Highest (%), lower left corner (um)"], window_rows, [16, 42, 42]))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
