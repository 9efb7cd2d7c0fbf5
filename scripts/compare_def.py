#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_def.py  Two DEF files equal but for named sections
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def sections(path, skipped):
    """Lines of the DEF outside the skipped sections, and the sizes of those."""
    kept, sizes = [], {}
    current = None
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if current is None and words and words[0] in skipped:
                current = words[0]
                sizes[current] = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
                continue
            if current is not None:
                if words[:2] == ["END", current]:
                    current = None
                continue
            kept.append((number, line.rstrip("\n")))
    if current is not None:
        sys.exit(f"compare_def: {path} ends inside {current}")
    return kept, sizes


def main():
    parser = argparse.ArgumentParser(description="Fails unless two DEF files are equal outside the named sections.")
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF of the changed database")
    parser.add_argument("--skip", nargs="+", default=["FILLS"], help="sections that may differ")
    args = parser.parse_args()

    start, _ = sections(args.start, set(args.skip))
    final, sizes = sections(args.final, set(args.skip))
    section = None
    differences = 0
    for (start_number, start_line), (final_number, final_line) in zip(start, final):
        match = re.match(r"^(\w+)", final_line)
        if match and final_line == final_line.lstrip():
            section = match.group(1)
        if start_line != final_line:
            if differences < 5:
                print(f"compare_def: {section} differs: line {start_number} '{start_line.strip()[:80]}' "
                      f"against line {final_number} '{final_line.strip()[:80]}'")
            differences += 1
    if len(start) != len(final):
        print(f"compare_def: {len(start)} lines against {len(final)} outside {', '.join(args.skip)}")
        differences += 1
    if differences:
        sys.exit(f"compare_def: {differences} differences between {args.start} and {args.final}")
    print(f"compare_def: {len(final)} lines equal; "
          + ", ".join(f"{name} {count} in {args.final} only" for name, count in sizes.items()))


if __name__ == "__main__":
    main()
