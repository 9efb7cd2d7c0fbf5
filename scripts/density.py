#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# density.py  Density of a GDS against the kit's rules
# ----------------------------------------------------------------------------
# Figures of each layer that the kit's density rules judge (SG13G2 Layout
# Rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25): over the die and in
# its 800 x 800 um windows, drawing and filler together, slits taken out.
import argparse
import json
import re
import sys

import klayout.db as db

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# Front-end layers, which the stream map does not name: purposes that count,
# read from the layer properties
FRONT_END = {"Activ": ["drawing", "filler", "mask"], "GatPoly": ["drawing", "filler"]}


# ============================================================================
# Kit files
# ============================================================================
def read_map(path):
    drawing, fill, die = {}, {}, None
    with open(path) as map_file:
        for line in map_file:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "DIEAREA":
                die = (number, datatype)
            elif "NET" in purposes:
                drawing[name] = (number, datatype)
            elif purposes == ["FILL"]:
                fill[name] = (number, datatype)
    return drawing, fill, die


def read_slits(path):
    # The stream map has no slit purpose, so it comes from the layer properties
    with open(path) as properties:
        text = properties.read()
    slits = {}
    for match in re.finditer(r"<name>(\w+)\.slit</name>\s*<source>(\d+)/(\d+)", text):
        slits[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return slits


def read_purposes(path):
    # Sources of the front-end purposes that count towards density
    with open(path) as properties:
        text = properties.read()
    sources = {}
    for layer, purposes in FRONT_END.items():
        for purpose in purposes:
            match = re.search(rf"<name>{layer}\.{purpose}</name>\s*<source>(\d+)/(\d+)", text)
            if match:
                sources.setdefault(layer, []).append((int(match.group(1)), int(match.group(2))))
    return sources


def read_rules(paths):
    values = {}
    for path in paths:
        with open(path) as rules_file:
            values.update(json.load(rules_file)["drc_rules"])
    return values


def layer_rules(values, layer):
    # name, scope (global or window), bound (min or max), limit
    if layer == "Activ":
        return [("AFil.g", "global", "min", values["AFil_g"]), ("AFil.g1", "global", "max", values["AFil_g1"]),
                ("AFil.g2", "window", "min", values["AFil_g2"]), ("AFil.g3", "window", "max", values["AFil_g3"])]
    if layer == "GatPoly":
        return [("GFil.g", "global", "min", values["GFil_g"])]
    if layer.startswith("TopMetal"):
        index = layer[-1]
        return [(f"TM{index}.c", "global", "min", values[f"TM{index}_c"]),
                (f"TM{index}.d", "global", "max", values[f"TM{index}_d"])]
    index = layer[-1]
    key = "M1" if index == "1" else "Mn"
    return [
        (f"M{index}.j", "global", "min", values[f"{key}_j"]),
        (f"M{index}.k", "global", "max", values[f"{key}_k"]),
        (f"M{index}Fil.h", "window", "min", values["MFil_h"]),
        (f"M{index}Fil.k", "window", "max", values["MFil_k"]),
    ]


# ============================================================================
# Windows
# ============================================================================
def window_starts(low, length, size, step):
    # Windows step from the lower left, and one more sits flush with the far
    # edge where the steps fall short of it, as in the kit's deck
    if length <= size:
        return [low]
    count = 1 + int((length - size) // step)
    starts = [low + index * step for index in range(count)]
    if starts[-1] + size < low + length:
        starts.append(low + length - size)
    return starts


def windows(die, size, step):
    boxes = []
    for x in window_starts(die.left, die.width(), size, step):
        for y in window_starts(die.bottom, die.height(), size, step):
            boxes.append(db.DBox(x, y, x + size, y + size) & die)
    return boxes


# ============================================================================
# Measurement
# ============================================================================
def region(layout, top, source):
    index = layout.find_layer(source[0], source[1]) if source else None
    if index is None:
        return None
    return db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description="Reports the density of a GDS against the kit's rules.")
    parser.add_argument("--gds", required=True, help="GDS to measure")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--map", required=True, help="stream layer map of the kit")
    parser.add_argument("--properties", required=True, help="layer properties of the kit, for the slit layers")
    parser.add_argument("--rules", nargs="+", required=True, help="rule values of the kit, later files override")
    parser.add_argument("--edge", type=float, default=0.0, help="width of a band along the die edge to measure, um")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    drawing, fill, die_layer = read_map(args.map)
    slits = read_slits(args.properties)
    values = read_rules(args.rules)
    missing = [layer for layer in LAYERS if layer not in drawing]
    if missing or die_layer is None:
        sys.exit(f"density: {args.map} lacks {', '.join(missing) or 'DIEAREA'}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"density: no cell {args.top} in {args.gds}")
    dbu = layout.dbu

    # Die from its outline, else the extent of the layout
    outline = region(layout, top, die_layer)
    if outline is not None and not outline.is_empty():
        die = outline.bbox().to_dtype(dbu)
        die_source = f"die outline {die_layer[0]}/{die_layer[1]}"
    else:
        die = top.dbbox()
        die_source = "extent of the layout"
    die_area = die.area()

    size = values["MFil_h_w"]
    boxes = windows(die, size, 0.5 * size)

    # Drawing and fill less slits, as the deck counts them. The front-end
    # layers and every metal layer that the block draws must have shapes;
    # TopMetal2 is the chip's and may be empty.
    purposes = read_purposes(args.properties)
    sources = {layer: purposes.get(layer, []) for layer in FRONT_END}
    for layer in LAYERS:
        sources[layer] = [drawing[layer]] + ([fill[layer]] if layer in fill else [])
    sources["TopMetal2"] = [drawing["TopMetal2"]] + ([fill["TopMetal2"]] if "TopMetal2" in fill else [])
    results, unreadable = [], []
    for layer, layer_sources in sources.items():
        shapes = db.Region()
        for source in layer_sources:
            part = region(layout, top, source)
            if part is not None:
                shapes += part
        if shapes.is_empty() and layer != "TopMetal2":
            unreadable.append(f"{layer} ({', '.join(f'{number}/{datatype}' for number, datatype in layer_sources)})")
            continue
        slit = region(layout, top, slits.get(layer))
        if slit is not None:
            shapes -= slit
        shapes.merge()
        area = shapes.area() * dbu * dbu
        window_densities = [shapes.area(box.to_itype(dbu)) * dbu * dbu / box.area() for box in boxes]
        edge_density = None
        if args.edge > 0:
            band = db.Region(die.to_itype(dbu)) - db.Region(die.enlarged(-args.edge, -args.edge).to_itype(dbu))
            edge_density = (shapes & band).area() / band.area()
        results.append((layer, area / die_area, min(window_densities), max(window_densities), edge_density))
        print(f"density: {layer} {100 * area / die_area:.2f}%")
    if unreadable:
        sys.exit(f"density: no shapes on {', '.join(unreadable)} in {args.gds}")

    # Report
    lines = [
        f"Metal density of {args.gds}, top cell {args.top}",
        f"Die {die.width():.2f} x {die.height():.2f} um from the {die_source}",
        f"Windows {size:g} x {size:g} um at a step of {0.5 * size:g} um, {len(boxes)} windows clipped to the die",
        "",
        f"{'layer':<10} {'gds':>6} {'die %':>7} {'min window %':>13} {'max window %':>13}"
        + (f" {f'edge {args.edge:g} um %':>15}" if args.edge > 0 else ""),
    ]
    for layer, die_density, low, high, edge_density in results:
        source = f"{sources[layer][0][0]}/{sources[layer][0][1]}"
        lines.append(f"{layer:<10} {source:>6} {100 * die_density:7.2f} {100 * low:13.2f} {100 * high:13.2f}"
                     + (f" {100 * edge_density:15.2f}" if edge_density is not None else ""))

    lines += ["", f"{'rule':<9} {'layer':<10} {'scope':<7} {'limit':>9} {'measured':>9}  result"]
    failed = 0
    for layer, die_density, low, high, _ in results:
        for name, scope, bound, limit in layer_rules(values, layer):
            if scope == "global":
                measured = die_density
            else:
                measured = low if bound == "min" else high
            passed = measured >= limit if bound == "min" else measured <= limit
            failed += not passed
            sign = ">=" if bound == "min" else "<="
            lines.append(f"{name:<9} {layer:<10} {scope:<7} {sign} {100 * limit:5.1f}% {100 * measured:8.2f}%  "
                         f"{'pass' if passed else 'FAIL'}")
    lines += ["", f"{failed} rules fail"]

    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"density: {failed} rules fail, wrote {args.out}")


if __name__ == "__main__":
    main()
