#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_image.py  Picture of the global route's congestion report
# ----------------------------------------------------------------------------
import argparse
import re
import struct
import sys
import zlib

from check_floorplan import read_def, read_lef_sizes, read_settings, sram_masters

BACKGROUND = (24, 24, 24)
CORE = (70, 70, 70)
SRAM = (40, 90, 150)
DIVIDER = (200, 200, 200)
LEVELS = [(1, (230, 210, 40)), (2, (240, 140, 30)), (3, (230, 40, 30))]


# ============================================================================
# Report
# ============================================================================
def read_report(path):
    """Gcell edges over their adjusted capacity: direction, box, excess."""
    with open(path) as report:
        text = report.read()
    edges = []
    for block in text.split("violation type:")[1:]:
        direction = block.split()[0].lower()
        usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", block)
        if direction not in ("horizontal", "vertical") or not usage or not box:
            sys.exit(f"congestion_image: unread entry in {path}: {block[:80]!r}")
        excess = max(int(usage.group(2)) - int(usage.group(1)), 1)
        edges.append((direction, [float(value) for value in box.groups()], excess))
    return edges


# ============================================================================
# Picture
# ============================================================================
class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [[BACKGROUND] * width for _ in range(height)]

    def box(self, x0, y0, x1, y1, colour):
        for y in range(max(int(y0), 0), min(int(y1) + 1, self.height)):
            row = self.pixels[self.height - 1 - y]
            for x in range(max(int(x0), 0), min(int(x1) + 1, self.width)):
                row[x] = colour

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as image:
            image.write(b"\x89PNG\r\n\x1a\n")
            image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Horizontal and vertical congestion of a global route, side by side.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed stage")
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, _ = read_lef_sizes(args.lef)
    design = read_def(args.def_path)
    edges = read_report(args.report)
    die = design["die"]
    gap = 8
    scale = (args.width - gap) / 2 / (die[2] - die[0])
    panel = int((die[2] - die[0]) * scale)
    canvas = Canvas(2 * panel + gap, int((die[3] - die[1]) * scale) + 1)
    canvas.box(panel, 0, panel + gap - 1, canvas.height, DIVIDER)

    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + float(settings["fp_row_height"]))
    counts = {"horizontal": 0, "vertical": 0}
    for index, direction in enumerate(("horizontal", "vertical")):
        left = index * (panel + gap)

        def place(x0, y0, x1, y1, colour):
            canvas.box(left + x0 * scale, y0 * scale, left + x1 * scale, y1 * scale, colour)

        place(*core, CORE)
        for component in design["components"].values():
            if component["master"] in sram_masters(settings):
                width, height = sizes[component["master"]]
                place(component["x"], component["y"], component["x"] + width, component["y"] + height, SRAM)
        for edge_direction, box, excess in sorted(edges, key=lambda edge: edge[2]):
            if edge_direction != direction:
                continue
            counts[direction] += 1
            colour = [level_colour for level, level_colour in LEVELS if excess >= level][-1]
            x0, y0, x1, y1 = box
            place(x0 - 3, y0 - 3, x1 + 3, y1 + 3, colour)
    canvas.save(args.out)
    print(f"congestion_image: {args.out}, left horizontal ({counts['horizontal']} gcell edges), "
          f"right vertical ({counts['vertical']}), yellow 1, orange 2, red 3 or more tracks over")


if __name__ == "__main__":
    main()
