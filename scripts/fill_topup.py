#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_topup.py  Metal top-up and front-end fill of a GDS
# ----------------------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402
from density import read_map, read_purposes, read_rules, windows  # noqa: E402

DIRECTIONS = {"Metal1": "x", "Metal2": "y", "Metal3": "x", "Metal4": "y", "Metal5": "x"}

# Front-end layers that fill keeps its clearance from, from the layer
# properties: wells, implants and blocks as well as drawn diffusion and poly
FRONT_KEEP = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "NWell.drawing", "nBuLay.drawing",
              "pSD.drawing", "nSD.block", "SalBlock.drawing", "TRANS.drawing", "PWell.block",
              "Activ.nofill", "GatPoly.nofill"]


def number(settings, name):
    return float(settings[name])


def source_of(properties, name):
    import re
    match = re.search(rf"<name>{re.escape(name)}</name>\s*<source>(\d+)/(\d+)", properties)
    return (int(match.group(1)), int(match.group(2))) if match else None


def shapes(layout, top, source):
    index = layout.find_layer(*source)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def box_region(box, dbu):
    return db.Region(db.DBox(*box).to_itype(dbu)) if isinstance(box, tuple) else db.Region(box.to_itype(dbu))


# ============================================================================
# Fill of a free region by passes of shrinking shapes
# ============================================================================
def fill_passes(layout, free, sizes, space, direction):
    dbu = layout.dbu
    placed = db.Region()
    remaining = free.dup()
    for width, height in sizes:
        if direction == "y":
            width, height = min(width, height), max(width, height)
        else:
            width, height = max(width, height), min(width, height)
        cell = layout.create_cell(f"FILL_{width:g}x{height:g}")
        shape = db.DBox(0, 0, width, height).to_itype(dbu)
        footprint = db.DBox(-space / 2, -space / 2, width + space / 2, height + space / 2).to_itype(dbu)
        scratch = layout.create_cell("FILL_SCRATCH")
        left = db.Region()
        # Footprints carry half the spacing on each side, so abutting ones
        # keep the full spacing, and the region is grown by that half
        scratch.fill_region(remaining.sized(int(round(space / 2 / dbu))), cell.cell_index(), footprint,
                            None, left, db.Vector(), None)
        for instance in scratch.each_inst():
            placed.insert(shape.transformed(instance.trans))
        scratch.delete()
        cell.delete()
        remaining = remaining - placed.sized(int(round(space / dbu)))
    return placed


