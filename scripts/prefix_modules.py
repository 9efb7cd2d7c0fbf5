#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prefix_modules.py  Copy of RTL files with prefixed module names
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)",
                         re.MULTILINE)


def fail(text):
    print(f"prefix_modules: {text}", file=sys.stderr)
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text,
                  flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with every module, package and "
                                                 "interface name prefixed.")
    parser.add_argument("--prefix", required=True, help="text put in front of each name")
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z_]\w*", args.prefix):
        fail(f"prefix '{args.prefix}' does not start an identifier")

    # Names declared in the set
    sources = {}
    names = []
    for path in args.files:
        with open(path) as handle:
            sources[path] = handle.read()
        for _, name in DECLARATION.findall(strip_comments(sources[path])):
            if name in names:
                fail(f"{name} is declared twice")
            names.append(name)
    if not names:
        fail("no module or package in the files")

    # Whole identifiers only: a name may still appear inside a longer one
    # (alc_sync inside alc_sync_n), and a leading $ or ` marks a system name
    # or a macro.
    pattern = re.compile(r"(?<![\w$`])(" + "|".join(sorted(names, key=len, reverse=True)) +
                         r")(?![\w$])")

    os.makedirs(args.out, exist_ok=True)
    total = 0
    for path, text in sources.items():
        renamed, count = pattern.subn(lambda match: args.prefix + match.group(1), text)
        total += count
        target = os.path.join(args.out, args.prefix + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(renamed)

    # Every declaration must now carry the prefix
    for path in sources:
        target = os.path.join(args.out, args.prefix + os.path.basename(path))
        with open(target) as handle:
            for _, name in DECLARATION.findall(strip_comments(handle.read())):
                if not name.startswith(args.prefix):
                    fail(f"{name} in {target} kept its name")

    print(f"prefix_modules: {len(names)} names, {total} references renamed with {args.prefix} "
          f"in {len(sources)} files")


if __name__ == "__main__":
    main()
