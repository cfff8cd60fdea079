#!/usr/bin/env python3
# ==========================================================================
# clock_wires.py : clock net wiring of an ECO against its base
# ==========================================================================

import argparse
import os
import re
import sys
from collections import Counter

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SHIELDNET", "XTALK", "SOURCE", "FIXEDBUMP", "FREQUENCY",
               "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"-?\d+$")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')


class CannotRun(Exception):
    pass


class Net:
    def __init__(self, name):
        self.name = name
        self.clock = False
        self.rule = None
        self.wires = []


# --------------------------------------------------------------------------
# DEF reading
# --------------------------------------------------------------------------

def statements(path):
    # Yields each net of the NETS section as a list of (line, token).
    if not os.path.isfile(path):
        raise CannotRun(f"missing file {path}")
    declared = None
    count = 0
    current = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            if declared is None:
                words = text.split()
                if words[:1] == ["NETS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        raise CannotRun(f"{path}:{number}: cannot parse the NETS line")
                    declared = int(words[1])
                continue
            tokens = TOKEN.findall(text) if '"' in text else text.split()
            if tokens[:2] == ["END", "NETS"]:
                if current:
                    raise CannotRun(f"{path}:{current[0][0]}: net statement without its closing ';'")
                if count != declared:
                    raise CannotRun(f"{path} declares {declared} nets and holds {count}")
                return
            for token in tokens:
                current.append((number, token))
                if token == ";":
                    count += 1
                    yield current
                    current = []
    if declared is None:
        raise CannotRun(f"{path} has no NETS section")
    raise CannotRun(f"{path} ends inside its NETS section")


def split_options(path, tokens):
    # The connections come first, then '+ KEYWORD ...' options up to ';'.
    if len(tokens) < 3 or tokens[0][1] != "-":
        raise CannotRun(f"{path}:{tokens[0][0]}: cannot parse the net statement at '{tokens[0][1]}'")
    index = 2
    depth = 0
    while index < len(tokens) - 1:
        token = tokens[index][1]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif depth == 0 and token == "+":
            break
        index += 1
    options = []
    for line, token in tokens[index:-1]:
        if token == "+" and depth == 0:
            options.append([])
        elif not options:
            raise CannotRun(f"{path}:{line}: cannot parse '{token}' in net {tokens[1][1]}")
        else:
            options[-1].append((line, token))
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
    return options


def parse_points(path, net, wire):
    # Checks the routing points of one wire against the DEF grammar.
    line = wire[0][0]
    texts = [token for _, token in wire]
    index = 0

    def need(count):
        if index + count > len(texts):
            raise CannotRun(f"{path}:{line}: wire of {net} ends early: {' '.join(texts)}")

    def coordinate(text):
        return text == "*" or NUMBER.match(text)

    if texts[0] != "(":
        raise CannotRun(f"{path}:{line}: wire of {net} does not start with a point: {' '.join(texts)}")
    while index < len(texts):
        token = texts[index]
        if token == "(":
            need(4)
            if texts[index + 3] == ")":
                width = 4
            elif index + 4 < len(texts) and texts[index + 4] == ")" and NUMBER.match(texts[index + 3]):
                width = 5
            else:
                raise CannotRun(f"{path}:{wire[index][0]}: cannot parse a point of {net}: {' '.join(texts)}")
            if not (coordinate(texts[index + 1]) and coordinate(texts[index + 2])):
                raise CannotRun(f"{path}:{wire[index][0]}: cannot parse a point of {net}: {' '.join(texts)}")
            index += width
        elif token == "MASK":
            need(2)
            index += 2
        elif token == "RECT":
            need(7)
            box = texts[index + 1:index + 7]
            if box[0] != "(" or box[5] != ")" or not all(NUMBER.match(value) for value in box[1:5]):
                raise CannotRun(f"{path}:{wire[index][0]}: cannot parse a RECT of {net}: {' '.join(texts)}")
            index += 7
        elif token == "VIRTUAL":
            need(5)
            if texts[index + 1] != "(" or texts[index + 4] != ")":
                raise CannotRun(f"{path}:{wire[index][0]}: cannot parse a VIRTUAL point of {net}")
            index += 5
        elif token in {")", "+", ";", "NEW"} or NUMBER.match(token):
            raise CannotRun(f"{path}:{wire[index][0]}: unexpected '{token}' in a wire of {net}: {' '.join(texts)}")
        else:
            index += 1
            if index < len(texts) and texts[index] in ORIENTS:
                index += 1


def parse_wiring(path, net, statement, tokens):
    # One element per wire: (statement, layer, routing points as written).
    wires = [[]]
    for line, token in tokens:
        if token == "NEW":
            wires.append([])
        else:
            wires[-1].append((line, token))
    elements = []
    for wire in wires:
        if not wire:
            raise CannotRun(f"{path}:{tokens[0][0]}: empty wire in the wiring of {net}")
        layer = wire[0][1]
        if not re.match(r"[A-Za-z_]", layer):
            raise CannotRun(f"{path}:{wire[0][0]}: cannot parse the layer '{layer}' of a wire of {net}")
        body = wire[1:]
        start = 0
        while start < len(body) and body[start][1] in {"TAPER", "TAPERRULE", "STYLE"}:
            start += 1 if body[start][1] == "TAPER" else 2
        if not body[start:]:
            raise CannotRun(f"{path}:{wire[0][0]}: wire of {net} on {layer} has no points")
        parse_points(path, net, body[start:])
        elements.append((statement, layer, " ".join(token for _, token in body)))
    return elements


def read_nets(path):
    nets = {}
    for tokens in statements(path):
        name = tokens[1][1] if len(tokens) > 1 else ""
        options = split_options(path, tokens)
        use = [option[1][1] for option in options if len(option) > 1 and option[0][1] == "USE"]
        if name in nets:
            raise CannotRun(f"{path}:{tokens[0][0]}: net {name} is defined twice")
        net = Net(name)
        nets[name] = net
        net.clock = "CLOCK" in use
        if not net.clock:
            continue
        for option in options:
            if not option:
                raise CannotRun(f"{path}:{tokens[0][0]}: empty option in net {name}")
            keyword = option[0][1]
            if keyword in WIRING:
                if len(option) < 2:
                    raise CannotRun(f"{path}:{option[0][0]}: {keyword} without wires in net {name}")
                net.wires.extend(parse_wiring(path, name, keyword, option[1:]))
            elif keyword == "NONDEFAULTRULE":
                net.rule = option[1][1] if len(option) > 1 else ""
            elif keyword not in NET_OPTIONS:
                raise CannotRun(f"{path}:{option[0][0]}: clock net {name} has a '+ {keyword}' option, "
                                f"which this check does not read")
    if not nets:
        raise CannotRun(f"{path} has an empty NETS section")
    return nets


# --------------------------------------------------------------------------
# Clock net of a sink
# --------------------------------------------------------------------------

def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def matches(name, wanted):
    # A register's name also stands for its synthesized flop, so that
    # u_regs.alarm_sticky_q finds u_regs.alarm_sticky_q$_DFF_PN0_.
    return name == wanted or name.startswith(wanted + "$")


def component_names(path, wanted):
    found = {name: set() for name in wanted}
    inside = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for text in handle:
            words = text.split()
            if not inside:
                inside = words[:1] == ["COMPONENTS"]
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return found
            if words[:1] == ["-"] and len(words) > 1:
                name = plain(words[1])
                for sink in wanted:
                    if matches(name, sink):
                        found[sink].add(name)
    raise CannotRun(f"{path} has no complete COMPONENTS section")


def sink_nets(path, wanted):
    # Returns, for each sink, its instance and the net on its CLK pin.
    instances = component_names(path, wanted)
    chosen = {}
    for sink in wanted:
        names = instances[sink]
        if sink in names:
            chosen[sink] = sink
        elif len(names) == 1:
            chosen[sink] = next(iter(names))
        elif names:
            raise CannotRun(f"sink {sink} matches {len(names)} components of {path}: "
                            f"{' '.join(sorted(names)[:4])}")
        else:
            raise CannotRun(f"sink {sink} is no component of {path}")
    pins = {instance: [] for instance in chosen.values()}
    for tokens in statements(path):
        texts = [token for _, token in tokens]
        depth = 0
        for index in range(2, len(texts) - 3):
            token = texts[index]
            if token == "(":
                depth += 1
                if texts[index + 2] == "CLK" and plain(texts[index + 1]) in pins:
                    pins[plain(texts[index + 1])].append(texts[1])
            elif token == ")":
                depth -= 1
            elif token == "+" and depth == 0:
                break
    result = {}
    for sink, instance in chosen.items():
        if len(pins[instance]) != 1:
            raise CannotRun(f"{instance} has {len(pins[instance])} nets on its CLK pin in {path}")
        result[sink] = (instance, pins[instance][0])
    return result


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def show(element):
    statement, layer, body = element
    prefix = "" if statement == "ROUTED" else statement + " "
    return f"{prefix}{layer} {body}"


def compare(base, eco, shown, allowed=()):
    names = sorted({name for name, net in base.items() if net.clock} |
                   {name for name, net in eco.items() if net.clock})
    results = []
    for name in names:
        old = base.get(name)
        new = eco.get(name)
        row = {"net": name, "base": len(old.wires) if old and old.clock else None,
               "eco": len(new.wires) if new and new.clock else None, "removed": 0, "added": 0, "notes": []}
        if old is None or new is None:
            row["result"] = "changed"
            row["notes"].append("absent from the " + ("base" if old is None else "ECO") + " DEF")
            results.append(row)
            continue
        if not (old.clock and new.clock):
            row["result"] = "changed"
            row["notes"].append("not marked USE CLOCK in the " + ("ECO" if old.clock else "base") + " DEF")
            results.append(row)
            continue
        before = Counter(old.wires)
        after = Counter(new.wires)
        removed = list((before - after).elements())
        added = list((after - before).elements())
        row["removed"] = len(removed)
        row["added"] = len(added)
        if old.rule != new.rule:
            row["notes"].append(f"non-default rule {old.rule or 'none'} to {new.rule or 'none'}")
        for label, elements in (("removed", removed), ("added", added)):
            for element in elements[:shown]:
                row["notes"].append(f"{label} {show(element)}")
            if len(elements) > shown:
                row["notes"].append(f"{label} {len(elements) - shown} more")
        if not old.wires and not new.wires:
            row["notes"].append("no wiring in either DEF")
        row["result"] = "changed" if removed or added or old.rule != new.rule else "equal"
        if row["result"] == "changed" and plain(name) in allowed:
            row["result"] = "allowed"
        results.append(row)
    return results


# --------------------------------------------------------------------------
# Clock tree figures
# --------------------------------------------------------------------------

HEADER = re.compile(r"clock_tree: mode (\S+), corner (\S+), (\S+) with (\S+)$")
ROW = re.compile(r"(\S+)\s+(\d+)\s+\d+\s+\d+\s+\d+\s+\d+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(pass|FAIL)$")


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def read_tree(logs, netlist):
    # Figures of the clock_tree check for one netlist. A block counts only
    # when it names that netlist and the log is newer than the netlist and
    # its parasitics, because every level writes the same log folder.
    figures = {}
    stale = []
    for log in logs:
        if not os.path.isfile(log):
            raise CannotRun(f"missing clock tree log {log}")
        written = os.path.getmtime(log)
        block = None
        with open(log, encoding="utf-8", errors="replace") as handle:
            for text in handle:
                text = text.rstrip()
                match = HEADER.match(text)
                if match:
                    mode, corner, source, spef = match.groups()
                    block = None
                    if not same_file(source, netlist):
                        continue
                    if not (os.path.isfile(source) and os.path.isfile(spef)):
                        raise CannotRun(f"{log} names {source} and {spef}, which are missing")
                    if written < max(os.path.getmtime(source), os.path.getmtime(spef)):
                        stale.append(log)
                        continue
                    block = (mode, corner)
                    continue
                row = ROW.match(text)
                if block and row:
                    clock, sinks, _, latest, skew, result = row.groups()
                    figures[(clock,) + block] = (int(sinks), float(latest), float(skew), result, log)
    if not figures:
        detail = f", only blocks older than the views in {' '.join(sorted(set(stale)))}" if stale else ""
        raise CannotRun(f"no clock tree figures for {netlist} in {' '.join(logs) or 'no log'}{detail}")
    return figures


def tree_lines(base_tree, eco_tree):
    lines = ["Clock insertion delay (latest sink) and skew in ns, from the clock_tree check",
             "",
             f"{'clock':<10} {'mode':<6} {'corner':<6} {'base_ins':>9} {'eco_ins':>9} {'delta':>7} "
             f"{'base_skew':>9} {'eco_skew':>9} {'delta':>7}"]

    def figure(tree, key, column):
        return f"{tree[key][column]:.3f}" if key in tree else ".."

    def delta(key, column):
        if key in base_tree and key in eco_tree:
            return f"{eco_tree[key][column] - base_tree[key][column]:+.3f}"
        return ".."

    for key in sorted(set(base_tree) | set(eco_tree)):
        clock, mode, corner = key
        lines.append(f"{clock:<10} {mode:<6} {corner:<6} {figure(base_tree, key, 1):>9} "
                     f"{figure(eco_tree, key, 1):>9} {delta(key, 1):>7} {figure(base_tree, key, 2):>9} "
                     f"{figure(eco_tree, key, 2):>9} {delta(key, 2):>7}")
    sources = sorted({value[4] for tree in (base_tree, eco_tree) for value in tree.values()})
    lines.append("")
    lines.append("Logs: " + " ".join(sources))
    return lines


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def net_lines(results, every):
    rows = [row for row in results if every or row["result"] != "equal"]
    if not rows:
        return []
    width = max(len(row["net"]) for row in rows)
    lines = ["Clock nets, with their segments in each DEF", "",
             f"{'net':<{width}}  {'result':<7} {'base':>5} {'eco':>5} {'removed':>7} {'added':>5}"]
    for row in rows:
        counts = [".." if row[key] is None else row[key] for key in ("base", "eco")]
        lines.append(f"{row['net']:<{width}}  {row['result']:<7} {counts[0]:>5} {counts[1]:>5} "
                     f"{row['removed']:>7} {row['added']:>5}")
    for title, result in (("Changed nets", "changed"), ("Allowed nets", "allowed")):
        listed = [row for row in rows if row["result"] == result]
        if not listed:
            continue
        lines += ["", title, ""]
        for row in listed:
            if row["base"] is None or row["eco"] is None:
                lines.append(f"{row['net']}: {row['notes'][0]}")
                continue
            noun = "segment" if row["removed"] == 1 else "segments"
            lines.append(f"{row['net']}: {row['removed']} {noun} removed, {row['added']} added "
                         f"(base {row['base']}, ECO {row['eco']})")
            lines += [f"  {note}" for note in row["notes"]]
    return lines + [""]


def allow_lines(results, allowed):
    # An allowed net must be a clock net of both DEFs. One that did not
    # change is only noted, because the ECO may have kept its route.
    rows = {plain(row["net"]): row for row in results}
    errors = []
    notes = []
    for name in sorted(allowed):
        row = rows.get(name)
        if row is None:
            errors.append(f"allowed net {name} is no clock net of either DEF")
        elif row["base"] is None or row["eco"] is None:
            errors.append(f"allowed net {name} is {row['notes'][0]}")
        elif row["result"] == "equal":
            notes.append(f"note, allowed net {name} is equal in both DEFs")
    return errors, notes


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of every clock net of an ECO DEF "
                                                 "with its base DEF.")
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--def", dest="eco", required=True, help="final DEF of the ECO")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--strict", action="store_true", help="fail when any clock net differs")
    mode.add_argument("--report", action="store_true", help="list the clock nets, fail only when unable to")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--shown", type=int, default=3, help="segments shown per change")
    parser.add_argument("--tree-log", action="append", default=[], help="output of the clock_tree check")
    parser.add_argument("--base-netlist", help="netlist of the base views (report mode)")
    parser.add_argument("--netlist", help="netlist of the ECO views (report mode)")
    parser.add_argument("--allow", action="append", default=[], metavar="NET",
                        help="clock net that may differ (strict mode)")
    parser.add_argument("--allow-sink", action="append", default=[], metavar="INSTANCE",
                        help="allow the clock net on this instance's CLK pin in the ECO DEF (strict mode)")
    args = parser.parse_args()
    if args.report and (args.allow or args.allow_sink):
        parser.error("--allow and --allow-sink apply to strict mode")

    try:
        base = read_nets(args.base)
        eco = read_nets(args.eco)
        sinks = sink_nets(args.eco, args.allow_sink) if args.allow_sink else {}
        for instance, net in sinks.values():
            if not eco[net].clock:
                raise CannotRun(f"{instance} is clocked by {net}, which is not marked USE CLOCK in {args.eco}")
        allowed = {plain(name) for name in args.allow} | {plain(net) for _, net in sinks.values()}
        results = compare(base, eco, args.shown, allowed)
        if not results:
            raise CannotRun(f"no net of {args.base} or {args.eco} is marked USE CLOCK")
        if args.report:
            if not (args.base_netlist and args.netlist):
                raise CannotRun("report mode needs --base-netlist and --netlist for the clock tree figures")
            base_tree = read_tree(args.tree_log, args.base_netlist)
            eco_tree = read_tree(args.tree_log, args.netlist)
    except (CannotRun, OSError) as error:
        print(f"clock_wires: FAIL {error}")
        return 2

    changed = [row for row in results if row["result"] == "changed"]
    passed = [row for row in results if row["result"] == "allowed"]
    equal = len(results) - len(changed) - len(passed)
    errors, notes = allow_lines(results, allowed)
    lines = [f"clock_wires: base {args.base}", f"clock_wires: ECO  {args.eco}"]
    lines += [f"clock_wires: sink {instance} is clocked by {net} in the ECO DEF"
              for instance, net in sinks.values()]
    counts = f"{equal} equal, {len(passed)} allowed, " if allowed else f"{equal} equal, "
    lines += [f"clock_wires: {len(results)} clock nets, {counts}{len(changed)} changed"]
    lines += [f"clock_wires: {note}" for note in notes] + [""]
    if args.report:
        lines += tree_lines(base_tree, eco_tree) + [""]

    # The file lists every net, the console only the changed ones.
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines + net_lines(results, True)))
    print("\n".join(lines + net_lines(results, not args.out)))
    if args.out:
        print(f"clock_wires: every net is listed in {args.out}")

    for error in errors:
        print(f"clock_wires: FAIL, {error}")
    if args.strict and changed:
        print(f"clock_wires: FAIL, {len(changed)} of {len(results)} clock nets differ from the base")
    if errors or (args.strict and changed):
        return 1
    if changed:
        print(f"clock_wires: listed, {len(changed)} of {len(results)} clock nets differ from the base")
    elif passed:
        print(f"clock_wires: PASS, every clock net is equal but the {len(passed)} allowed")
    else:
        print("clock_wires: PASS, every clock net is equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
