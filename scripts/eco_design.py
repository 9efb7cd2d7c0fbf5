#!/usr/bin/env python3
"""Design description of a patched copy of the sources.

Reads the design description, puts every RTL and bench file under the folder
of the patched copy, adds the bench runs of the patch, and writes the result.
Each file must exist in the copy.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description to copy")
    parser.add_argument("--prefix", required=True, help="folder of the patched copy")
    parser.add_argument("--plusargs", action="append", default=[], help="bench run to add")
    parser.add_argument("--out", required=True, help="description to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        target = os.path.join(args.prefix, path)
        if not os.path.isfile(target):
            sys.exit(f"eco_design: {target} is not in the patched copy")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    for run in args.plusargs:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"eco_design: run {run} is already in the bench")
        design["bench"]["plusargs"].append(run)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
