#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# region_use.py  Row area and cell area by floorplan region
# ----------------------------------------------------------------------------
import argparse
import re
import sys

from check_floorplan import read_def, read_lef_sizes, read_settings, sram_masters

FILLERS = ("sg13g2_fill_", "sg13g2_decap_")


# ============================================================================
# Regions
# ============================================================================
def regions_of(design, sizes, settings):
    """Regions bounded by the SRAMs and their halos: the south pocket between
    the stream pairs, the channel of each pair, the band between the stream
    pairs and the scratchpad banks, and the rows beside the banks at the
    north edge."""
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    row_height = float(settings["fp_row_height"])
    arrangement = settings.get("macro_arrangement", "stacked")
    rows = design["rows"]
    x0, y0 = min(row[0] for row in rows), min(row[1] for row in rows)
    x1 = max(row[2] for row in rows)
    y1 = max(row[1] for row in rows) + row_height
    die = design["die"]
    x0, y0, x1, y1 = min(x0, die[0] + 14.88), min(y0, die[1] + 15.12), max(x1, die[2] - 14.88), max(y1, die[3] - 15.12)

    masters = sram_masters(settings)
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] not in masters:
            continue
        width, height = sizes[component["master"]]
        boxes[name.split(".")[0]] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    for name in ("u_ibuf0", "u_ibuf1", "u_obuf0", "u_obuf1", "u_spad0", "u_spad1"):
        if name not in boxes:
            sys.exit(f"region_use: no SRAM {name}.u_macro in the DEF")

    south_top = max(boxes["u_ibuf1"][3], boxes["u_obuf1"][3]) + halo_y
    north_bottom = min(boxes["u_spad0"][1], boxes["u_spad1"][1]) - halo_y
    regions = [
        ("south pocket", (boxes["u_ibuf0"][2] + halo_x, y0, boxes["u_obuf0"][0] - halo_x, south_top)),
        ("inbound channel", (x0, boxes["u_ibuf0"][3] + halo_y, boxes["u_ibuf0"][2] + halo_x, boxes["u_ibuf1"][1] - halo_y)),
        ("outbound channel", (boxes["u_obuf0"][0] - halo_x, boxes["u_obuf0"][3] + halo_y, x1, boxes["u_obuf1"][1] - halo_y)),
        ("central band", (x0, south_top, x1, north_bottom)),
    ]
    if arrangement == "stacked":
        regions += [
            ("scratchpad channel", (boxes["u_spad0"][0] - halo_x, boxes["u_spad0"][3] + halo_y,
                                    boxes["u_spad0"][2] + halo_x, boxes["u_spad1"][1] - halo_y)),
            ("north-west corner", (x0, north_bottom, boxes["u_spad0"][0] - halo_x, y1)),
            ("north-east corner", (boxes["u_spad0"][2] + halo_x, north_bottom, x1, y1)),
        ]
    elif arrangement == "side":
        regions += [
            ("north-west corner", (x0, north_bottom, boxes["u_spad0"][0] - halo_x, y1)),
            ("north-east corner", (boxes["u_spad1"][2] + halo_x, north_bottom, x1, y1)),
        ]
    elif arrangement == "split":
        regions += [
            ("north middle", (boxes["u_spad0"][2] + halo_x, north_bottom, boxes["u_spad1"][0] - halo_x, y1)),
        ]
    else:
        sys.exit(f"region_use: unknown arrangement {arrangement}")
    return regions


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Row and cell area of each floorplan region of a DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, _ = read_lef_sizes(args.lef)
    design = read_def(args.def_path)
    row_height = float(settings["fp_row_height"])
    regions = regions_of(design, sizes, settings)

    row_area = {name: 0.0 for name, _ in regions}
    cell_area = {name: 0.0 for name, _ in regions}
    for row in design["rows"]:
        box = (row[0], row[1], row[2], row[1] + row_height)
        for name, region in regions:
            row_area[name] += overlap(box, region)
    unplaced = 0
    outside = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master in sram_masters(settings) or master.startswith(FILLERS):
            continue
        if component["x"] is None:
            unplaced += 1
            continue
        width, height = sizes[master]
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for region_name, region in regions:
            if region[0] <= centre[0] < region[2] and region[1] <= centre[1] < region[3]:
                cell_area[region_name] += width * height
                break
        else:
            outside += width * height
    if unplaced:
        sys.exit(f"region_use: {unplaced} cells unplaced in {args.def_path}")

    print(f"{'region':20s} {'x0':>8s} {'y0':>8s} {'x1':>8s} {'y1':>8s} {'rows um2':>10s} {'cells um2':>10s} {'use':>6s}")
    for name, region in regions:
        use = cell_area[name] / row_area[name] if row_area[name] else 0.0
        print(f"{name:20s} {region[0]:8.2f} {region[1]:8.2f} {region[2]:8.2f} {region[3]:8.2f} "
              f"{row_area[name]:10.0f} {cell_area[name]:10.0f} {use:6.3f}")
    total_rows, total_cells = sum(row_area.values()), sum(cell_area.values())
    print(f"{'all regions':20s} {'':8s} {'':8s} {'':8s} {'':8s} {total_rows:10.0f} {total_cells:10.0f} "
          f"{total_cells / total_rows:6.3f}")
    print(f"cells outside every region: {outside:.0f} um2")


if __name__ == "__main__":
    main()
