#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_liberty.py  Block model arcs against the layout's own timing
# ----------------------------------------------------------------------------
import argparse
import re
import sys

# Sign of a safe difference, model minus layout
SAFE_SIGN = {"clock_to_output": 1, "clock_to_output_min": -1, "setup": 1, "hold": 1}

TIMING_GROUP = re.compile(r"^( *)timing\(\) \{\n", re.M)
VALUES = re.compile(r'values\(([^;]*)\);')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def read_arcs(path):
    arcs = {}
    with open(path) as arcs_file:
        for number, line in enumerate(arcs_file, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[0] not in SAFE_SIGN:
                sys.exit(f"check_liberty: {path}:{number}: not an arc line")
            arcs[tuple(fields[:3])] = float(fields[3])
    if not arcs:
        sys.exit(f"check_liberty: {path} holds no arc")
    return arcs


# ============================================================================
# Liberty tables
# ============================================================================
def timing_groups(text):
    """(start, end) of every timing group, as the model writer indents them."""
    for match in TIMING_GROUP.finditer(text):
        closing = text.index("\n" + match.group(1) + "}\n", match.end())
        yield match.start(), closing + len(match.group(1)) + 2


def group_kind(body):
    """Arc class and clock of a timing group, or None for others."""
    related = re.search(r'related_pin : "([^"]+)";', body)
    kind = re.search(r"timing_type : (\w+);", body)
    if not related or not kind:
        return None
    if kind.group(1) == "rising_edge":
        early = "sdf_cond" in body
        return ("clock_to_output_min" if early else "clock_to_output"), related.group(1)
    if kind.group(1) in ("setup_rising", "hold_rising"):
        return kind.group(1).split("_")[0], related.group(1)
    return None


def shift_tables(body, tables, shift_ns):
    """Adds shift_ns to every value of the named tables in one timing group."""
    def shift_table(match):
        def shift_values(values):
            return NUMBER.sub(lambda number: f"{float(number.group(0)) + shift_ns:.5f}", values.group(0))
        return VALUES.sub(shift_values, match.group(0))
    pattern = re.compile(r"(?:%s)\([^)]*\) \{.*?\n *\}" % "|".join(tables), re.S)
    return pattern.sub(shift_table, body)


def shift_library(text, shifts):
    """Shifts the tables of each (class, clock) in shifts by its value in ns."""
    tables = {"clock_to_output": ("cell_rise", "cell_fall"),
              "clock_to_output_min": ("cell_rise", "cell_fall"),
              "setup": ("rise_constraint", "fall_constraint"),
              "hold": ("rise_constraint", "fall_constraint")}
    pieces = []
    position = 0
    changed = 0
    for start, end in timing_groups(text):
        body = text[start:end]
        kind = group_kind(body)
        if kind in shifts and shifts[kind] != 0:
            body = shift_tables(body, tables[kind[0]], shifts[kind])
            changed += 1
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), changed


def set_comment(text, comment):
    text, count = re.subn(r'^  comment : "[^"]*";', f'  comment : "{comment}";', text, count=1, flags=re.M)
    if count != 1:
        sys.exit("check_liberty: the model has no library comment")
    return text


# ============================================================================
# Commands
# ============================================================================
def compare(args):
    layout = read_arcs(args.layout)
    model = read_arcs(args.model)
    missing = sorted(set(layout) - set(model))
    worst = {}
    failed = 0
    print(f"{'arc':<20} {'port':<16} {'clock':<9} {'model':>9} {'layout':>9} {'diff ps':>8}")
    for key in sorted(layout):
        if key not in model:
            continue
        kind, port, clock = key
        difference = (model[key] - layout[key]) * 1000
        margin = SAFE_SIGN[kind] * difference
        if (kind, clock) not in worst or margin < worst[kind, clock][0]:
            worst[kind, clock] = (margin, difference, port)
        if margin < -args.tolerance_ps:
            failed += 1
            print(f"{kind:<20} {port:<16} {clock:<9} {model[key]:9.5f} {layout[key]:9.5f} {difference:8.2f}  FAIL")
    for kind, port, clock in missing:
        print(f"{kind:<20} {port:<16} {clock:<9} {'none':>9} {layout[kind, port, clock]:9.5f} {'':>8}  FAIL")

    print(f"\n{'worst arc':<20} {'clock':<9} {'port':<16} {'diff ps':>8}")
    for kind, clock in sorted(worst):
        margin, difference, port = worst[kind, clock]
        verdict = "  FAIL" if margin < -args.tolerance_ps else ""
        print(f"{kind:<20} {clock:<9} {port:<16} {difference:8.2f}{verdict}")

    checked = len(layout) - len(missing)
    if failed or missing:
        sys.exit(f"check_liberty: {failed} optimistic and {len(missing)} missing of {len(layout)} arcs "
                 f"in {args.model}")
    print(f"check_liberty: {checked} arcs of {args.model} are no faster than the layout")


