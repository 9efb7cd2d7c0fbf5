#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_classes.py  Cells of a layout by the stage that added them
# ----------------------------------------------------------------------------
import argparse
import re
from collections import Counter

from check_floorplan import read_def, read_lef_sizes

# Instance names that the layout stages give the cells they add
CLASSES = [
    ("clock trees", r"^clkbuf_"),
    ("hold buffers", r"^hold\d"),
    ("repair buffers and resizes", r"^(rebuffer|load_slew|remap|split|wire|max_cap|max_length)\d"),
    ("port buffers", r"^(input|output)\d"),
    ("antenna diodes", r"^ANTENNA"),
    ("fill", r"^FILLER"),
]


def main():
    parser = argparse.ArgumentParser(description="Count and area of the cells of a DEF by class.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", required=True, help="SRAM cell, left out")
    args = parser.parse_args()

    sizes, _ = read_lef_sizes(args.lef)
    design = read_def(args.def_path)
    count, area = Counter(), Counter()
    for name, component in design["components"].items():
        if component["master"] == args.macro:
            continue
        kind = next((label for label, pattern in CLASSES if re.search(pattern, name)), "synthesized logic")
        width, height = sizes[component["master"]]
        count[kind] += 1
        area[kind] += width * height
    labels = ["synthesized logic"] + [label for label, _ in CLASSES]
    print(f"{'class':28s} {'cells':>7s} {'um2':>9s}")
    for label in labels:
        print(f"{label:28s} {count[label]:7d} {area[label]:9.0f}")
    placed = sum(area[label] for label in labels if label != "fill")
    print(f"{'all but fill':28s} {sum(count[label] for label in labels if label != 'fill'):7d} {placed:9.0f}")


if __name__ == "__main__":
    main()
