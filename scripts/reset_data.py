#!/usr/bin/env python3
# ==========================================================================
# reset_data.py : reset nets sampled as data, and reset crossings
# ==========================================================================

import argparse
import itertools
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_LIB_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
MACRO_LIB_SUFFIX = "_typ_1p20V_25C.lib"

# First stage of a two-flop synchronizer, by instance name
SYNC_FIRST_STAGE = re.compile(r"^(?:.*\.)?u_(?:reset_)?sync_[^.]*(?:\..*)?\.meta_q(?:[\[$].*)?$")

GENERATED_NET = re.compile(r"^_\d+_$")


class CheckError(Exception):
    pass


def error(message):
    print(f"reset_data: ERROR, {message}", file=sys.stderr)
    sys.exit(2)


# --------------------------------------------------------------------------
# Liberty functions
# --------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text.strip()):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol:
            if symbol not in "!'()*&+|^":
                raise CheckError(f"cannot read function '{text}'")
            tokens.append((symbol, None))
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    # A space between two operands is an AND as well.
    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&", "var", "const", "(", "!"):
            if peek() in ("*", "&"):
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
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if peek() != ")":
                raise CheckError(f"unbalanced function '{text}'")
            take()
        elif peek() in ("var", "const"):
            kind, value = take()
            node = (kind, value)
        else:
            raise CheckError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise CheckError(f"cannot read function '{text}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name):
        return self.attributes.get(name)


def read_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as problem:
        raise CheckError(f"cannot read Liberty {path}: {problem.strerror}")
    tokens = []
    line = 1
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        breaks = token.count("\n")
        if not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, line, line + breaks))
        line += breaks
    if position != len(text):
        raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")

    def where(index):
        return f"{path}:{tokens[min(index, len(tokens) - 1)][1]}"

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index][0]
        if token == "}":
            if len(stack) == 1:
                raise CheckError(f"{where(index)}: unmatched '}}'")
            stack.pop()
            index += 1
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            continue
        name = token
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None
        if following == ":":
            end = index + 2
            while (end < len(tokens) and tokens[end][0] not in (";", "}")
                   and (end == index + 2 or tokens[end][1] == tokens[end - 1][2])):
                end += 1
            if end == index + 2:
                raise CheckError(f"{where(index)}: attribute {name} has no value")
            value = " ".join(unquote(tokens[step][0]) for step in range(index + 2, end))
            stack[-1].attributes[name] = value
            index = end + 1 if end < len(tokens) and tokens[end][0] == ";" else end
        elif following == "(":
            end = index + 2
            arguments = []
            while end < len(tokens) and tokens[end][0] != ")":
                if tokens[end][0] != ",":
                    arguments.append(unquote(tokens[end][0]))
                end += 1
            if end >= len(tokens):
                raise CheckError(f"{where(index)}: unclosed '(' after {name}")
            after = tokens[end + 1][0] if end + 1 < len(tokens) else None
            if after == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(name, arguments)
                index = end + 2 if after == ";" else end + 1
        else:
            raise CheckError(f"{where(index)}: cannot read '{name}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: unclosed group {stack[-1].kind}")
    libraries = root.children("library")
    if not libraries:
        raise CheckError(f"{path}: no library group")
    return libraries[0]


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.functions = {}
        self.kind = "combinational"
        self.clocks = set()
        self.resets = set()

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]


