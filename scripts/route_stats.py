#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_stats.py  Wire length and vias by layer of a routed DEF
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter

from cut_demand import LAYERS, read_wires


def read_vias(path):
    with open(path) as def_file:
        text = def_file.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"route_stats: no NETS in {path}")
    vias = Counter()
    for name in re.findall(r"\) (\w+)", section.group(1)):
        layer = name.split("_")[0]
        if layer.lower().startswith(("via", "topvia")):
            vias[layer] += 1
    return vias


def main():
    parser = argparse.ArgumentParser(description="Signal and clock wire length and vias of each layer.")
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    length = Counter()
    for layer, x0, y0, x1, y1 in read_wires(args.def_path):
        length[layer] += abs(x1 - x0) + abs(y1 - y0)
    vias = read_vias(args.def_path)
    if not length or not vias:
        sys.exit(f"route_stats: no routed wires or vias in {args.def_path}")
    print(f"{'layer':10s} {'wire um':>12s}")
    for layer in LAYERS:
        print(f"{layer:10s} {length[layer]:12.0f}")
    print(f"{'all':10s} {sum(length.values()):12.0f}")
    print(f"{'cut':10s} {'vias':>12s}")
    for layer in sorted(vias):
        print(f"{layer:10s} {vias[layer]:12d}")
    print(f"{'all':10s} {sum(vias.values()):12d}")


if __name__ == "__main__":
    main()
