#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_pins.py  Pins and size of an abstract against those it replaces
# ----------------------------------------------------------------------------
"""Compares the macro of a LEF abstract with that of a released one: the
cell name, its size, and for every pin its direction, use and the shapes of
its ports (layer and rectangle). A block that replaces a released one pin
for pin must match it in all of these; antenna figures and obstructions may
differ. Exits 1 on any difference or on a file it cannot read."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"compare_pins: {message}")


def read_macro(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            if macro is not None:
                fail(f"{path}:{number}: a second macro {words[1]}")
            macro = words[1]
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                fail(f"{path}:{number}: cannot read the size: {line}")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                fail(f"{path}:{number}: pin {pin} twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
            in_port = False
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "PORT":
            in_port = True
            layer = None
        elif pin is not None and in_port and words[0] == "END":
            in_port = False
        elif pin is not None and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and words[0] == "RECT":
            if layer is None:
                fail(f"{path}:{number}: a rectangle of pin {pin} without a layer")
            values = [word for word in words[1:] if word != "MASK"]
            try:
                box = tuple(round(float(value), 4) for value in values[-4:])
            except ValueError:
                fail(f"{path}:{number}: cannot read the rectangle: {line}")
            if len(values) < 4:
                fail(f"{path}:{number}: cannot read the rectangle: {line}")
            pins[pin]["shapes"].append((layer, box))
        elif pin is not None and in_port and words[0] in ("POLYGON", "PATH", "VIA"):
            fail(f"{path}:{number}: pin {pin} has a {words[0].lower()}, which this check does not compare")
    if macro is None:
        fail(f"{path}: no macro")
    if size is None:
        fail(f"{path}: macro {macro} has no size")
    if not pins:
        fail(f"{path}: macro {macro} has no pins")
    for name, pin in pins.items():
        if not pin["shapes"]:
            fail(f"{path}: pin {name} has no shapes")
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("built", help="abstract of the new block")
    parser.add_argument("released", help="abstract that it replaces")
    args = parser.parse_args()
    macro, size, pins = read_macro(args.built)
    old_macro, old_size, old_pins = read_macro(args.released)
    differences = []
    if macro != old_macro:
        differences.append(f"cell {macro}, released {old_macro}")
    if size != old_size:
        differences.append(f"size {size[0]} x {size[1]}, released {old_size[0]} x {old_size[1]}")
    for name in sorted(set(old_pins) - set(pins)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(old_pins)):
        differences.append(f"pin {name} is new")
    shapes = 0
    for name in sorted(set(pins) & set(old_pins)):
        new, old = pins[name], old_pins[name]
        for key in ("direction", "use"):
            if new[key] != old[key]:
                differences.append(f"pin {name}: {key} {new[key]}, released {old[key]}")
        if sorted(new["shapes"]) != sorted(old["shapes"]):
            moved = sorted(set(new["shapes"]) ^ set(old["shapes"]))
            detail = ", ".join(f"{layer} {' '.join(f'{v:g}' for v in box)}" for layer, box in moved[:4])
            differences.append(f"pin {name}: shapes differ ({detail})")
        shapes += len(new["shapes"])
    for line in differences:
        print(f"compare_pins: {line}")
    if differences:
        fail(f"{len(differences)} differences between {args.built} and {args.released}")
    print(f"compare_pins: {macro}, {size[0]:g} x {size[1]:g} um, {len(pins)} pins and {shapes} shapes "
          f"equal to {args.released}")


if __name__ == "__main__":
    main()