def cells_of(library, path):
    # Bus types
    bus_widths = {}
    for bus_type in library.children("type"):
        width = bus_type.value("bit_width")
        if bus_type.arguments and width:
            bus_widths[bus_type.arguments[0]] = int(width)

    cells = {}
    for group in library.children("cell"):
        cell = Cell(group.arguments[0])
        for pin in group.children("pin"):
            direction = pin.value("direction")
            if direction is None:
                raise CheckError(f"{path}: pin {pin.arguments} of {cell.name} has no direction")
            for name in pin.arguments:
                cell.directions[name] = direction
                cell.widths[name] = 1
                if pin.value("clock") == "true":
                    cell.clocks.add(name)
                for attribute in ("function", "three_state"):
                    if pin.value(attribute):
                        cell.functions.setdefault(name, []).append(parse_function(pin.value(attribute)))
        for bus in group.children("bus"):
            name = bus.arguments[0]
            width = bus_widths.get(bus.value("bus_type"))
            if width is None or bus.value("direction") is None:
                raise CheckError(f"{path}: bus {name} of {cell.name} has no type or direction")
            cell.directions[name] = bus.value("direction")
            cell.widths[name] = width
            if bus.value("clock") == "true":
                cell.clocks.add(name)

        # Sequential kinds
        for storage in group.children("ff") + group.children("latch"):
            cell.kind = storage.kind
            for attribute in ("clocked_on", "clocked_on_also", "enable"):
                if storage.value(attribute):
                    cell.clocks |= variables(parse_function(storage.value(attribute)))
            for attribute in ("clear", "preset"):
                if storage.value(attribute):
                    cell.resets |= variables(parse_function(storage.value(attribute)))
        if group.children("statetable") or group.value("clock_gating_integrated_cell"):
            cell.kind = "clock gate"
            for pin in group.children("pin"):
                if pin.value("clock_gate_clock_pin") == "true":
                    cell.clocks.update(pin.arguments)
        if group.children("memory") or (cell.kind == "combinational" and cell.clocks):
            cell.kind = "macro"
        cells[cell.name] = cell
    return cells


def load_cells(netlist_cells, stdcell_libs, macro_dir):
    cells = {}
    for path in stdcell_libs:
        cells.update(cells_of(read_liberty(path), path))
    for name in sorted(netlist_cells - set(cells)):
        path = Path(macro_dir) / f"{name}{MACRO_LIB_SUFFIX}" if macro_dir else None
        if path is None or not path.is_file():
            raise CheckError(f"unknown cell {name}: not in {', '.join(map(str, stdcell_libs))}"
                             + (f" and no {path}" if path else ""))
        found = cells_of(read_liberty(path), path)
        if name not in found:
            raise CheckError(f"unknown cell {name}: not in {path}")
        cells[name] = found[name]
    return cells


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Netlist:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.supplies = {}
        self.instances = []
        self.assigns = []

    def where(self, offset):
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"


