#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_arcs.py  Timing-model arcs of a block against those it replaces
# ----------------------------------------------------------------------------
"""Compares the arcs of two timing models, as scripts/liberty_arcs.tcl lists
them (kind, port, clock, value in ns), and reports each arc that a chip
closed with the released model would see worse: a larger setup or hold
requirement, a later clock-to-output or an earlier shortest clock-to-output.
With a bound, fails when an arc is worse by more than it; always fails when
an arc of either model is missing from the other, or on a line it cannot
read."""

import argparse
import sys

WORSE_WHEN_LARGER = {"setup": 1, "hold": 1, "clock_to_output": 1, "clock_to_output_min": -1}


def fail(message):
    sys.exit(f"compare_arcs: {message}")


def read_arcs(path):
    arcs = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 4 or words[0] not in WORSE_WHEN_LARGER:
                    fail(f"{path}:{number}: cannot read {line.strip()!r}")
                try:
                    value = float(words[3])
                except ValueError:
                    fail(f"{path}:{number}: cannot read the value {words[3]!r}")
                arcs[tuple(words[:3])] = value
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not arcs:
        fail(f"{path}: no arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("built", help="arcs of the new block")
    parser.add_argument("released", help="arcs of the block it replaces")
    parser.add_argument("--bound", type=float, help="largest change for the worse, ns; none: report only")
    parser.add_argument("--top", type=int, default=8, help="rows of the table of worst changes")
    args = parser.parse_args()
    built = read_arcs(args.built)
    released = read_arcs(args.released)
    missing = sorted(set(released) - set(built))
    extra = sorted(set(built) - set(released))
    for arc in missing:
        print(f"compare_arcs: arc {' '.join(arc)} is missing")
    for arc in extra:
        print(f"compare_arcs: arc {' '.join(arc)} is new")
    changes = []
    for arc in sorted(set(built) & set(released)):
        worse = (built[arc] - released[arc]) * WORSE_WHEN_LARGER[arc[0]]
        changes.append((worse, arc))
    changes.sort(reverse=True)
    print(f"{'kind':<20} {'port':<16} {'clock':<9} {'released':>9} {'built':>9} {'worse by':>9}")
    for worse, arc in changes[:args.top]:
        print(f"{arc[0]:<20} {arc[1]:<16} {arc[2]:<9} {released[arc]:>9.3f} {built[arc]:>9.3f} {worse:>+9.3f}")
    for kind in WORSE_WHEN_LARGER:
        of_kind = [worse for worse, arc in changes if arc[0] == kind]
        if of_kind:
            print(f"compare_arcs: {kind}: {len(of_kind)} arcs, worst change {max(of_kind):+.3f} ns, "
                  f"best {min(of_kind):+.3f} ns")
    if missing or extra:
        fail(f"{len(missing)} arcs missing and {len(extra)} new against {args.released}")
    moved = len([worse for worse, arc in changes if worse > 0.05])
    print(f"compare_arcs: {len(changes)} arcs, {moved} worse than {args.released} by more than 0.05 ns")
    if args.bound is not None:
        over = [(worse, arc) for worse, arc in changes if worse > args.bound]
        if over:
            fail(f"{len(over)} arcs worse than {args.released} by more than {args.bound} ns")


if __name__ == "__main__":
    main()
