#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# census.py  Cells added after synthesis by class, cause and stage
# ----------------------------------------------------------------------------
import argparse
import collections
import csv
import os
import re
import sys

from check_floorplan import read_lef_sizes

STAGE_DEF = re.compile(r"^(\d+)_(\d+)_(\w+)\.def$")
EXCLUDED = r"fill|decap|tap"
DELAY = r"dlygate|dly"
ANTENNA = r"antenna|diode"
HOLD_CLASSES = {
    "input ports": "port input",
    "SRAM inputs": "SRAM input",
    "register to register": "register to register",
    "scan shift": "scan shift",
    "output ports": "output port",
}
CLASS_ORDER = [
    "hold buffers", "delay cells", "port buffers", "clock-tree buffers", "clock gates",
    "reset-tree buffers", "tie cells", "rebuilt logic (remap)", "antenna diodes",
]
FANOUT_LIMIT = 8
FANOUT_BINS = [(0, 0), (1, 1), (2, 8), (9, 16), (17, 32), (33, 64), (65, 128), (129, 10 ** 9)]


class CensusError(Exception):
    pass


def fail(message):
    raise CensusError(message)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return path


# ============================================================================
# Readers
# ============================================================================
def read_liberty(path):
    """Pins, directions and sequential roles of every cell of a library"""
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = test_depth = ff_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.split("/*")[0].strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and cell_depth is None:
                cell = {"pins": {}, "clock": set(), "scan_in": set(), "scan_enable": set(),
                        "next_state": None, "async": "", "sequential": False, "gate": False,
                        "gate_enable": set()}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                elif re.match(r"test_cell\s*\(", text):
                    test_depth = depth
                elif re.match(r"(ff|latch|statetable)\s*\(", text):
                    cell["sequential"] = True
                    if test_depth is None:
                        ff_depth = depth
                match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if match:
                    key, value = match.groups()
                    if key == "direction" and pin and test_depth is None:
                        cell["pins"][pin] = value.strip()
                    elif key == "clock" and value.strip() == "true" and pin:
                        cell["clock"].add(pin)
                    elif key == "signal_type" and pin and value.strip() == "test_scan_in":
                        cell["scan_in"].add(pin)
                    elif key == "signal_type" and pin and value.strip() == "test_scan_enable":
                        cell["scan_enable"].add(pin)
                    elif key == "nextstate_type" and pin and value.strip() == "scan_enable":
                        cell["scan_enable"].add(pin)
                    elif key == "clock_gating_integrated_cell":
                        cell["gate"] = True
                    elif key == "clock_gate_enable_pin" and value.strip() == "true":
                        cell["gate_enable"].add(pin)
                    elif key == "next_state" and ff_depth is not None and cell["next_state"] is None:
                        cell["next_state"] = value
                    elif key in ("clear", "preset") and ff_depth is not None:
                        cell["async"] += " " + value
            depth += text.count("{") - text.count("}")
            if test_depth is not None and depth <= test_depth:
                test_depth = None
            if ff_depth is not None and depth <= ff_depth:
                ff_depth = None
            if cell_depth is not None and depth <= cell_depth:
                cell = pin = cell_depth = None
    if not cells:
        fail(f"no cell read from the library {path}")

    for name, cell in cells.items():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        cell["inputs"], cell["outputs"] = set(inputs), set(outputs)
        cell["repeater"] = (len(inputs) == 1 and len(outputs) == 1 and not cell["sequential"]
                            and not cell["clock"])
        cell["tie"] = not inputs and len(outputs) == 1 and not cell["sequential"]
        words = set(re.findall(r"\w+", cell["next_state"] or ""))
        cell["data"] = (words & cell["inputs"]) - cell["scan_in"] - cell["scan_enable"]
        cell["async_pins"] = set(re.findall(r"\w+", cell["async"])) & cell["inputs"]
        cell["register"] = cell["sequential"] and not cell["gate"] and bool(cell["clock"])
    return cells


def read_lef_pins(paths):
    """Pin directions of every macro of the LEF files"""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return pins


def read_components(path):
    """Instance -> (master, x, y) of a DEF, read up to the end of COMPONENTS"""
    components = {}
    units = None
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
                x = int(place.group(1)) / units if place and units else None
                y = int(place.group(2)) / units if place and units else None
                components[match.group(1).replace("\\", "")] = (match.group(2), x, y)
            elif line.strip() and not line.strip().startswith(("+", ";")):
                fail(f"{path}: cannot read the component line '{line.strip()[:80]}'")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    return components


def verilog_name(token):
    return token.strip().lstrip("\\").strip()


