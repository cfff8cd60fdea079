#!/usr/bin/env python3
# ==========================================================================
# splice_routes.py : changed nets' routes into the patched DEF
# ==========================================================================

import os
import re
import sys
from collections import Counter

WIRING = ("+ROUTED", "+FIXED", "+COVER", "+NOSHIELD")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "REGIONS", "GROUPS", "SPECIALNETS", "NETS", "FILLS", "SCANCHAINS", "STYLES",
            "PROPERTYDEFINITIONS"}


def fail(message):
    print(f"splice_routes: {message}", file=sys.stderr)
    sys.exit(1)


def environment(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


def read_text(path):
    try:
        with open(path, encoding="latin-1", newline="") as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# --------------------------------------------------------------------------
# DEF sections and entries
# --------------------------------------------------------------------------

def split_sections(text, path):
    """Cuts a DEF into its sections and the lines between them, in order."""
    lines = text.splitlines(keepends=True)
    sections = {}
    head = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] in SECTIONS:
            name = words[0]
            start = index
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                index += 1
            if index == len(lines):
                fail(f"{path}: {name} has no END")
            if name in sections:
                fail(f"{path}: {name} appears twice")
            sections[name] = lines[start:index + 1]
            head.append((name, None))
        else:
            head.append((None, lines[index]))
        index += 1
    return head, sections


def split_entries(lines, path, section):
    """Entries of a NETS or SPECIALNETS section as name to (first, last) line."""
    entries = {}
    order = []
    index = 1
    last = len(lines) - 1
    while index < last:
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"{path}: {section} line {index + 1} starts no entry: {lines[index].strip()}")
        name = words[1]
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= last:
                fail(f"{path}: {section} entry {name} has no end")
        if name in entries:
            fail(f"{path}: {section} has {name} twice")
        entries[name] = (start, index + 1)
        order.append(name)
        index += 1
    declared = int(lines[0].split()[1])
    if declared != len(order):
        fail(f"{path}: {section} declares {declared} entries and holds {len(order)}")
    return entries, order


def tokens(lines):
    text = "".join(lines).replace(";", " ; ")
    return text.split()


def split_wiring(words):
    """Splits an entry into the words around its wiring and the wiring itself."""
    rest = []
    wiring = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and "+" + words[index + 1] in WIRING:
            index += 2
            statement = [words[index - 1]]
            while index < len(words) and words[index] not in ("+", ";"):
                statement.append(words[index])
                index += 1
            wiring.append(statement)
            continue
        rest.append(word)
        index += 1
    return rest, wiring


# --------------------------------------------------------------------------
# Technology
# --------------------------------------------------------------------------

def read_layer_widths(lef_paths):
    """Default width and wire extension of each routing layer, in microns."""
    widths = {}
    extensions = {}
    blocks = {"MACRO", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "LAYER"}
    for path in lef_paths:
        words = read_text(path).replace(";", " ; ").split()
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("PROPERTYDEFINITIONS", "UNITS"):
                while words[index:index + 2] != ["END", word]:
                    index += 1
                index += 2
                continue
            if word in blocks and index + 1 < len(words):
                name = words[index + 1]
                end = index + 2
                while end < len(words) and words[end:end + 2] != ["END", name]:
                    end += 1
                if word == "LAYER":
                    body = " ".join(words[index + 2:end])
                    statements = [part.split() for part in body.split(" ; ")]
                    routing = ["TYPE", "ROUTING"] in statements
                    for statement in statements:
                        if routing and len(statement) == 2 and statement[0] == "WIDTH":
                            widths[name] = float(statement[1])
                        if routing and len(statement) == 2 and statement[0] == "WIREEXTENSION":
                            extensions[name] = float(statement[1])
                index = end + 2
                continue
            index += 1
    if not widths:
        fail("no routing layer widths in LEFS")
    return widths, extensions


def read_rules(lines):
    """Layer widths of each non-default rule of the DEF, in database units."""
    rules = {}
    if lines is None:
        return rules
    words = tokens(lines[1:-1])
    rule = None
    for index, word in enumerate(words):
        if word == "-":
            rule = words[index + 1]
            rules[rule] = {}
        elif word == "LAYER" and rule is not None and words[index + 2] == "WIDTH":
            rules[rule][words[index + 1]] = int(words[index + 3])
    return rules


# --------------------------------------------------------------------------
# Shapes
# --------------------------------------------------------------------------

def held_rects(layer, x0, y0, x1, y1):
    """A rectangle odd in both directions is held as two overlapping ones."""
    if (x1 - x0) % 2 == 0 or (y1 - y0) % 2 == 0:
        return [(layer, x0, y0, x1, y1)]
    if x1 - x0 >= y1 - y0:
        return [(layer, x0, y0, x1 - 1, y1), (layer, x0 + 1, y0, x1, y1)]
    return [(layer, x0, y0, x1, y1 - 1), (layer, x0, y0 + 1, x1, y1)]