def main():
    parser = argparse.ArgumentParser(description="Tops up metal fill under its aims and draws front-end fill.")
    parser.add_argument("--gds", required=True, help="GDS of the database with the router's fill")
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True, help="flow settings with the fill figures")
    parser.add_argument("--map", required=True, help="stream layer map of the kit")
    parser.add_argument("--properties", required=True, help="layer properties of the kit")
    parser.add_argument("--rules", nargs="+", required=True, help="rule values of the kit, later files override")
    parser.add_argument("--srams", nargs="+", required=True, help="SRAM cell names")
    parser.add_argument("--keepouts", required=True, help="keep-outs of the router's fill: layer and corners")
    parser.add_argument("--metal", required=True, help="top-up shapes to write, one per line")
    parser.add_argument("--front", required=True, help="GDS of the front-end fill to write")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    drawing, fill, die_layer = read_map(args.map)
    values = read_rules(args.rules)
    with open(args.properties) as properties_file:
        properties = properties_file.read()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"topup: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    die = shapes(layout, top, die_layer).bbox().to_dtype(dbu)
    if die.empty():
        sys.exit(f"topup: no die outline in {args.gds}")
    die_region = box_region(die, dbu)
    boxes = windows(die, values["MFil_h_w"], 0.5 * values["MFil_h_w"])

    # SRAM outlines and signal pins, found in the layout
    srams = [instance.dbbox() for instance in top.each_inst() if instance.cell.name in args.srams]
    if len(srams) == 0:
        sys.exit("topup: no SRAM instance found")
    print(f"topup: {len(srams)} SRAMs")

    # ------------------------------------------------------------------------
    # Metal top-up
    # ------------------------------------------------------------------------
    metal_layers = settings["fill_metal_layers"]
    shape_list = [float(value) for value in settings["fill_metal_shapes"]]
    sizes = list(zip(shape_list[0::2], shape_list[1::2]))
    space = number(settings, "fill_metal_space")
    clearance = number(settings, "fill_metal_clearance")
    edge = number(settings, "fill_metal_edge")
    keepouts = {}
    with open(args.keepouts) as keepout_file:
        for line in keepout_file:
            words = line.split()
            if len(words) != 5:
                sys.exit(f"topup: unreadable keep-out '{line.strip()}'")
            keepouts.setdefault(words[0], db.Region()).insert(db.Box(*(int(word) for word in words[1:])))
    if not keepouts:
        sys.exit(f"topup: no keep-out in {args.keepouts}")
    aim_die = number(settings, "fill_aim_die")
    aim_window = number(settings, "fill_aim_window")

    lines = []
    for layer in metal_layers:
        metal = shapes(layout, top, drawing[layer]) + shapes(layout, top, fill[layer])
        pins = shapes(layout, top, (drawing[layer][0], 2))
        metal.merge()
        density = metal.area() * dbu * dbu / die.area()
        worst = min(metal.area(box.to_itype(dbu)) * dbu * dbu / box.area() for box in boxes)
        if density >= aim_die and worst >= aim_window:
            print(f"topup: {layer} {100 * density:.2f}% over the die, {100 * worst:.2f}% worst window, none added")
            continue

        # Free space: the die less its edge band, less all metal with its
        # clearance, less the keep-outs of the router's fill
        blocked = metal.sized(int(round(clearance / dbu))) + pins.sized(int(round(clearance / dbu)))
        blocked += keepouts.get(layer, db.Region())
        free = box_region(die.enlarged(-edge, -edge), dbu) - blocked
        free.merge()

        added = fill_passes(layout, free, sizes, space, DIRECTIONS[layer])
        after = metal + added
        after.merge()
        density_after = after.area() * dbu * dbu / die.area()
        worst_after = min(after.area(box.to_itype(dbu)) * dbu * dbu / box.area() for box in boxes)
        for polygon in added.each():
            box = polygon.bbox()
            lines.append(f"{layer} {box.left} {box.bottom} {box.right} {box.top}")
        print(f"topup: {layer} {100 * density:.2f}% -> {100 * density_after:.2f}% over the die, "
              f"worst window {100 * worst:.2f}% -> {100 * worst_after:.2f}%, {added.count()} shapes added")

    with open(args.metal, "w") as out:
        out.write("\n".join(lines) + ("\n" if lines else ""))

    # ------------------------------------------------------------------------
    # Front-end fill
    # ------------------------------------------------------------------------
    front_clearance = number(settings, "fill_front_clearance")
    front_edge = number(settings, "fill_front_edge")
    pitch = number(settings, "fill_front_pitch")
    activ_size = number(settings, "fill_activ_size")
    gatpoly_size = number(settings, "fill_gatpoly_size")

    # Every instance outline, cells and fillers included, and every drawn
    # front-end shape, with the clearance. The stream holds the router's fill
    # as one cell over the whole die, which is no instance of the design.
    blocked = db.Region()
    for instance in top.each_inst():
        if instance.cell.name != f"{args.top}_DEF_FILL":
            blocked.insert(instance.bbox())
    for name in FRONT_KEEP:
        source = source_of(properties, name)
        if source is not None:
            blocked += shapes(layout, top, source)
    blocked = blocked.sized(int(round(front_clearance / dbu)))
    free = box_region(die.enlarged(-front_edge, -front_edge), dbu) - blocked
    free.merge()

    activ = db.Region()
    gatpoly = db.Region()
    columns = int(die.width() // pitch)
    rows = int(die.height() // pitch)
    for column in range(columns):
        for row in range(rows):
            size = activ_size if (column + row) % 2 == 0 else gatpoly_size
            x = die.left + column * pitch + (pitch - size) / 2
            y = die.bottom + row * pitch + (pitch - size) / 2
            square = db.DBox(x, y, x + size, y + size).to_itype(dbu)
            (activ if size == activ_size else gatpoly).insert(square)
    activ = activ.inside(free)
    gatpoly = gatpoly.inside(free)

    front = db.Layout()
    front.dbu = dbu
    front_top = front.create_cell(args.top)
    activ_source = source_of(properties, "Activ.filler")
    gatpoly_source = source_of(properties, "GatPoly.filler")
    if activ_source is None or gatpoly_source is None:
        sys.exit("topup: the layer properties lack Activ.filler or GatPoly.filler")
    front_top.shapes(front.layer(*activ_source)).insert(activ)
    front_top.shapes(front.layer(*gatpoly_source)).insert(gatpoly)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    front.write(args.front, save)
    print(f"topup: front end {activ.count()} Activ squares ({activ.area() * dbu * dbu:.0f} um2), "
          f"{gatpoly.count()} GatPoly squares ({gatpoly.area() * dbu * dbu:.0f} um2)")


if __name__ == "__main__":
    main()