def read_netlist(path, pin_widths):
    """Flat netlist: instances with their pin nets, and the ports"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    ports = {}
    widths = {}
    aliases = []
    statement = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+\s|[\w$\[\]\.]+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
    for body in re.split(r";", text):
        body = body.strip()
        if not body:
            continue
        head = body.split(None, 1)[0]
        if head in ("endmodule",):
            continue
        if head == "module":
            body = re.sub(r"^module\s+\S+\s*\([^)]*\)\s*", "", body, flags=re.S).strip()
            if not body:
                continue
            head = body.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", body, re.S)
            if not match:
                fail(f"{path}: cannot read the declaration '{body[:80]}'")
            names = [verilog_name(name) for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    widths[name] = bits
                else:
                    bits = [name]
                if head != "wire":
                    for bit in bits:
                        ports[bit] = head
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\\\S+\s|[\w$\[\]\.]+)\s*=\s*(\\\S+|[\w$\[\]\.']+)\s*$", body)
            if not match:
                fail(f"{path}: cannot read the statement '{body[:80]}'")
            target, source = verilog_name(match.group(1)), verilog_name(match.group(2))
            if not re.match(r"\d+'[bh]", source):
                aliases.append((target, source))
            continue
        if head in ("supply0", "supply1", "tri"):
            fail(f"{path}: '{head}' statements are not read ('{body[:80]}')")
        match = statement.match(body)
        if not match:
            fail(f"{path}: cannot read the statement '{body[:80]}'")
        master, name, pins = match.groups()
        name = verilog_name(name)
        connected = {}
        for pin, net in connection.findall(pins):
            if not net:
                continue
            net = net.strip()
            if net.startswith("{"):
                parts = [verilog_name(part) for part in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                for index, part in enumerate(reversed(parts)):
                    if not re.match(r"\d+'[bh]", part):
                        connected[f"{pin}[{index}]"] = part
            elif re.match(r"\d+'[bh]", net):
                continue
            else:
                net = verilog_name(net)
                if net in widths and pin_widths.get((master, pin)):
                    for index, bit in enumerate(widths[net]):
                        connected[f"{pin}[{index}]"] = bit
                else:
                    connected[pin] = net
        if not connected and pins.strip():
            fail(f"{path}: cannot read the pins of {name} ('{pins.strip()[:60]}')")
        instances[name] = (master, connected)
    if not instances:
        fail(f"{path}: no instance read")

    # Nets joined by assign statements take one name, a port's where there is one
    if aliases:
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, source in aliases:
            first, second = find(target), find(source)
            if first != second:
                if second in ports and first not in ports:
                    first, second = second, first
                parent[second] = first
        for name, (master, connected) in instances.items():
            instances[name] = (master, {pin: find(net) for pin, net in connected.items()})
    return instances, ports


def read_power(path):
    """Total and internal power of each instance, in mW"""
    power, internal = {}, {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", "internal_w", "total_w"} - set(reader.fieldnames or [])
        if missing:
            fail(f"{path}: no column {', '.join(sorted(missing))}")
        for row in reader:
            name = row["instance"].replace("\\", "")
            try:
                power[name] = float(row["total_w"]) * 1e3
                internal[name] = float(row["internal_w"]) * 1e3
            except (TypeError, ValueError):
                fail(f"{path}: cannot read the power of '{row.get('instance')}'")
    if not power:
        fail(f"{path}: no instance row")
    return power, internal


# ============================================================================
# Design graph
# ============================================================================
class Design:
    def __init__(self, instances, ports, library, lef_pins, placement):
        self.instances = instances
        self.ports = ports
        self.library = library
        self.placement = placement
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.sram = set()
        for name, (master, pins) in instances.items():
            if master in library:
                outputs = library[master]["outputs"]
            elif master in lef_pins:
                outputs = {pin for pin, direction in lef_pins[master].items() if direction == "output"}
                self.sram.add(name)
            else:
                fail(f"netlist: no library or LEF cell {master} (instance {name})")
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in outputs or pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def cell(self, name):
        return self.library.get(self.instances[name][0]) if name else None

    def is_repeater(self, name):
        cell = self.cell(name)
        return bool(cell and cell["repeater"])

    def input_net(self, name):
        cell = self.cell(name)
        pin = next(iter(cell["inputs"]))
        return self.instances[name][1].get(pin)

    def output_net(self, name):
        cell = self.cell(name)
        pin = next(iter(cell["outputs"]))
        return self.instances[name][1].get(pin)

    def root(self, name, memo):
        """Driver ahead of a repeater's chain: (instance, pin), '' for a port"""
        path = []
        while name not in memo:
            path.append(name)
            net = self.input_net(name)
            source = self.driver.get(net) if net else None
            if source is None:
                result = ("", "(undriven)")
                break
            if source[0] and self.is_repeater(source[0]):
                name = source[0]
                continue
            result = source
            break
        else:
            result = memo[name]
        for member in path:
            memo[member] = result
        return result

    def leaves(self, net, limit=100000):
        """Pins beyond the repeaters hung on a net"""
        found = []
        queue = [net]
        seen = set()
        while queue and len(found) < limit:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                if name and self.is_repeater(name):
                    output = self.output_net(name)
                    if output:
                        queue.append(output)
                else:
                    found.append((name, pin))
        return found

    def endpoints(self, pins, limit=500):
        """Register, SRAM and port pins reached through logic from gate pins"""
        found = []
        queue = [name for name, pin in pins if name and self.pin_kind(name, pin) == "logic"]
        seen = set()
        while queue and len(seen) < limit:
            name = queue.pop(0)
            if name in seen:
                continue
            seen.add(name)
            for pin in self.cell(name)["outputs"]:
                net = self.instances[name][1].get(pin)
                for sink in self.leaves(net) if net else []:
                    if sink[0] and self.pin_kind(*sink) == "logic":
                        queue.append(sink[0])
                    else:
                        found.append(sink)
        return found

    def repeaters_under(self, net):
        count = 0
        queue = [net]
        while queue:
            for name, _ in self.loads.get(queue.pop(), []):
                if name and self.is_repeater(name):
                    count += 1
                    output = self.output_net(name)
                    if output:
                        queue.append(output)
        return count

    def pin_kind(self, name, pin):
        if not name:
            return "output port"
        if name in self.sram:
            return "SRAM input"
        cell = self.cell(name)
        if cell["gate"]:
            if pin in cell["clock"]:
                return "clock"
            return "clock gate enable" if pin in cell["gate_enable"] else "clock gate test"
        if cell["register"]:
            if pin in cell["scan_in"]:
                return "scan data"
            if pin in cell["scan_enable"]:
                return "scan enable"
            if pin in cell["clock"]:
                return "clock"
            if pin in cell["async_pins"]:
                return "set or reset"
            if pin in cell["data"]:
                return "register data"
        return "logic"


def fanout_floor(sinks, limit):
    """Fewest buffers for a tree in which no driver has more than limit loads"""
    if sinks <= limit:
        return 0
    return -(-(sinks - limit) // (limit - 1))


def unit_of(name):
    parts = [part for part in re.sub(r"\[\d+\]", "", name).split(".") if part.startswith("u_")]
    if not parts:
        return None
    return ".".join(parts[:2] if parts[0] == "u_datapath" else parts[:1])


def family_of(unit):
    """Unit with its index and side dropped: u_datapath.u_rf_alu0_a gives u_datapath.u_rf"""
    parts = unit.split(".")
    match = re.match(r"(.*?\bu_[a-z]+)", parts[-1])
    if match:
        parts[-1] = match.group(1)
    return ".".join(parts)


def bus_of(name):
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]", "[]", name)


def name_kind(name):
    if name.startswith("clkbuf_leaf"):
        return "clkbuf_leaf"
    if name.startswith("clkbuf"):
        return "clkbuf"
    if re.search(r"_clkbuf\d*$", name):
        return "sram_clkbuf"
    if re.search(r"_port\d*$", name):
        return "port"
    if "." in name:
        return "named after a load"
    match = re.match(r"^([A-Za-z_]+?)_?\d", name)
    return match.group(1) if match else "other"


