#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_energy.py  SRAM clock energy counted edge by edge
# ----------------------------------------------------------------------------
import argparse
import itertools
import re
import sys
import tomllib

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}
CAPACITANCE_F = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
VOLTAGE_V = {"mv": 1e-3, "v": 1.0}


def fail(message):
    sys.exit(f"sram_energy: {message}")


# ============================================================================
# Window
# ============================================================================
def window_from_log(path):
    figures = {}
    try:
        with open(path) as log:
            for line in log:
                match = re.match(r"FIGURE (power_from_ns|power_to_ns) (-?\d+)\s*$", line)
                if match:
                    figures[match.group(1)] = int(match.group(2))
    except OSError as error:
        fail(f"cannot read the bench log: {error}")
    for name in ("power_from_ns", "power_to_ns"):
        if name not in figures:
            fail(f"no FIGURE {name} in {path}")
    return figures["power_from_ns"], figures["power_to_ns"]


# ============================================================================
# Liberty
# ============================================================================
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]'
                           r'|(?:[^\s(){}:;,"\[\\/]|/(?![*/])|\[[^\]\n]*\])+', re.S)


def liberty_tokens(path):
    try:
        with open(path) as liberty:
            text = liberty.read()
    except OSError as error:
        fail(f"cannot read the Liberty file: {error}")
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith(("/*", "//", "\\"))):
            tokens.append(token)
        position = match.end()
    return tokens


def parse_group(tokens, position, path):
    """Statements up to the closing brace, as (kind, name, value or args, body)."""
    statements = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return statements, position + 1
        if token == ";":
            position += 1
            continue
        if position + 2 >= len(tokens):
            break
        follow = tokens[position + 1]
        if follow == ":":
            statements.append(("attribute", token, tokens[position + 2].strip('"'), None))
            position += 3
        elif follow == "(":
            try:
                close = tokens.index(")", position + 2)
            except ValueError:
                break
            args = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = parse_group(tokens, position + 1, path)
                statements.append(("group", token, args, body))
            else:
                statements.append(("complex", token, args, None))
        else:
            fail(f"{path}: cannot read the statement at {token!r} {follow!r}")
    fail(f"{path}: the file ends inside a group")


def find(statements, kind, name):
    return [statement for statement in statements if statement[0] == kind and statement[1] == name]


def attribute(statements, name):
    found = find(statements, "attribute", name)
    return found[0][2] if found else None


def energy_unit_j(library, path):
    """Energy of one internal power unit, the capacitance unit times the voltage unit squared."""
    capacitance = find(library, "complex", "capacitive_load_unit")
    voltage = attribute(library, "voltage_unit")
    if not capacitance or voltage is None:
        fail(f"{path}: no capacitive_load_unit or voltage_unit")
    size, unit = capacitance[0][2][:2]
    match = re.match(r"([0-9.]+)\s*([a-zA-Z]+)$", voltage)
    if unit.lower() not in CAPACITANCE_F or not match or match.group(2).lower() not in VOLTAGE_V:
        fail(f"{path}: units {capacitance[0][2]} and {voltage} are not known here")
    volts = float(match.group(1)) * VOLTAGE_V[match.group(2).lower()]
    return float(size) * CAPACITANCE_F[unit.lower()] * volts * volts


def scalar_energy(group, path, cell, condition):
    if group is None:
        return 0.0
    values = find(group[3], "complex", "values")
    numbers = [float(number) for text in (values[0][2] if values else []) for number in text.split(",")]
    if len(numbers) != 1:
        fail(f"{path}: {cell} {group[1]} when {condition!r} is a table of {len(numbers)} values, not one")
    return numbers[0]


def read_library(path):
    statements, _ = parse_group(liberty_tokens(path) + ["}"], 0, path)
    libraries = find(statements, "group", "library")
    if not libraries:
        fail(f"{path}: no library group")
    return libraries[0][3]


