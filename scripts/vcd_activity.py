#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vcd_activity.py  Pin activity of a value change dump in a window
# ----------------------------------------------------------------------------
import argparse
import re
import sys

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}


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
        sys.exit(f"vcd_activity: cannot read the bench log: {error}")
    for name in ("power_from_ns", "power_to_ns"):
        if name not in figures:
            sys.exit(f"vcd_activity: no FIGURE {name} in {path}")
    if figures["power_to_ns"] <= figures["power_from_ns"]:
        sys.exit(f"vcd_activity: window {figures['power_from_ns']} to {figures['power_to_ns']} ns in {path} is empty")
    return figures["power_from_ns"], figures["power_to_ns"]


# ============================================================================
# Header
# ============================================================================
def bit_names(name, width, bits):
    if width == 1 and not bits:
        return [name]
    match = re.match(r"\[(-?\d+):(-?\d+)\]$", bits)
    if not match:
        sys.exit(f"vcd_activity: no range on the {width}-bit variable {name}")
    msb, lsb = int(match.group(1)), int(match.group(2))
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_header(vcd, scope):
    """Signals of the scope itself and of its direct child scopes, one per bit.

    A child scope is a cell, so its variables are named INSTANCE/PIN. Variables
    of the scope are named as they stand. Pins on one net share the code of
    the net and so one state.
    """
    stack = []
    unit_ps = None
    widths = {}
    variables = []
    found = False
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
            stack.append(words[2])
            found = found or stack == scope
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            depth = len(stack) - len(scope)
            if depth not in (0, 1) or stack[:len(scope)] != scope:
                continue
            width, code, name = int(words[2]), words[3], words[4]
            bits = words[5] if len(words) > 6 else ""
            if depth == 1:
                name = f"{stack[-1]}/{name}"
            widths.setdefault(code, width)
            variables.append((bit_names(name, width, bits), code))
        elif words[0] == "$enddefinitions":
            break
    if unit_ps is None:
        sys.exit("vcd_activity: the dump has no timescale")
    if not found:
        sys.exit(f"vcd_activity: no scope {'.'.join(scope)} in the dump")

    # One state per bit of each code
    signals = {}
    size = 0
    for code, width in widths.items():
        signals[code] = (size, width)
        size += width
    pins = []
    for bits, code in variables:
        first, width = signals[code]
        if width != len(bits):
            sys.exit(f"vcd_activity: {bits[0]} is {len(bits)} bits wide, its code {width}")
        pins.extend((name, first + offset) for offset, name in enumerate(bits))
    return unit_ps, signals, size, pins


# ============================================================================
# Value changes
# ============================================================================
def count(vcd, unit_ps, signals, size, start_ps, end_ps):
    """Transitions between 0 and 1 and time at 1 of each state in the window.

    A state that changes twice at one time step counts only its net change,
    so zero-width pulses between delta cycles are left out. X and Z are
    neither 0 nor 1 and end no transition.
    """
    value = ["x"] * size
    before = ["x"] * size
    changed_at = [-1.0] * size
    toggles = [0] * size
    high_ps = [0.0] * size
    high_since = [0.0] * size
    time_ps = 0.0
    inside = False

    def settle(index, new):
        old = value[index]
        if old == new:
            return
        if changed_at[index] == time_ps:
            previous = before[index]
            if inside and previous != old and previous in "01" and old in "01":
                toggles[index] -= 1
        else:
            previous = old
            before[index] = old
            changed_at[index] = time_ps
        if old == "1":
            high_ps[index] += max(0.0, time_ps - max(high_since[index], start_ps))
        elif new == "1":
            high_since[index] = time_ps
        if inside and previous != new and previous in "01" and new in "01":
            toggles[index] += 1
        value[index] = new

    for line in vcd:
        head = line[:1]
        if head == "#":
            time_ps = int(line[1:]) * unit_ps
            if time_ps >= end_ps:
                break
            inside = time_ps >= start_ps
        elif head == "b" or head == "B":
            text, code = line[1:].split()
            entry = signals.get(code)
            if entry:
                first, width = entry
                text = text.lower()
                fill = text[0] if text[0] in "xz" else "0"
                for offset, state in enumerate(text.rjust(width, fill)[-width:]):
                    settle(first + offset, state)
        elif head and head in "01xzXZ":
            entry = signals.get(line[1:].strip())
            if entry:
                settle(entry[0], head.lower())
    # The window's ends are rounded to whole ns
    if time_ps < end_ps - 1000.0:
        sys.exit(f"vcd_activity: the dump ends at {time_ps / 1000:.0f} ns, before the window ends")

    for index in range(size):
        if value[index] == "1":
            high_ps[index] += max(0.0, end_ps - max(high_since[index], start_ps))
    return toggles, high_ps


# ============================================================================
# Table
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Pin activity of a value change dump in the bench's window")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="bench log with FIGURE power_from_ns and power_to_ns")
    parser.add_argument("--scope", required=True, help="dotted path of the design instance in the dump")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_ns, end_ns = window_from_log(args.log)
    start_ps, end_ps = start_ns * 1000.0, end_ns * 1000.0
    try:
        vcd = open(args.vcd, errors="replace")
    except OSError as error:
        sys.exit(f"vcd_activity: cannot read the dump: {error}")
    with vcd:
        unit_ps, signals, size, pins = read_header(vcd, args.scope.split("."))
        toggles, high_ps = count(vcd, unit_ps, signals, size, start_ps, end_ps)

    span_s = (end_ps - start_ps) * 1e-12
    with open(args.out, "w") as table:
        table.write(f"# window_ns\t{start_ns}\t{end_ns}\n")
        table.write("signal\ttransitions\tper_second\tduty\n")
        for name, index in pins:
            duty = high_ps[index] / (end_ps - start_ps)
            table.write(f"{name}\t{toggles[index]}\t{toggles[index] / span_s:.6g}\t{duty:.6f}\n")
    cells = len({name.split("/")[0] for name, _ in pins if "/" in name})
    print(f"vcd_activity: window {start_ns} to {end_ns} ns, {len(pins)} signals of {cells} cells")


if __name__ == "__main__":
    main()