# ============================================================================
# Classes of the added cells
# ============================================================================
def clock_network(design):
    """Repeaters and clock gates between the clock ports and the clock pins"""
    members = set()
    roots = set()
    for name, (master, pins) in design.instances.items():
        cell = design.library.get(master)
        if name in design.sram:
            clock_pins = [pin for pin in pins if pin.endswith("CLK")]
        elif cell and (cell["register"] or cell["gate"]):
            clock_pins = cell["clock"]
        else:
            continue
        for pin in clock_pins:
            net = pins.get(pin)
            while net:
                source = design.driver.get(net)
                if source is None:
                    break
                if not source[0]:
                    roots.add(source[1])
                    break
                if source[0] in members:
                    break
                upper = design.cell(source[0])
                if upper and upper["repeater"]:
                    members.add(source[0])
                    net = design.input_net(source[0])
                elif upper and upper["gate"]:
                    members.add(source[0])
                    net = design.instances[source[0]][1].get(next(iter(upper["clock"])))
                else:
                    break
    return members, roots


def classify_added(name, master, design, clock_cells, options):
    cell = design.library.get(master)
    kind = name_kind(name)
    if re.search(options.exclude, master):
        return None
    if re.search(ANTENNA, master):
        return "antenna diodes"
    if cell and cell["gate"]:
        return "clock gates"
    if name in clock_cells:
        return "clock-tree buffers"
    if kind == "reset_tree":
        return "reset-tree buffers"
    if re.search(options.delay, master):
        return "delay cells"
    if kind == "hold":
        return "hold buffers"
    if kind in ("input", "output", "port"):
        return "port buffers"
    if cell and cell["tie"]:
        return "tie cells"
    if kind == "remap":
        return "rebuilt logic (remap)"
    if cell and cell["repeater"]:
        return f"repair buffers: {kind}"
    return f"other: {kind}"


# ============================================================================
# Causes
# ============================================================================
def hold_cause(name, design, memo):
    """Cause of a hold buffer or delay cell, from its root and its sinks"""
    root = design.root(name, memo)
    sinks = design.leaves(design.output_net(name))
    kinds = collections.Counter(design.pin_kind(*sink) for sink in sinks)
    if not root[0]:
        root_kind = "port"
    elif root[0] in design.sram:
        root_kind = "SRAM"
    elif design.cell(root[0])["register"]:
        root_kind = "register"
    else:
        root_kind = "logic"
    if kinds["output port"]:
        cause = "output port"
    elif root_kind == "port":
        cause = "port input"
    elif kinds["SRAM input"]:
        cause = "SRAM input"
    elif kinds["scan data"]:
        cause = "scan shift"
    elif kinds["register data"]:
        cause = "register to register" if root_kind == "register" else f"{root_kind} to register"
    elif kinds["logic"]:
        ends = collections.Counter(design.pin_kind(*end) for end in design.endpoints(sinks))
        cause = "logic into " + (ends.most_common(1)[0][0] if ends else "nothing")
    elif kinds:
        cause = f"into {kinds.most_common(1)[0][0]}"
    else:
        cause = "no sink"
    mixed = len([kind for kind in kinds if kind != "logic"]) > 1
    return cause, root, sinks, mixed


def clock_leaf(design, name):
    cell = design.cell(name)
    if not cell or not cell["clock"]:
        return None
    net = design.instances[name][1].get(next(iter(cell["clock"])))
    source = design.driver.get(net)
    return source[0] if source else None


def fanin_unit(design, name, limit=400):
    """Most common unit of the nearest registers, SRAMs and ports ahead of a gate"""
    level = [name]
    seen = set()
    while level and len(seen) < limit:
        units = collections.Counter()
        following = []
        for current in level:
            if current in seen:
                continue
            seen.add(current)
            cell = design.cell(current)
            for pin, net in design.instances[current][1].items():
                if pin not in cell["inputs"]:
                    continue
                source = design.driver.get(net)
                if source is None:
                    continue
                upper, upper_pin = source
                if not upper:
                    units["port " + re.sub(r"\[\d+\]$", "", upper_pin)] += 1
                elif upper in design.sram:
                    units[unit_of(upper) or upper] += 1
                elif design.cell(upper)["register"]:
                    units[unit_of(upper) or "top"] += 1
                elif not design.cell(upper)["tie"]:
                    following.append(upper)
        if units:
            return units.most_common(1)[0][0]
        level = following
    return "unknown"


def driver_label(design, root, synth_nets):
    """Kind and unit of the driver ahead of a buffer chain"""
    name, pin = root
    if not name:
        return "input port", "port " + re.sub(r"\[\d+\]$", "", pin), pin
    if name in design.sram:
        return "SRAM output", unit_of(name), f"{name}/{re.sub(r'[0-9]+', 'n', pin)}"
    cell = design.cell(name)
    if cell["register"]:
        return "register", unit_of(name) or "top", bus_of(name)
    if cell["gate"]:
        return "clock gate", unit_of(name) or "top", name
    if cell["tie"]:
        return "tie cell", "constant", name
    net = synth_nets.get((name, pin))
    if net and unit_of(net):
        return "logic", unit_of(net), bus_of(net)
    return "logic", "logic from " + fanin_unit(design, name), name


def unit_ahead(design, name, depth=8):
    """Unit of a sink, or of the first register or SRAM a few gates beyond it"""
    if not name:
        return "ports"
    if unit_of(name):
        return unit_of(name)
    frontier = [name]
    for _ in range(depth):
        units = collections.Counter()
        following = []
        for current in frontier:
            for pin in design.cell(current)["outputs"]:
                net = design.instances[current][1].get(pin)
                for sink, _ in design.leaves(net) if net else []:
                    if sink and unit_of(sink):
                        units[unit_of(sink)] += 1
                    elif sink:
                        following.append(sink)
                    else:
                        units["ports"] += 1
        if units:
            return units.most_common(1)[0][0]
        frontier = following[:50]
    return "logic"


def sink_unit(design, pins):
    units = collections.Counter(unit_ahead(design, name) for name, _ in pins)
    return units.most_common(1)[0][0] if units else "none"


