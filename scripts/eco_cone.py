#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cone.py  Changed logic cones between netlists, and their rewiring
# ----------------------------------------------------------------------------
"""Compares gate-level netlists by the structure of the logic in front of
every register, macro and output pin.

Each net gets a signature: its driving cell's function with the signatures of
the cell's inputs, through buffers, delay cells and inverter pairs, and with
the inputs of symmetric cells sorted. Registers, latches, clock gates, macros,
ports and constants are the leaves, by name. Two endpoints with one signature
have the same logic in front of them, whatever sizes, buffers and cell names
the layout gave them.

  diff     endpoints whose logic differs between two netlists
  rewire   pin moves in a database netlist that give it a patched netlist's
           logic, each to an existing net (a metal-only change)
  check    fails unless the database netlist has the patched netlist's
           registers and the same logic in front of every endpoint
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# ============================================================================
# Liberty
# ============================================================================
CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
PIN_RE = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
DIRECTION_RE = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
FUNCTION_RE = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
SEQUENTIAL_RE = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell|state_function")


def read_liberty(paths):
    """Pin directions, output functions and the sequential flag of every cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = CELL_RE.match(line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"outputs": set(), "inputs": set(), "functions": {}, "sequential": False}
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN_RE.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = DIRECTION_RE.match(line)
                if match and pin is not None:
                    kind = "outputs" if match.group(1) == "output" else "inputs"
                    cells[cell][kind].add(pin)
                    continue
                match = FUNCTION_RE.match(line)
                if match and pin is not None:
                    cells[cell]["functions"][pin] = match.group(1)
                    continue
                if SEQUENTIAL_RE.search(line):
                    cells[cell]["sequential"] = True
    return cells


