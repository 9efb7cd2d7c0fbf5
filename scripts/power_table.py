#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_table.py  Power by group, unit and register
# ----------------------------------------------------------------------------
"""Splits a per-instance power table into the clock network, registers,
repair buffers and logic.

Clock cells are found by tracing each clock port through buffers, inverters
and clock gates. A register is clocked every cycle when its clock pin
toggles in at least 97% of the cycles; it loads new data when its output
changes in more than 5% of them, and holds otherwise. Buffers outside the
trees are charged to the unit of the first cell ahead of their chain that
is not a buffer.
"""

import argparse
import collections
import csv
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
GATE = re.compile(r"^sg13g2_s?lgcp")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[lh])")
MACRO = re.compile(r"^RM_")
EVERY_CYCLE = 0.97
LOADS = 0.05


def liberty_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


def read_netlist(path, outputs):
    """Returns instance -> (cell, {pin: net}) and net -> driver pin."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    body = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+|\{[^}]*\})?\s*\)")
    for match in body.finditer(text):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.strip().lstrip("\\")
        ports = {}
        for pin, net in connection.findall(pins):
            if not net:
                continue
            net = net.strip().lstrip("\\")
            ports[pin] = net
            if pin in outputs.get(cell, ()):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        instances[name] = (cell, ports)
    return instances, drivers, loads


def read_activity(path):
    activity = {}
    if path.endswith(".tcl"):
        pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    activity[match.group(1).replace("\\", "")] = float(match.group(2))
    else:
        with open(path) as handle:
            for row in csv.reader(handle, delimiter="\t"):
                if row and row[0] != "pin":
                    activity[row[0].replace("\\", "").replace("/", ".")] = float(row[1])
    return activity


def unit_of(name, depth=2):
    parts = [part for part in re.split(r"\.", re.sub(r"\[\d+\]", "", name)) if part.startswith("u_")]
    return ".".join(parts[:depth]) if parts else "top"


def register_name(name):
    name = name.split("$")[0]
    name = re.sub(r"_reg$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance power table")
    parser.add_argument("--activity", required=True, help="pin activity, .tcl or .tsv")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files for pin directions")
    parser.add_argument("--clocks", nargs="+", default=["clk", "clk_ring"])
    parser.add_argument("--period-ns", type=float, default=7.5)
    parser.add_argument("--top", type=int, default=25, help="rows of each detailed table")
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    instances, drivers, loads = read_netlist(args.netlist, outputs)
    activity = read_activity(args.activity)
    frequency = 1e9 / args.period_ns

    power = {}
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]) * 1e3,
                                      float(row["switching_w"]) * 1e3, float(row["total_w"]) * 1e3)
    missing = [name for name in power if not name.startswith("FILLER") and name not in instances
               and not power[name][0].startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tie"))]
    if len(missing) > 0.01 * len(power):
        sys.exit(f"power_table: {len(missing)} instances of the power table are not in the netlist")

    # Clock network, level by level from each clock port
    level = {}
    for clock in args.clocks:
        frontier = [(clock, 0)]
        while frontier:
            net, depth = frontier.pop()
            for name, pin in loads.get(net, []):
                cell = instances[name][0]
                if name in level:
                    continue
                if BUFFER.match(cell) or (GATE.match(cell) and pin == "CLK"):
                    level[name] = depth + 1
                    for out_pin in outputs.get(cell, ()):
                        out_net = instances[name][1].get(out_pin)
                        if out_net:
                            frontier.append((out_net, depth + 1))

    total = sum(entry[3] for entry in power.values())
    groups = collections.Counter()
    counts = collections.Counter()
    tree_levels = collections.defaultdict(lambda: [0, 0.0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    classes = collections.defaultdict(lambda: [0, 0.0])
    repair = collections.defaultdict(lambda: [0, 0.0])
    logic = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0])

    # Each logic cell and buffer belongs to the unit of the nearest register,
    # SRAM or output port in its fan-out
    owner = {}
    frontier = collections.deque()
    for name, (cell, ports) in instances.items():
        if REGISTER.match(cell) or MACRO.match(cell):
            unit = unit_of(name, 3 if name.startswith("u_datapath") else 1)
            for pin, net in ports.items():
                if pin not in outputs.get(cell, ()):
                    frontier.append((net, unit))
    while frontier:
        net, unit = frontier.popleft()
        source = drivers.get(net)
        if not source:
            continue
        name = source[0]
        cell = instances[name][0]
        if name in owner or name in level or REGISTER.match(cell) or MACRO.match(cell):
            continue
        owner[name] = unit
        for pin, input_net in instances[name][1].items():
            if pin not in outputs.get(cell, ()):
                frontier.append((input_net, unit))

    for name, (cell, internal, switching, watts) in power.items():
        if name in level:
            kind = "clock gates" if GATE.match(cell) else "clock buffers"
            groups[kind] += watts
            counts[kind] += 1
            entry = tree_levels["gate" if GATE.match(cell) else f"level {level[name]}"]
            entry[0] += 1
            entry[1] += watts
            entry[2] += switching
        elif REGISTER.match(cell):
            clock_rate = activity.get(name + ".CLK", 0.0) / (2 * frequency)
            data_rate = activity.get(name + ".Q", 0.0) / frequency
            if clock_rate >= EVERY_CYCLE:
                kind = "registers, load every cycle" if data_rate > LOADS else "registers, hold but clocked"
            else:
                kind = "registers, gated"
            groups[kind] += watts
            counts[kind] += 1
            units[unit_of(name, 3 if name.startswith("u_datapath") else 1)][0] += watts
            entry = registers[(kind.split(", ")[1], register_name(name))]
            entry[0] += 1
            entry[1] += watts
            entry[2] += clock_rate
            entry[3] += data_rate
        elif MACRO.match(cell):
            groups["SRAMs"] += watts
            counts["SRAMs"] += 1
        elif BUFFER.match(cell):
            groups["repair buffers"] += watts
            counts["repair buffers"] += 1
            kind = re.sub(r"\d+", "", name).strip("_") or "synthesis"
            entry = repair[(kind, owner.get(name, "ports"))]
            units[owner.get(name, "ports")][2] += watts
            entry[0] += 1
            entry[1] += watts
        elif watts > 0 or not cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            groups["logic"] += watts
            counts["logic"] += 1
            entry = logic[owner.get(name, "ports")]
            units[owner.get(name, "ports")][1] += watts
            entry[0] += 1
            entry[1] += watts

    print(f"Total {total:.3f} mW")
    print()
    print(f"{'Group':34s} {'Cells':>7s} {'mW':>8s}")
    for kind in ("clock buffers", "clock gates", "registers, load every cycle", "registers, hold but clocked",
                 "registers, gated", "repair buffers", "logic", "SRAMs"):
        print(f"{kind:34s} {counts[kind]:7d} {groups[kind]:8.3f}")
    print()
    print(f"{'Clock tree level':34s} {'Cells':>7s} {'mW':>8s} {'wire mW':>8s}")
    for key in sorted(tree_levels, key=lambda key: (key == "gate", int(key.split()[1]) if key != "gate" else 0)):
        cells, watts, switching = tree_levels[key]
        print(f"{key:34s} {cells:7d} {watts:8.3f} {switching:8.3f}")
    for kind in ("load every cycle", "hold but clocked", "gated"):
        rows = sorted(((value[1], key[1], value) for key, value in registers.items() if key[0] == kind),
                      reverse=True)
        print()
        print(f"Registers, {kind}: {'bits':>5s} {'mW':>8s} {'uW/bit':>7s} {'clock':>6s} {'data':>6s}")
        for watts, register, (bits, _, clock_sum, data_sum) in rows[:args.top]:
            print(f"  {register:56s} {bits:5d} {watts:8.3f} {watts / bits * 1e3:7.2f} "
                  f"{clock_sum / bits:6.2f} {data_sum / bits:6.2f}")
    print()
    print(f"{'Unit, clock network aside':40s} {'registers':>9s} {'logic':>8s} {'repair':>8s} {'mW':>8s}")
    for unit, (flops, gates, buffers) in sorted(units.items(), key=lambda item: -sum(item[1])):
        print(f"  {unit:38s} {flops:9.3f} {gates:8.3f} {buffers:8.3f} {flops + gates + buffers:8.3f}")
    for title, table in (("Repair buffers by kind and unit of the nets they drive", repair), ("Logic by unit", logic)):
        rows = sorted(table.items(), key=lambda item: -item[1][1])
        print()
        print(f"{title:58s} {'cells':>5s} {'mW':>8s}")
        for key, (cells, watts) in rows[:args.top]:
            label = " ".join(key) if isinstance(key, tuple) else key
            print(f"  {label:56s} {cells:5d} {watts:8.3f}")


if __name__ == "__main__":
    main()
