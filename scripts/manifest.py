#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py  Sizes and sha256 of the hand-off views
# ----------------------------------------------------------------------------
import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Lists the hand-off views with their sizes and sha256.")
    parser.add_argument("--design", required=True, help="name of the macro")
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("views", nargs="+", help="hand-off files, in the order to list them")
    args = parser.parse_args()

    missing = [path for path in args.views if not os.path.isfile(path)]
    if missing:
        sys.exit(f"manifest: {len(missing)} views missing: {' '.join(missing)}")
    names = [os.path.basename(path) for path in args.views]
    if len(set(names)) != len(names):
        sys.exit("manifest: two views share a file name")

    # File names only and no date, so that every build of one layout gives
    # the same manifest
    width = max(len(name) for name in names)
    lines = [
        f"# Hand-off views of {args.design}, with the size in bytes and the sha256 of each file",
        "# Written by make manifest (scripts/manifest.py) from the files that make views builds",
        "",
        f"{'file':<{width}}  {'bytes':>10}  sha256",
    ]
    for path, name in zip(args.views, names):
        lines.append(f"{name:<{width}}  {os.path.getsize(path):>10}  {sha256(path)}")

    folder = os.path.dirname(args.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.out + ".tmp", "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"manifest: {len(names)} views in {args.out}")


if __name__ == "__main__":
    main()