def tokenize(path, text):
    tokens = []
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        tokens.append((kind, match.group(), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
    return tokens


def constant_bits(token):
    size, _, rest = token.replace(" ", "").partition("'")
    if not rest:
        width, value = 32, bin(int(size))[2:]
    else:
        base = rest.lstrip("sS")[0].lower()
        digits = rest.lstrip("sS")[1:].replace("_", "").lower()
        width = int(size) if size else 32
        bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
        if bits_per_digit:
            value = "".join(digit * bits_per_digit if digit in "xz?" else
                            bin(int(digit, 16))[2:].zfill(bits_per_digit) for digit in digits)
        elif any(digit in "xz?" for digit in digits):
            value = "x" * width
        else:
            value = bin(int(digits))[2:]
    value = value[-width:].rjust(width, "0" if value[:1] not in ("x", "z", "?") else value[0])
    return ["'" + ("x" if bit in "xz?" else bit) for bit in value]


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as problem:
        raise CheckError(f"cannot read netlist {path}: {problem.strerror}")
    tokens = tokenize(path, text)
    netlist = Netlist(path, text)
    index = 0

    def where(at=None):
        offset = tokens[min(index if at is None else at, len(tokens) - 1)][2] if tokens else 0
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def peek():
        return tokens[index][1] if index < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: ends inside module {netlist.module}")
        kind, value, _ = tokens[index]
        if expected is not None and value != expected:
            raise CheckError(f"{where()}: expected '{expected}', found '{value}'")
        index += 1
        return kind, value

    def identifier():
        kind, value = take()
        if kind == "escaped":
            return value[1:] if SIMPLE_NAME.fullmatch(value[1:]) else value
        if kind != "name":
            raise CheckError(f"{where(index - 1)}: expected a name, found '{value}'")
        return value

    def integer():
        kind, value = take()
        if kind != "number" or not value.isdigit():
            raise CheckError(f"{where(index - 1)}: expected an index, found '{value}'")
        return int(value)

    def net_range():
        take("[")
        first = integer()
        last = first
        if peek() == ":":
            take(":")
            last = integer()
        take("]")
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    def bits():
        if peek() == "{":
            take("{")
            found = bits()
            while peek() == ",":
                take(",")
                found += bits()
            take("}")
            return found
        if index < len(tokens) and tokens[index][0] == "number":
            return constant_bits(take()[1])
        name = identifier()
        if peek() == "[":
            if name not in netlist.vectors:
                raise CheckError(f"{where()}: {name} is not a vector")
            return [f"{name}[{bit}]" for bit in net_range()]
        if name in netlist.vectors:
            return [f"{name}[{bit}]" for bit in netlist.vectors[name]]
        return [name]

    def declaration(kind):
        take()
        if peek() in ("wire", "reg"):
            take()
        indices = net_range() if peek() == "[" else None
        while True:
            name = identifier()
            if indices is not None:
                netlist.vectors[name] = indices
            if kind in DIRECTIONS:
                netlist.ports[name] = kind
            if kind.startswith("supply"):
                netlist.supplies[name] = int(kind[-1])
            if peek() != ",":
                break
            take(",")
        take(";")

    def instance():
        cell = identifier()
        if peek() == "#":
            raise CheckError(f"{where()}: parameters on cell {cell} are not expected in a netlist")
        name = identifier()
        take("(")
        pins = {}
        while peek() != ")":
            if peek() != ".":
                raise CheckError(f"{where()}: {name} connects by position, not by pin name")
            take(".")
            pin = identifier()
            take("(")
            connected = [] if peek() == ")" else bits()
            take(")")
            if pin in pins:
                raise CheckError(f"{where()}: {name} connects pin {pin} twice")
            pins[pin] = connected
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances.append((name, cell, pins, tokens[index - 1][2]))

    def assign():
        take("assign")
        while True:
            target = bits()
            take("=")
            source = bits()
            if len(target) != len(source):
                raise CheckError(f"{where()}: assign of {len(source)} bits to {len(target)}")
            netlist.assigns += list(zip(target, source))
            if peek() != ",":
                break
            take(",")
        take(";")

    while index < len(tokens):
        if peek() != "module":
            raise CheckError(f"{where()}: expected 'module', found '{peek()}'")
        if netlist.module is not None:
            raise CheckError(f"{where()}: a second module, but the check reads one flat module")
        take("module")
        netlist.module = identifier()
        if peek() == "(":
            take("(")
            while peek() != ")":
                if peek() in DIRECTIONS:
                    raise CheckError(f"{where()}: port declarations in the module header are not read")
                identifier()
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while peek() != "endmodule":
            if peek() is None:
                raise CheckError(f"{path}: no endmodule")
            if peek() in DIRECTIONS or peek() in ("wire", "reg", "supply0", "supply1"):
                declaration(peek())
            elif peek() == "assign":
                assign()
            elif index < len(tokens) and tokens[index][0] in ("name", "escaped"):
                instance()
            else:
                raise CheckError(f"{where()}: cannot read '{peek()}'")
        take("endmodule")
    if netlist.module is None:
        raise CheckError(f"{path}: no module")
    return netlist


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.constants = {"'0": 0, "'1": 1}
        self.case = []
        self.instances = []

        for name, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                for net in self.port_bits(name):
                    self.drive(net, ("port", name))
        for name, value in netlist.supplies.items():
            for net in self.port_bits(name):
                self.drive(net, ("supply", name))
                self.constants[net] = value

        for number, (name, cell_name, pins, offset) in enumerate(netlist.instances):
            cell = cells[cell_name]
            if cell.kind == "combinational":
                for output in cell.outputs():
                    if output not in cell.functions and cell.directions[output] == "output" and pins.get(output):
                        raise CheckError(f"{netlist.where(offset)}: output {output} of {cell_name} has no "
                                         f"function in its Liberty (instance {plain(name)})")
            connections = {}
            for pin, nets in pins.items():
                if pin not in cell.directions:
                    raise CheckError(f"{netlist.where(offset)}: {cell_name} has no pin {pin} "
                                     f"(instance {plain(name)})")
                if nets and len(nets) != cell.widths[pin]:
                    raise CheckError(f"{netlist.where(offset)}: pin {pin} of {plain(name)} has {len(nets)} bits, "
                                     f"{cell_name} has {cell.widths[pin]}")
                connections[pin] = nets
                direction = cell.directions[pin]
                for net in nets:
                    if direction in ("output", "inout") and not net.startswith("'"):
                        self.drive(net, ("cell", number, pin))
                    if direction in ("input", "inout"):
                        self.loads[net].append(number)
            self.instances.append((plain(name), cell, connections))

        for target, source in netlist.assigns:
            if target.startswith("'"):
                raise CheckError(f"{netlist.path}: assign to a constant")
            self.drive(target, ("assign", source))
            self.loads[source].append(("assign", target))

        for net in self.loads:
            if net not in self.driver and not net.startswith("'"):
                raise CheckError(f"{netlist.path}: net {plain(net)} is read but has no driver")

    def port_bits(self, name):
        if name in self.netlist.vectors:
            return [f"{name}[{bit}]" for bit in self.netlist.vectors[name]]
        return [name]

    def drive(self, net, source):
        if net in self.driver:
            raise CheckError(f"{self.netlist.path}: net {plain(net)} is driven by {self.describe(self.driver[net])} "
                             f"and by {self.describe(source)}")
        self.driver[net] = source

    # Case analysis
    def set_case(self, settings):
        for setting in settings:
            port, _, value = setting.partition("=")
            if value not in ("0", "1") or port not in self.driver or self.driver[port][0] != "port":
                raise CheckError(f"case {setting}: not an input port bit of {self.netlist.module} set to 0 or 1")
            self.constants[port] = int(value)
            self.case.append(setting)
        pending = list(range(len(self.instances)))
        pending += [("assign", target) for target, _ in self.netlist.assigns]
        while pending:
            item = pending.pop()
            if isinstance(item, tuple):
                target = item[1]
                source = self.driver[target][1]
                updates = [(target, self.constants[source])] if source in self.constants else []
            else:
                updates = self.evaluate_outputs(item)
            for net, value in updates:
                if net not in self.constants:
                    self.constants[net] = value
                    pending.extend(self.loads.get(net, []))

    def evaluate_outputs(self, number):
        _, cell, connections = self.instances[number]
        if cell.kind != "combinational":
            return []
        fixed = tuple(sorted(self.pin_constants(cell, connections).items()))
        updates = []
        for output in cell.functions:
            nets = connections.get(output)
            value, _ = function_under(cell, output, fixed)
            if nets and value is not None:
                updates.append((nets[0], value))
        return updates

    def pin_constants(self, cell, connections):
        fixed = {}
        for pin in cell.inputs():
            nets = connections.get(pin)
            if nets and nets[0] in self.constants:
                fixed[pin] = self.constants[nets[0]]
        return fixed

    def fanin(self, net):
        if net in self.constants:
            return []
        source = self.driver.get(net)
        if source is None or source[0] in ("port", "supply"):
            return []
        if source[0] == "assign":
            return [] if source[1] in self.constants else [source[1]]
        _, number, pin = source
        _, cell, connections = self.instances[number]
        if cell.kind != "combinational":
            return []
        fixed = tuple(sorted(self.pin_constants(cell, connections).items()))
        _, sensitive = function_under(cell, pin, fixed)
        found = []
        for input_pin in sensitive:
            nets = connections.get(input_pin)
            if nets and nets[0] not in self.constants:
                found.append(nets[0])
        return found

    def describe(self, source):
        if source[0] in ("port", "supply"):
            return f"{source[0]} {source[1]}"
        if source[0] == "assign":
            return f"an assign from {plain(source[1])}"
        return f"{plain(self.netlist.instances[source[1]][0])}/{source[2]}"

    def label(self, net):
        source = self.driver[net]
        if source[0] == "port":
            return f"{plain(net)} (port)"
        if source[0] == "assign":
            return plain(net)
        if GENERATED_NET.match(net):
            return f"{plain(net)} ({self.instances[source[1]][0]}/{source[2]})"
        return plain(net)


FUNCTION_CACHE = {}


# Output value and sensitive inputs
def function_under(cell, output, fixed):
    key = (cell.name, output, fixed)
    if key in FUNCTION_CACHE:
        return FUNCTION_CACHE[key]
    functions = cell.functions.get(output, [])
    held = dict(fixed)
    free = sorted(set().union(*map(variables, functions)) - set(held))
    outcomes = set()
    sensitive = set()
    for choice in itertools.product((0, 1), repeat=len(free)):
        values = dict(held, **dict(zip(free, choice)))
        result = [evaluate(function, values) for function in functions]
        outcomes.add(tuple(result))
        for pin, bit in zip(free, choice):
            if bit or pin in sensitive:
                continue
            flipped = dict(values, **{pin: 1})
            if [evaluate(function, flipped) for function in functions] != result:
                sensitive.add(pin)
    # A three-state output is never taken as constant.
    constant = outcomes.pop()[0] if len(functions) == 1 and len(outcomes) == 1 else None
    FUNCTION_CACHE[key] = (constant, sorted(sensitive))
    return FUNCTION_CACHE[key]


def plain(name):
    return name[1:] if name.startswith("\\") else name


# --------------------------------------------------------------------------
# Reset tree and data cones
# --------------------------------------------------------------------------

def reset_tree(design):
    seeds = []
    for _, cell, connections in design.instances:
        for pin in cell.resets:
            seeds += [net for net in connections.get(pin, []) if net not in design.constants]
    tree = set(seeds)
    stack = list(seeds)
    while stack:
        for net in design.fanin(stack.pop()):
            if net not in tree:
                tree.add(net)
                stack.append(net)
    return tree


# First reset nets behind each net
def reset_reach(design, tree):
    reach = {}
    empty = frozenset()

    def resolve(start):
        stack = [(start, iter(design.fanin(start)) if start not in tree else iter(()))]
        open_nets = {start}
        while stack:
            net, inputs = stack[-1]
            advanced = False
            for source in inputs:
                if source in reach:
                    continue
                if source in open_nets:
                    raise CheckError(f"combinational loop through net {plain(source)}")
                open_nets.add(source)
                stack.append((source, iter(design.fanin(source)) if source not in tree else iter(())))
                advanced = True
                break
            if advanced:
                continue
            stack.pop()
            open_nets.discard(net)
            if net in tree:
                reach[net] = frozenset((net,))
            else:
                found = set()
                for source in design.fanin(net):
                    found |= reach[source]
                reach[net] = frozenset(found) if found else empty
        return reach[start]

    def lookup(net):
        return reach[net] if net in reach else resolve(net)

    return lookup


def check(design):
    tree = reset_tree(design)
    reach = reset_reach(design, tree)
    registers = []
    for name, cell, connections in design.instances:
        if cell.kind == "combinational":
            continue
        data_pins = [pin for pin in cell.inputs() if pin not in cell.clocks and pin not in cell.resets]
        found = set()
        for pin in data_pins:
            for net in connections.get(pin, []):
                if net not in design.constants:
                    found |= reach(net)
        own = sorted({net for pin in sorted(cell.resets) for net in connections.get(pin, [])})
        registers.append((name, cell, sorted(found), own))
    return tree, registers


# --------------------------------------------------------------------------
# Reset crossings
# --------------------------------------------------------------------------

class Crossings:
    def __init__(self, design):
        self.design = design
        self.origin_memo = {}
        self.cone_memo = {}

    def register_of(self, net):
        source = self.design.driver.get(net)
        if source and source[0] == "cell":
            _, cell, _ = self.design.instances[source[1]]
            if cell.kind != "combinational":
                return source[1]
        return None

    # Ports that clear or preset a register asynchronously, through the
    # clear pins of the reset synchronizers on the way
    def origin(self, number):
        if number in self.origin_memo:
            return self.origin_memo[number]
        self.origin_memo[number] = frozenset()
        _, cell, connections = self.design.instances[number]
        found = set()
        for pin in sorted(cell.resets):
            for net in connections.get(pin, []):
                for source in self.sources(net):
                    if isinstance(source, str):
                        found.add(source)
                    else:
                        found |= self.origin(source)
        self.origin_memo[number] = frozenset(found)
        return self.origin_memo[number]

    # Register outputs and input ports behind a net, through combinational cells
    def sources(self, start):
        if start in self.cone_memo:
            return self.cone_memo[start]
        found = set()
        seen = {start}
        stack = [start]
        while stack:
            net = stack.pop()
            if net in self.design.constants:
                continue
            register = self.register_of(net)
            if register is not None:
                found.add(register)
                continue
            source = self.design.driver.get(net)
            if source and source[0] == "port":
                found.add(plain(net))
                continue
            for next_net in self.design.fanin(net):
                if next_net not in seen:
                    seen.add(next_net)
                    stack.append(next_net)
        self.cone_memo[start] = frozenset(found)
        return self.cone_memo[start]

    # Registers read by the data and enable pins of a register, and by the
    # enable pins of every clock gate on its clock
    def readers(self, number):
        _, cell, connections = self.design.instances[number]
        pins = [pin for pin in cell.inputs() if pin not in cell.clocks and pin not in cell.resets]
        found = set()
        for pin in pins:
            for net in connections.get(pin, []):
                found |= {source for source in self.sources(net) if not isinstance(source, str)}
        for pin in sorted(cell.clocks):
            for net in connections.get(pin, []):
                for source in self.sources(net):
                    if isinstance(source, str):
                        continue
                    _, gate, _ = self.design.instances[source]
                    if gate.kind == "clock gate":
                        found.add(source)
                        found |= self.readers(source)
        return found


def check_crossings(design):
    crossings = Crossings(design)
    judged = []
    unjudged = []
    for number, (name, cell, _) in enumerate(design.instances):
        if cell.kind in ("combinational", "clock gate"):
            continue
        own = crossings.origin(number)
        foreign = []
        for source in sorted(crossings.readers(number)):
            extra = crossings.origin(source) - own
            if extra and design.instances[source][1].kind != "clock gate":
                foreign.append((design.instances[source][0], sorted(extra)))
        if not own:
            unjudged.append((name, cell, foreign))
        else:
            judged.append((name, cell, sorted(own), foreign))
    return judged, unjudged


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def table(rows, header):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1])
    return lines