def span(design, pins):
    points = [design.placement.get(name) for name, _ in pins if name]
    points = [point for point in points if point and point[0] is not None]
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# ============================================================================
# Logs and reports
# ============================================================================
LOG_LINES = [
    (r"reset_tree: .* added \d+", "reset_tree_build"),
    (r"GPL-0107\]", "global_placement -timing_driven"),
    (r"GPL-1013\]", "global_placement -timing_driven"),
    (r"RSZ-0027\]|RSZ-0028\]", "buffer_ports"),
    (r"RSZ-9912\]", "repair_design"),
    (r"RSZ-0038\]|RSZ-0039\]", "repair_design"),
    (r"RSZ-0040\]|RSZ-0059\]|RSZ-0051\]|RSZ-9903\]", "repair_timing -setup"),
    (r"RSZ-0032\]|RSZ-0132\]|RSZ-9495\]", "repair_timing -hold"),
    (r"CTS-0018\]|CTS-0010\]", "clock_tree_synthesis"),
    (r"GRT-0302\]|ANT-0002\]", "antennas"),
    (r"DPL-0001\]", "filler_placement"),
    (r"repair: .* buffered again", "port buffer again"),
]


def read_log_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            for pattern, command in LOG_LINES:
                if re.search(pattern, line):
                    lines.append((command, line.strip()))
                    break
    return lines


def read_hold_report(path):
    rows = []
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^class\s+slack", text, re.M)
    if not header:
        fail(f"{path}: no table of paths by class")
    for line in text[header.end():].splitlines()[1:]:
        if not line.strip():
            break
        match = re.match(r"^(.+?)\s+(-?\d+\.\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", line)
        if match:
            rows.append(match.groups())
        elif "no path" in line:
            continue
        else:
            fail(f"{path}: cannot read the path line '{line.strip()}'")
    if not rows:
        fail(f"{path}: no path read")
    return rows


# ============================================================================
# Tables
# ============================================================================
def table(title, header, rows, note=None):
    print()
    print(title)
    print("-" * len(title))
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        cells = []
        for index, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[index]) if index == 0 else text.rjust(widths[index]))
        print("  ".join(cells).rstrip())
    if note:
        print(note)


def mw(value):
    return f"{value:.3f}"


def um2(value):
    return f"{value:,.0f}"


def main():
    parser = argparse.ArgumentParser(description="Census of the cells that layout added after synthesis.")
    parser.add_argument("--flow", required=True, help="flow folder with the stage DEFs and logs")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--netlist", help="final netlist (default FLOW/final.v)")
    parser.add_argument("--final-def", help="final layout (default FLOW/final.def)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--liberty", required=True, help="library for pin directions and roles")
    parser.add_argument("--power", required=True, help="per-instance power table (instances.tsv)")
    parser.add_argument("--macro", required=True, help="SRAM cell, left out")
    parser.add_argument("--hold-reports", nargs="*", help="hold reports by class "
                        "(default FLOW/reports/hold_func.txt and hold_shift.txt; none to skip)")
    parser.add_argument("--exclude", default=EXCLUDED, help="masters left out (fill, tap)")
    parser.add_argument("--delay", default=DELAY, help="masters counted as delay cells")
    parser.add_argument("--max-fanout", type=int, default=FANOUT_LIMIT, help="set_max_fanout of the constraints")
    parser.add_argument("--top", type=int, default=15, help="rows of the driver tables")
    args = parser.parse_args()
    try:
        run(args)
    except CensusError as error:
        sys.exit(f"census: {error}")