def read_point(words, index, last):
    """A point ( x y [ext] ) with * for a repeated coordinate."""
    if words[index] != "(":
        raise ValueError(f"point expected at '{words[index]}'")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise ValueError(f"bad point ( {' '.join(values)} )")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y), extension, end + 1


def segment_rect(layer, start, end, width, extensions):
    half = width // 2
    (x0, y0), (x1, y1) = start, end
    if y0 == y1:
        if x0 > x1:
            (x0, x1), extensions = (x1, x0), extensions[::-1]
        return (layer, x0 - extensions[0], y0 - half, x1 + extensions[1], y0 + half)
    if x0 == x1:
        if y0 > y1:
            (y0, y1), extensions = (y1, y0), extensions[::-1]
        return (layer, x0 - half, y0 - extensions[0], x0 + half, y1 + extensions[1])
    raise ValueError(f"diagonal segment on {layer}")


def regular_shapes(wiring, widths, rule):
    """Shapes of an ordinary net's wiring, cut as the database cuts them."""
    shapes = Counter()
    for statement in wiring:
        words = statement[1:] + ["NEW"]
        index = 0
        layer = None
        while index < len(words) - 1:
            word = words[index]
            if layer is None or word == "NEW":
                if word == "NEW":
                    index += 1
                layer = words[index]
                width = rule.get(layer, widths[layer])
                index += 1
                if words[index] == "TAPER":
                    width = widths[layer]
                    index += 1
                elif words[index] in ("TAPERRULE", "STYLE"):
                    raise ValueError(f"{words[index]} is not handled")
                last = None
                after_via = False
                continue
            if after_via:
                raise ValueError("wiring that goes on after a via is not handled")
            if word == "(":
                point, extension, index = read_point(words, index, last or (0, 0))
                if extension is None:
                    extension = width // 2
                if last is not None:
                    for shape in held_rects(*segment_rect(layer, last, point, width,
                                                          (last_extension, extension))):
                        shapes[shape] += 1
                last, last_extension = point, extension
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                x, y = last
                for shape in held_rects(layer, x + values[0], y + values[1], x + values[2], y + values[3]):
                    shapes[shape] += 1
                index += 7
            elif word in ("MASK", "VIRTUAL"):
                raise ValueError(f"{word} is not handled")
            else:
                shapes[("via", word) + last] += 1
                after_via = True
                index += 1
                if words[index] in ORIENTS:
                    if words[index] != "N":
                        raise ValueError(f"via {word} turned {words[index]} is not handled")
                    index += 1
    return shapes


def special_shapes(wiring):
    """Shapes of a special net's wiring, paths without extension."""
    shapes = Counter()
    for statement in wiring:
        words = statement[1:]
        index = 0
        while index < len(words):
            if words[index] == "NEW":
                index += 1
            layer, width = words[index], int(words[index + 1])
            index += 2
            last = None
            while index < len(words) and words[index] != "NEW":
                word = words[index]
                if word == "(":
                    point, extension, index = read_point(words, index, last or (0, 0))
                    if extension is not None:
                        raise ValueError("special wire extension is not handled")
                    if last is not None:
                        shapes[segment_rect(layer, last, point, width, (0, 0))] += 1
                    last = point
                    continue
                if word in ("DO", "MASK", "RECT", "POLYGON"):
                    raise ValueError(f"special wire {word} is not handled")
                shapes[("via", word) + last] += 1
                index += 1
    return shapes


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def lines_of(section, entries, name):
    start, end = entries[name]
    return section[start:end]


def outside_nets(head, sections):
    kept = [line for name, line in head if name is None and not line.startswith("#")]
    return kept, {name: lines for name, lines in sections.items() if name not in ("NETS", "SPECIALNETS")}


def check_held(name, patched, routed, widths, rules, routed_path):
    """A held net has its connections and, as special wires, its shapes."""
    patched_words, patched_wiring = split_wiring(tokens(lines_of(*patched, name)))
    routed_words, routed_wiring = split_wiring(tokens(lines_of(*routed["nets"], name)))
    if routed_wiring:
        fail(f"held net {name} has ordinary wiring in {routed_path}")
    if name not in routed["special"][1]:
        fail(f"held net {name} is not special in {routed_path}")
    if routed_words != patched_words:
        fail(f"held net {name} has other connections in {routed_path}")
    rule = {}
    for index, word in enumerate(patched_words[:-1]):
        if word == "NONDEFAULTRULE":
            rule = rules.get(patched_words[index + 1], {})
    special_words, special_wiring = split_wiring(tokens(lines_of(*routed["special"], name)))
    options = re.sub(r"\( \S+ \S+ \) ", "", " ".join(special_words[2:]))
    if not re.fullmatch(r"(\+ USE \S+ )?;", options):
        fail(f"held net {name} has special net options in {routed_path}: {' '.join(special_words)}")
    try:
        expected = regular_shapes(patched_wiring, widths, rule)
        found = special_shapes(special_wiring)
    except (ValueError, KeyError, IndexError) as error:
        fail(f"held net {name}: cannot read its wiring ({error})")
    if expected != found:
        missing = list((expected - found).elements())[:3]
        added = list((found - expected).elements())[:3]
        fail(f"held net {name} is not held exactly: missing {missing}, added {added}")
    return sum(expected.values())


