#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_lef.py  Block obstructions of the abstract, with pin notches
# ----------------------------------------------------------------------------
import argparse
import re
import sys

# A whole-die obstruction is a wide shape, so the router keeps the wide
# spacing of 0.6 um from it. Each signal pin is cleared by that much on both
# sides along its edge, and no deeper than the pin, so that the top can reach
# it without uncovering the block's wires behind it.
WIDE_SPACING_UM = 0.6

# Half-width taken for a routed segment or via pad of the DEF whose width is
# not given. It is wider than any signal wire of the block, to err on the
# safe side.
SEGMENT_HALF_WIDTH_UM = 0.15


def to_dbu(text, dbu):
    return int(round(float(text) * dbu))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def read_lef(path, dbu):
    with open(path) as lef_file:
        lines = lef_file.read().splitlines()

    size = None
    pins = {}
    obstruction_layers = []
    pin = layer = None
    in_obstruction = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (to_dbu(words[1], dbu), to_dbu(words[3], dbu))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstruction_layers.append(layer)
        elif words[0] == "RECT" and pin:
            box = tuple(to_dbu(value, dbu) for value in words[1:5])
            pins[pin]["shapes"].append((layer, box))
    if size is None or not pins:
        sys.exit(f"abstract_lef: {path} has no SIZE or no PIN")
    if not obstruction_layers:
        sys.exit(f"abstract_lef: {path} has no OBS")
    return lines, size, pins, obstruction_layers


def read_def_shapes(path, layers):
    """Routed shapes of every net by layer, as (net, box) in database units."""
    order = {name: index for index, name in enumerate(layers)}
    shapes = {name: [] for name in layers}
    dbu = None
    section = None
    net = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                net = statement.split()[1]
                special = section == "SPECIALNETS"
                for path_text in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
                    add_path(shapes, order, net, path_text, special, dbu)
                statement = ""
    if dbu is None:
        sys.exit(f"abstract_lef: {path} has no UNITS")
    return shapes, dbu


def add_path(shapes, order, net, text, special, dbu):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if not words or words[0] not in order:
        return
    layer = words[0]
    half = to_dbu(SEGMENT_HALF_WIDTH_UM, dbu)
    if special and len(words) > 1 and words[1].isdigit():
        half = int(words[1]) // 2
    points = []
    x = y = None
    index = 1
    while index < len(words):
        if words[index] == "+" and words[index + 1:index + 2] == ["SHAPE"]:
            index += 3
        elif words[index] in ("+", ";"):
            break
        elif words[index] == "(":
            values = words[index + 1:words.index(")", index)]
            if len(values) >= 2:
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y))
            index = words.index(")", index) + 1
        elif words[index] == "RECT" and points:
            values = [int(value) for value in words[index + 2:index + 6]]
            shapes[layer].append((net, (x + values[0], y + values[1], x + values[2], y + values[3])))
            index += 7
        elif re.match(r"^[A-Za-z]", words[index]) and points and words[index] not in ("MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL"):
            # A via joins this layer to the next one up
            upper = [name for name, rank in order.items() if rank == order[layer] + 1]
            for name in [layer] + upper:
                shapes[name].append((net, (x - half, y - half, x + half, y + half)))
            index += 1
        else:
            index += 1
    for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
        shapes[layer].append((net, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))


def subtract(die, holes):
    """Die minus the holes, as rectangles in vertical slabs."""
    width, height = die
    edges = sorted({0, width} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        cuts = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        spans = []
        bottom = 0
        for low, high in cuts:
            if low > bottom:
                spans.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            spans.append((bottom, height))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


def microns(value, dbu):
    text = f"{value / dbu:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def main():
    parser = argparse.ArgumentParser(description="Writes the abstract with the block's own obstructions.")
    parser.add_argument("--lef", required=True, help="abstract written with every used layer blocked")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--blocked", nargs="+", required=True, help="layers blocked over the whole die")
    parser.add_argument("--free", nargs="*", default=[], help="layers that hold only supply pins")
    parser.add_argument("--covered", nargs="*", default=[],
                        help="layers that hold supply pins and fill, blocked but for the supply pins")
    parser.add_argument("--symmetry", nargs="*", default=[], help="placements the chip may use, such as X Y")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = args.blocked + args.free + args.covered
    shapes, dbu = read_def_shapes(args.def_file, layers)
    lines, size, pins, obstruction_layers = read_lef(args.lef, dbu)
    faults = []

    for layer in obstruction_layers:
        if layer not in layers:
            faults.append(f"the layout uses {layer}, which is neither blocked nor free")
    for layer in args.free + args.covered:
        signals = {net for net, box in shapes[layer] if net not in pins or pins[net]["use"] == "SIGNAL"}
        if signals:
            faults.append(f"{layer} carries signal nets such as {sorted(signals)[0]}")

    # Notches around the signal pins
    clearance = to_dbu(WIDE_SPACING_UM, dbu)
    notches = {layer: [] for layer in args.blocked + args.covered}
    for name, pin in sorted(pins.items()):
        for layer, box in pin["shapes"]:
            if pin["use"] != "SIGNAL":
                if layer in args.covered:
                    notches[layer].append(box)
                elif layer not in args.free:
                    faults.append(f"supply pin {name} lies on {layer}")
                continue
            if layer not in args.blocked:
                faults.append(f"signal pin {name} lies on {layer}")
                continue
            if box[0] == 0 or box[2] == size[0]:
                notch = (box[0], max(0, box[1] - clearance), box[2], min(size[1], box[3] + clearance))
            elif box[1] == 0 or box[3] == size[1]:
                notch = (max(0, box[0] - clearance), box[1], min(size[0], box[2] + clearance), box[3])
            else:
                faults.append(f"signal pin {name} does not touch the die edge")
                continue
            for net, shape in shapes[layer]:
                if net != name and overlaps(notch, shape):
                    faults.append(f"the notch of {name} on {layer} uncovers net {net}")
                    break
            notches[layer].append(notch)

    if faults:
        for fault in faults[:20]:
            print(f"abstract_lef: {fault}")
        sys.exit(f"abstract_lef: {len(faults)} faults, no abstract written")

    # Obstructions of the blocked layers, without the notches
    obstruction = ["  OBS"]
    count = 0
    for layer in args.blocked + args.covered:
        if args.covered and layer in args.covered and not notches[layer]:
            sys.exit(f"abstract_lef: no supply pin on {layer}, which is covered")
        obstruction.append(f"    LAYER {layer} ;")
        for box in subtract(size, notches[layer]):
            obstruction.append("     RECT  " + " ".join(microns(value, dbu) for value in box) + " ;")
            count += 1
    obstruction.append("  END")

    start = next(index for index, line in enumerate(lines) if line.split() == ["OBS"])
    end = next(index for index in range(start + 1, len(lines)) if lines[index].split() == ["END"])
    lines[start:end + 1] = obstruction

    # The obstructions cover the whole die and the straps lie symmetric, so a
    # level that says so may be mirrored by the chip.
    if args.symmetry:
        size_line = next(index for index, line in enumerate(lines) if line.split()[:1] == ["SIZE"])
        indent = lines[size_line][:len(lines[size_line]) - len(lines[size_line].lstrip())]
        lines.insert(size_line + 1, f"{indent}SYMMETRY {' '.join(args.symmetry)} ;")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    notch_count = sum(len(boxes) for boxes in notches.values())
    print(f"abstract_lef: {count} obstruction rectangles on {len(args.blocked) + len(args.covered)} layers, "
          f"{notch_count} pin notches, nothing on {' '.join(args.free) or 'no layer'}")


if __name__ == "__main__":
    main()
