#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py : sign-off power by group, unit and cell class
# ==========================================================================

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_PORTS = ("core_clk", "ring_clk")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT"}
CLOCK_PINS = ("CLK", "GATE", "GATE_N")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOTAL_TOLERANCE = 0.005
BUSY_RATE = 0.05
CLOCK_DEPTH = 40

# The cones of the cipher rounds run deeper than six cells. A walk of six
# leaves a third of the unnamed cells to the backward walk, which puts
# much of the MAC round logic in u_key.
WALK_DEPTH = 10

FIGURES = [
    ("power_mw", "total"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
]

FLOP = re.compile(r"sg13g2_(s?df|dl[lh])\w*$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)\w*$")

# --------------------------------------------------------------------------
# Cell classes
# --------------------------------------------------------------------------

BUSY = "flops, change in >= 5% of cycles"
QUIET = "flops, change in < 5% of cycles"
STILL = "flops, never change"
CLOCK_BUFFER = "clock buffers, ungated"
GATED_BUFFER = "clock buffers, behind clock gates"
GATES = "clock gates"
REPAIR = "timing repair buffers"
SLEW = "transition and capacitance buffers"
HOLD = "hold buffers"
PORT = "port buffers"
MEMORY = "SRAMs"
SPARE = "spare cells"
TIES = "tie cells"
FILL = "fill, antenna and other physical cells"
LOGIC = "other logic"
CLASSES = [BUSY, QUIET, STILL, CLOCK_BUFFER, GATED_BUFFER, GATES, REPAIR, SLEW, HOLD, PORT,
           MEMORY, SPARE, TIES, FILL, LOGIC]

# Name rules after the cell rules. Buffers that the flow inserts carry the
# prefix of the step that made them and a serial number.
NAME_RULES = [
    (re.compile(r"(rebuffer|fanout|split|clone|gate_clone)\d+$"), REPAIR),
    (re.compile(r"(load_slew|max_cap|max_length|wire)\d+$"), SLEW),
    (re.compile(r"slew_eco\w*$"), SLEW),
    (re.compile(r"hold\d+$"), HOLD),
    (re.compile(r"(input|output)\d+$"), PORT),
    (re.compile(r"(port_buffer|scan_in_buffer|scan_out_buffer)_\w+$"), PORT),
]

# Logic that is in the last class on purpose, by the step that named it
LOGIC_RULES = [
    (re.compile(r"_\d+_$"), "synthesis _NNN_"),
    (re.compile(r"u_\w+\."), "named in a unit"),
    (re.compile(r"remap\d+$"), "remap"),
    (re.compile(r"scan_out_gate_\d+$"), "scan_out_gate_"),
]


class CannotRun(Exception):
    pass


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def need(path):
    if not path.is_file():
        raise CannotRun(f"missing file {path}")
    return path


def number(text, path, line, field):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{path}:{line}: {field} is not a number ({text!r})") from None
    if not math.isfinite(value):
        raise CannotRun(f"{path}:{line}: {field} is not finite ({text!r})")
    return value


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise CannotRun(f"{path}:1: header is not {' '.join(HEADER)}")
        for line, text in enumerate(handle, start=2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise CannotRun(f"{path}:{line}: {len(fields)} fields, not {len(HEADER)}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise CannotRun(f"{path}:{line}: empty instance or cell name")
            if name in rows:
                raise CannotRun(f"{path}:{line}: instance {name} is listed twice")
            watts = [number(value, path, line, field) for value, field in zip(fields[2:], HEADER[2:])]
            if abs(sum(watts[:3]) - watts[3]) > 1e-6 * max(abs(watts[3]), 1e-9):
                raise CannotRun(f"{path}:{line}: total_w is not the sum of the three parts")
            rows[name] = (cell, watts)
    if not rows:
        raise CannotRun(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    trailer = None
    with open(need(path)) as handle:
        for line, text in enumerate(handle, start=1):
            text = text.strip()
            if trailer is not None:
                trailer += text.count("{") - text.count("}")
                if "::so::activity(" in text and text.startswith("set "):
                    raise CannotRun(f"{path}:{line}: activity line after the foreach that applies them")
                continue
            if not text:
                continue
            if text.startswith("foreach "):
                trailer = text.count("{") - text.count("}")
                continue
            match = ACTIVITY.match(text)
            if not match:
                raise CannotRun(f"{path}:{line}: not an activity line")
            name = re.sub(r"\\(.)", r"\1", match[1])
            toggles = number(match[2], path, line, "toggle rate")
            duty = number(match[3], path, line, "duty")
            if toggles < 0 or not 0 <= duty <= 1:
                raise CannotRun(f"{path}:{line}: toggle rate or duty out of range")
            rates[name] = toggles
    if trailer not in (None, 0):
        raise CannotRun(f"{path}: unbalanced braces in the closing foreach")
    if not rates:
        raise CannotRun(f"{path}: no activity lines")
    return rates


def read_figures(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path}:{error.lineno}: {error.msg}") from None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise CannotRun(f"{path}: no figures")
    values = {}
    for key, _ in FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise CannotRun(f"{path}: figure {key} is missing or not a number")
        values[key] = float(value)
    return values


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]|\S")
DECLARATIONS = {"input", "output", "inout", "wire"}


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()

    def pin_net(self, instance, pin):
        nets = self.pins[instance].get(pin)
        return nets[0] if nets and len(nets) == 1 else None

    def fanout(self, instance):
        for pin, nets in self.pins[instance].items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    yield from self.loads.get(net, ())

    def fanin(self, instance):
        for pin, nets in self.pins[instance].items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    source = self.driver.get(net)
                    if source is not None and source not in self.inputs:
                        yield source


class Statement:
    def __init__(self, path, text, tokens):
        self.path = path
        self.text = text
        self.tokens = tokens
        self.place = 0

    def error(self, message):
        position = self.tokens[min(self.place, len(self.tokens) - 1)].start()
        line = self.text.count("\n", 0, position) + 1
        return CannotRun(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.place][0] if self.place < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise self.error(f"expected {expected or 'more'}, found {token!r}")
        self.place += 1
        return token


def identifier(token):
    if token and token.startswith("\\"):
        return token[1:]
    if token and re.fullmatch(r"[A-Za-z_][\w$]*", token):
        return token
    return None


def net_expression(statement):
    if statement.peek() == ")":
        return []
    if statement.peek() == "{":
        statement.take("{")
        nets = net_expression(statement)
        while statement.peek() == ",":
            statement.take(",")
            nets += net_expression(statement)
        statement.take("}")
        return nets
    token = statement.take()
    if re.fullmatch(r"\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+", token):
        return [None] * int(token.split("'")[0])
    name = identifier(token)
    if name is None:
        raise statement.error(f"not a net: {token!r}")
    if statement.peek() == "[":
        statement.take("[")
        index = statement.take()
        if not index.isdigit():
            raise statement.error(f"not a bit index: {index!r}")
        statement.take("]")
        name = f"{name}[{index}]"
    return [name]


def declaration(statement, netlist):
    kind = statement.take()
    bits = None
    if statement.peek() == "[":
        statement.take("[")
        high = statement.take()
        statement.take(":")
        low = statement.take()
        statement.take("]")
        if not (high.isdigit() and low.isdigit()):
            raise statement.error("bus range is not numeric")
        bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
    while True:
        name = identifier(statement.take())
        if name is None:
            raise statement.error("declaration without a name")
        nets = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
        if kind == "input":
            netlist.inputs.update(nets)
        elif kind == "inout":
            raise statement.error("inout ports are not read")
        if statement.peek() != ",":
            break
        statement.take(",")
    statement.take(";")


def instance(statement, netlist):
    cell = identifier(statement.take())
    name = identifier(statement.take())
    if cell is None or name is None:
        raise statement.error("instance statement without a cell and a name")
    if name in netlist.cells:
        raise statement.error(f"instance {name} is declared twice")
    pins = {}
    statement.take("(")
    while statement.peek() != ")":
        statement.take(".")
        pin = identifier(statement.take())
        if pin is None:
            raise statement.error("pin without a name")
        statement.take("(")
        pins[pin] = net_expression(statement)
        statement.take(")")
        if statement.peek() == ",":
            statement.take(",")
        elif statement.peek() != ")":
            raise statement.error(f"expected , or ) after pin {pin}")
    statement.take(")")
    statement.take(";")
    netlist.cells[name] = cell
    netlist.pins[name] = pins


def read_netlist(path):
    text = need(path).read_text()
    netlist = Netlist()
    tokens = list(TOKEN.finditer(text))
    start = 0
    modules = 0
    while start < len(tokens):
        word = tokens[start][0]
        if word == "endmodule":
            start += 1
            continue
        end = start
        while end < len(tokens) and tokens[end][0] != ";":
            end += 1
        statement = Statement(path, text, tokens[start:end + 1])
        if end == len(tokens):
            raise statement.error("statement without a closing ;")
        if word == "module":
            modules += 1
            if modules > 1:
                raise statement.error("more than one module, the netlist is not flat")
        elif word in DECLARATIONS:
            declaration(statement, netlist)
        elif word == "assign":
            raise statement.error("assign statements are not read")
        else:
            instance(statement, netlist)
        start = end + 1
    if not netlist.cells:
        raise CannotRun(f"{path}: no instances")

    for name, pins in netlist.pins.items():
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    if net in netlist.driver:
                        raise CannotRun(f"{path}: net {net} has two drivers, "
                                        f"{netlist.driver[net]} and {name}")
                    netlist.driver[net] = name
                else:
                    netlist.loads[net].append(name)
    for net in netlist.inputs:
        netlist.driver.setdefault(net, net)
    return netlist


# --------------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------------

def trace_clock(netlist, net):
    # Returns the port that a clock net comes from and whether a clock gate
    # was passed on the way, or None where the trace meets other logic.
    gated = False
    for _ in range(CLOCK_DEPTH):
        source = netlist.driver.get(net)
        if source is None:
            return None, gated
        if source in netlist.inputs:
            return source, gated
        cell = netlist.cells[source]
        if CLOCK_GATE.match(cell):
            gated = True
            net = netlist.pin_net(source, "CLK")
        elif BUFFER.match(cell):
            net = netlist.pin_net(source, "A")
        else:
            return None, gated
        if net is None:
            return None, gated
    return None, gated


def clock_buffers(netlist):
    # Buffers and inverters fed from a clock port, through other buffers
    # and the clock pins of clock gates
    reached = set()
    nets = [port for port in CLOCK_PORTS if port in netlist.inputs]
    while nets:
        net = nets.pop()
        for load in netlist.loads.get(net, ()):
            cell = netlist.cells[load]
            clock_pin = "A" if BUFFER.match(cell) else "CLK" if CLOCK_GATE.match(cell) else None
            if load in reached or clock_pin is None or netlist.pin_net(load, clock_pin) != net:
                continue
            reached.add(load)
            for pin, outputs in netlist.pins[load].items():
                if pin in OUTPUT_PINS:
                    nets += [output for output in outputs if output]
    return {name for name in reached if BUFFER.match(netlist.cells[name])}


# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------

def own_unit(name):
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return None


def walk(start, step, expand, units, depth):
    seen = {start}
    frontier = [start]
    found = Counter()
    for _ in range(depth):
        following = []
        for current in frontier:
            for other in step(current):
                if other in seen:
                    continue
                seen.add(other)
                if expand(other):
                    following.append(other)
                elif units.get(other):
                    found[units[other]] += 1
        frontier = following
        if not frontier:
            break
    return found


def most(found):
    return min(found.items(), key=lambda item: (-item[1], item[0]))[0] if found else None


def attribute_units(netlist, names, clock_set, depth):
    units = {name: own_unit(name) for name in names}
    methods = Counter()
    attributed = {}
    shared = set()

    def unnamed(other):
        return not units.get(other)

    def through_clock(other):
        return other in clock_set or CLOCK_GATE.match(netlist.cells[other])

    for name in names:
        if units[name]:
            attributed[name] = units[name]
            methods["own name"] += 1
            continue
        if name not in netlist.cells:
            attributed[name] = "top"
            methods["fill outside the netlist (top)"] += 1
            continue

        # Spare cells serve no unit, though the walk would find one through
        # their shared reset and clock nets.
        if name.startswith("spare_"):
            attributed[name] = "top"
            methods["spare cells (top)"] += 1
            continue

        unit = None
        if name in clock_set:
            found = walk(name, netlist.fanout, through_clock, units, CLOCK_DEPTH)
            unit = most(found)
            method = "clock tree walk"
            if len(found) > 1:
                shared.add(name)
        if unit is None:
            unit = most(walk(name, netlist.fanout, unnamed, units, depth))
            method = "forward walk"
        if unit is None:
            unit = most(walk(name, netlist.fanin, unnamed, units, depth))
            method = "backward walk"
        if unit is None:
            unit = "top"
            method = "top"
        attributed[name] = unit
        methods[method] += 1
    return attributed, methods, shared


# --------------------------------------------------------------------------
# Classification
# --------------------------------------------------------------------------

def flop_rate(netlist, name, activity, clocks):
    clock_net = next(filter(None, (netlist.pin_net(name, pin) for pin in CLOCK_PINS)), None)
    port = trace_clock(netlist, clock_net)[0] if clock_net else None
    clock = "ring_clk" if port == "ring_clk" else "core_clk"
    pins = netlist.pins[name]
    pin = next((pin for pin in ("Q", "Q_N") if pins.get(pin)), "Q" if "Q" in pins else "Q_N")
    net = netlist.pin_net(name, pin)
    for key in (f"{name}.{pin}", net):
        if key is not None and key in activity:
            return activity[key] / clocks[clock], port in CLOCK_PORTS
    raise CannotRun(f"flop {name}: no activity line for its {pin} pin or net {net}")


def classify(names, cells, netlist, activity, clocks, clock_set):
    classes = {}
    rates = {}
    logic_rules = Counter()
    unmatched = Counter()
    untraced = 0
    for name in names:
        cell = cells[name]
        if name.startswith("spare_"):
            kind = SPARE
        elif PHYSICAL.match(cell):
            kind = FILL
        elif SRAM.match(cell):
            kind = MEMORY
        elif TIE.match(cell):
            kind = TIES
        elif CLOCK_GATE.match(cell):
            kind = GATES
        elif FLOP.match(cell):
            rate, traced = flop_rate(netlist, name, activity, clocks)
            untraced += not traced
            rates[name] = rate
            kind = BUSY if rate >= BUSY_RATE else QUIET if rate > 0 else STILL
        elif name in clock_set:
            net = netlist.pin_net(name, "A")
            kind = GATED_BUFFER if net and trace_clock(netlist, net)[1] else CLOCK_BUFFER
        else:
            kind = next((kind for pattern, kind in NAME_RULES if pattern.match(name)), LOGIC)
            if kind == LOGIC:
                rule = next((label for pattern, label in LOGIC_RULES if pattern.match(name)), None)
                if rule:
                    logic_rules[rule] += 1
                else:
                    unmatched[re.sub(r"[\d\[.$].*", "", name) or name] += 1
        classes[name] = kind
    return classes, rates, logic_rules, unmatched, untraced


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def layout(title, header, rows, right):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for index, row in enumerate([header] + rows):
        cells = [str(value).rjust(width) if column in right else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def group_table(figures, power, names, groups):
    sums = [sum(power[name][index] for name in names) for index in range(4)]
    measured = {"power_mw": sums[3], "internal_power_mw": sums[0],
                "switching_power_mw": sums[1], "leakage_power_mw": sums[2]}
    counts = Counter(groups.values())
    for label in counts:
        measured[f"{label}_power_mw"] = sum(power[name][3] for name in names if groups[name] == label)
    rows = []
    for key, label in FIGURES:
        own = measured.get(key)
        count = len(names) if key in ("power_mw", "internal_power_mw", "switching_power_mw",
                                      "leakage_power_mw") else counts.get(label)
        rows.append([label, f"{figures[key]:.3f}", "" if own is None else milliwatts(own),
                     "" if count is None else str(count), share(figures[key], figures["power_mw"])])
    header = ["figure", "sign-off mW", "instances mW", "instances", "share"]
    return layout("1. Sign-off groups", header, rows, {1, 2, 3, 4}), sums[3]


def power_group(name, cell, clock_set):
    if SRAM.match(cell):
        return "macro"
    if name in clock_set or CLOCK_GATE.match(cell):
        return "clock"
    if FLOP.match(cell):
        return "sequential"
    return "combinational"


def summed(names, keys, power, total, order=None):
    watts = defaultdict(float)
    counts = Counter()
    for name in names:
        watts[keys[name]] += power[name][3]
        counts[keys[name]] += 1
    order = order or sorted(watts, key=lambda key: (-watts[key], key))
    return [[key, str(counts[key]), milliwatts(watts[key]), share(watts[key], total)]
            for key in order if counts[key]]


def bank_table(rates, power, total, limit):
    banks = defaultdict(list)
    for name, rate in rates.items():
        banks[re.split(r"[\[$]", name, maxsplit=1)[0]].append(name)
    watts = {bank: sum(power[name][3] for name in flops) for bank, flops in banks.items()}
    order = sorted(banks, key=lambda bank: (-watts[bank], bank))[:limit]
    rows = [[bank, str(len(banks[bank])), milliwatts(watts[bank]),
             f"{100 * sum(rates[name] for name in banks[bank]) / len(banks[bank]):.2f}%",
             share(watts[bank], total)] for bank in order]
    header = ["register", "flops", "mW", "mean change", "share"]
    return layout(f"4. Registers, the {len(rows)} largest by power", header, rows, {1, 2, 3, 4})


def main():
    parser = argparse.ArgumentParser(description="Break down the per-instance power of one sign-off "
                                                 "output folder by group, unit and cell class.")
    parser.add_argument("folder", type=Path, help="sign-off output folder of one layout")
    parser.add_argument("--out", type=Path, help="report file")
    parser.add_argument("--top-banks", type=int, default=0, metavar="N",
                        help="also list the N registers of most flop power")
    parser.add_argument("--depth", type=int, default=WALK_DEPTH,
                        help="cells walked through to find the unit of an unnamed cell")
    args = parser.parse_args()

    try:
        figures = read_figures(args.folder / "report.json")
        rows = read_instances(args.folder / "power" / "instances.tsv")
        activity = read_activity(args.folder / "activity" / "activity.tcl")
        netlist = read_netlist(args.folder / "layout" / "final.v")

        clocks = {}
        for port in CLOCK_PORTS:
            if port not in activity:
                raise CannotRun(f"{args.folder / 'activity' / 'activity.tcl'}: no activity line for {port}")
            if activity[port] <= 0:
                raise CannotRun(f"{args.folder / 'activity' / 'activity.tcl'}: {port} does not toggle")
            clocks[port] = activity[port] / 2

        names = sorted(rows)
        cells = {name: rows[name][0] for name in names}
        power = {name: rows[name][1] for name in names}
        for name in names:
            if name not in netlist.cells and not PHYSICAL.match(cells[name]):
                raise CannotRun(f"{name} ({cells[name]}) of the power table is not in the netlist")
            if name in netlist.cells and netlist.cells[name] != cells[name]:
                raise CannotRun(f"{name} is a {cells[name]} in the power table and a "
                                f"{netlist.cells[name]} in the netlist")
        missing = sorted(set(netlist.cells) - set(rows))
        if missing:
            raise CannotRun(f"{len(missing)} instances of the netlist have no power, first {missing[0]}")

        clock_set = clock_buffers(netlist)
        units, methods, shared = attribute_units(netlist, names, clock_set, args.depth)
        classes, rates, logic_rules, unmatched, untraced = classify(names, cells, netlist, activity,
                                                                    clocks, clock_set)
    except (CannotRun, OSError, UnicodeDecodeError) as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 1

    groups = {name: power_group(name, cells[name], clock_set) for name in names}
    lines, total = group_table(figures, power, names, groups)
    lines += ["", "The instance sums of the clock, sequential, combinational and macro groups are those of",
              "the clock buffers and gates, the flop and latch cells, the other cells and the SRAMs.", ""]
    header = ["unit", "instances", "mW", "share"]
    lines += layout("2. Units", header, summed(names, units, power, total), {1, 2, 3})
    walked = ", ".join(f"{method} {methods[method]}" for method in
                       ("own name", "clock tree walk", "forward walk", "backward walk", "top",
                        "spare cells (top)", "fill outside the netlist (top)") if methods[method])
    lines += ["", f"Unit of each instance: {walked}."]
    if shared:
        lines.append(f"{len(shared)} clock buffers, {milliwatts(sum(power[name][3] for name in shared))} mW, "
                     f"drive sinks of more than one unit and go to the unit of most sinks.")
    lines.append("")

    header = ["class", "instances", "mW", "share"]
    lines += layout("3. Cell classes", header, summed(names, classes, power, total, CLASSES), {1, 2, 3})
    ruled = ", ".join(f"{rule} {count}" for rule, count in logic_rules.most_common())
    lines += ["", f"Other logic by name rule: {ruled}."]
    if unmatched:
        lines.append("Other logic matched by no rule: "
                     + ", ".join(f"{prefix} {count}" for prefix, count in unmatched.most_common()) + ".")
    else:
        lines.append("Every name matched a rule.")
    clock_note = ", ".join(f"{port} {clocks[port] / 1e6:.2f} MHz" for port in CLOCK_PORTS)
    lines.append(f"Change rates of the flops are per cycle of their own clock ({clock_note}).")
    if untraced:
        lines.append(f"{untraced} flops have a clock pin that does not trace back to a clock port "
                     f"and are counted on core_clk.")

    if args.top_banks > 0:
        lines.append("")
        lines += bank_table(rates, power, total, args.top_banks)

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        args.out.write_text(text)

    gap = abs(total * 1e3 - figures["power_mw"])
    if gap > TOTAL_TOLERANCE * figures["power_mw"]:
        print(f"power_breakdown: FAIL the instances sum to {total * 1e3:.3f} mW and report.json gives "
              f"{figures['power_mw']:.3f} mW, {100 * gap / figures['power_mw']:.2f}% apart", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