def run(args):
    flow = args.flow
    if not os.path.isdir(flow):
        fail(f"flow folder {flow} is missing")
    netlist_path = need_file(args.netlist or os.path.join(flow, "final.v"), "final netlist")
    final_def = need_file(args.final_def or os.path.join(flow, "final.def"), "final DEF")
    need_file(args.synth, "synthesized netlist")
    need_file(args.liberty, "liberty")
    need_file(args.power, "power table")
    for path in args.lef:
        need_file(path, "LEF")
    if args.hold_reports is None:
        args.hold_reports = [os.path.join(flow, "reports", name) for name in ("hold_func.txt", "hold_shift.txt")]
    for path in args.hold_reports:
        need_file(path, "hold report")

    stages = []
    for entry in os.listdir(flow):
        match = STAGE_DEF.match(entry)
        if match:
            stages.append((int(match.group(1)), int(match.group(2)), match.group(0)[:-4]))
    stages = [stage for _, _, stage in sorted(stages)]
    if not stages:
        fail(f"no stage DEF in {flow}")
    for stage in stages:
        need_file(os.path.join(flow, stage + ".log"), "stage log")

    # Libraries
    library = read_liberty(args.liberty)
    try:
        sizes, _ = read_lef_sizes(args.lef)
    except (ValueError, IndexError) as error:
        fail(f"cannot read the LEF sizes ({error})")
    lef_pins = read_lef_pins(args.lef)
    if args.macro not in sizes:
        fail(f"no LEF size of the SRAM {args.macro}")
    pin_widths = {}
    for master, pins in lef_pins.items():
        for pin in pins:
            match = re.match(r"(\w+)\[\d+\]$", pin)
            if match:
                pin_widths[(master, match.group(1))] = True

    def area_of(master):
        if master not in sizes:
            fail(f"no LEF size of {master}")
        width, height = sizes[master]
        return width * height

    # Layouts of every stage
    layouts = {stage: read_components(os.path.join(flow, stage + ".def")) for stage in stages}
    final = read_components(final_def)
    if set(final) != set(layouts[stages[-1]]):
        print(f"note: {os.path.basename(final_def)} differs from {stages[-1]}.def in its instances")
    synth_instances, _ = read_netlist(args.synth, pin_widths)
    synth = {name: master for name, (master, _) in synth_instances.items()}
    synth_nets = {}
    for name, (master, pins) in synth_instances.items():
        cell = library.get(master)
        if cell:
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    synth_nets[(name, pin)] = net

    instances, ports = read_netlist(netlist_path, pin_widths)
    placement = {name: (x, y) for name, (_, x, y) in final.items()}
    design = Design(instances, ports, library, lef_pins, placement)
    for name, (master, _, _) in final.items():
        if name not in instances and not re.search(args.exclude, master):
            fail(f"{name} of {final_def} is not in {netlist_path}")
    power, internal = read_power(args.power)
    clock_cells, clock_ports = clock_network(design)

    def order(stage):
        return stages.index(stage) if stage in stages else len(stages)

    def first_stage(name):
        for stage in stages:
            if name in layouts[stage]:
                return stage
        return "final"

    # ------------------------------------------------------------------
    # Added cells by class
    # ------------------------------------------------------------------
    added = {}
    excluded = collections.Counter()
    for name, (master, _, _) in final.items():
        if name in synth or master == args.macro:
            continue
        label = classify_added(name, master, design, clock_cells, args)
        if label is None:
            excluded[master.split("_")[1] if "_" in master else master] += 1
            continue
        added[name] = label

    class_rows = collections.OrderedDict()
    for label in CLASS_ORDER:
        class_rows[label] = [0, 0.0, 0.0, 0, collections.Counter(), collections.Counter(), 0.0]
    for name, label in sorted(added.items()):
        master = final[name][0]
        row = class_rows.setdefault(label, [0, 0.0, 0.0, 0, collections.Counter(), collections.Counter(), 0.0])
        row[0] += 1
        row[1] += area_of(master)
        if name in power:
            row[2] += power[name]
            row[6] += internal[name]
        else:
            row[3] += 1
        row[4][first_stage(name)] += 1
        row[5][name_kind(name)] += 1

    # Resized synthesized cells: scan swaps apart
    scan_rows = [0, 0.0, 0.0, 0, collections.Counter()]
    resize_rows = [0, 0.0, 0.0, 0, collections.Counter()]
    for name, master in synth.items():
        if name not in final or master == args.macro:
            continue
        history = [(stage, layouts[stage][name][0]) for stage in stages if name in layouts[stage]]
        after_swap = master
        for stage, stage_master in history:
            cell = library.get(stage_master)
            original = library.get(master)
            if (stage_master != master and cell and original and cell["scan_in"] and not original["scan_in"]
                    and original["register"]):
                after_swap = stage_master
                scan_rows[0] += 1
                scan_rows[1] += area_of(stage_master) - area_of(master)
                scan_rows[2] += power.get(name, 0.0)
                scan_rows[3] += name not in power
                scan_rows[4][stage] += 1
                break
        final_master = final[name][0]
        if final_master != after_swap:
            resize_rows[0] += 1
            resize_rows[1] += area_of(final_master) - area_of(after_swap)
            resize_rows[2] += power.get(name, 0.0)
            resize_rows[3] += name not in power
            changed = next((stage for stage, stage_master in history
                            if stage_master not in (master, after_swap)), "final")
            resize_rows[4][changed] += 1

    # Synthesized cells taken out
    removed = collections.Counter()
    removed_area = collections.Counter()
    removed_kind = collections.defaultdict(lambda: [0, 0.0])
    for name, master in synth.items():
        if name in final:
            continue
        gone = next((stage for stage in stages if name not in layouts[stage]), "final")
        removed[gone] += 1
        removed_area[gone] += area_of(master)
        cell = library.get(master)
        kind = ("buffers and inverters" if cell and cell["repeater"]
                else "tie cells" if cell and cell["tie"] else "logic")
        removed_kind[(gone, kind)][0] += 1
        removed_kind[(gone, kind)][1] += area_of(master)

    # Added at a stage and gone by the end
    transient = collections.Counter()
    seen_added = {}
    for stage in stages:
        for name in layouts[stage]:
            if name not in synth and name not in seen_added:
                seen_added[name] = stage
    for name, stage in seen_added.items():
        if name in final:
            continue
        master = next(layouts[later][name][0] for later in stages if name in layouts[later])
        if re.search(args.exclude, master):
            continue
        gone = next((later for later in stages[stages.index(stage):] if name not in layouts[later]), "final")
        transient[(stage, gone, name_kind(name))] += 1

    # ------------------------------------------------------------------
    # Print: classes
    # ------------------------------------------------------------------
    print(f"Census of {flow}: {len(stages)} stages, {final_def} against {args.synth}")
    synth_std = {name: master for name, master in synth.items() if master != args.macro}
    synth_area = sum(area_of(master) for master in synth_std.values())
    final_std = {name: master for name, (master, _, _) in final.items()
                 if master != args.macro and not re.search(args.exclude, master)}
    final_area = sum(area_of(master) for master in final_std.values())
    print(f"Standard cells: synthesis {len(synth_std):,} cells, {um2(synth_area)} um2; "
          f"final {len(final_std):,} cells, {um2(final_area)} um2 (fill and tap left out)")
    print(f"Power table: {len(power):,} rows, {mw(sum(power.values()))} mW in all")

    rows = []
    total = [0, 0.0, 0.0, 0, 0.0]
    for label, (count, area, watts, unpowered, by_stage, kinds, inner) in class_rows.items():
        stage_text = ", ".join(f"{stage} {number}" for stage, number in
                               sorted(by_stage.items(), key=lambda item: order(item[0])))
        rows.append([label, f"{count:,}", um2(area), mw(watts), mw(inner), unpowered, stage_text or "-"])
        for index, value in enumerate((count, area, watts, unpowered, inner)):
            total[index] += value
    rows.append(["all added cells", f"{total[0]:,}", um2(total[1]), mw(total[2]), mw(total[4]), total[3], ""])
    table("1 Cells added after synthesis, by class",
          ["class", "cells", "um2", "mW", "internal", "no power", "first present at (stage cells)"], rows,
          "mW: total_w of the power table; internal: its internal part, the power that leaves with the cell. "
          "no power: instances without a row in the power table. "
          f"Left out: {', '.join(f'{kind} {count:,}' for kind, count in sorted(excluded.items()))}.")

    rows = []
    for label, (count, area, watts, unpowered, by_stage, kinds, inner) in class_rows.items():
        if count:
            rows.append([label, ", ".join(f"{kind} {number:,}" for kind, number in kinds.most_common())])
    table("1a Instance names within each class", ["class", "name kinds"], rows)

    delay_masters = collections.Counter()
    became = collections.Counter()
    for name, label in added.items():
        if label != "delay cells":
            continue
        delay_masters[final[name][0]] += 1
        stage = next(stage for stage in stages if name in layouts[stage]
                     and re.search(args.delay, layouts[stage][name][0]))
        became[(name_kind(name), first_stage(name), stage)] += 1
    if became:
        rows = [[kind, added_at, made_at, number] for (kind, added_at, made_at), number in sorted(became.items())]
        table("1b Delay cells: added as, and the stage that made them delay cells",
              ["name kind", "added at", "delay cell from", "cells"], rows,
              "Masters: " + ", ".join(f"{master} {count}" for master, count in sorted(delay_masters.items())))

    rows = [["scan flops (swap)", f"{scan_rows[0]:,}", f"{scan_rows[1]:+,.0f}", mw(scan_rows[2]), scan_rows[3],
             ", ".join(f"{stage} {number}" for stage, number in scan_rows[4].items())],
            ["resized", f"{resize_rows[0]:,}", f"{resize_rows[1]:+,.0f}", mw(resize_rows[2]), resize_rows[3],
             ", ".join(f"{stage} {number}" for stage, number in
                       sorted(resize_rows[4].items(), key=lambda item: order(item[0])))]]
    table("2 Synthesized cells of another master", ["class", "cells", "um2 change", "mW of the cells",
                                                    "no power", "changed first at"], rows,
          "Resized counts against the scan twin where the flop was swapped; mW is the whole power of the cells.")

    kinds = ("buffers and inverters", "logic", "tie cells")
    rows = []
    for stage in stages + ["all"]:
        if stage != "all" and not removed[stage]:
            continue
        row = [stage, f"{sum(removed.values()) if stage == 'all' else removed[stage]:,}",
               um2(-(sum(removed_area.values()) if stage == "all" else removed_area[stage]))]
        for kind in kinds:
            count = sum(value[0] for (gone, name), value in removed_kind.items()
                        if name == kind and stage in (gone, "all"))
            area = sum(value[1] for (gone, name), value in removed_kind.items()
                       if name == kind and stage in (gone, "all"))
            row.append(f"{count:,}, {um2(-area)}" if count else "-")
        rows.append(row)
    table("3 Synthesized cells taken out, by the stage without them",
          ["stage", "cells", "um2", "buffers, inverters", "logic", "tie cells"], rows)

    rows = []
    for stage in stages:
        new = sum(1 for name, first in seen_added.items() if first == stage
                  and not re.search(args.exclude, layouts[stage][name][0]))
        kept = sum(1 for name, label in added.items() if first_stage(name) == stage)
        later = sum(number for (added_at, _, _), number in transient.items() if added_at == stage)
        resized = resize_rows[4][stage] + scan_rows[4][stage]
        if new or removed[stage] or resized:
            rows.append([stage, f"{new:,}", f"{kept:,}", f"{later:,}", f"{removed[stage]:,}", f"{resized:,}"])
    table("4 Stages: cells added, kept and taken out",
          ["stage", "added", "in the final layout", "taken out later", "synthesized taken out",
           "synthesized of another master"], rows,
          "Added: instance names first present in the stage's DEF, fill and tap left out.")

    if transient:
        rows = [[added_at, gone_at, kind, number] for (added_at, gone_at, kind), number in
                sorted(transient.items(), key=lambda item: (order(item[0][0]), order(item[0][1]), -item[1]))]
        table("4a Cells added at a stage and taken out at a later one",
              ["added at", "taken out at", "name kind", "cells"], rows)

    # Balance of count and area
    expected_count = len(synth_std) + total[0] - sum(removed.values())
    expected_area = synth_area + total[1] + scan_rows[1] + resize_rows[1] - sum(removed_area.values())
    rows = [
        ["synthesized standard cells", f"{len(synth_std):,}", um2(synth_area)],
        ["+ added (table 1)", f"{total[0]:,}", um2(total[1])],
        ["+ scan swap", "", f"{scan_rows[1]:+,.0f}"],
        ["+ resized", "", f"{resize_rows[1]:+,.0f}"],
        ["- taken out (table 3)", f"{-sum(removed.values()):,}", um2(-sum(removed_area.values()))],
        ["= expected", f"{expected_count:,}", um2(expected_area)],
        ["final layout", f"{len(final_std):,}", um2(final_area)],
    ]
    table("5 Balance", ["", "cells", "um2"], rows)
    if expected_count != len(final_std) or abs(expected_area - final_area) > 1.0:
        fail("the balance of cells or area does not close")

    # Buffers and inverters outside the clock network, as the power split counts them
    repeaters = [name for name, (master, _, _) in final.items()
                 if name in instances and design.is_repeater(name) and name not in clock_cells]
    outside = collections.Counter()
    for name in repeaters:
        if name in synth:
            outside["synthesized buffers and inverters kept"] += 1
        else:
            outside[added[name]] += 1
    rows = [[label, f"{count:,}"] for label, count in outside.most_common()]
    rows.append(["all buffers, inverters and delay cells outside the clock tree", f"{len(repeaters):,}"])
    clock_repeaters = [name for name in clock_cells if design.is_repeater(name)]
    rows.append(["buffers and inverters of the clock network", f"{len(clock_repeaters):,}"])
    table("6 Buffers, inverters and delay cells of the final layout", ["group", "cells"], rows,
          f"Clock ports found: {', '.join(sorted(clock_ports))}")

    # ------------------------------------------------------------------
    # Causes of hold buffers and delay cells
    # ------------------------------------------------------------------
    memo = {}
    causes = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0]))
    cause_stage = collections.defaultdict(collections.Counter)
    mixed_count = 0
    scan_pairs = collections.Counter()
    register_pairs = collections.Counter()
    port_names = collections.Counter()
    sram_pins = collections.Counter()
    sram_cells = collections.Counter()
    hold_cells = set()
    for name, label in added.items():
        if label not in ("hold buffers", "delay cells"):
            continue
        hold_cells.add(name)
        cause, root, sinks, mixed = hold_cause(name, design, memo)
        mixed_count += mixed
        entry = causes[cause][label]
        entry[0] += 1
        entry[1] += area_of(final[name][0])
        entry[2] += power.get(name, 0.0)
        cause_stage[cause][first_stage(name)] += 1
        if cause == "port input":
            port_names[re.sub(r"\[\d+\]$", "", root[1])] += 1
        if cause == "SRAM input":
            for sink, pin in sinks:
                if sink in design.sram:
                    sram_pins[re.sub(r"\[\d+\]$", "", pin)] += 1
                    sram_cells[sink] += 1
        if cause in ("scan shift", "register to register"):
            wanted = "scan data" if cause == "scan shift" else "register data"
            for sink, pin in sinks:
                if design.pin_kind(sink, pin) != wanted:
                    continue
                same_leaf = clock_leaf(design, sink) == clock_leaf(design, root[0])
                same_unit = unit_of(sink) == unit_of(root[0])
                key = ("same clock leaf" if same_leaf else "other clock leaf",
                       "same unit" if same_unit else "other unit")
                (scan_pairs if cause == "scan shift" else register_pairs)[key] += 1

    rows = []
    for cause in sorted(causes, key=lambda key: -sum(value[0] for value in causes[key].values())):
        hold = causes[cause]["hold buffers"]
        delay = causes[cause]["delay cells"]
        rows.append([cause, hold[0], um2(hold[1]), mw(hold[2]), delay[0], um2(delay[1]), mw(delay[2]),
                     ", ".join(f"{stage} {number}" for stage, number in
                               sorted(cause_stage[cause].items(),
                                      key=lambda item: order(item[0])))])
    table("7 Hold buffers and delay cells by cause", ["cause", "hold", "um2", "mW", "delay", "um2", "mW",
                                                     "first present at"], rows,
          f"Cause from the sinks beyond the chain and the driver ahead of it; {mixed_count} cells reach "
          "sinks of more than one kind and take the first cause in the order output port, port input, "
          "SRAM input, scan shift, register.")
    details = []
    if port_names:
        details.append("port input by port: " + ", ".join(f"{port} {count}"
                                                            for port, count in port_names.most_common()))
    if sram_pins:
        details.append("SRAM input by pin: " + ", ".join(f"{pin} {count}"
                                                           for pin, count in sram_pins.most_common()))
        details.append("SRAM input by SRAM: " + ", ".join(f"{sram} {count}"
                                                            for sram, count in sorted(sram_cells.items())))
    for title, pairs in (("scan shift", scan_pairs), ("register to register", register_pairs)):
        if pairs:
            details.append(f"{title} sinks: " + ", ".join(f"{leaf} and {unit} {count}"
                                                          for (leaf, unit), count in sorted(pairs.items())))
    for line in details:
        print(line)

    # Every scan link, held or not
    links = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for name, (master, pins) in instances.items():
        cell = library.get(master)
        if not cell or not cell["register"]:
            continue
        for pin in cell["scan_in"]:
            source = design.driver.get(pins.get(pin))
            held = 0
            while source and source[0] and design.is_repeater(source[0]):
                held += source[0] in hold_cells
                source = design.driver.get(design.input_net(source[0]))
            launch = design.cell(source[0]) if source and source[0] else None
            if not launch or not launch["register"]:
                key = ("scan-in port or logic", "")
            else:
                key = ("same clock leaf" if clock_leaf(design, name) == clock_leaf(design, source[0])
                       else "other clock leaf",
                       "same unit" if unit_of(name) == unit_of(source[0]) else "other unit")
            row = links[key]
            row[0] += 1
            row[1] += held > 0
            row[2] += held
            row[3] += span(design, [(name, pin), source]) if source else 0.0
    if links:
        rows = [[leaf, unit, f"{value[0]:,}", value[1], value[2], f"{value[3] / value[0]:.1f}"]
                for (leaf, unit), value in sorted(links.items())]
        table("7a Scan chain links by the clock leaf and unit of their two flops",
              ["clock leaf", "unit", "links", "held links", "hold cells", "mean length um"], rows,
              "Clock leaf: the cell that drives the flop's clock pin (a leaf buffer or a clock gate).")

    # ------------------------------------------------------------------
    # Causes of repair buffers
    # ------------------------------------------------------------------
    forests = collections.defaultdict(lambda: [0, collections.Counter(), 0.0, 0.0])
    members = collections.defaultdict(list)
    for name, label in added.items():
        if not label.startswith("repair buffers"):
            continue
        members[design.root(name, memo)].append(name)
        forest = forests[design.root(name, memo)]
        forest[0] += 1
        forest[1][first_stage(name)] += 1
        forest[2] += area_of(final[name][0])
        forest[3] += power.get(name, 0.0)

    def short(counter):
        return ", ".join(f"{stage.split('_')[0]}_{stage.split('_')[1]} {number}" if stage in stages else
                         f"{stage} {number}" for stage, number in
                         sorted(counter.items(), key=lambda item: order(item[0])))

    def grow(groups, key, repair, area, watts, fanout, by_stage):
        row = groups.setdefault(key, [0, 0, 0.0, 0.0, 0, collections.Counter()])
        row[0] += repair
        row[1] += 1
        row[2] += area
        row[3] += watts
        row[4] += fanout
        row[5].update(by_stage)

    by_kind, by_unit, by_family, by_fanout, by_bus = {}, {}, {}, {}, {}
    floor_rows = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    driver_rows = []
    for root, (repair, by_stage, area, watts) in forests.items():
        kind, unit, bus = driver_label(design, root, synth_nets)
        net = root[1] if not root[0] else design.instances[root[0]][1][root[1]]
        sinks = design.leaves(net)
        fanout = len(sinks)
        bin_key = next((low, high) for low, high in FANOUT_BINS if low <= fanout <= high)
        grow(by_kind, kind, repair, area, watts, fanout, by_stage)
        sinks_in = sink_unit(design, sinks)
        grow(by_unit, (kind, unit, sinks_in), repair, area, watts, fanout, by_stage)
        grow(by_family, (kind, family_of(unit), family_of(sinks_in)), repair, area, watts, fanout, by_stage)
        grow(by_fanout, bin_key, repair, area, watts, fanout, by_stage)
        floor_rows[bin_key][0] += fanout_floor(fanout, args.max_fanout)
        floor_rows[bin_key][1] += fanout_floor(fanout, 2 * args.max_fanout)
        floor_rows[bin_key][2] += design.repeaters_under(net)
        floor_rows[bin_key][3] += sum(internal.get(name, 0.0) for name in members[root])
        grow(by_bus, (kind, bus, unit), repair, area, watts, fanout, by_stage)
        source = root[1] if not root[0] else f"{root[0]}/{root[1]}"
        driver_rows.append((repair, source, net, kind, unit, fanout, span(design, sinks + [root]), watts,
                            short(by_stage)))

    def ranked(groups, limit=None):
        return sorted(groups.items(), key=lambda item: (-item[1][0], str(item[0])))[:limit]

    rows = [[kind, f"{value[0]:,}", f"{value[1]:,}", um2(value[2]), mw(value[3]), f"{value[4] / value[1]:.1f}",
             short(value[5])] for kind, value in ranked(by_kind)]
    rows.append(["all", f"{sum(value[0] for value in by_kind.values()):,}",
                 f"{sum(value[1] for value in by_kind.values()):,}", um2(sum(value[2] for value in by_kind.values())),
                 mw(sum(value[3] for value in by_kind.values())), "", ""])
    table("8 Repair buffers by the driver of the buffered net",
          ["driver", "buffers", "nets", "um2", "mW", "sinks a net", "first present at"], rows,
          "Repair buffers: every class 'repair buffers' of table 1. The driver is the first cell ahead "
          "that is not a buffer, inverter or delay cell.")

    rows = [[kind, unit, sinks_in, f"{value[0]:,}", f"{value[1]:,}", um2(value[2]), mw(value[3]),
             f"{value[4] / value[1]:.1f}"] for (kind, unit, sinks_in), value in ranked(by_unit, 25)]
    table("9 Repair buffers by driver, its unit and the unit of most sinks (first 25)",
          ["driver", "unit", "sinks in", "buffers", "nets", "um2", "mW", "sinks a net"], rows,
          "Unit: that of the register, SRAM or port that drives, or for logic that of the registers most "
          "common in its fan-in.")

    rows = [[kind, unit, sinks_in, f"{value[0]:,}", f"{value[1]:,}", um2(value[2]), mw(value[3]),
             f"{value[4] / value[1]:.1f}"] for (kind, unit, sinks_in), value in ranked(by_family, 20)]
    table("9a The same by unit family (index and side dropped, first 20)",
          ["driver", "unit", "sinks in", "buffers", "nets", "um2", "mW", "sinks a net"], rows)

    rows = []
    for (low, high), value in sorted(by_fanout.items()):
        label = f"{low}" if low == high else (f"{low} to {high}" if high < 10 ** 9 else f"{low} and more")
        floor = floor_rows[(low, high)]
        rows.append([label + (" (drives nothing)" if high == 0 else ""), f"{value[1]:,}", f"{value[0]:,}",
                     f"{value[0] / value[1]:.2f}", f"{floor[2]:,}", f"{floor[0]:,}", f"{floor[1]:,}",
                     um2(value[2]), mw(value[3]), mw(floor[3]), short(value[5])])
    rows.append(["all", f"{sum(value[1] for value in by_fanout.values()):,}",
                 f"{sum(value[0] for value in by_fanout.values()):,}", "",
                 f"{sum(floor[2] for floor in floor_rows.values()):,}",
                 f"{sum(floor[0] for floor in floor_rows.values()):,}",
                 f"{sum(floor[1] for floor in floor_rows.values()):,}",
                 um2(sum(value[2] for value in by_fanout.values())), mw(sum(value[3] for value in by_fanout.values())),
                 mw(sum(floor[3] for floor in floor_rows.values())), ""])
    table("10 Repair buffers by the fanout of the original net",
          ["sinks", "nets", "buffers", "a net", "all in trees", f"floor at {args.max_fanout}",
           f"floor at {2 * args.max_fanout}", "um2", "mW", "internal", "first present at"], rows,
          "Sinks: pins beyond every buffer and inverter hung on the driver, so the fanout before repair. "
          "All in trees: every buffer and inverter under these drivers, those of synthesis and the reset "
          "tree included. Floor: the fewest buffers that keep every driver within that fanout.")

    rows = [[source, net, kind, unit, count, fanout, f"{extent:.0f}", mw(watts), stages_text]
            for count, source, net, kind, unit, fanout, extent, watts, stages_text
            in sorted(driver_rows, key=lambda row: (-row[0], row[1]))[:args.top]]
    table(f"11 Drivers with the most repair buffers (first {args.top})",
          ["driver pin", "net", "kind", "unit", "buffers", "sinks", "span um", "mW", "first present at"], rows,
          "Span: half perimeter of the box round the driver and its sinks.")

    rows = [[bus, kind, unit, value[1], value[0], f"{value[4] / value[1]:.1f}", mw(value[3])]
            for (kind, bus, unit), value in ranked(by_bus, args.top)]
    table(f"12 Register and net buses with the most repair buffers (first {args.top})",
          ["bus", "kind", "unit", "bits", "buffers", "sinks a bit", "mW"], rows)

    # ------------------------------------------------------------------
    # Hold reports against the classes
    # ------------------------------------------------------------------
    for path in args.hold_reports:
        rows = []
        for label, slack, capture, _, end in read_hold_report(path):
            pin_name = end.replace("\\", "")
            if "/" in pin_name:
                inst, pin = pin_name.rsplit("/", 1)
                net = design.instances[inst][1].get(pin) if inst in design.instances else None
            else:
                net = pin_name if pin_name in design.ports else None
            if net is None:
                fail(f"{path}: endpoint {end} is not in {netlist_path}")
            chain = 0
            source = design.driver.get(net) if net else None
            while source and source[0] and design.is_repeater(source[0]):
                chain += source[0] in hold_cells
                source = design.driver.get(design.input_net(source[0]))
            rows.append([label, slack, capture, HOLD_CLASSES.get(label, "?"), chain, end])
        table(f"13 Worst hold paths of {os.path.basename(path)} against the census causes",
              ["report class", "slack", "capture", "census cause", "hold cells ahead", "endpoint"], rows,
              "hold cells ahead: hold buffers and delay cells on the buffer chain into the endpoint.")

    # ------------------------------------------------------------------
    # Log lines of the commands that insert cells
    # ------------------------------------------------------------------
    print()
    title = "14 Insertions in the stage logs"
    print(title)
    print("-" * len(title))
    for stage in stages:
        lines = read_log_lines(os.path.join(flow, stage + ".log"))
        if not lines:
            continue
        print(f"{stage}:")
        for command, line in lines:
            print(f"  {command:32s} {line}")


if __name__ == "__main__":
    main()