def margin(args):
    """Writes the model with the clock lateness that its lumped clock pins add
    taken off the setup and early clock-to-output arcs, and no hold arc
    below the layout's."""
    layout = read_arcs(args.layout)
    model = read_arcs(args.model)
    lateness = {}
    for (kind, port, clock), value in model.items():
        if kind == "clock_to_output" and (kind, port, clock) in layout:
            excess = (value - layout[kind, port, clock]) * 1000
            lateness[clock] = max(lateness.get(clock, 0.0), excess)
    if not lateness:
        sys.exit(f"check_liberty: {args.model} and {args.layout} share no clock-to-output arc")

    shifts = {}
    notes = []
    for clock in sorted(lateness):
        late_ps = max(0.0, round(lateness[clock] + 0.05, 1))
        shifts["setup", clock] = late_ps / 1000
        shifts["clock_to_output_min", clock] = -late_ps / 1000
        notes.append(f"{clock} {late_ps:.1f} ps")
        print(f"check_liberty: {clock} arrives {late_ps:.1f} ps late in the model, "
              f"added to setup and taken off the early clock-to-output")

    # A hold arc that the model writes below the layout's is raised to it,
    # with every hold arc of its clock
    deficit = {}
    for (kind, port, clock), value in model.items():
        if kind == "hold" and (kind, port, clock) in layout:
            short_ps = (layout[kind, port, clock] - value) * 1000
            if short_ps > args.tolerance_ps:
                deficit[clock] = max(deficit.get(clock, 0.0), short_ps)
    for clock in sorted(deficit):
        short_ps = round(deficit[clock] + 0.05, 1)
        shifts["hold", clock] = short_ps / 1000
        notes.append(f"{clock} hold {short_ps:.1f} ps")
        print(f"check_liberty: a hold arc of {clock} is {short_ps:.1f} ps short in the model, "
              f"added to every hold arc of {clock}")

    with open(args.lib) as lib_file:
        text = lib_file.read()
    text, changed = shift_library(text, shifts)
    if changed == 0:
        sys.exit(f"check_liberty: {args.lib} has no setup or early clock-to-output arc")
    text = set_comment(text, f"Clock pin lateness under {args.driver}: {', '.join(notes)}")
    with open(args.out, "w") as out_file:
        out_file.write(text)


def faster(args):
    """Writes a copy of the model with every arc smaller by the given time,
    to see the comparison fail."""
    with open(args.lib) as lib_file:
        text = lib_file.read()
    clocks = set(re.findall(r'related_pin : "([^"]+)";', text))
    shifts = {(kind, clock): -args.ps / 1000 for kind in SAFE_SIGN for clock in clocks}
    text, changed = shift_library(text, shifts)
    if changed == 0:
        sys.exit(f"check_liberty: {args.lib} has no arc to shift")
    with open(args.out, "w") as out_file:
        out_file.write(text)


def main():
    parser = argparse.ArgumentParser(description="Compares the arcs of a block model with those of its layout.")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare", help="fail on any arc of the model faster than the layout")
    check.add_argument("--model", required=True, help="arcs of the model in the port environment")
    check.add_argument("--layout", required=True, help="arcs of the layout in the same environment")
    check.add_argument("--tolerance-ps", type=float, default=0.01, help="rounding of the arc files")
    check.set_defaults(run=compare)

    adjust = commands.add_parser("margin", help="take the clock pins' lateness off the model")
    adjust.add_argument("--lib", required=True, help="model as written from the layout")
    adjust.add_argument("--model", required=True, help="arcs of that model")
    adjust.add_argument("--layout", required=True, help="arcs of the layout")
    adjust.add_argument("--driver", required=True, help="driving cell of both arc files")
    adjust.add_argument("--tolerance-ps", type=float, default=0.01, help="rounding of the arc files")
    adjust.add_argument("--out", required=True)
    adjust.set_defaults(run=margin)

    broken = commands.add_parser("faster", help="make a copy of a model with every arc smaller")
    broken.add_argument("--lib", required=True)
    broken.add_argument("--ps", type=float, default=5.0)
    broken.add_argument("--out", required=True)
    broken.set_defaults(run=faster)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