def routed_entry(name, patched, routed, routed_path):
    """The routed entry of a changed net, with the connections of the patch."""
    patched_words, _ = split_wiring(tokens(lines_of(*patched, name)))
    lines = lines_of(*routed, name)
    routed_words, routed_wiring = split_wiring(tokens(lines))
    if routed_words != patched_words:
        fail(f"changed net {name} has other connections in {routed_path}")
    if routed_words.count("(") > 1 and not routed_wiring:
        fail(f"changed net {name} has no route in {routed_path}")
    return lines


# --------------------------------------------------------------------------
# Splice
# --------------------------------------------------------------------------

def main():
    patched_path = environment("PATCHED_DEF")
    routed_path = environment("ROUTED_DEF")
    final_path = environment("FINAL_DEF")
    changed_path = environment("CHANGED_NETS")
    widths, extensions = read_layer_widths(environment("LEFS").split())

    changed = [line.strip() for line in read_text(changed_path).splitlines() if line.strip()]
    if not changed:
        fail(f"{changed_path} names no nets")
    if len(set(changed)) != len(changed):
        fail(f"{changed_path} names a net twice")
    changed = set(changed)

    patched_text = read_text(patched_path)
    patched_head, patched = split_sections(patched_text, patched_path)
    routed_head, routed = split_sections(read_text(routed_path), routed_path)
    for name in ("NETS", "SPECIALNETS"):
        if name not in patched or name not in routed:
            fail(f"{name} is missing from {patched_path} or {routed_path}")
    if outside_nets(patched_head, patched) != outside_nets(routed_head, routed):
        fail(f"{routed_path} differs from {patched_path} outside NETS and SPECIALNETS")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", patched_text, re.M)
    if not units:
        fail(f"{patched_path}: no UNITS")
    units = int(units.group(1))
    widths = {layer: round(width * units) for layer, width in widths.items()}
    for layer, extension in extensions.items():
        if layer in widths and round(extension * units) != widths[layer] // 2:
            fail(f"{layer}: a wire extension other than half the width is not handled")
    rules = read_rules(patched.get("NONDEFAULTRULES"))

    patched_nets, patched_order = split_entries(patched["NETS"], patched_path, "NETS")
    patched_special, _ = split_entries(patched["SPECIALNETS"], patched_path, "SPECIALNETS")
    routed_nets, _ = split_entries(routed["NETS"], routed_path, "NETS")
    routed_special, _ = split_entries(routed["SPECIALNETS"], routed_path, "SPECIALNETS")
    patched_pair = (patched["NETS"], patched_nets)
    routed_pairs = {"nets": (routed["NETS"], routed_nets), "special": (routed["SPECIALNETS"], routed_special)}

    # net lists
    for name in sorted(changed):
        if name not in patched_nets:
            fail(f"changed net {name} is not in the NETS of {patched_path}")
        if name not in routed_nets:
            fail(f"changed net {name} is not in the NETS of {routed_path}")
        if name in routed_special:
            fail(f"changed net {name} is special in {routed_path}")
    if set(routed_nets) != set(patched_nets):
        fail(f"the NETS of {routed_path} and {patched_path} name different nets")
    extra = set(routed_special) - set(patched_special) - set(patched_nets)
    if extra:
        fail(f"{routed_path} has special nets of its own: {', '.join(sorted(extra)[:5])}")

    # supply nets
    for name in patched_special:
        if name not in routed_special or \
                lines_of(patched["SPECIALNETS"], patched_special, name) != \
                lines_of(routed["SPECIALNETS"], routed_special, name):
            fail(f"special net {name} differs in {routed_path}")

    # held nets
    held = [name for name in patched_order if name not in changed]
    held_shapes = sum(check_held(name, patched_pair, routed_pairs, widths, rules, routed_path)
                      for name in held)

    # changed nets
    replaced = {patched_nets[name][0]: (patched_nets[name][1],
                                        routed_entry(name, patched_pair, routed_pairs["nets"], routed_path))
                for name in changed}
    nets = patched["NETS"]
    spliced = []
    index = 0
    while index < len(nets):
        if index in replaced:
            end, lines = replaced[index]
            spliced.extend(lines)
            index = end
        else:
            spliced.append(nets[index])
            index += 1

    # final DEF
    output = []
    for name, line in patched_head:
        if name is None:
            output.append(line)
        elif name == "NETS":
            output.extend(spliced)
        else:
            output.extend(patched[name])
    with open(final_path, "w", encoding="latin-1", newline="") as file:
        file.write("".join(output))
    print(f"splice_routes: {len(changed)} changed nets routed, {len(held)} held nets "
          f"({held_shapes} shapes) held exactly, wrote {final_path}")


if __name__ == "__main__":
    main()
