#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lockstep_registers.py  Register pairs of two RTL releases for lockstep
# ----------------------------------------------------------------------------
"""Lists every register of two releases of one design from their RTL and
pairs them by hierarchical name, with a map for the registers that were
renamed. Writes an include file of macro calls for the lockstep testbench:

  `LOCKSTEP_COUNT(registers, memories)
  `LOCKSTEP_REGISTER(index, "name", new path, old path)
  `LOCKSTEP_MEMORY(index, "name", path)

A register is a variable written by a nonblocking assignment in an always_ff
block. The script fails when a register of either release has no partner,
when a rename names no register, and when fewer registers than the minimum
are found.
"""

import argparse
import itertools
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|'[01xXzZ]|\d[\d_]*)
  | (?P<name>[A-Za-z_][\w$]*|\$[A-Za-z_]\w*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<symbol><=|>=|==|!=|===|!==|&&|\|\||::|\+\+|--|<<|>>|\+:|-:|[^\s])
""", re.VERBOSE)

DIRECTIONS = {"input", "output", "inout"}
NET_TYPES = {"logic", "bit", "reg", "wire", "int", "integer", "genvar", "var", "signed", "unsigned"}
PROCESSES = {"always_ff", "always", "always_comb", "always_latch", "initial", "final"}
SKIPPED = {"function": "endfunction", "task": "endtask"}


def fail(text):
    print(f"lockstep_registers: {text}", file=sys.stderr)
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(strip_comments(text)):
        if match.lastgroup != "space":
            tokens.append(match.group(match.lastgroup))
    return tokens


def closing(tokens, start, opening, closer):
    """Index of the token that closes the group opened at start."""
    depth = 0
    for index in range(start, len(tokens)):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closer:
            depth -= 1
            if depth == 0:
                return index
    fail(f"no '{closer}' after '{' '.join(tokens[start:start + 8])}'")


def block_end(tokens, start):
    """Index of the 'end' that closes the 'begin' at start."""
    depth = 0
    for index in range(start, len(tokens)):
        if tokens[index] == "begin":
            depth += 1
        elif tokens[index] == "end":
            depth -= 1
            if depth == 0:
                return index
    fail("begin without end")


# ============================================================================
# Constants
# ============================================================================

def literal(token):
    if "'" not in token:
        return int(token.replace("_", ""))
    size, _, value = token.partition("'")
    value = value.lstrip("sS")
    if len(value) == 1:
        return 0 if value in "0xXzZ" else 1
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    return int(value[1:].replace("_", ""), base)


def evaluate(tokens, constants):
    """Integer value of a constant expression, or None."""
    text = []
    for token in tokens:
        if re.fullmatch(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-F_]+|'[01]|\d[\d_]*", token):
            text.append(str(literal(token)))
        elif token in constants:
            text.append(f"({constants[token]})")
        elif token in ("(", ")", "+", "-", "*", "/", "%", "<<", ">>"):
            text.append("//" if token == "/" else token)
        else:
            return None
    try:
        return int(eval(" ".join(text), {"__builtins__": {}}))
    except Exception:
        return None


def read_constants(tokens, constants):
    """Adds every localparam and parameter with an integer value."""
    for index, token in enumerate(tokens):
        if token not in ("localparam", "parameter"):
            continue
        equals = tokens.index("=", index)
        name = tokens[equals - 1]
        end = equals + 1
        depth = 0
        while end < len(tokens):
            if tokens[end] in ("(", "{", "["):
                depth += 1
            elif tokens[end] in (")", "}", "]"):
                if depth == 0:
                    break
                depth -= 1
            elif tokens[end] in (";", ",") and depth == 0:
                break
            end += 1
        value = evaluate(tokens[equals + 1:end], constants)
        if value is not None:
            constants[name] = value


# ============================================================================
# Modules
# ============================================================================

class Scope:
    def __init__(self, kind, label=None, count=None):
        self.kind = kind
        self.label = label
        self.count = count
        self.declared = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.registers = []
        self.instances = []


def declaration(tokens, start, end, scope, constants, types):
    """Records the names of one declaration and their first packed range."""
    index = start
    while index < end and (tokens[index] in DIRECTIONS | NET_TYPES or tokens[index] in types):
        index += 1
    ranges = []
    while index < end and tokens[index] == "[":
        close = closing(tokens, index, "[", "]")
        body = tokens[index + 1:close]
        if ":" in body:
            split = body.index(":")
            ranges.append((evaluate(body[:split], constants), evaluate(body[split + 1:], constants)))
        index = close + 1
    depth = 0
    expect_name = True
    for position in range(index, end):
        token = tokens[position]
        if token in ("(", "[", "{"):
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
        elif depth == 0 and token == ",":
            expect_name = True
        elif depth == 0 and expect_name and re.fullmatch(r"[A-Za-z_]\w*", token):
            scope.declared[token] = ranges[0] if ranges else None
            expect_name = False
        elif depth == 0 and token == "=":
            expect_name = False


def assignments(tokens):
    """Names on the left of the nonblocking assignments of a process."""
    names = []
    for index, token in enumerate(tokens):
        if token != "<=":
            continue
        position = index - 1
        while tokens[position] == "]":
            position = opening_bracket(tokens, position) - 1
        name = tokens[position]
        if tokens[position - 1] in ("begin", ";", "else", ")", ":", "end"):
            names.append(name)
    return names


def opening_bracket(tokens, close):
    depth = 0
    for index in range(close, -1, -1):
        if tokens[index] == "]":
            depth += 1
        elif tokens[index] == "[":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced brackets")


def parse_module(name, tokens, known, constants, types):
    module = Module(name)
    stack = [Scope("module")]
    index = 0

    # Header: imports, parameters and ports
    while tokens[index] == "import":
        index = tokens.index(";", index) + 1
    if tokens[index] == "#":
        close = closing(tokens, index + 1, "(", ")")
        index = close + 1
    if tokens[index] == "(":
        close = closing(tokens, index, "(", ")")
        start = index + 1
        depth = 0
        for position in range(index + 1, close):
            if tokens[position] in ("(", "[", "{"):
                depth += 1
            elif tokens[position] in (")", "]", "}"):
                depth -= 1
            elif tokens[position] == "," and depth == 0:
                declaration(tokens, start, position, stack[0], constants, types)
                start = position + 1
        declaration(tokens, start, close, stack[0], constants, types)
        index = close + 1
    if tokens[index] != ";":
        fail(f"module {name}: header not understood")
    index += 1

    def chain():
        return [(scope.label, scope.count) for scope in stack if scope.kind == "for"]

    while index < len(tokens):
        token = tokens[index]

        if token in SKIPPED:
            index = tokens.index(SKIPPED[token], index) + 1

        elif token in PROCESSES:
            position = index + 1
            if tokens[position] == "@":
                position = closing(tokens, position + 1, "(", ")") + 1 if tokens[position + 1] == "(" \
                    else position + 2
            end = block_end(tokens, position) if tokens[position] == "begin" \
                else tokens.index(";", position)
            if token == "always_latch":
                fail(f"module {name}: latches are not compared")
            if token in ("always_ff", "always") and tokens[index + 1] == "@":
                if any(scope.kind == "if" for scope in stack):
                    fail(f"module {name}: a register in a conditional generate block")
                for register in assignments(tokens[position:end + 1]):
                    owner = next((scope for scope in reversed(stack) if register in scope.declared),
                                 None)
                    if owner is None:
                        fail(f"module {name}: register {register} is not declared")
                    depth = stack.index(owner)
                    scopes = [(scope.label, scope.count) for scope in stack[:depth + 1]
                              if scope.kind == "for"]
                    entry = (tuple(scopes), register, owner.declared[register])
                    if entry not in module.registers:
                        module.registers.append(entry)
            index = end + 1

        elif token == "for":
            close = closing(tokens, index + 1, "(", ")")
            header = tokens[index + 2:close]
            if header[0] != "genvar" or tokens[close + 1:close + 3] != ["begin", ":"]:
                fail(f"module {name}: generate loop without genvar or label")
            first = header.index(";")
            second = header.index(";", first + 1)
            start = evaluate(header[3:first], constants)
            limit_tokens = header[first + 1:second]
            if limit_tokens[1] != "<" or start is None:
                fail(f"module {name}: generate loop form not understood")
            limit = evaluate(limit_tokens[2:], constants)
            if limit is None:
                fail(f"module {name}: loop limit {' '.join(limit_tokens[2:])} is not constant")
            stack.append(Scope("for", tokens[close + 3], range(start, limit)))
            index = close + 4

        elif token == "if":
            close = closing(tokens, index + 1, "(", ")")
            stack.append(Scope("if"))
            index = close + 2 if tokens[close + 1] == "begin" else close + 1
            if tokens[index] == ":":
                index += 2

        elif token == "else":
            stack.append(Scope("if"))
            index += 2 if tokens[index + 1] == "begin" else 1
            if tokens[index] == ":":
                index += 2

        elif token == "begin":
            stack.append(Scope("block"))
            index += 1

        elif token == "end":
            if len(stack) == 1:
                fail(f"module {name}: end without begin")
            stack.pop()
            index += 1

        elif token == "endmodule":
            break

        elif token in known and tokens[index + 1] in ("#", ) or \
                (token in known and re.fullmatch(r"[A-Za-z_]\w*", tokens[index + 1])
                 and tokens[index + 2] == "("):
            position = index + 1
            if tokens[position] == "#":
                position = closing(tokens, position + 1, "(", ")") + 1
            module.instances.append((tuple(chain()), token, tokens[position]))
            index = tokens.index(";", position) + 1

        elif token in DIRECTIONS | NET_TYPES or token in types:
            end = tokens.index(";", index)
            declaration(tokens, index, end, stack[-1], constants, types)
            index = end + 1

        elif token == "typedef":
            end = closing(tokens, tokens.index("{", index), "{", "}")
            types.add(tokens[end + 1])
            index = tokens.index(";", end) + 1

        else:
            index = tokens.index(";", index) + 1 if token in ("assign", "localparam", "parameter",
                                                              "import") else index + 1

    if len(stack) != 1:
        fail(f"module {name}: unbalanced begin and end")
    return module


def parse(paths):
    texts = []
    for path in paths:
        with open(path) as handle:
            texts.append(tokenize(handle.read()))

    constants = {}
    types = set()
    for tokens in texts:
        for index, token in enumerate(tokens):
            if token == "package":
                end = tokens.index("endpackage", index)
                read_constants(tokens[index:end], constants)

    known = set()
    for tokens in texts:
        for index, token in enumerate(tokens):
            if token == "module":
                known.add(tokens[index + 1])

    modules = {}
    for tokens in texts:
        for index, token in enumerate(tokens):
            if token != "module":
                continue
            name = tokens[index + 1]
            end = tokens.index("endmodule", index)
            local = dict(constants)
            read_constants(tokens[index:end], local)
            modules[name] = parse_module(name, tokens[index + 2:end + 1], known, local, types)
    return modules


# ============================================================================
# Hierarchy
# ============================================================================

def scope_paths(scopes):
    """Every path of the generate scopes of one register or instance."""
    if not scopes:
        return [""]
    parts = [[f"{label}[{value}]." for value in count] for label, count in scopes]
    return ["".join(combination) for combination in itertools.product(*parts)]


def registers(modules, top, memory):
    found = {}
    memory_paths = []

    def visit(name, prefix):
        module = modules[name]
        if name == memory:
            memory_paths.append(prefix.rstrip("."))
        for scopes, register, first_range in module.registers:
            for path in scope_paths(scopes):
                found[prefix + path + register] = first_range
        for scopes, child, instance in module.instances:
            for path in scope_paths(scopes):
                visit(child, prefix + path + instance + ".")

    if top not in modules:
        fail(f"no module {top}")
    visit(top, "")
    return found, memory_paths


def base(path):
    return re.sub(r"(\[\d+\])+$", "", path)


def main():
    parser = argparse.ArgumentParser(description="Pair the registers of two releases.")
    parser.add_argument("--new", nargs="+", required=True, help="RTL files of the new release")
    parser.add_argument("--new-top", required=True)
    parser.add_argument("--old", nargs="+", required=True, help="RTL files of the old release")
    parser.add_argument("--old-top", required=True)
    parser.add_argument("--rename", nargs="*", default=[],
                        help="NEW=OLD, a register of the new release and its old name")
    parser.add_argument("--new-memory", help="memory module of the new release")
    parser.add_argument("--old-memory", help="memory module of the old release")
    parser.add_argument("--minimum", type=int, default=1, help="fewest registers expected")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    new, new_memories = registers(parse(args.new), args.new_top, args.new_memory)
    old, old_memories = registers(parse(args.old), args.old_top, args.old_memory)

    renames = {}
    for rule in args.rename:
        new_name, _, old_name = rule.partition("=")
        if new_name not in new:
            fail(f"renamed register {new_name} is not in the new release")
        renames[new_name] = old_name

    # Pairs, and what each covers of the old registers
    pairs = []
    covered = {}
    for path in new:
        old_path = renames.get(path, path)
        old_base = base(old_path)
        if old_base not in old:
            fail(f"register {path} has no partner {old_path} in the old release")
        if old_path != old_base:
            first_range = old[old_base]
            element = int(re.search(r"\[(\d+)\]", old_path[len(old_base):]).group(1))
            if first_range is None or None in first_range or \
                    not min(first_range) <= element <= max(first_range):
                fail(f"{old_path} is outside the declared range of {old_base}")
        covered.setdefault(old_base, set()).add(old_path)
        pairs.append((path, old_path))

    for path, first_range in old.items():
        if path not in covered:
            fail(f"register {path} of the old release is not compared")
        parts = covered[path]
        if path in parts:
            if len(parts) > 1:
                fail(f"register {path} is compared whole and in parts")
            continue
        expected = {f"{path}[{element}]"
                    for element in range(min(first_range), max(first_range) + 1)}
        if parts != expected:
            fail(f"register {path} is compared only in {', '.join(sorted(parts))}")

    if sorted(new_memories) != sorted(old_memories):
        fail("the memories of the two releases differ")
    if len(pairs) < args.minimum:
        fail(f"{len(pairs)} registers found, at least {args.minimum} expected")

    with open(args.out, "w") as handle:
        handle.write(f"`LOCKSTEP_COUNT({len(pairs)}, {len(new_memories)})\n")
        for index, (path, old_path) in enumerate(pairs):
            handle.write(f"`LOCKSTEP_REGISTER({index}, \"{path}\", {path}, {old_path})\n")
        for index, path in enumerate(new_memories):
            handle.write(f"`LOCKSTEP_MEMORY({index}, \"{path}\", {path})\n")

    print(f"lockstep_registers: {len(pairs)} registers ({len(renames)} renamed) and "
          f"{len(new_memories)} memories paired, {len(old)} registers in the old release")


if __name__ == "__main__":
    main()