def report(design, tree, registers):
    sources = sorted(net for net in tree if not design.fanin(net))
    print(f"reset_data: {design.netlist.path}, module {design.netlist.module}, "
          f"{len(design.instances)} cells, {len(registers)} registers")
    print(f"reset_data: case {', '.join(design.case) or 'none'}")
    print(f"reset_data: reset tree of {len(tree)} nets from {len(sources)} sources: "
          + ", ".join(design.label(net) for net in sources))

    def row(name, cell, found, own):
        marked = [design.label(net) + (" [own]" if net in own else "") for net in found]
        return [name, cell.name, ", ".join(marked), ", ".join(design.label(net) for net in own) or "none"]

    # Reported and exempt registers
    header = ["REGISTER", "CELL", "RESET NETS IN DATA CONE", "OWN RESET"]
    reported = [row(*entry) for entry in registers if entry[2] and not SYNC_FIRST_STAGE.match(entry[0])]
    exempt = [row(*entry) for entry in registers if SYNC_FIRST_STAGE.match(entry[0])]
    for entry in exempt:
        entry[2] = entry[2] or "none"

    if reported:
        print()
        for line in table(sorted(reported), header):
            print(line)
    print()
    print(f"Synchronizer first stages, exempt ({len(exempt)}):")
    for line in table(sorted(exempt), header) if exempt else ["none"]:
        print(line)
    print()
    sampling = sum(1 for entry in exempt if entry[2] != "none")
    verdict = "FAIL" if reported else "PASS"
    print(f"reset_data: {verdict}, {len(reported)} of {len(registers)} registers sample a reset net as data, "
          f"with {len(exempt)} synchronizer first stages exempt ({sampling} of them sample one)")
    return 1 if reported else 0


