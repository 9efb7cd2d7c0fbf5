#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gds.py  GDS of the final DEF with the kit's cell layouts
# ----------------------------------------------------------------------------
import argparse
import os
import sys
import tempfile

import klayout.db as db


def layer_map(path, folder):
    # Component outlines and names would land on real layers, so they go
    with open(path) as source:
        lines = [line for line in source if not line.split()[:2] in (["COMP", "ALL"], ["NAME", "COMP"])]
    copy = os.path.join(folder, "layers.map")
    with open(copy, "w") as target:
        target.writelines(lines)
    return copy


def main():
    parser = argparse.ArgumentParser(description="Streams a DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEF")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the cells and macros")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--fill-gds", help="GDS whose top cell holds fill to draw into the top cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.map_file = layer_map(args.map, folder)
        config.lef_files = [os.path.abspath(path) for path in args.lef]
        config.read_lef_with_def = False
        config.produce_pins = True
        config.produce_labels = True
        config.produce_lef_pins = False
        config.produce_obstructions = False
        config.produce_cell_outlines = False
        config.dbu = 0.001
        # Cells stay empty here, and the kit's GDS fills them below
        config.macro_resolution_mode = 2
        layout = db.Layout()
        layout.read(args.def_path, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_path}")
    used = {layout.cell(index).name for index in top.called_cells()}

    # Cell layouts
    for path in args.gds:
        layout.read(path)
    empty = sorted(name for name in used if layout.cell(name) is None or layout.cell(name).is_empty())
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells, such as {empty[:5]}")

    # Cells of the libraries that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()
    if len(layout.top_cells()) != 1:
        sys.exit(f"merge_gds: {len(layout.top_cells())} top cells")

    # Fill that the DEF cannot carry, as shapes of the top cell itself
    if args.fill_gds:
        extra = db.Layout()
        extra.read(args.fill_gds)
        if len(extra.top_cells()) != 1 or extra.top_cells()[0].child_instances() != 0:
            sys.exit(f"merge_gds: {args.fill_gds} must hold one top cell of shapes alone")
        shapes_added = 0
        for index in extra.layer_indexes():
            region = db.Region(extra.top_cells()[0].shapes(index))
            if extra.dbu != layout.dbu:
                sys.exit(f"merge_gds: {args.fill_gds} has a database unit of {extra.dbu}")
            top.shapes(layout.layer(extra.get_info(index))).insert(region)
            shapes_added += region.count()
        if shapes_added == 0:
            sys.exit(f"merge_gds: no fill in {args.fill_gds}")
        print(f"merge_gds: {shapes_added} fill shapes from {args.fill_gds}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    labels = 0
    for layer in layout.layer_indexes():
        if layout.get_info(layer).datatype == 25:
            labels += top.shapes(layer).size()
    print(f"merge_gds: {len(used)} cells from {len(args.gds)} libraries, {labels} pin labels")
    print(f"merge_gds: top {args.top}, {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
