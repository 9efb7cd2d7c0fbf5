#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_log.py  Fails on tool messages that mark a broken step
# ----------------------------------------------------------------------------
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_log.py LOG PATTERNS")
    log_path, pattern_path = sys.argv[1:]
    patterns = []
    with open(pattern_path) as pattern_file:
        for line in pattern_file:
            line = line.strip()
            if line and not line.startswith("#"):
                patterns.append(re.compile(line))
    if not patterns:
        sys.exit(f"check_log: {pattern_path} holds no pattern")

    found = []
    with open(log_path, errors="replace") as log_file:
        for number, line in enumerate(log_file, 1):
            if any(pattern.search(line) for pattern in patterns):
                found.append(f"{log_path}:{number}: {line.rstrip()}")
    for line in found[:20]:
        print(line)
    if found:
        sys.exit(f"check_log: {len(found)} lines in {log_path} mark a broken step")


if __name__ == "__main__":
    main()