def report_crossings(judged, unjudged):
    def sources_text(foreign):
        shown = [f"{name} ({', '.join(ports)})" for name, ports in foreign[:3]]
        more = f" and {len(foreign) - 3} more" if len(foreign) > 3 else ""
        return ", ".join(shown) + more

    header = ["REGISTER", "CELL", "OWN RESET PORTS", "READS REGISTERS CLEARED BY OTHER RESET PORTS"]
    crossing = [[name, cell.name, ", ".join(own), sources_text(foreign)]
                for name, cell, own, foreign in judged if foreign and not SYNC_FIRST_STAGE.match(name)]
    exempt = [entry for entry in judged if entry[3] and SYNC_FIRST_STAGE.match(entry[0])]
    if crossing:
        print()
        for line in table(sorted(crossing), header):
            print(line)

    # Registers without a reset pin are listed with what they read
    exposed = [[name, cell.name, "none", sources_text(foreign)]
               for name, cell, foreign in unjudged if foreign]
    print()
    print(f"Registers without a reset pin that read a register with one, not judged ({len(exposed)} "
          f"of {len(unjudged)} without a reset pin):")
    for line in table(sorted(exposed), header) if exposed else ["none"]:
        print(line)
    print()
    verdict = "FAIL" if crossing else "PASS"
    print(f"reset_crossing: {verdict}, {len(crossing)} of {len(judged)} registers with a reset pin read a register "
          f"that a reset clears without them, with {len(exempt)} synchronizer first stages exempt")
    return 1 if crossing else 0


