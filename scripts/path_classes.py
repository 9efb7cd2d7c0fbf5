#!/usr/bin/env python3
"""Endpoints of a path table by class, with count, worst and total slack."""

import argparse
import re
import sys

# ============================================================================
# Classes
# ============================================================================
# Each endpoint falls in the first class whose start, end and check match
CLASSES = [
    ("sram_write", "ALU register, crossbar, SRAM write data",
     r"u_datapath\.u_alu[01]\.", r"u_macro/A_DIN", "setup"),
    ("sram_read", "SRAM read data into its unit",
     r"u_macro/A_DOUT", r".", "setup"),
    ("reset", "Compute reset to the reset pins (recovery)",
     r"u_reset\.u_compute_sync\.", r".", "recovery"),
    ("file_write", "ALU result, crossbar, register-file entries",
     r"u_alu[01]\.operand_[ab]_q", r"\.u_rf_[a-z0-9]+_[ab]\.", "setup"),
    ("bypass_select", "ALU destination address, bypass select, operand registers",
     r"u_alu[01]\.(address|destination)_q", r"\.operand_[ab]_q", "setup"),
    ("alu_operation", "ALU operation, result, bypass, operand registers",
     r"u_alu[01]\.operation_q", r"\.operand_[ab]_q", "setup"),
    ("operation_files", "ALU operation, result, crossbar, file entries or gates",
     r"u_alu[01]\.operation_q", r"\.u_rf_", "setup"),
    ("loop_operands", "ALU operands, result, bypass, operand registers",
     r"u_alu[01]\.operand_[ab]_q", r"\.operand_[ab]_q", "setup"),
]


def classify(start, end, check):
    for key, _, start_pattern, end_pattern, check_name in CLASSES:
        if check == check_name and re.search(start_pattern, start) and re.search(end_pattern, end):
            return key
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="table written by path_classes.tcl")
    parser.add_argument("--limit", type=float, default=0.0, help="count endpoints at or below this slack")
    args = parser.parse_args()

    rows = []
    with open(args.table) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"path_classes: cannot read line: {line.rstrip()}")
            rows.append((float(fields[0]), fields[1], fields[2], fields[3]))

    names = {key: text for key, text, *_ in CLASSES}
    names["other"] = "Other paths"
    figures = {}
    for slack, start, end, check in rows:
        if slack > args.limit:
            continue
        count, worst, total = figures.get(classify(start, end, check), (0, 1e30, 0.0))
        figures[classify(start, end, check)] = (count + 1, min(worst, slack), total + min(slack, 0.0))

    print(f"{'Class':60s} {'ends':>5s} {'worst':>8s} {'total':>9s}")
    for key in [key for key, *_ in CLASSES] + ["other"]:
        if key in figures:
            count, worst, total = figures[key]
            print(f"{names[key]:60s} {count:5d} {worst:8.3f} {total:9.3f}")
    print(f"{'all':60s} {sum(f[0] for f in figures.values()):5d}")


if __name__ == "__main__":
    main()
