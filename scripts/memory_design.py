#!/usr/bin/env python3
"""Design description of a memory derivative: the sources of a patched copy
with the level's own SRAMs, test vectors and bench runs."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description to copy")
    parser.add_argument("--source", required=True, help="folder of the copied level's sources")
    parser.add_argument("--target", required=True, help="folder of the derivative's sources")
    parser.add_argument("--rtl", action="append", default=[], help="RTL file that the derivative adds")
    parser.add_argument("--bench", action="append", default=[], help="bench file to read ahead of the top")
    parser.add_argument("--macro", action="append", required=True, help="SRAM cell of the derivative")
    parser.add_argument("--data", action="append", required=True, help="folder of test vectors")
    parser.add_argument("--plusargs", action="append", default=[], help="bench run to add")
    parser.add_argument("--out", required=True, help="description to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if not path.startswith(args.source + "/"):
            sys.exit(f"memory_design: {path} is not under {args.source}")
        target = args.target + path[len(args.source):]
        if not os.path.isfile(target):
            sys.exit(f"memory_design: {target} is not in the derivative's sources")
        return target

    def present(path):
        if not os.path.isfile(path):
            sys.exit(f"memory_design: {path} does not exist")
        return path

    design["files"] = [moved(path) for path in design["files"]] + [present(path) for path in args.rtl]
    bench = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["files"] = bench[:-1] + [present(path) for path in args.bench] + bench[-1:]
    design["bench"]["data"] = args.data
    design["macros"] = args.macro
    for run in args.plusargs:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"memory_design: run {run} is already in the bench")
        design["bench"]["plusargs"].append(run)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
