#!/usr/bin/env python3
"""Design description of a speed grade: the same design with new periods."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description to copy")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="period and target of the clock on PORT")
    parser.add_argument("--out", required=True, help="description to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for item in args.period:
        port, _, value = item.partition("=")
        if port not in clocks:
            sys.exit(f"speed_design: no clock on port {port}")
        clocks[port]["period_ns"] = float(value)
        clocks[port]["target_ns"] = float(value)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
