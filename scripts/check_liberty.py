#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_liberty.py  Block model arcs against the layout's own timing
# ----------------------------------------------------------------------------
import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, position):
    """Statements up to the closing brace, as (name, arguments, body or value)."""
    statements = []
    while position < len(items) and items[position] != "}":
        name = items[position]
        position += 1
        if items[position] == ":":
            value = items[position + 1].strip('"')
            statements.append((name, None, value))
            position += 3 if items[position + 2] == ";" else 2
            continue
        if items[position] != "(":
            raise ValueError(f"unexpected '{items[position]}' after {name}")
        close = items.index(")", position)
        arguments = [item.strip('"') for item in items[position + 1:close] if item != ","]
        position = close + 1
        if items[position] == "{":
            body, position = parse_group(items, position + 1)
            statements.append((name, arguments, body))
            position += 1
        else:
            statements.append((name, arguments, None))
            if items[position] == ";":
                position += 1
    return statements, position


def read_library(path):
    with open(path) as lib_file:
        items = tokens(lib_file.read())
    statements, _ = parse_group(items, 0)
    if not statements or statements[0][0] != "library":
        sys.exit(f"check_liberty: {path} holds no library group")
    return statements[0][2]


def find(statements, name):
    return [statement for statement in statements if statement[0] == name]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def table_value(table, templates, first, second):
    """Value of a table at the given indices, by bilinear interpolation."""
    name, arguments, body = table
    template = templates.get(arguments[0], [])
    indices = [numbers(args) for key, args, _ in template if key.startswith("index_")]
    for key, args, _ in body:
        if key.startswith("index_"):
            indices[int(key[-1]) - 1] = numbers(args)
    rows = [numbers([row]) for row in find(body, "values")[0][1]]
    variables = [value for key, _, value in template if key.startswith("variable_")]
    wanted = []
    for variable in variables:
        wanted.append(second if variable == "total_output_net_capacitance"
                      or variable == "constrained_pin_transition" else first)
    if len(indices) == 1:
        return interpolate(indices[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], wanted[0])
    column = [interpolate(indices[1], row, wanted[1]) for row in rows]
    return interpolate(indices[0], column, wanted[0])


def interpolate(index, values, wanted):
    if len(index) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if wanted <= index[low + 1] or low == len(index) - 2:
            break
    span = index[low + 1] - index[low]
    return values[low] + (values[low + 1] - values[low]) * (wanted - index[low]) / span


def arc_value(library, cell, kind, port, clock, load):
    templates = {args[0]: body for name, args, body in library if name == "lu_table_template"}
    groups = cell + [item for name, _, body in cell if name == "bus" for item in body]
    pins = [body for name, args, body in groups if name == "pin" and args[0] == port]
    if not pins:
        sys.exit(f"check_liberty: the model has no pin {port}")
    if kind.startswith("clock_to_output"):
        early = kind.endswith("_min")
        groups = [body for name, _, body in find(pins[0], "timing")
                  if ("related_pin", None, clock) in body and ("timing_type", None, "rising_edge") in body
                  and bool(find(body, "sdf_cond")) == early]
        tables = ("cell_rise", "cell_fall")
        first, second = 0.0, load
    else:
        groups = [body for name, _, body in find(pins[0], "timing")
                  if ("related_pin", None, clock) in body and ("timing_type", None, f"{kind}_rising") in body]
        tables = ("rise_constraint", "fall_constraint")
        first, second = 0.0, 0.0
    values = [table_value(table, templates, first, second)
              for body in groups for table in body if table[0] in tables]
    if not values:
        sys.exit(f"check_liberty: the model has no {kind} arc of {port} against {clock}")
    return min(values) if kind == "clock_to_output_min" else max(values)


def main():
    parser = argparse.ArgumentParser(description="Compares arcs of a block model with measured ones.")
    parser.add_argument("--lib", required=True, help="model of the block at one corner")
    parser.add_argument("--arcs", required=True, help="arcs measured on the layout at that corner")
    parser.add_argument("--load", type=float, required=True, help="output load of the measurement, pF")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()

    library = read_library(args.lib)
    cells = find(library, "cell")
    if len(cells) != 1:
        sys.exit(f"check_liberty: {args.lib} holds {len(cells)} cells, not one")
    cell = cells[0][2]

    failed = 0
    checked = 0
    print(f"{'arc':<20} {'port':<14} {'clock':<9} {'model':>8} {'layout':>8} {'diff ps':>8}")
    with open(args.arcs) as arcs:
        for line in arcs:
            if not line.strip():
                continue
            kind, port, clock, measured = line.split()
            measured = float(measured)
            model = arc_value(library, cell, kind, port, clock, args.load)
            difference = (model - measured) * 1000
            allowed = max(args.tolerance_ps, abs(measured) * 10 * args.tolerance_pct)
            verdict = "" if abs(difference) <= allowed else "  FAIL"
            failed += bool(verdict)
            checked += 1
            print(f"{kind:<20} {port:<14} {clock:<9} {model:8.4f} {measured:8.4f} {difference:8.1f}{verdict}")
    if checked == 0:
        sys.exit(f"check_liberty: {args.arcs} holds no arc")
    if failed:
        sys.exit(f"check_liberty: {failed} of {checked} arcs of {args.lib} differ from the layout")
    print(f"check_liberty: {checked} arcs of {args.lib} agree with the layout")


if __name__ == "__main__":
    main()