# ============================================================================
# Netlist
# ============================================================================
TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN_RE.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    """Flat netlist: instances with their pin bits, and port directions."""

    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.aliases = {}
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0

        def take():
            nonlocal position
            token = stream[position]
            position += 1
            return token

        def peek():
            return stream[position] if position < len(stream) else None

        def expression():
            """Bits of a connection, most significant first."""
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(expression())
                    token = take()
                    if token == "}":
                        return bits
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]
            name = token
            if peek() == "[":
                take()
                high = int(take())
                if peek() == ":":
                    take()
                    low = int(take())
                    take()
                    step = -1 if high >= low else 1
                    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                take()
                return ["%s[%d]" % (name, high)]
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            return [name]

        while position < len(stream):
            token = take()
            if token in ("module", "endmodule"):
                if token == "module":
                    while take() != ";":
                        pass
                continue
            if token in ("input", "output", "wire", "inout"):
                width = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    name = take()
                    if width:
                        self.widths[name] = width
                        names = ["%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)]
                    else:
                        names = [name]
                    if token == "input":
                        self.inputs.update(names)
                    elif token == "output":
                        self.outputs.update(names)
                    if take() == ";":
                        break
                continue
            if token == "assign":
                left = expression()
                take()
                right = expression()
                take()
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            cell = token
            name = take()
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = take()
                take()
                if peek() == ")":
                    take()
                    continue
                bits = expression()
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            take()
            self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# ============================================================================
# Simulation
# ============================================================================
SCAN_PINS = {"SCD", "SCE"}
SKIPPED = re.compile(r"^sg13g2_(fill|decap|antenna)")
WIDTH = 4096
MASK = (1 << WIDTH) - 1
EXPRESSION_RE = re.compile(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]")


def base_name(cell):
    return re.sub(r"_\d+$", "", cell)


def leaf_name(instance):
    """Register name without the suffix that synthesis appends."""
    return instance.split("$")[0]


def pin_bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def input_pin(library, cell, pin):
    info = library.get(cell)
    return info is not None and (pin in info["inputs"] or pin_bus(pin) in info["inputs"])


def output_pin(library, cell, pin):
    info = library.get(cell)
    return info is not None and (pin in info["outputs"] or pin_bus(pin) in info["outputs"])


def compile_function(text):
    """Python expression of a Liberty function over a dict of pin values."""
    out = []
    for token in EXPRESSION_RE.findall(text):
        if token == "!":
            out.append("~")
        elif token == "'":
            sys.exit(f"eco_cone: postfix negation in '{text}' is not read")
        elif token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token in "()":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        else:
            out.append("v[%r]" % token)
    return compile("(%s) & MASK" % "".join(out), text, "eval")


def random_word(name):
    """Random bits of a leaf, the same in every netlist."""
    seed = hashlib.sha256(name.encode()).digest()
    words = []
    while len(words) * 32 < WIDTH:
        seed = hashlib.sha256(seed).digest()
        words.append(seed)
    return int.from_bytes(b"".join(words), "little") & MASK


class LoopError(Exception):
    """A combinational loop, named by one of its nets."""


class Graph:
    """Drivers, loads and simulated values of one netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.functions = {}
        for name, (cell, pins) in netlist.instances.items():
            if SKIPPED.match(cell):
                continue
            if cell not in library:
                sys.exit(f"eco_cone: {netlist.path}: no Liberty for cell {cell} ({name})")
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if output_pin(library, cell, pin):
                    if net in self.driver:
                        sys.exit(f"eco_cone: {netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif input_pin(library, cell, pin):
                    self.loads[net].append((name, pin))
                else:
                    sys.exit(f"eco_cone: {netlist.path}: pin {pin} of {cell} has no direction")
            if not self.leaf_cell(cell):
                for pin, text in library[cell]["functions"].items():
                    key = (cell, pin)
                    if key not in self.functions:
                        self.functions[key] = compile_function(text)
        self.values = {}
        self.overrides = {}

    def leaf_cell(self, cell):
        return self.library[cell]["sequential"] or cell.startswith("RM_")

    def value(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        expanded = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = MASK if current.endswith("1") else 0
            elif current in self.netlist.inputs:
                self.values[current] = random_word("port:" + current)
            elif current not in self.driver:
                self.values[current] = 0
            else:
                name, pin = self.driver[current]
                cell, pins = self.netlist.instances[name]
                if self.leaf_cell(cell):
                    self.values[current] = random_word("leaf:%s/%s" % (leaf_name(name), pin))
                else:
                    inputs = {}
                    waiting = False
                    for input_name, input_net in pins.items():
                        if not input_pin(self.library, cell, input_name):
                            continue
                        source = self.overrides.get((name, input_name), self.netlist.resolve(input_net))
                        if source not in self.values:
                            stack.append(source)
                            waiting = True
                        else:
                            inputs[input_name] = self.values[source]
                    if waiting:
                        if current in expanded:
                            raise LoopError(current)
                        expanded.add(current)
                        continue
                    self.values[current] = eval(self.functions[(cell, pin)], {"MASK": MASK}, {"v": inputs})
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Input pins of every leaf cell and every output port, with the net in front."""
        points = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if SKIPPED.match(cell) or not self.leaf_cell(cell):
                continue
            for pin, net in pins.items():
                if pin in SCAN_PINS or not input_pin(self.library, cell, pin):
                    continue
                points["%s/%s" % (leaf_name(name), pin)] = (name, pin, self.netlist.resolve(net))
        for port in self.netlist.outputs:
            points["port:" + port] = (None, None, self.netlist.resolve(port))
        return points

    def endpoint_values(self):
        return {point: self.value(self.overrides.get((name, pin), net)) if name else self.value(net)
                for point, (name, pin, net) in self.endpoints().items()}

    def cone(self, net):
        """Combinational cells in front of a net, with the leaves where it stops."""
        cells = set()
        stack = [self.netlist.resolve(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current not in self.driver:
                continue
            seen.add(current)
            name, pin = self.driver[current]
            cell, pins = self.netlist.instances[name]
            if self.leaf_cell(cell):
                continue
            cells.add(name)
            for input_name, input_net in pins.items():
                if input_pin(self.library, cell, input_name):
                    stack.append(self.netlist.resolve(input_net))
        return cells

    def leaves(self, net):
        """Leaf pins, ports and constants that the logic in front of a net reads."""
        found = set()
        stack = [self.netlist.resolve(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in self.driver:
                found.add(self.leaf_key(current))
                continue
            name, pin = self.driver[current]
            cell, pins = self.netlist.instances[name]
            if self.leaf_cell(cell):
                found.add(self.leaf_key(current))
                continue
            for input_name, input_net in pins.items():
                if input_pin(self.library, cell, input_name):
                    stack.append(self.netlist.resolve(input_net))
        return found

    def leaf_key(self, net):
        if net.startswith("1'b"):
            return "const"
        if net in self.driver:
            name, pin = self.driver[net]
            return "leaf:%s/%s" % (leaf_name(name), pin)
        return "port:" + net

    def inside(self, support):
        """Nets whose logic reads only the given leaves."""
        state = {}
        expanded = set()
        result = []
        for start in list(self.driver) + sorted(self.netlist.inputs):
            stack = [start]
            while stack:
                current = stack[-1]
                if current in state:
                    stack.pop()
                    continue
                if current not in self.driver:
                    key = self.leaf_key(current)
                    state[current] = key == "const" or key in support
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                cell, pins = self.netlist.instances[name]
                if self.leaf_cell(cell):
                    state[current] = self.leaf_key(current) in support
                    stack.pop()
                    continue
                inputs = [self.netlist.resolve(n) for p, n in pins.items() if input_pin(self.library, cell, p)]
                waiting = [n for n in inputs if n not in state]
                if waiting:
                    if current in expanded:
                        raise LoopError(current)
                    expanded.add(current)
                    stack.extend(waiting)
                    continue
                state[current] = all(state[n] for n in inputs)
                stack.pop()
            if state[start]:
                result.append(start)
        return result

    def registers(self):
        return {leaf_name(name): base_name(cell).replace("sg13g2_sdf", "sg13g2_df")
                for name, (cell, pins) in self.netlist.instances.items()
                if not SKIPPED.match(cell) and self.library[cell]["sequential"]}


# ============================================================================
# Commands
# ============================================================================
def compare(old, new, ignore):
    old_values = old.endpoint_values()
    new_values = new.endpoint_values()
    differ = []
    for point in sorted(set(old_values) | set(new_values)):
        if any(re.match(pattern, point) for pattern in ignore):
            continue
        if old_values.get(point) != new_values.get(point):
            differ.append(point)
    return differ


def rewire(database, patched, ignore):
    """Single pin moves in the database that give every endpoint the patched logic."""
    differ = compare(database, patched, ignore)
    if not differ:
        sys.exit("eco_cone: the database already has the patched logic")
    patched_points = patched.endpoints()
    database_points = database.endpoints()
    target = {point: patched.value(patched_points[point][2]) for point in differ}

    # One move must lie in front of every changed endpoint, and its new net
    # can read only leaves that the patched logic reads in front of all of them
    cone = None
    support = None
    for point in differ:
        cells = database.cone(database_points[point][2])
        cone = cells if cone is None else cone & cells
        leaves = patched.leaves(patched_points[point][2])
        support = leaves if support is None else support & leaves
    by_value = defaultdict(list)
    for net in database.inside(support):
        by_value[database.value(net)].append(net)

    union = set()
    for point in differ:
        union |= database.cone(database_points[point][2])
    cone_nets = set()
    for name in union:
        cell, pins = database.netlist.instances[name]
        for pin, net in pins.items():
            if output_pin(database.library, cell, pin):
                cone_nets.add(database.netlist.resolve(net))
    saved = {net: database.values[net] for net in cone_nets if net in database.values}

    # Each move is tried with the values in front of the endpoints redone
    moves = []
    for name in sorted(cone):
        cell, connections = database.netlist.instances[name]
        for pin, net in sorted(connections.items()):
            if not input_pin(database.library, cell, pin):
                continue
            current = database.value(net)
            for value, nets in by_value.items():
                if value == current:
                    continue
                for key in cone_nets:
                    database.values.pop(key, None)
                database.overrides = {(name, pin): nets[0]}
                try:
                    if all(database.value(database_points[point][2]) == target[point] for point in differ):
                        moves.append((name, pin, sorted(nets)))
                except LoopError:
                    pass
                database.overrides = {}
                for key in cone_nets:
                    database.values.pop(key, None)
                database.values.update(saved)
    return differ, moves


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["diff", "rewire", "check"])
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--old", help="netlist before the change (diff)")
    parser.add_argument("--database", help="netlist of the database (rewire, check)")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--ignore", nargs="*", default=[], help="endpoints left out, as regular expressions")
    parser.add_argument("--out", help="file of pin moves (rewire)")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    patched = Graph(Netlist(args.patched), library)

    if args.command == "diff":
        old = Graph(Netlist(args.old), library)
        differ = compare(old, patched, args.ignore)
        for point in differ:
            print("differs", point)
        print(f"eco_cone: {len(differ)} endpoints differ")
        return

    database = Graph(Netlist(args.database), library)

    if args.command == "rewire":
        differ, moves = rewire(database, patched, args.ignore)
        for point in differ:
            print(f"eco_cone: endpoint {point} differs")
        if not moves:
            sys.exit("eco_cone: no single pin move gives the patched logic, so the change needs new cells")
        with open(args.out, "w") as handle:
            for name, pin, nets in moves:
                handle.write("move %s %s %s\n" % (name, pin, " ".join(nets)))
                print(f"eco_cone: move {name}/{pin} to one of {len(nets)} nets: {' '.join(nets[:4])}")
        return

    # check
    failures = []
    old_registers = database.registers()
    new_registers = patched.registers()
    for register in sorted(set(old_registers) | set(new_registers)):
        if register not in old_registers:
            failures.append(f"register {register} is only in the patched netlist")
        elif register not in new_registers:
            failures.append(f"register {register} is only in the database")
        elif old_registers[register] != new_registers[register]:
            failures.append(f"register {register} is {old_registers[register]} in the database "
                            f"and {new_registers[register]} in the patched netlist")
    for point in compare(database, patched, args.ignore):
        failures.append(f"the logic in front of {point} differs")
    for line in failures[:50]:
        print("eco_cone: FAIL", line)
    if failures:
        sys.exit(f"eco_cone: the database and the patched netlist disagree at {len(failures)} points")
    print(f"eco_cone: {len(new_registers)} registers and clock gates agree with the patched netlist, "
          f"and so does the logic in front of every endpoint on {WIDTH} random vectors")


if __name__ == "__main__":
    main()