def cell_group(library, cell):
    cells = [group for group in find(library, "group", "cell") if group[2] and group[2][0] == cell]
    return cells[0][3] if cells else None


def clock_energy(path, library, cell, clock):
    """Energy of each when condition of the clock pin's internal power."""
    unit_j = energy_unit_j(library, path)
    pins = [group for group in find(cell_group(library, cell), "group", "pin") if clock in group[2]]
    if not pins:
        fail(f"{path}: {cell} has no pin {clock}")
    conditions = []
    for power in find(pins[0][3], "group", "internal_power"):
        condition = attribute(power[3], "when")
        rise = find(power[3], "group", "rise_power")
        fall = find(power[3], "group", "fall_power")
        conditions.append((condition,
                           scalar_energy(rise[0] if rise else None, path, cell, condition) * unit_j,
                           scalar_energy(fall[0] if fall else None, path, cell, condition) * unit_j))
    if not conditions:
        fail(f"{path}: {cell} pin {clock} has no internal power")
    return unit_j, conditions


# ============================================================================
# Conditions
# ============================================================================
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?|[01]|[!'&*|+^()])")


def parse_condition(text):
    """Syntax tree of a Liberty boolean expression: or < and < xor < not."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unknown character at {text[position:]!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def operand():
        token = take() if peek() is not None else None
        if token is None:
            raise ValueError("the expression ends early")
        if token == "!":
            node = ("not", operand())
        elif token == "(":
            node = either()
            if peek() != ")":
                raise ValueError("a parenthesis is not closed")
            take()
        elif token in ("0", "1"):
            node = ("constant", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = operand()
        while peek() == "^":
            take()
            node = ("xor", node, operand())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if index != len(tokens):
        raise ValueError(f"unexpected {tokens[index]!r}")
    return tree


def pins_of(tree, found):
    if tree[0] == "pin":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "constant":
        for child in tree[1:]:
            pins_of(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def state_energy(cell, conditions):
    """Pins of the conditions and the rise and fall energy of each of their states.

    A group without a condition applies to every state that no condition
    holds in. Conditions that hold together fail the run, because the energy
    of such an edge is not defined.
    """
    trees = []
    pins = []
    default = None
    for text, rise, fall in conditions:
        if text is None:
            default = (rise, fall)
            continue
        try:
            tree = parse_condition(text)
        except ValueError as error:
            fail(f"{cell}: cannot evaluate the condition {text!r}: {error}")
        trees.append((text, tree, rise, fall))
        pins_of(tree, pins)
    states = {}
    for bits in itertools.product((0, 1), repeat=len(pins)):
        values = dict(zip(pins, (bit == 1 for bit in bits)))
        matches = [(text, rise, fall) for text, tree, rise, fall in trees if evaluate(tree, values)]
        if len(matches) > 1:
            fail(f"{cell}: conditions {', '.join(repr(match[0]) for match in matches)} "
                 f"hold together at {''.join(map(str, bits))}")
        if matches:
            states[bits] = matches[0]
        elif default:
            states[bits] = ("default", *default)
        else:
            states[bits] = ("none", 0.0, 0.0)
    return pins, states


# ============================================================================
# Netlist
# ============================================================================
def netlist_instances(path, cells):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    pattern = re.compile(rf"^\s*({'|'.join(map(re.escape, cells))})\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    instances = [(match.group(2).lstrip("\\"), match.group(1)) for match in pattern.finditer(text)]
    for cell in cells:
        if not any(found == cell for _, found in instances):
            fail(f"no instance of {cell} in {path}")
    return sorted(instances)


# ============================================================================
# Value change dump
# ============================================================================
def read_header(vcd, scope, wanted):
    """Time unit of the dump and the code of each wanted pin of each instance.

    Only the instance's own ports are taken, not the signals of the models
    below it.
    """
    stack = []
    unit_ps = None
    found_scope = False
    codes = {instance: {} for instance in wanted}
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + next(vcd).strip()
            match = re.match(r"(\d+)\s*([a-z]+)", text)
            unit_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
        elif words[0] == "$scope":
            stack.append(words[2].lstrip("\\"))
            found_scope = found_scope or stack == scope
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            if len(stack) != len(scope) + 1 or stack[:-1] != scope or stack[-1] not in wanted:
                continue
            width, code, name = int(words[2]), words[3], words[4]
            if name in wanted[stack[-1]]:
                if width != 1:
                    fail(f"{stack[-1]}/{name} is {width} bits wide in the dump")
                codes[stack[-1]][name] = code
        elif words[0] == "$enddefinitions":
            break
    if unit_ps is None:
        fail("the dump has no timescale")
    if not found_scope:
        fail(f"no scope {'.'.join(scope)} in the dump")
    for instance, pins in wanted.items():
        missing = [pin for pin in pins if pin not in codes[instance]]
        if len(missing) == len(pins):
            fail(f"no instance {instance} in the dump under {'.'.join(scope)}")
        if missing:
            fail(f"no pin {', '.join(missing)} of {instance} in the dump")
    return unit_ps, codes


def count_edges(vcd, unit_ps, codes, order, clock, start_ps, end_ps):
    """Edges of each clock by the state of the other pins, and time at 1 of each pin.

    The other pins are taken as they stood before the time step of the edge.
    In the zero-delay netlist the registers that drive the enables switch in
    that same step, after the edge that the SRAM saw. A value that changes
    twice in one step counts only its net change.
    """
    tracked = {code for pins in codes.values() for code in pins.values()}
    value = dict.fromkeys(tracked, "x")
    settled = dict.fromkeys(tracked, "x")
    high_ps = dict.fromkeys(tracked, 0.0)
    changed = set()
    edges = {instance: {"rise": {}, "fall": {}} for instance in codes}
    enables = {instance: [codes[instance][pin] for pin in pins if pin != clock] for instance, pins in order.items()}
    time_ps = 0.0

    def close_step(next_ps):
        if changed:
            if start_ps <= time_ps < end_ps:
                for instance, pins in codes.items():
                    code = pins[clock]
                    if code in changed and settled[code] + value[code] in ("01", "10"):
                        state = "".join(settled[enable] for enable in enables[instance])
                        table = edges[instance]["rise" if value[code] == "1" else "fall"]
                        table[state] = table.get(state, 0) + 1
            for code in changed:
                settled[code] = value[code]
            changed.clear()
        low, high = max(time_ps, start_ps), min(next_ps, end_ps)
        if high > low:
            for code in tracked:
                if settled[code] == "1":
                    high_ps[code] += high - low

    reached = False
    for line in vcd:
        head = line[:1]
        if head == "#":
            next_ps = int(line[1:]) * unit_ps
            close_step(next_ps)
            time_ps = next_ps
            if time_ps >= end_ps:
                reached = True
                break
        elif head in ("0", "1", "x", "z", "X", "Z"):
            code = line[1:].strip()
            if code in tracked:
                value[code] = head.lower()
                changed.add(code)
        elif head in ("b", "B"):
            text, _, code = line[1:].rstrip().rpartition(" ")
            if code in tracked:
                value[code] = text[-1:].lower() or "x"
                changed.add(code)
    if not reached:
        # The window's ends are rounded to whole ns
        if time_ps < end_ps - 1000.0:
            fail(f"the dump ends at {time_ps / 1000:.0f} ns, before the window ends")
        close_step(end_ps)
    return edges, high_ps


# ============================================================================
# Report
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="SRAM clock energy from the edges of a value change dump")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="bench log with FIGURE power_from_ns and power_to_ns")
    parser.add_argument("--scope", required=True, help="dotted path of the design instance in the dump")
    parser.add_argument("--netlist", required=True, help="netlist that places the SRAMs")
    parser.add_argument("--cell", required=True, action="append", help="SRAM cell name, once per cell")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file of each cell")
    parser.add_argument("--clock", default="A_CLK")
    parser.add_argument("--configured", help="sign-off configuration whose [power] macro_mw must cover "
                        "the energy that independent probabilities leave out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_ns, end_ns = window_from_log(args.log)
    if end_ns <= start_ns:
        fail(f"window {start_ns} to {end_ns} ns in {args.log} is empty")
    start_ps, end_ps = start_ns * 1000.0, end_ns * 1000.0
    span_s = (end_ps - start_ps) * 1e-12

    # Energy by state of each cell
    parsed = {path: read_library(path) for path in args.liberty}
    libraries = {}
    for cell in args.cell:
        paths = [path for path, library in parsed.items() if cell_group(library, cell) is not None]
        if len(paths) != 1:
            fail(f"{cell} is in {len(paths)} of the Liberty files {' '.join(args.liberty)}, not in one")
        unit_j, conditions = clock_energy(paths[0], parsed[paths[0]], cell, args.clock)
        pins, states = state_energy(cell, conditions)
        if not pins:
            fail(f"{cell}: the conditions of {args.clock} name no pin")
        libraries[cell] = (paths[0], unit_j, pins, states)

    instances = netlist_instances(args.netlist, args.cell)
    wanted = {instance: [args.clock] + libraries[cell][2] for instance, cell in instances}
    try:
        vcd = open(args.vcd, errors="replace")
    except OSError as error:
        fail(f"cannot read the dump: {error}")
    with vcd:
        unit_ps, codes = read_header(vcd, args.scope.split("."), wanted)
        edges, high_ps = count_edges(vcd, unit_ps, codes, wanted, args.clock, start_ps, end_ps)

    # Edges with an unknown enable
    for instance, cell in instances:
        rises = sum(edges[instance]["rise"].values())
        if rises == 0:
            fail(f"{instance}/{args.clock} never rises in the window {start_ns} to {end_ns} ns")
        for direction in ("rise", "fall"):
            unknown = sum(count for state, count in edges[instance][direction].items() if state.strip("01"))
            if unknown:
                fail(f"{instance}: {unknown} {direction} edges of {args.clock} with {' '.join(libraries[cell][2])} "
                     "not all 0 or 1")

    lines = [f"{'window':<16} {start_ns} to {end_ns} ns",
             f"{'scope':<16} {args.scope}",
             f"{'netlist':<16} {args.netlist}",
             f"{'clock':<16} {args.clock}, energy of each edge by the state of the pins of its conditions", ""]
    total = {"counted": 0.0, "independent": 0.0}
    missing = {}

    for cell, (path, unit_j, pins, states) in libraries.items():
        members = [instance for instance, found in instances if found == cell]
        labels = ["".join(map(str, bits)) for bits in states]
        lines += ["=" * 78, cell, "=" * 78,
                  f"{'liberty':<16} {path}",
                  f"{'energy_unit':<16} {unit_j * 1e12:g} pJ",
                  f"{'state_bits':<16} {' '.join(pins)}", "",
                  f"Energy of {args.clock} in each state, from the cell's when conditions:",
                  f"{'state':<8} {'rise_pj':>10} {'fall_pj':>10}  condition"]
        for label, (text, rise, fall) in zip(labels, states.values()):
            lines.append(f"{label:<8} {rise * 1e12:>10.4f} {fall * 1e12:>10.4f}  {text}")

        # Edges counted in the dump
        lines += ["", f"Rising edges of {args.clock} in the window by state, and the energy of every edge:",
                  f"{'instance':<20}" + "".join(f"{label:>7}" for label in labels)
                  + f"{'energy_nj':>11}{'power_mw':>10}"]
        counted = {}
        for instance in members:
            energy = sum(count * states[tuple(map(int, state))][1] for state, count in edges[instance]["rise"].items())
            energy += sum(count * states[tuple(map(int, state))][2] for state, count in edges[instance]["fall"].items())
            counted[instance] = energy
            lines.append(f"{instance:<20}" + "".join(f"{edges[instance]['rise'].get(label, 0):>7}" for label in labels)
                         + f"{energy * 1e9:>11.4f}{energy / span_s * 1e3:>10.4f}")
        cell_total = sum(counted.values())
        sums = [sum(edges[instance]["rise"].get(label, 0) for instance in members) for label in labels]
        lines.append(f"{'total':<20}" + "".join(f"{count:>7}" for count in sums)
                     + f"{cell_total * 1e9:>11.4f}{cell_total / span_s * 1e3:>10.4f}")
        lines.append(f"{'average':<20}" + "".join(f"{count / len(members):>7.1f}" for count in sums)
                     + f"{cell_total / len(members) * 1e9:>11.4f}{cell_total / len(members) / span_s * 1e3:>10.4f}")

        # The same conditions from static probabilities
        lines += ["", "The same conditions with each pin taken as independent, at its time at 1 in the window:",
                  f"{'instance':<20}" + "".join(f"{'p(' + pin + ')':>10}" for pin in pins)
                  + f"{'energy_nj':>11}{'power_mw':>10}{'counted_mw':>11}{'ratio':>8}"]
        independent_total = 0.0
        for instance in members:
            duty = [high_ps[codes[instance][pin]] / (end_ps - start_ps) for pin in pins]
            rises = sum(edges[instance]["rise"].values())
            falls = sum(edges[instance]["fall"].values())
            energy = 0.0
            for bits, (_, rise, fall) in states.items():
                chance = 1.0
                for bit, share in zip(bits, duty):
                    chance *= share if bit else 1.0 - share
                energy += chance * (rises * rise + falls * fall)
            independent_total += energy
            ratio = f"{counted[instance] / energy:>8.2f}" if energy > 0 else f"{'-':>8}"
            lines.append(f"{instance:<20}" + "".join(f"{share:>10.4f}" for share in duty)
                         + f"{energy * 1e9:>11.4f}{energy / span_s * 1e3:>10.4f}"
                         + f"{counted[instance] / span_s * 1e3:>11.4f}" + ratio)
        lines.append(f"{'total':<20}" + " " * (10 * len(pins))
                     + f"{independent_total * 1e9:>11.4f}{independent_total / span_s * 1e3:>10.4f}"
                     + f"{cell_total / span_s * 1e3:>11.4f}"
                     + (f"{cell_total / independent_total:>8.2f}" if independent_total > 0 else f"{'-':>8}"))
        lines.append("")
        total["counted"] += cell_total
        total["independent"] += independent_total
        missing[cell] = (cell_total - independent_total) / span_s * 1e3 / len(members)

    lines += ["=" * 78, "Total", "=" * 78,
              f"{'instances':<16} {len(instances)}",
              f"{'counted_mw':<16} {total['counted'] / span_s * 1e3:.4f}",
              f"{'independent_mw':<16} {total['independent'] / span_s * 1e3:.4f}"]
    # Power that the sign-off configuration adds to each instance
    short = []
    if args.configured:
        try:
            with open(args.configured, "rb") as handle:
                added = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {args.configured}: {error}")
        lines += ["", f"Added by {args.configured} to each instance, against the energy left out:",
                  f"{'cell':<36} {'added_mw':>9} {'left_out_mw':>12}"]
        for cell, need in missing.items():
            have = added.get(cell, 0.0)
            lines.append(f"{cell:<36} {have:>9.4f} {need:>12.4f}")
            if have < need:
                short.append(f"{cell} adds {have:.4f} mW an instance, {need:.4f} mW are left out")
    try:
        with open(args.out, "w") as report:
            report.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write the report: {error}")
    if short:
        fail("; ".join(short))
    print(f"sram_energy: window {start_ns} to {end_ns} ns, {len(instances)} SRAMs, "
          f"{total['counted'] / span_s * 1e3:.4f} mW counted edge by edge, "
          f"{total['independent'] / span_s * 1e3:.4f} mW from independent probabilities")


if __name__ == "__main__":
    main()
