#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells, SRAMs and partitions."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--partition", nargs="*", default=[], help="layouts of hardened partitions")
    parser.add_argument("--extra", nargs="*", default=[], help="GDS whose top cell's shapes go into the top cell (front-end fill)")
    parser.add_argument("--map", required=True, help="layer map of the DEF's layers and purposes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF paths are given whole, so the vias of the DEF are drawn
    # wherever the DEF lies.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.map_file = args.map
    config.macro_resolution_mode = 0
    config.macro_layout_files = args.gds
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.dbu = 0.001

    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A partition's GDS brings the same cells and vias as the top. Read as a
    # macro layout, its copies are renamed (sg13g2_inv_1$1), so it is read
    # over the DEF instead: each cell of the same name, the partition's
    # abstract too, is replaced by the one from its GDS.
    for partition in args.partition:
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(partition, merge)

    # Shapes drawn in the top cell alone, such as the front-end fill
    for extra in args.extra:
        other = db.Layout()
        other.read(extra)
        if abs(other.dbu - layout.dbu) > 1e-12:
            print(f"merge_gds: {extra} has another unit", file=sys.stderr)
            return 1
        source = other.top_cell()
        if list(source.each_inst()):
            print(f"merge_gds: {extra} holds cells; only shapes may join the top cell", file=sys.stderr)
            return 1
        for index in other.layer_indexes():
            info = other.get_info(index)
            top.shapes(layout.layer(info.layer, info.datatype)).insert(source.shapes(index))

    # Every placed master must have come with its layout
    empty = set()
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.bbox().empty() or child.is_ghost_cell():
            empty.add(child.name)
    if empty:
        print("merge_gds: no layout for " + " ".join(sorted(empty)), file=sys.stderr)
        return 1

    # No dates in the header, so that equal layouts give equal files
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_gds: {top.name} with {len(list(top.each_child_cell()))} masters to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
