#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_row.py  One row of runs/runs.csv from the build's reports
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_count  # noqa: E402


def find(path, pattern):
    with open(path) as text_file:
        match = re.search(pattern, text_file.read(), re.M)
    if not match:
        sys.exit(f"run_row: no '{pattern}' in {path}")
    return match.groups()


def main():
    parser = argparse.ArgumentParser(description="Prints one row of runs/runs.csv.")
    parser.add_argument("--run", required=True, help="run number")
    parser.add_argument("--label", required=True, help="date-free label")
    parser.add_argument("--flow", default="build/flow", help="folder of the flow's results")
    parser.add_argument("--stage", default="3_4_place", help="last stage reached")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files for cell areas")
    parser.add_argument("--commit", help="commit of the sources, default the checkout's")
    args = parser.parse_args()

    commit = args.commit
    if not commit:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "rtl", "constraints", "flow", "tools"],
                               capture_output=True, text=True).stdout.strip()
        if dirty:
            commit += "+changes"

    slow = find(f"{args.flow}/reports/{args.stage}_timing.txt",
                r"^slow\s+setup wns\s+(\S+) tns\s+(\S+)")
    fast = find(f"{args.flow}/reports/{args.stage}_timing.txt",
                r"^fast\s+setup wns\s+\S+ tns\s+\S+\s+hold wns\s+(\S+)")
    overflow = find(f"{args.flow}/3_1_gpl.log", r"Final overflow:\s+(\S+)")[0]
    core = find(f"{args.flow}/2_1_floorplan.log", r"Core area:\s+(\S+)")[0]

    areas = cell_count.liberty_areas(args.libs)
    counts = cell_count.count(f"{args.flow}/{args.stage}.v", areas)
    cell_area = sum(number * areas[cell] for cell, number in counts.items() if cell.startswith("sg13g2_"))

    print(",".join([args.run, args.label, commit, args.stage, slow[0], slow[1], fast[0], overflow, "-",
                    f"{cell_area:.0f}", f"{float(core):.0f}"]))


if __name__ == "__main__":
    main()
