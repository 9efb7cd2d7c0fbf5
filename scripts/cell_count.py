#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_count.py  Cells and area of a flat netlist
# ----------------------------------------------------------------------------
import re
import sys


def liberty_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as liberty:
            text = liberty.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\barea\s*:\s*([0-9.eE+-]+)", text, re.S):
            areas.setdefault(match.group(1), float(match.group(3)))
    return areas


def count(netlist_path, areas):
    counts = {}
    with open(netlist_path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
            if match and match.group(1) in areas:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_count.py NETLIST LIBERTY...")
    areas = liberty_areas(sys.argv[2:])
    counts = count(sys.argv[1], areas)
    if not counts:
        sys.exit(f"cell_count: no library cell in {sys.argv[1]}")

    def total(cells):
        return sum(counts[cell] for cell in cells), sum(counts[cell] * areas[cell] for cell in cells)

    filler = [cell for cell in counts if re.match(r"sg13g2_(fill|decap)_", cell)]
    for cell in filler:
        del counts[cell]
    macros = [cell for cell in counts if not cell.startswith("sg13g2_")]
    spare = [cell for cell in counts if re.match(r"sg13g2_(buf_|tiehi|tielo)", cell)]
    flops = [cell for cell in counts if re.match(r"sg13g2_s?df", cell)]
    gates = [cell for cell in counts if re.match(r"sg13g2_s?lgcp", cell)]
    logic = [cell for cell in counts if cell not in macros and cell not in spare]
    cells = [cell for cell in counts if cell not in macros]
    print("cells {} (all {}), flops {}, clock gates {}, cell area {:.0f} um2, macros {} ({:.0f} um2)".format(
        total(logic)[0], total(cells)[0], total(flops)[0], total(gates)[0], total(cells)[1],
        total(macros)[0], total(macros)[1]))


if __name__ == "__main__":
    main()
