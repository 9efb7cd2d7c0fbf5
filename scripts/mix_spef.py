#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mix_spef.py  SPEF with the clock nets from another extraction
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_capacitance import read_def_classes  # noqa: E402


def read_blocks(path):
    """Header lines, name map and each net's block, in the file's order."""
    header, blocks, order, names = [], {}, [], {}
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                current = line.split()[1]
                order.append(current)
                blocks[current] = [line]
            elif current is not None:
                blocks[current].append(line)
            else:
                header.append(line)
                match = re.match(r"^\*(\d+) (\S+)", line)
                if match:
                    names[f"*{match.group(1)}"] = match.group(2).replace("\\", "")
    return header, blocks, order, names


def main():
    parser = argparse.ArgumentParser(description="Takes the clock nets from one SPEF and the rest from another.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the clock nets")
    parser.add_argument("--clock-from", required=True, help="SPEF that gives the clock nets")
    parser.add_argument("--data-from", required=True, help="SPEF that gives every other net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    classes = read_def_classes(args.def_file)
    header, data_blocks, order, names = read_blocks(args.data_from)
    clock_header, clock_blocks, _, clock_names = read_blocks(args.clock_from)
    if names != clock_names or set(clock_blocks) != set(data_blocks):
        sys.exit(f"mix_spef: {args.clock_from} and {args.data_from} do not hold the same nets")
    clocks = [net for net in order if classes.get(names.get(net, net)) == "clock"]
    if not clocks:
        sys.exit(f"mix_spef: no clock net of {args.def_file} in {args.data_from}")

    with open(args.out, "w") as out:
        out.writelines(header)
        for net in order:
            out.writelines(clock_blocks[net] if classes.get(names.get(net, net)) == "clock" else data_blocks[net])
    print(f"mix_spef: {len(clocks)} clock nets from {args.clock_from}, "
          f"{len(order) - len(clocks)} other nets from {args.data_from}")


if __name__ == "__main__":
    main()
