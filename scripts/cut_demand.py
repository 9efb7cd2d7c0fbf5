#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_demand.py  Routed wires across floorplan cut lines
# ----------------------------------------------------------------------------
import argparse
import re
import sys

from check_floorplan import read_def, read_lef_sizes, read_settings
from region_use import regions_of

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PITCH = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}


# ============================================================================
# Wires
# ============================================================================
def read_wires(path):
    """Straight signal wire segments (layer, x0, y0, x1, y1) in um, from the
    regular wiring of NETS."""
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"cut_demand: no NETS in {path}")
    wires = []
    for entry in section.group(1).split(";\n"):
        for path_text in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = path_text.split()
            if not words or words[0] not in LAYERS:
                continue
            layer = words[0]
            points = []
            for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", path_text):
                x_text, y_text = match.groups()
                x = points[-1][0] if x_text == "*" else int(x_text) / units
                y = points[-1][1] if y_text == "*" else int(y_text) / units
                points.append((x, y))
            for start, end in zip(points, points[1:]):
                if start != end:
                    wires.append((layer, start[0], start[1], end[0], end[1]))
    return wires


def crossings(wires, cut):
    """Segments of each layer that cross a horizontal or vertical cut line."""
    x0, y0, x1, y1 = cut
    counts = {layer: 0 for layer in LAYERS}
    for layer, ax, ay, bx, by in wires:
        if y0 == y1 and ax == bx:
            low, high = min(ay, by), max(ay, by)
            if low < y0 < high and x0 <= ax <= x1:
                counts[layer] += 1
        elif x0 == x1 and ay == by:
            low, high = min(ax, bx), max(ax, bx)
            if low < x0 < high and y0 <= ay <= y1:
                counts[layer] += 1
    return counts


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Wires of each layer across the cut lines of the floorplan.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, _ = read_lef_sizes(args.lef)
    design = read_def(args.def_path)
    regions = dict(regions_of(design, sizes, settings))
    wires = read_wires(args.def_path)
    if not wires:
        sys.exit(f"cut_demand: no routed wires in {args.def_path}")

    pocket = regions["south pocket"]
    band = regions["central band"]
    inbound, outbound = regions["inbound channel"], regions["outbound channel"]
    cuts = [
        ("pocket top", (pocket[0], pocket[3], pocket[2], pocket[3])),
        ("inbound channel mouth", (inbound[2], inbound[1], inbound[2], inbound[3])),
        ("outbound channel mouth", (outbound[0], outbound[1], outbound[0], outbound[3])),
    ]
    if "north middle" in regions:
        middle = regions["north middle"]
        cuts += [
            ("north middle bottom", (middle[0], middle[1], middle[2], middle[1])),
            ("band, west of north middle", (middle[0], band[1], middle[0], band[3])),
        ]
    else:
        north_west, north_east = regions["north-west corner"], regions["north-east corner"]
        cuts[1:1] = [
            ("north-west bottom", (north_west[0], north_west[1], north_west[2], north_west[1])),
            ("north-east bottom", (north_east[0], north_east[1], north_east[2], north_east[1])),
        ]
        cuts.append(("band, west of scratchpad", (north_west[2], band[1], north_west[2], band[3])))
    print(f"{'cut':26s} {'length':>7s} " + " ".join(f"{layer:>7s}" for layer in LAYERS) + "   tracks M2/M4 or M3/M5")
    for name, cut in cuts:
        counts = crossings(wires, cut)
        length = (cut[2] - cut[0]) + (cut[3] - cut[1])
        across = ("Metal2", "Metal4") if cut[1] == cut[3] else ("Metal3", "Metal5")
        tracks = "/".join(str(int(length / PITCH[layer])) for layer in across)
        print(f"{name:26s} {length:7.2f} " + " ".join(f"{counts[layer]:7d}" for layer in LAYERS) + f"   {tracks}")
    print(f"wire segments read: {len(wires)}")


if __name__ == "__main__":
    main()