def main():
    parser = argparse.ArgumentParser(description="Lists registers whose data input reads a reset net.")
    parser.add_argument("netlist", help="flat gate-level netlist of one module")
    parser.add_argument("--liberty", action="append",
                        help="standard-cell Liberty (default: the PDK's typical library)")
    parser.add_argument("--macro-libs", help="folder of the SRAM Liberty files (default: the PDK's)")
    parser.add_argument("--case", action="append", default=[], metavar="PORT=VALUE",
                        help="hold an input port at 0 or 1, as the constraints' case analysis does")
    options = parser.parse_args()

    # Inputs
    pdk = os.environ.get("PDK_ROOT")
    libs = options.liberty
    macro_dir = options.macro_libs
    if not libs or not macro_dir:
        if not pdk:
            error("PDK_ROOT is not set, and no Liberty is given")
        libs = libs or [str(Path(pdk) / STDCELL_LIB)]
        macro_dir = macro_dir or str(Path(pdk) / MACRO_LIB_DIR)
    for path in libs:
        if not Path(path).is_file():
            error(f"missing Liberty {path}")
    if not Path(options.netlist).is_file():
        error(f"missing netlist {options.netlist}")

    # Check
    try:
        netlist = read_netlist(options.netlist)
        cells = load_cells({cell for _, cell, _, _ in netlist.instances}, libs, macro_dir)
        design = Design(netlist, cells)
        design.set_case(options.case)
        tree, registers = check(design)
        judged, unjudged = check_crossings(design)
    except CheckError as problem:
        error(str(problem))
    if not registers:
        error(f"{options.netlist} holds no register")
    status = report(design, tree, registers)
    status |= report_crossings(judged, unjudged)
    sys.exit(status)


if __name__ == "__main__":
    main()
