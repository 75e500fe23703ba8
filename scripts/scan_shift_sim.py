#!/usr/bin/env python3
"""Scan shift simulation."""
import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_GLOBS = [os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM", f"asap7sc7p5t_*_{flavour}_SS_*.lib*")
                 for flavour in ("LVT", "RVT", "SLVT")]
MODELS = os.path.join(ROOT, "tb", "models")
ICARUS = "/usr/local/bin/iverilog"
VVP = "/usr/local/bin/vvp"

# Scan flops allowed off every chain, by instance name pattern, with the reason
OFF_CHAIN = {}

# Cells that carry no logic and may stand in a netlist without a model
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")


class CannotRun(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


# Liberty function expressions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'^&*|+()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CannotRun(f"unreadable Liberty function '{text}'")
    # Insert the implicit AND between adjacent operands
    expanded = []
    for token in tokens:
        if expanded and (expanded[-1] not in "!^&*|+(") and (token not in "'^&*|+)"):
            expanded.append("&")
        expanded.append(token)
    position = 0

    def peek():
        return expanded[position] if position < len(expanded) else None

    def take():
        nonlocal position
        position += 1
        return expanded[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("&", "*"):
            take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise CannotRun(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CannotRun(f"unreadable Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    try:
        tree = parse_or()
    except IndexError:
        raise CannotRun(f"unreadable Liberty function '{text}'")
    if position != len(expanded):
        raise CannotRun(f"unreadable Liberty function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def to_verilog(tree):
    kind = tree[0]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "var":
        return tree[1]
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


# Liberty groups

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty_group(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', text)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = unquote(tokens[position + 1])
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    group_body(child)
                    group.groups.append(child)
                elif tokens[position] == ";":
                    position += 1
            else:
                raise CannotRun(f"unreadable Liberty near '{name} {tokens[position]}'")
        position += 1

    if tokens[:2] != ["cell", "("]:
        raise CannotRun("Liberty cell group expected")
    name = unquote(tokens[2])
    position = 5
    cell = Group("cell", [name])
    try:
        group_body(cell)
    except IndexError:
        raise CannotRun(f"Liberty cell {name} ends early")
    return cell


class Cell:
    """Leaf cell and its chain role"""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.kind = "logic"
        self.scan_polarity = {}
        self.widths = {}
        self.model = ""

    def direction(self, pin):
        if pin in self.inputs:
            return "input"
        if pin in self.outputs:
            return "output"
        return None


def describe_cell(group):
    name = group.arguments[0]
    cell = Cell(name)
    functions = {}
    for pin in group.find("pin"):
        direction = pin.attributes.get("direction")
        for pin_name in pin.arguments:
            if direction == "input":
                cell.inputs.append(pin_name)
            elif direction == "output":
                cell.outputs.append(pin_name)
                text = pin.attributes.get("function") or pin.attributes.get("state_function")
                if text is None:
                    raise CannotRun(f"{name} output {pin_name} has no function")
                if "three_state" in pin.attributes:
                    raise CannotRun(f"{name} output {pin_name} is three-state")
                functions[pin_name] = parse_function(text)
            elif direction not in ("internal", None):
                raise CannotRun(f"{name} pin {pin_name} has direction {direction}")
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {'input ' if pin in cell.inputs else 'output'} {pin}"
                            for pin in cell.inputs + cell.outputs))
    lines.append(");")

    # Storage from ff, latch and statetable groups
    storage = group.find("ff") + group.find("latch")
    tables = group.find("statetable")
    if len(storage) + len(tables) > 1:
        raise CannotRun(f"{name} has more than one storage group")
    state = {}
    if storage:
        store = storage[0]
        names = store.arguments
        lines.append(f"  reg {', '.join(names)};")
        clear = store.attributes.get("clear")
        preset = store.attributes.get("preset")
        terms = {}
        if store.kind == "ff":
            terms["clock"] = parse_function(store.attributes["clocked_on"])
            terms["next"] = parse_function(store.attributes["next_state"])
        else:
            terms["enable"] = parse_function(store.attributes["enable"])
            terms["next"] = parse_function(store.attributes["data_in"])
        if clear:
            terms["clear"] = parse_function(clear)
        if preset:
            terms["preset"] = parse_function(preset)
        for term, tree in terms.items():
            lines.append(f"  wire {term}_term = {to_verilog(tree)};")
        both = {"L": "1'b0", "H": "1'b1", "N": None, "T": None, "X": "1'bx"}
        first_both = both.get(store.attributes.get("clear_preset_var1", "X"), "1'bx")
        second_both = both.get(store.attributes.get("clear_preset_var2", "X"), "1'bx")
        if store.kind == "ff":
            events = ["posedge clock_term"] + [f"posedge {term}_term" for term in ("clear", "preset") if term in terms]
            lines.append(f"  always @({' or '.join(events)}) begin")
            assign = "<="
        else:
            lines.append("  always @* begin")
            assign = "="
        branches = []
        if clear and preset:
            branches.append(("clear_term && preset_term", first_both or "1'bx", second_both or "1'bx"))
        if clear:
            branches.append(("clear_term", "1'b0", "1'b1"))
        if preset:
            branches.append(("preset_term", "1'b1", "1'b0"))
        condition = "1'b1" if store.kind == "ff" else "enable_term"
        branches.append((condition, "next_term", "~next_term"))
        keyword = "if"
        for test, first, second in branches:
            if test == "1'b1":
                lines.append("    begin" if keyword == "if" else "    else begin")
            else:
                lines.append(f"    {keyword} ({test}) begin")
            lines.append(f"      {names[0]} {assign} {first};")
            if len(names) > 1:
                lines.append(f"      {names[1]} {assign} {second};")
            lines.append("    end")
            keyword = "else if"
        lines.append("  end")
        state = {"group": store, "terms": terms, "names": names}
    elif tables:
        table = tables[0]
        inputs = table.arguments[0].split()
        stored = table.arguments[1].split()
        if len(stored) != 1:
            raise CannotRun(f"{name} statetable holds {len(stored)} states")
        # Write the table as a latch
        # Enable and data are each the OR of all their prime implicants, so that an unknown input that
        # does not matter, such as a clock gate's ENA while SE is 1, leaves the state known.
        rows = {}
        for row in table.attributes["table"].split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"] or len(fields[2]) != 1 \
                    or fields[2][0] not in "LHN" or any(value not in "LH-" for value in fields[0]):
                raise CannotRun(f"{name} statetable row '{row.strip()}' is not supported")
            for combination in range(2 ** len(inputs)):
                values = [(combination >> (len(inputs) - 1 - place)) & 1 for place in range(len(inputs))]
                if all(field == "-" or (field == "H") == bool(value) for field, value in zip(fields[0], values)):
                    if rows.setdefault(combination, fields[2][0]) != fields[2][0]:
                        raise CannotRun(f"{name} statetable rows overlap")
        if len(rows) != 2 ** len(inputs):
            raise CannotRun(f"{name} statetable leaves input combinations out")
        enable = prime_sum(inputs, {key for key, value in rows.items() if value != "N"}, set())
        data = prime_sum(inputs, {key for key, value in rows.items() if value == "H"},
                         {key for key, value in rows.items() if value == "N"})
        lines.append(f"  reg {stored[0]};")
        lines.append("  always @* begin")
        lines.append(f"    if ({enable})")
        lines.append(f"      {stored[0]} = {data};")
        lines.append("  end")
        state = {"table": table, "clock_gate": "clock_gating_integrated_cell" in group.attributes}

    for pin, tree in functions.items():
        lines.append(f"  assign {pin} = {to_verilog(tree)};")
    lines.append("endmodule")
    cell.model = "\n".join(lines) + "\n"
    classify(cell, functions, state)
    return cell


def prime_sum(inputs, on_set, free_set):
    """OR of all prime implicants"""
    count = len(inputs)
    allowed = on_set | free_set
    cubes = []
    for code in range(3 ** count):
        literals = []
        for place in range(count):
            literals.append(code % 3)
            code //= 3
        members = [combination for combination in range(2 ** count)
                   if all(literal == 2 or ((combination >> (count - 1 - place)) & 1) == literal
                          for place, literal in enumerate(literals))]
        if set(members) <= allowed and set(members) & on_set:
            cubes.append((literals, set(members)))
    primes = [literals for literals, members in cubes
              if not any(members < other for _, other in cubes)]
    if not primes:
        return "1'b0"
    terms = []
    for literals in primes:
        factors = [(name if literal else f"~{name}") for name, literal in zip(inputs, literals) if literal != 2]
        terms.append("(" + " & ".join(factors) + ")" if factors else "1'b1")
    return " | ".join(terms)


def classify(cell, functions, state):
    if "names" in state:
        if state["group"].kind == "ff" and {"SE", "SI"} <= set(cell.inputs):
            cell.kind = "scan_flop"
            # Find each output's polarity to SI
            names = state["names"]
            for pin, tree in functions.items():
                following = set()
                for scan_input in (0, 1):
                    for other in (0, 1):
                        values = {pin_name: other for pin_name in cell.inputs}
                        values.update(SE=1, SI=scan_input)
                        stored = evaluate(state["terms"]["next"], values)
                        values[names[0]] = stored
                        if len(names) > 1:
                            values[names[1]] = 1 - stored
                        following.add((scan_input, evaluate(tree, values)))
                if following == {(0, 0), (1, 1)}:
                    cell.scan_polarity[pin] = 0
                elif following == {(0, 1), (1, 0)}:
                    cell.scan_polarity[pin] = 1
        else:
            cell.kind = "storage"
        return
    if state:
        cell.kind = "clock_gate" if state["clock_gate"] else "storage"
        return
    if len(cell.inputs) == 1 and len(cell.outputs) == 1:
        tree = functions[cell.outputs[0]]
        values = [evaluate(tree, {cell.inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            cell.kind = "buffer"
        elif values == [1, 0]:
            cell.kind = "inverter"


class Library:
    """Leaf cells from Liberty and models"""

    def __init__(self, liberty_files, models_folder):
        self.liberty_files = liberty_files
        self.models_folder = models_folder
        self.cells = {}
        self.model_files = {}

    def load(self, names):
        wanted = set(names) - set(self.cells)
        found = {}
        for path in self.liberty_files:
            if not wanted - set(found):
                break
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
                name = match.group(1)
                if name in wanted and name not in found:
                    found[name] = extract_group(text, match.start())
        for name in sorted(found):
            self.cells[name] = describe_cell(parse_liberty_group(found[name]))
        for name in sorted(wanted - set(found)):
            path = os.path.join(self.models_folder, name + ".sv")
            if os.path.isfile(path):
                self.cells[name] = describe_model(name, path)
                self.model_files[name] = path
        return sorted(wanted - set(self.cells))


def extract_group(text, start):
    depth = 0
    position = text.index("{", start)
    while True:
        brace = re.compile(r"[{}]").search(text, position)
        if brace is None:
            raise CannotRun("Liberty group never closes")
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
        if depth == 0:
            return text[start:position]


def describe_model(name, path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        raise CannotRun(f"no module header for {name} in {path}")
    cell = Cell(name)
    cell.kind = "macro"
    for declaration in header.group(1).split(","):
        found = re.match(r"\s*(input|output)\b.*?(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", declaration, re.S)
        if found is None:
            raise CannotRun(f"unreadable port '{declaration.strip()}' of {name} in {path}")
        direction, first, last, port = found.groups()
        (cell.inputs if direction == "input" else cell.outputs).append(port)
        if first is not None:
            cell.widths[port] = (int(first), int(last))
    return cell


# Gate-level Verilog

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
                           r"|\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]|\S", re.S)


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.nets = set()

    def port_bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        return [(name, index) for index in span_indices(span)]


def span_indices(span):
    first, last = span
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


def constant_bits(token):
    match = re.match(r"(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits = ""
    for digit in digits:
        if base == "b":
            bits += digit
        elif digit in "xz?":
            bits += (digit if digit != "?" else "z") * (4 if base == "h" else 3)
        elif base == "h":
            bits += format(int(digit, 16), "04b")
        elif base == "o":
            bits += format(int(digit, 8), "03b")
        else:
            bits = format(int(digits), "b")
            break
    bits = bits[-width:].rjust(width, bits[0] if bits and bits[0] in "xz" else "0")
    return [bit for bit in bits]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in VERILOG_TOKEN.findall(text)
              if not token.startswith("//") and not token.startswith("/*") and not token.startswith("(*")]
    modules = []
    position = 0

    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise CannotRun(f"{path}: '{token}' expected, found '{tokens[position]}'")
        position += 1

    def read_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        first = int(tokens[position + 1])
        expect_at = position + 2
        if tokens[expect_at] == ":":
            last = int(tokens[expect_at + 1])
            position = expect_at + 3
        else:
            last = first
            position = expect_at + 1
        return (first, last)

    def read_expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            parts = []
            while True:
                parts.append(read_expression())
                if tokens[position] == "{":
                    raise CannotRun(f"{path}: replication is not supported")
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return ("concat", parts)
        if not token.startswith("\\") and ("'" in token or token.isdigit()):
            position += 1
            return ("const", constant_bits(token if "'" in token else f"32'd{token}"))
        position += 1
        name = identifier(token)
        if tokens[position] == "[":
            return ("select", name, read_range())
        return ("name", name)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(identifier(tokens[position]), path)
        position += 1
        if tokens[position] == "#":
            raise CannotRun(f"{path}: module parameters are not supported")
        expect("(")
        while tokens[position] != ")":
            if tokens[position] in ("input", "output", "inout"):
                raise CannotRun(f"{path}: ANSI port lists are not supported")
            if tokens[position] != ",":
                module.ports.append(identifier(tokens[position]))
            position += 1
        position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                position += 1
                while tokens[position] in ("wire", "reg", "signed", "logic"):
                    position += 1
                span = read_range()
                while True:
                    name = identifier(tokens[position])
                    position += 1
                    module.nets.add(name)
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if span is not None:
                        module.ranges[name] = span
                    if keyword in ("supply0", "supply1"):
                        module.assigns.append((("name", name), ("const", ["0" if keyword == "supply0" else "1"])))
                    if tokens[position] == "=":
                        position += 1
                        module.assigns.append((("name", name), read_expression()))
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                while True:
                    left = read_expression()
                    expect("=")
                    module.assigns.append((left, read_expression()))
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword in ("parameter", "localparam", "specify", "initial", "always", "generate", "function"):
                raise CannotRun(f"{path}: '{keyword}' in module {module.name} is not gate level")
            else:
                master = identifier(keyword)
                position += 1
                if tokens[position] == "#":
                    raise CannotRun(f"{path}: parameters on instance of {master} are not supported")
                name = identifier(tokens[position])
                position += 1
                if tokens[position] == "[":
                    raise CannotRun(f"{path}: instance array {name} is not supported")
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise CannotRun(f"{path}: positional connections on {name} are not supported")
                    pin = identifier(tokens[position + 1])
                    position += 2
                    expect("(")
                    if tokens[position] == ")":
                        connections[pin] = None
                    else:
                        connections[pin] = read_expression()
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((master, name, connections))
        position += 1
        modules.append(module)
    if not modules:
        raise CannotRun(f"{path}: no module found")
    return modules


def rename_clashes(path, modules, work):
    """Rename instances named like a net"""
    clashes = [(module, name) for module in modules for _, name, _ in module.instances if name in module.nets]
    if not clashes:
        return path, []
    with open(path) as handle:
        text = handle.read()
    for module, name in clashes:
        escaped = re.search(r"[^A-Za-z0-9_$]", name) is not None
        written = re.escape("\\" + name + " ") if escaped else re.escape(name) + r"\b"
        renamed = "\\" + name + "_instance " if escaped else name + "_instance"
        pattern = re.compile(r"(?m)^(\s*\\?[A-Za-z_][^\s(]*\s+)" + written + r"(\s*\()")
        text, replaced = pattern.subn(lambda match: match.group(1) + renamed + match.group(2), text)
        if replaced != 1:
            raise CannotRun(f"{path}: cannot rename instance {name}, which shares a net's name")
    copy = os.path.join(work, os.path.basename(path).rsplit(".", 1)[0] + "_renamed.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy, [name for _, name in clashes]


# Structural chain trace

class Design:
    """Modules and their resolved nets"""

    def __init__(self, modules, library):
        self.modules = {module.name: module for module in modules}
        self.library = library
        self.resolved = {}
        self.traces = {}

    def bits(self, module, expression):
        kind = expression[0]
        if kind == "const":
            return list(expression[1])
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(module, part)]
        if kind == "name":
            return module.port_bits(expression[1])
        name, span = expression[1], expression[2]
        return [(name, index) for index in span_indices(span)]

    def pins(self, master):
        """Pins of a leaf cell or module"""
        if master in self.modules:
            module = self.modules[master]
            return {port: (module.directions.get(port), module.port_bits(port)) for port in module.ports}
        cell = self.library.cells[master]
        pins = {}
        for pin in cell.inputs + cell.outputs:
            span = cell.widths.get(pin)
            bits = [(pin, None)] if span is None else [(pin, index) for index in span_indices(span)]
            pins[pin] = (cell.direction(pin), bits)
        return pins

    def resolve(self, module):
        """Find net drivers and pin nets"""
        if module.name in self.resolved:
            return self.resolved[module.name]
        alias = {}
        drivers = {}
        conflicts = []
        for left, right in module.assigns:
            left_bits = self.bits(module, left)
            right_bits = self.bits(module, right)
            if len(right_bits) < len(left_bits):
                right_bits = ["0"] * (len(left_bits) - len(right_bits)) + right_bits
            for target, source in zip(left_bits, right_bits[-len(left_bits):]):
                if target in alias:
                    conflicts.append((target, "two assigns"))
                alias[target] = source
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.port_bits(port):
                    if bit in alias:
                        conflicts.append((bit, "an assign and the input port"))
                    drivers[bit] = ("port", bit)
        connections = {}
        for master, name, pins in module.instances:
            directions = self.pins(master)
            connected = {}
            for pin, expression in pins.items():
                base, index = pin, None
                match = re.match(r"^(.*)\[(\d+)\]$", pin)
                if pin not in directions and match and match.group(1) in directions:
                    base, index = match.group(1), int(match.group(2))
                if base not in directions:
                    raise CannotRun(f"{module.name}: {master} {name} has no pin {pin}")
                direction, pin_bits = directions[base]
                if index is not None:
                    pin_bits = [(base, index)]
                if expression is None:
                    continue
                net_bits = self.bits(module, expression)
                if len(net_bits) != len(pin_bits):
                    raise CannotRun(f"{module.name}: {name}.{pin} takes {len(pin_bits)} bits, "
                                    f"given {len(net_bits)}")
                for pin_bit, net_bit in zip(pin_bits, net_bits):
                    connected[pin_bit] = net_bit
                    if direction == "output" and isinstance(net_bit, tuple):
                        if net_bit in drivers or net_bit in alias:
                            other = "an assign" if net_bit in alias else "another driver"
                            conflicts.append((net_bit, f"{other} and {master} {name} pin {bit_name(pin_bit)}"))
                        drivers[net_bit] = ("pin", name, master, pin_bit)
            connections[name] = (master, connected)
        result = {"alias": alias, "drivers": drivers, "connections": connections, "conflicts": conflicts}
        self.resolved[module.name] = result
        return result

    def driver(self, module, bit):
        resolved = self.resolve(module)
        seen = 0
        while isinstance(bit, tuple) and bit in resolved["alias"]:
            bit = resolved["alias"][bit]
            seen += 1
            if seen > 1000:
                raise CannotRun(f"{module.name}: assign loop at {bit_name(bit)}")
        if not isinstance(bit, tuple):
            return ("const", bit), bit
        return resolved["drivers"].get(bit), bit

    def trace_back(self, module, bit, stop_port, cache=None):
        """Follow buffers and inverters back to a port"""
        inversions = 0
        cells = 0
        visited = []
        while True:
            if cache is not None and bit in cache:
                found = cache[bit]
                if isinstance(found, str):
                    result = found
                else:
                    result = (found[0], found[1] + inversions, found[2] + cells)
                break
            visited.append((bit, inversions, cells))
            driver, net = self.driver(module, bit)
            if driver is None:
                result = f"undriven net {bit_name(net)}"
                break
            if driver[0] == "const":
                result = f"constant {driver[1]}"
                break
            if driver[0] == "port":
                port_bit = driver[1]
                result = (port_bit, inversions, cells) if port_bit[0] == stop_port else \
                    f"input port {bit_name(port_bit)}"
                break
            _, name, master, pin_bit = driver
            cell = self.library.cells.get(master)
            if cell is None or cell.kind not in ("buffer", "inverter"):
                result = f"{master} {name} pin {pin_bit[0]}"
                break
            inversions += cell.kind == "inverter"
            cells += 1
            bit = self.resolve(module)["connections"][name][1].get((cell.inputs[0], None))
            if bit is None:
                result = f"{master} {name} with open input"
                break
        if cache is not None:
            for visited_bit, before_inversions, before_cells in visited:
                if isinstance(result, str):
                    cache[visited_bit] = result
                else:
                    cache[visited_bit] = (result[0], result[1] - before_inversions, result[2] - before_cells)
        return result

    def scan_flops(self, module, prefix=""):
        """List scan flops by hierarchical name"""
        names = []
        for master, name, _ in module.instances:
            if master in self.modules:
                names += self.scan_flops(self.modules[master], prefix + name + "/")
            elif self.library.cells[master].kind == "scan_flop":
                names.append(prefix + name)
        return names

    def trace(self, module):
        """Trace each chain back from scan_out"""
        if module.name in self.traces:
            return self.traces[module.name]
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in module.ports:
                raise CannotRun(f"module {module.name} has no port {port}")
        resolved = self.resolve(module)
        errors = [f"net {bit_name(bit)} has two drivers, {what}" for bit, what in resolved["conflicts"]]
        enable_cache = {}

        # Check scan enables
        def check_enable(name, pin_bit):
            bit = resolved["connections"][name][1].get(pin_bit)
            if bit is None:
                errors.append(f"{name}.{pin_bit[0]} is open")
                return
            found = self.trace_back(module, bit, "scan_en", enable_cache)
            if isinstance(found, str):
                errors.append(f"{name}.{pin_bit[0]} comes from {found}, not from scan_en")
            elif found[1] % 2:
                errors.append(f"{name}.{pin_bit[0]} is scan_en inverted")

        for master in sorted({master for master, _, _ in module.instances if master in self.modules}):
            if "scan_out" in self.modules[master].ports:
                errors += [f"{master}: {error}" for error in self.trace(self.modules[master])["errors"]]
        for master, name, _ in module.instances:
            if master in self.modules and "scan_en" in self.modules[master].ports:
                check_enable(name, ("scan_en", None))
            elif self.library.cells[master].kind == "scan_flop":
                check_enable(name, ("SE", None))

        chains = {}
        for out_bit in module.port_bits("scan_out"):
            index = out_bit[1] if out_bit[1] is not None else 0
            flops = []
            inversions = 0
            buffers = 0
            inverters = 0
            bit = out_bit
            seen = set()
            chain = {"flops": flops, "error": None, "start": None}
            while True:
                driver, net = self.driver(module, bit)
                if driver is None:
                    chain["error"] = f"undriven net {bit_name(net)}"
                    break
                if driver[0] == "const":
                    chain["error"] = f"tied to constant {driver[1]}"
                    break
                if driver[0] == "port":
                    if driver[1][0] != "scan_in":
                        chain["error"] = f"starts at input port {bit_name(driver[1])}"
                    else:
                        chain["start"] = driver[1][1] if driver[1][1] is not None else 0
                    break
                _, name, master, pin_bit = driver
                pins = resolved["connections"][name][1]
                if master in self.modules:
                    inner = self.trace(self.modules[master])
                    segment = inner["chains"].get(pin_bit[1] if pin_bit[1] is not None else 0)
                    if pin_bit[0] != "scan_out" or segment is None:
                        chain["error"] = f"passes {master} {name} port {bit_name(pin_bit)}"
                        break
                    if segment["error"] is not None:
                        chain["error"] = f"passes {name}, whose chain {pin_bit[1]} is broken"
                        break
                    if (name, pin_bit) in seen:
                        chain["error"] = f"passes {name} port {bit_name(pin_bit)} twice"
                        break
                    seen.add((name, pin_bit))
                    flops.extend(f"{name}/{flop}" for flop in reversed(segment["flops"]))
                    inversions += segment["inversions"]
                    buffers += segment["buffers"]
                    inverters += segment["inverters"]
                    inner_port = self.modules[master].port_bits("scan_in")
                    start_bit = [port_bit for port_bit in inner_port
                                 if (port_bit[1] if port_bit[1] is not None else 0) == segment["start"]][0]
                    bit = pins.get(start_bit)
                    if bit is None:
                        chain["error"] = f"{name}.{bit_name(start_bit)} is open"
                        break
                    continue
                cell = self.library.cells[master]
                if cell.kind in ("buffer", "inverter"):
                    buffers += cell.kind == "buffer"
                    inverters += cell.kind == "inverter"
                    inversions += cell.kind == "inverter"
                    bit = pins.get((cell.inputs[0], None))
                elif cell.kind == "scan_flop" and pin_bit[0] in cell.scan_polarity:
                    if name in seen:
                        chain["error"] = f"loops at {name}"
                        break
                    seen.add(name)
                    flops.append(name)
                    inversions += cell.scan_polarity[pin_bit[0]]
                    bit = pins.get(("SI", None))
                else:
                    chain["error"] = f"passes {master} {name} pin {pin_bit[0]}"
                    break
                if bit is None:
                    chain["error"] = f"{name} has an open input on the chain"
                    break
            flops.reverse()
            chain["inversions"] = inversions
            chain["buffers"] = buffers
            chain["inverters"] = inverters
            chains[index] = chain

        # Find flops off the chains
        placed = {}
        for index, chain in chains.items():
            for flop in chain["flops"]:
                placed.setdefault(flop, []).append(index)
        every = self.scan_flops(module)
        shared = [flop for flop, indices in placed.items() if len(indices) > 1]
        if shared:
            errors.append(f"{len(shared)} scan flops on two chains, first {shared[0]}")
        off = []
        excused = {}
        for flop in every:
            if flop in placed:
                continue
            reason = next((text for pattern, text in OFF_CHAIN.items() if re.fullmatch(pattern, flop)), None)
            if reason is None:
                off.append(flop)
            else:
                excused.setdefault(reason, []).append(flop)
        result = {"chains": chains, "errors": errors, "off": off, "excused": excused, "flops": every}
        self.traces[module.name] = result
        return result

    def storage_cells(self, module, prefix=""):
        names = []
        for master, name, _ in module.instances:
            if master in self.modules:
                names += self.storage_cells(self.modules[master], prefix + name + "/")
            elif self.library.cells[master].kind == "storage":
                names.append((prefix + name, master))
        return names


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def bit_name(bit):
    if not isinstance(bit, tuple):
        return str(bit)
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


# Netlist export from a database

EXPORT_TCL = """\
read_db {database}

# Leave out cells without signal pins
set physical {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {{
    if {{ [$mterm getSigType] in {{SIGNAL CLOCK ANALOG RESET SCAN TIEOFF}} }} {{
      set signal 1
    }}
  }}
  if {{ !$signal && [$master getName] ni $physical }} {{
    lappend physical [$master getName]
  }}
}}
puts "export: leaving out [llength $physical] physical cell masters: $physical"
write_verilog -remove_cells $physical {netlist}
"""


def export_netlist(database, work, timeout):
    stem = os.path.basename(database).rsplit(".", 1)[0]
    level = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(database))))
    netlist = os.path.join(work, f"{level}_{stem}.v")
    script = os.path.join(work, f"export_{level}_{stem}.tcl")
    with open(script, "w") as handle:
        handle.write(EXPORT_TCL.format(database=os.path.abspath(database), netlist=netlist))
    if shutil.which("openroad") is None:
        raise CannotRun("openroad not found on PATH")
    if os.path.exists(netlist):
        os.remove(netlist)
    say(f"writing the netlist of {database}")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"openroad timed out after {timeout} s writing {netlist}")
    with open(netlist + ".log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CannotRun(f"openroad failed on {database} (see {netlist}.log)")
    return netlist


# Bench

def bench_text(top, cycles, clocks):
    width = len(top.port_bits("scan_in"))
    lines = ["module scan_shift_bench;",
             "  reg clock;",
             f"  reg [{width - 1}:0] scan_in;",
             f"  wire [{width - 1}:0] scan_out;",
             f"  reg [{width - 1}:0] stream [0:{cycles - 1}];",
             "  integer cycle;",
             "",
             f"  {top.name} dut ("]
    connections = []
    held = []
    for port in top.ports:
        direction = top.directions.get(port)
        width_of = len(top.port_bits(port))
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction != "input":
            connections.append(f"    .{port}()")
        elif port in clocks:
            connections.append(f"    .{port}(clock)")
        elif port in ("scan_en", "test_mode") or re.search(r"rst_n$", port):
            connections.append(f"    .{port}({{{width_of}{{1'b1}}}})")
            held.append(port)
        else:
            connections.append(f"    .{port}({width_of}'d0)")
    lines.append(",\n".join(connections))
    lines += ["  );",
              "",
              "  initial begin",
              '    $readmemb("stream.mem", stream);',
              "    clock = 1'b0;",
              f"    scan_in = {width}'d0;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      #4;",
              '      $display("S %0d %b", cycle, scan_out);',
              "      scan_in = stream[cycle];",
              "      #1 clock = 1'b1;",
              "      #5 clock = 1'b0;",
              f"      if (cycle % {max(1, cycles // 10)} == 0)",
              f'        $display("progress: cycle %0d of {cycles}", cycle);',
              "    end",
              '    $display("done");',
              "    $finish;",
              "  end",
              "endmodule",
              ""]
    return "\n".join(lines), held


def make_streams(width, longest, margin):
    """Make each chain's input stream"""
    prefix_length = 2 * margin + 1 + 16
    cycles = prefix_length + 2 * (longest + margin)
    streams = []
    for chain in range(width):
        generator = random.Random(7919 * (chain + 1))
        stream = [0] * margin + [1] + [0] * margin + [1, 0] * 8
        stream += [generator.getrandbits(1) for _ in range(cycles - len(stream))]
        streams.append(stream)
    return streams, cycles


def match_delay(stream, observed, delay, polarity):
    """Find the first missed cycle"""
    for cycle in range(delay, len(observed)):
        expected = str(stream[cycle - delay] ^ polarity)
        if observed[cycle] != expected:
            return cycle
    return None


def fit_delay(stream, observed, longest):
    text = "".join(observed)
    patterns = ["".join(str(bit ^ polarity) for bit in stream) for polarity in (0, 1)]
    for delay in range(1, longest + 1):
        for polarity in (0, 1):
            if text[delay:] == patterns[polarity][:len(text) - delay]:
                return delay, polarity
    return None


def compile_bench(simulator, sources, work, timeout):
    """Build the bench"""
    if simulator == "icarus":
        for tool in (ICARUS, VVP):
            if not os.access(tool, os.X_OK):
                raise CannotRun(f"{tool} not found")
        version = subprocess.run([ICARUS, "-V"], capture_output=True, text=True).stdout
        found = re.search(r"Icarus Verilog version (\d+)\.\d+", version)
        # Icarus 12 stops on this design, so take 13 or later
        if not found or int(found.group(1)) < 13:
            raise CannotRun("Icarus Verilog 13 or later required")
        label = found.group(0)
        image = os.path.join(work, "bench.vvp")
        build = [ICARUS, "-g2012", "-s", "scan_shift_bench", "-o", image] + sources
        command = [VVP, "-n", image]
    else:
        tool = shutil.which("verilator")
        if tool is None:
            raise CannotRun("verilator not found on PATH")
        label = subprocess.run([tool, "--version"], capture_output=True, text=True).stdout.strip()
        folder = os.path.join(work, "verilator")
        image = os.path.join(folder, "Vscan_shift_bench")
        build = [tool, "--binary", "-j", "2", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                 "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_bench",
                 "-Mdir", folder] + sources
        command = [image, "+verilator+rand+reset+2", "+verilator+seed+1"]
    if os.path.exists(image):
        os.remove(image)
    say(f"compiling {len(sources)} files with {label}")
    try:
        result = subprocess.run(build, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"compile timed out after {timeout} s")
    log = result.stdout + result.stderr
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(log)
    if result.returncode != 0 or not os.path.isfile(image):
        print(log[-3000:])
        raise CannotRun(f"compile failed (see {work}/compile.log)")
    warnings = [line for line in log.splitlines() if re.match(r"%Warning|.*warning:", line)]
    if warnings:
        say(f"compile: {len(warnings)} warnings in {work}/compile.log, first: {warnings[0][:160]}")
    return command


def simulate(command, work, width, cycles, timeout):
    """Collect scan_out each cycle"""
    observed = []
    finished = False
    process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    deadline = time.time() + timeout
    log = open(os.path.join(work, "run.log"), "w")
    try:
        for line in process.stdout:
            log.write(line)
            if time.time() > deadline:
                raise CannotRun(f"simulation timed out after {timeout} s")
            if line.startswith("S "):
                _, cycle, bits = line.split()
                if int(cycle) != len(observed) or len(bits) != width:
                    raise CannotRun(f"unexpected simulation line: {line.strip()}")
                observed.append(bits)
            elif line.startswith("progress:"):
                say(f"simulation {line.strip()}")
            elif line.strip() == "done":
                finished = True
        process.wait(timeout=max(1, deadline - time.time()))
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation timed out after {timeout} s")
    finally:
        log.close()
        if process.poll() is None:
            process.kill()
            process.wait()
    if not finished or len(observed) != cycles or process.returncode != 0:
        raise CannotRun(f"simulation stopped after {len(observed)} of {cycles} cycles "
                        f"with status {process.returncode} (see {work}/run.log)")
    return observed


def run(arguments):
    start_time = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Netlists
    netlists = []
    for path in arguments.netlists:
        if not os.path.isfile(path):
            raise CannotRun(f"netlist {path} not found")
        if path.endswith(".odb"):
            netlists.append(export_netlist(path, work, arguments.timeout))
        else:
            netlists.append(path)
    modules = []
    simulated = []
    for path in netlists:
        say(f"reading {path}")
        found = read_netlist(path)
        modules += found
        copy, renamed = rename_clashes(path, found, work)
        simulated.append(copy)
        if renamed:
            say(f"note: {len(renamed)} instances share a net's name (first {renamed[0]}); "
                f"the simulation reads a copy with them renamed")
    names = [module.name for module in modules]
    duplicates = sorted({name for name in names if names.count(name) > 1})
    if duplicates:
        raise CannotRun(f"module {duplicates[0]} defined twice")
    defined = set(names)
    used = {master for module in modules for master, _, _ in module.instances}
    if arguments.top:
        if arguments.top not in defined:
            raise CannotRun(f"top module {arguments.top} not in the netlists")
        top_name = arguments.top
    else:
        tops = [name for name in names if name not in used]
        if len(tops) != 1:
            raise CannotRun(f"name the top module with --top (candidates: {' '.join(tops)})")
        top_name = tops[0]

    # Cell models
    liberty_files = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
    if not liberty_files:
        raise CannotRun(f"no Liberty files match {' '.join(arguments.liberty)}")
    library = Library(liberty_files, arguments.models)
    leaf_masters = sorted(used - defined)
    say(f"{len(modules)} modules, {len(leaf_masters)} leaf cell masters; reading {len(liberty_files)} Liberty files")
    missing = library.load(leaf_masters)
    physical = [name for name in missing if PHYSICAL_ONLY.match(name)]
    for name in physical:
        instances = [(module, instance) for module in modules for master, instance, pins in module.instances
                     if master == name and pins]
        if instances:
            raise CannotRun(f"{name} has no model, yet {instances[0][1]} connects to it")
        library.cells[name] = Cell(name)
        library.cells[name].model = f"module {name};\nendmodule\n"
    missing = [name for name in missing if name not in physical]
    if missing:
        raise CannotRun(f"no Liberty cell or model for {', '.join(missing)}")
    if physical:
        say(f"cells without logic, modelled empty: {' '.join(physical)}")
    for name, cell in library.cells.items():
        if cell.kind == "scan_flop" and not cell.scan_polarity:
            raise CannotRun(f"scan flop {name} has no output that follows SI")

    # Trace
    design = Design(modules, library)
    top = design.modules[top_name]
    trace = design.trace(top)
    chains = trace["chains"]
    failures = []
    for error in trace["errors"]:
        say(f"structure: {error}")
        failures.append(error)
    say(f"{top_name}: {len(trace['flops'])} scan flops, {len(chains)} chains")
    for index in sorted(chains):
        chain = chains[index]
        if chain["error"]:
            say(f"chain {index}: broken, {chain['error']} after {len(chain['flops'])} flops from scan_out")
            failures.append(f"chain {index} broken")
        elif chain["start"] != index:
            say(f"chain {index}: starts at scan_in[{chain['start']}]")
            failures.append(f"chain {index} starts at scan_in[{chain['start']}]")
        else:
            polarity = "inverted" if chain["inversions"] % 2 else "true"
            say(f"chain {index}: traced {count(len(chain['flops']), 'flop')}, {count(chain['buffers'], 'buffer')} and "
                f"{count(chain['inverters'], 'inverter')} between them, expects scan_in {polarity}")
    if trace["off"]:
        say(f"{count(len(trace['off']), 'scan flop')} on no chain, first {', '.join(trace['off'][:5])}")
        failures.append(f"{len(trace['off'])} scan flops on no chain")
    for reason, flops in trace["excused"].items():
        say(f"{count(len(flops), 'scan flop')} off the chains as listed: {reason}")
    storage = design.storage_cells(top)
    if storage:
        kinds = sorted({master for _, master in storage})
        say(f"{count(len(storage), 'sequential cell')} without scan ({' '.join(kinds)}), first {storage[0][0]}")

    # Models and bench
    clocks = [port for port in top.ports if top.directions.get(port) == "input" and re.search(r"clk$", port)]
    if not clocks:
        raise CannotRun(f"{top_name} has no clock input")
    for port in ("test_mode",):
        if port not in top.ports:
            raise CannotRun(f"{top_name} has no port {port}")
    width = len(top.port_bits("scan_in"))
    for port in ("scan_in", "scan_out"):
        if top.port_bits(port) != [(port, index) for index in reversed(range(width))]:
            raise CannotRun(f"{port} of {top_name} is not [{width - 1}:0]")
    longest = max([len(chain["flops"]) for chain in chains.values()] + [1])
    streams, cycles = make_streams(width, longest, arguments.margin)
    search = longest + arguments.margin
    models = os.path.join(work, "cells.v")
    with open(models, "w") as handle:
        for name in sorted(library.cells):
            if name not in library.model_files:
                handle.write(library.cells[name].model)
    bench = os.path.join(work, "bench.v")
    text, held = bench_text(top, cycles, clocks)
    with open(bench, "w") as handle:
        handle.write(text)
    with open(os.path.join(work, "stream.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(width))) + "\n")
    say(f"bench: clocks {' '.join(clocks)} at 10 ns, {' '.join(held)} held at 1, "
        f"{cycles} shift cycles")

    # Compile and simulate
    sources = [bench, models] + sorted(set(library.model_files.values())) + simulated
    command = compile_bench(arguments.simulator, sources, work, arguments.timeout)
    say(f"simulating {cycles} cycles")
    observed = simulate(command, work, width, cycles, arguments.timeout)

    # Check each chain
    for index in sorted(chains):
        chain = chains[index]
        outputs = [bits[width - 1 - index] for bits in observed]
        stream = streams[index]
        fitted = fit_delay(stream, outputs, search)
        if fitted is None:
            measured = f"no shift of up to {search} cycles matches"
        else:
            measured = f"arrives after {count(fitted[0], 'cycle')} {'inverted' if fitted[1] else 'true'}"
        if chain["error"] or chain["start"] != index:
            say(f"chain {index}: {measured}; no traced length to compare: fail")
            continue
        length = len(chain["flops"])
        polarity = chain["inversions"] % 2
        miss = match_delay(stream, outputs, length, polarity)
        if miss is None:
            say(f"chain {index}: {measured}, traced {count(length, 'flop')}: pass")
        else:
            say(f"chain {index}: {measured}, traced {count(length, 'flop')} "
                f"{'inverted' if polarity else 'true'}; first miss at cycle {miss} "
                f"(scan_out {outputs[miss]}, expected {stream[miss - length] ^ polarity}): fail")
            failures.append(f"chain {index} miss")

    elapsed = time.time() - start_time
    flops = sum(len(chain["flops"]) for chain in chains.values())
    if failures:
        print(f"SCAN SHIFT FAIL: {top_name}, {len(failures)} problems, first: {failures[0]}; "
              f"{elapsed:.0f} s", flush=True)
        return 1
    print(f"SCAN SHIFT PASS: {top_name}, {len(chains)} chains, {flops} scan flops shifted "
          f"{cycles} cycles, {elapsed:.0f} s", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+",
                        help="gate-level netlists (.v) or databases (.odb), the top first")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "run"), help="build folder")
    parser.add_argument("--liberty", action="append", default=None, help="Liberty file pattern")
    parser.add_argument("--models", default=MODELS, help="folder of macro models, one NAME.sv each")
    parser.add_argument("--margin", type=int, default=32, help="bits shifted beyond the longest chain")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus",
                        help="icarus shows unknown values; verilator is faster on the cluster")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()
    arguments.liberty = arguments.liberty or LIBERTY_GLOBS
    try:
        return run(arguments)
    except CannotRun as error:
        print(f"SCAN SHIFT FAIL: cannot run: {error}", flush=True)
        return 2


if __name__ == "__main__":
    sys.exit(main())
