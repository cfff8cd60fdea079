#!/usr/bin/env python3
# ==========================================================================
# floorplan.py : outline, macro and pin plan of xde
# ==========================================================================

import argparse
import math
import re
import sys
from pathlib import Path

# --------------------------------------------------------------------------
# Plan figures
# --------------------------------------------------------------------------

# The outline was fixed at RTL freeze, at 48% starting utilization of the
# frozen netlist in a 3:2 die, and is an interface with the chip since.
DIE = (2189.76, 1462.86)
MAX_UTILIZATION = 0.50            # cells after scan and macros over the core
ASPECT = 1.5                      # width over height, long side east-west

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_Y = 3 * ROW_HEIGHT         # die edge to core, south and north
MARGIN_X = ASPECT * MARGIN_Y      # keeps the die at 3:2 as well

SOUTH_STRIP = 60.0                # clock from the southwest corner, scan ports
CHANNEL = 80.0                    # between rows whose pins face each other
BACK_GAP = 5.0                    # between rows placed back to back
COLUMN_GAP = 60.0                 # between the two macros of a row, a vertical channel
WEST_CHANNEL = 40.0               # west of the tag block, a vertical channel
HALO = 5.0
WEST_BAND = 60.0                  # least height left for ring node and registers
PIN_EDGE_CLEARANCE = 20.0
PIN_PITCH = 2.0                   # least pin spacing that place_pins keeps
TRACK_PITCH_Y = 0.42              # Metal3 pins on the west and east edges

TAG_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
PLAIN_MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
PLAIN_FLOP = "sg13g2_dfrbpq_1"
LOCKUP_LATCH = "sg13g2_dllrq_1"
NON_SCAN_FLOPS = 2                # u_scan_ctrl.u_mode_seen, u_mode_settled
LOCKUP_ALLOWANCE = 8

WAY_PATTERN = re.compile(r"^u_tag_cache\.g_way\[(\d+)\]\.g_macro\[(\d+)\]\.u_sram\.u_macro$")
DIR_PATTERN = re.compile(r"^u_tag_cache\.u_dir\.u_macro$")
BANK_PATTERN = re.compile(r"^u_pt_buffer\.g_bank\[(\d+)\]\.u_sram\.u_macro$")


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_cell_report(path):
    usage = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and match.group(3) != "cells":
            count, area, name = match.groups()
            usage[name] = (int(count), float(area))
    if not usage:
        fail(f"no cell lines in {path}")
    return usage


def read_cell_areas(liberty, names):
    text = Path(liberty).read_text()
    areas = {}
    for name in names:
        match = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{[^}]*?area\s*:\s*([\d.]+)' % name, text)
        if not match:
            fail(f"{name} has no area in {liberty}")
        areas[name] = float(match.group(1))
    return areas


def read_macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        text = Path(lef).read_text()
        for name, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_netlist(path):
    text = Path(path).read_text()
    macros = {}
    for master, name in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(", text, re.M):
        macros[name] = master
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports[name] = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports[name] = [name]
    if not macros:
        fail(f"no SRAM instances in {path}")
    if not ports:
        fail(f"no port declarations in {path}")
    return macros, ports


# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------

def classify_macros(macros):
    ways, banks, directory = {}, {}, None
    for name, master in macros.items():
        if match := WAY_PATTERN.search(name):
            ways[(int(match.group(1)), int(match.group(2)))] = name
        elif DIR_PATTERN.search(name):
            directory = name
        elif match := BANK_PATTERN.search(name):
            banks[int(match.group(1))] = name
        else:
            fail(f"macro {name} ({master}) matches no placement rule")
    if directory is None:
        fail("no tag directory macro u_tag_cache.u_dir.u_macro")
    if len(banks) != 2:
        fail(f"expected 2 plaintext banks, found {len(banks)}")
    way_count = 1 + max(way for way, _ in ways)
    if len(ways) != 4 * way_count:
        fail(f"expected 4 macros in each of {way_count} ways, found {len(ways)}")
    for name in list(ways.values()) + [directory]:
        if macros[name] != TAG_MACRO:
            fail(f"{name} is {macros[name]}, expected {TAG_MACRO}")
    for name in banks.values():
        if macros[name] != PLAIN_MACRO:
            fail(f"{name} is {macros[name]}, expected {PLAIN_MACRO}")
    return ways, way_count, directory, banks


def outline(die=DIE):
    margin_x = snap_up(MARGIN_X, SITE_WIDTH)
    margin_y = MARGIN_Y
    width = snap_down(die[0] - 2 * margin_x, SITE_WIDTH)
    height = snap_down(die[1] - 2 * margin_y, ROW_HEIGHT)
    return {
        "core": (margin_x, margin_y, margin_x + width, margin_y + height),
        "die": (0.0, 0.0, die[0], die[1]),
    }


def derived_outline(area, utilization):
    """A 3:2 core holding the area at the utilization, in whole rows and
    sites; the width takes up the rounding of the height."""
    margin_x = snap_up(MARGIN_X, SITE_WIDTH)
    margin_y = MARGIN_Y
    core_area = area / utilization
    height = round(math.sqrt(core_area / ASPECT) / ROW_HEIGHT) * ROW_HEIGHT
    width = round(core_area / height / SITE_WIDTH) * SITE_WIDTH
    die = (round(width + 2 * margin_x, 3), round(height + 2 * margin_y, 3))
    return {
        "core": (margin_x, margin_y, margin_x + width, margin_y + height),
        "die": (0.0, 0.0, die[0], die[1]),
    }


def tag_rows(ways, way_count, directory):
    """Slots from the south, west first, each way on the two rows of one
    channel. At two ways the directory takes the east slot of the top row,
    beside the compare logic at the channel mouths."""
    order = [ways[(way, macro)] for way in range(way_count) for macro in range(4)]
    slots = []
    for name in order:
        slots.append(name)
    if way_count > 2:
        return mid_directory_rows(slots, directory)
    if len(slots) % 2:
        slots.append(directory)
    else:
        slots.extend([None, directory])
    return [slots[index:index + 2] for index in range(0, len(slots), 2)]


def mid_directory_rows(slots, directory):
    """Stacked at the top, the directory would be about 975 um from way 0's
    channel at three ways. It takes the east slot of the middle row instead,
    and the way macro there moves to the east slot of a top row of its own,
    so that no capture channel is more than about 650 um from the compare."""
    rows = [slots[index:index + 2] for index in range(0, len(slots), 2)]
    middle = len(rows) // 2
    moved = rows[middle][1]
    rows[middle][1] = directory
    rows.append([None, moved])
    return rows


def place_tag_block(rows, core, tag_size, column_gap=COLUMN_GAP):
    width, height = tag_size
    llx, lly = core[0], core[1]
    x_west = snap_up(llx + WEST_CHANNEL, SITE_WIDTH)
    x_east = snap_up(x_west + width + column_gap, SITE_WIDTH)
    placements = []
    y = snap_up(lly + SOUTH_STRIP, ROW_HEIGHT)
    top = y
    for index, row in enumerate(rows):
        # Even rows are flipped so their pins face north; odd rows keep R0
        # with pins facing south, so each pair shares one channel.
        orientation = "MX" if index % 2 == 0 else "R0"
        for column, name in enumerate(row):
            if name is not None:
                placements.append((name, x_west if column == 0 else x_east, y, orientation))
        top = y + height
        gap = CHANNEL if index % 2 == 0 else BACK_GAP
        y = snap_up(top + gap, ROW_HEIGHT)
    block_top = y if len(rows) % 2 else top
    return placements, x_east + width, block_top


def place_banks(banks, core, plain_size):
    width, height = plain_size
    y = snap_down(core[3] - height, ROW_HEIGHT)
    x_west = core[0]
    x_east = snap_up(core[0] + width + COLUMN_GAP, SITE_WIDTH)
    return [(banks[0], x_west, y, "R0"), (banks[1], x_east, y, "R0")], y - CHANNEL


# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

def pin_groups(ports, die, tag_right, tag_top, bank_right, bank_channel):
    die_width, die_height = die[2], die[3]
    strip_top = MARGIN_Y + SOUTH_STRIP

    def named(*prefixes):
        result = []
        for port, bits in ports.items():
            if any(port == prefix or port.startswith(prefix + "_") for prefix in prefixes):
                result.extend(bits)
        return result

    groups = [
        ("refill", named("refill"), "top", bank_right + PIN_EDGE_CLEARANCE, die_width - PIN_EDGE_CLEARANCE),
        ("flash", named("flash"), "bottom", tag_right + PIN_EDGE_CLEARANCE, die_width - PIN_EDGE_CLEARANCE),
        ("key", named("key", "alarm"), "right", 0.35 * die_height, die_height - PIN_EDGE_CLEARANCE),
        ("ring", named("ring", "core_rst_n"), "left", tag_top, bank_channel),
        ("scan", named("scan"), "left", MARGIN_Y, strip_top),
        ("clock", named("core_clk"), "bottom", MARGIN_X, MARGIN_X + 20.0),
    ]
    placed = {bit for _, bits, *_ in groups for bit in bits}
    missing = [bit for bits in ports.values() for bit in bits if bit not in placed]
    if missing:
        fail(f"ports without an edge: {' '.join(missing[:8])}")
    for name, bits, edge, begin, end in groups:
        if not bits:
            fail(f"no ports in the {name} group")
        if end - begin < len(bits) * PIN_PITCH:
            fail(f"{len(bits)} {name} pins do not fit on {edge} {begin:.1f}-{end:.1f} um")
    return groups


# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

def write_outline(path, plan):
    die = " ".join(f"{value:.3f}" for value in plan["die"])
    core = " ".join(f"{value:.3f}" for value in plan["core"])
    path.write_text(
        "# Generated by flow/floorplan.py; do not edit.\n"
        f"export DIE_AREA  = {die}\n"
        f"export CORE_AREA = {core}\n")


def read_pin_plan(path, ports):
    """Pins of a plan written by flow/pin_plan.py, one for each port."""
    pins = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}: cannot read '{line}'")
        name, layer = fields[:2]
        x, y, width, height = (float(v) for v in fields[2:])
        pins.append((name, layer, x, y, width, height))
    names = {pin[0] for pin in pins}
    if len(names) != len(pins):
        fail(f"{path} names a pin twice")
    netlist_ports = {bit for bits in ports.values() for bit in bits}
    if names != netlist_ports:
        missing = sorted(netlist_ports - names)[:5]
        extra = sorted(names - netlist_ports)[:5]
        fail(f"{path} does not match the netlist's ports: missing {missing}, extra {extra}")
    return pins


def pin_edge(pin, die):
    """Edge of a plan pin, by its layer and the die it was planned on."""
    name, layer, x, y = pin[:4]
    if layer == "Metal2":
        return "bottom" if y < die[1] / 2 else "top"
    if layer == "Metal3":
        return "left" if x < die[0] / 2 else "right"
    fail(f"pin {name} is on {layer}, not on Metal2 or Metal3")


def map_pins(pins, old_die, die):
    """Each pin moved along its edge in proportion to the edge's length and
    snapped to the routing tracks, so the order along every edge is kept.
    The south strip has the same height on both outlines, so the scan pins
    in it stay in place and the west edge above it scales."""
    strip_top = MARGIN_Y + SOUTH_STRIP
    mapped = []
    for pin_name, layer, x, y, width, height in pins:
        edge = pin_edge((pin_name, layer, x, y), old_die)
        if edge in ("top", "bottom"):
            pitch = SITE_WIDTH
            along = x * die[0] / old_die[0]
        elif edge == "right":
            pitch = TRACK_PITCH_Y
            along = y * die[1] / old_die[1]
        elif y > strip_top:
            pitch = TRACK_PITCH_Y
            along = strip_top + (y - strip_top) * (die[1] - strip_top) / (old_die[1] - strip_top)
        else:
            pitch = TRACK_PITCH_Y
            along = y
        along = round(round(along / pitch) * pitch, 3)
        if edge == "bottom":
            x = along
        elif edge == "top":
            x, y = along, die[1] - (old_die[1] - y)
        elif edge == "left":
            y = along
        else:
            x, y = die[0] - (old_die[0] - x), along
        mapped.append((pin_name, layer, x, y, width, height))

    # Order and spacing along each edge
    new = {pin[0]: pin for pin in mapped}
    for edge in ("top", "bottom", "left", "right"):
        along = 2 if edge in ("top", "bottom") else 3
        old = sorted((pin for pin in pins if pin_edge(pin, old_die) == edge), key=lambda pin: pin[along])
        positions = [new[pin[0]][along] for pin in old]
        for first, second, name in zip(positions, positions[1:], (pin[0] for pin in old[1:])):
            if second - first < PIN_PITCH - 1e-6:
                fail(f"pin {name} is {second - first:.2f} um from its neighbour on the {edge} edge")
    return mapped


def read_def_pin_order(path):
    """Signal pins of a DEF by edge, in order along it."""
    if not Path(path).is_file():
        fail(f"no layout {path} to hold the pin order to; build the base first")
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    size = (int(die.group(3)) / units, int(die.group(4)) / units)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", section, re.S | re.M):
        body = match.group(2)
        if "+ SPECIAL" in body or re.search(r"\+ USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"\+ LAYER (\S+)", body).group(1)
        x, y = (int(value) / units for value in re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", body).groups())
        pins.append((match.group(1).replace("\\", ""), layer, x, y))
    order = {}
    for pin in pins:
        edge = pin_edge(pin, size)
        order.setdefault(edge, []).append(pin)
    return {edge: [pin[0] for pin in sorted(items, key=lambda pin: pin[2] if edge in ("top", "bottom") else pin[3])]
            for edge, items in order.items()}


def check_pin_order(pins, die, reference):
    """The mapped plan against the pin order of a reference layout."""
    expected = read_def_pin_order(reference)
    for edge in ("top", "bottom", "left", "right"):
        along = 2 if edge in ("top", "bottom") else 3
        names = [pin[0] for pin in sorted((pin for pin in pins if pin_edge(pin, die) == edge),
                                          key=lambda pin: pin[along])]
        if names != expected.get(edge, []):
            place = next((index for index, (a, b) in enumerate(zip(names, expected.get(edge, []))) if a != b),
                         min(len(names), len(expected.get(edge, []))))
            fail(f"pin order on the {edge} edge differs from {reference} at position {place}: "
                 f"{names[place] if place < len(names) else '-'} where "
                 f"{expected[edge][place] if place < len(expected.get(edge, [])) else '-'} stands")
    print(f"floorplan: pin order of {len(pins)} pins equal to {reference} on every edge")


def write_pin_plan(path, pins, label):
    lines = [f"# Generated by flow/floorplan.py from {label}; do not edit.",
             "# pin layer x_um y_um width_um height_um (centre of the pin shape)"]
    for name, layer, x, y, width, height in sorted(pins):
        lines.append(f"{name} {layer} {x:.3f} {y:.3f} {width:.3f} {height:.3f}")
    path.write_text("\n".join(lines) + "\n")


def write_tcl(path, placements, groups, sizes, macros, pins=None):
    lines = [
        "# Generated by flow/floorplan.py; do not edit.",
        "",
        "# Macros",
        f"set expected {len(placements)}",
        "set found [llength [get_cells -hierarchical -filter \"ref_name =~ RM_IHPSG13_*\"]]",
        "if {$found != $expected} {",
        "  utl::error FLW 9001 \"floorplan expects $expected SRAM macros, the netlist has $found\"",
        "}",
        "",
    ]
    for name, x, y, orientation in placements:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orientation} -exact")
    lines += ["", "# Halos"]
    for name, x, y, orientation in placements:
        width, height = sizes[macros[name]]
        lines.append(f"create_blockage -region {{{x - HALO:.3f} {y - HALO:.3f} "
                     f"{x + width + HALO:.3f} {y + height + HALO:.3f}}} -inst {{{name}}}")
    if pins is None:
        lines += ["", "# Pins by edge"]
        for name, bits, edge, begin, end in groups:
            lines.append(f"set_io_pin_constraint -region {edge}:{begin:.2f}-{end:.2f} -pin_names {{")
            for start in range(0, len(bits), 8):
                lines.append("  " + " ".join("{%s}" % bit for bit in bits[start:start + 8]))
            lines.append("}")
        lines += [
            "",
            "place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 10",
        ]
    else:
        # The pin plan of an earlier layout, pin for pin
        lines += ["", "# Pins of the pin plan"]
        for name, layer, x, y, width, height in pins:
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{width:.3f} {height:.3f}}}")
    lines += [
        "",
        "# Pins stay where the plan puts them in every later step",
        "foreach bterm [[ord::get_db_block] getBTerms] {",
        "  foreach bpin [$bterm getBPins] {",
        "    $bpin setPlacementStatus FIRM",
        "  }",
        "}",
        "",
    ]
    path.write_text("\n".join(lines))


def write_summary(path, plan, figures, placements):
    core = plan["core"]
    die = plan["die"]
    lines = [
        f"die_um           {die[2]:.2f} x {die[3]:.2f}",
        f"core_um          {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}",
        f"core_area_um2    {(core[2] - core[0]) * (core[3] - core[1]):.0f}",
        f"cell_area_um2    {figures['cells']:.0f}",
        f"scan_area_um2    {figures['scan']:.0f}",
        f"macro_area_um2   {figures['macros']:.0f}",
        f"utilization      {figures['utilization']:.4f}",
        f"tag_ways         {figures['ways']}",
        f"tag_block_um     {figures['block_width']:.2f} x {figures['block_height']:.2f}",
        "",
    ]
    for name, x, y, orientation in placements:
        lines.append(f"{name:48s} {x:9.3f} {y:9.3f} {orientation}")
    path.write_text("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell usage report of synthesis")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="slow standard cell Liberty")
    parser.add_argument("--lef", required=True, nargs="+", help="SRAM LEF files")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--pins", help="pin plan of flow/pin_plan.py, in place of placing the pins")
    parser.add_argument("--utilization", type=float,
                        help="derive the outline at this starting utilization, in place of the fixed one")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die of a released derived outline (um), kept in place of deriving it again")
    parser.add_argument("--column-gap", type=float, default=COLUMN_GAP,
                        help="gap between the tag block's two macro columns (um)")
    parser.add_argument("--map-pins", action="store_true",
                        help="map the --pins plan from the fixed outline onto this one, group by group")
    parser.add_argument("--pin-order", help="layout whose pin order along each edge the mapped plan must keep")
    args = parser.parse_args()
    if args.map_pins and not (args.pins and args.utilization):
        fail("--map-pins needs --pins and --utilization")

    usage = read_cell_report(args.cells)
    macros, ports = read_netlist(args.netlist)
    sizes = read_macro_sizes(args.lef)
    for master in (TAG_MACRO, PLAIN_MACRO):
        if master not in sizes:
            fail(f"no LEF size for {master}")
    areas = read_cell_areas(args.liberty, [SCAN_FLOP, PLAIN_FLOP, LOCKUP_LATCH])

    # Area after scan insertion
    macro_area = sum(width * height for width, height in (sizes[m] for m in macros.values()))
    cell_area = sum(area for name, (_, area) in usage.items() if not name.startswith("RM_IHPSG13_"))
    flops = usage.get(PLAIN_FLOP, (0, 0.0))[0] - NON_SCAN_FLOPS
    if flops <= 0:
        fail(f"no {PLAIN_FLOP} in {args.cells}")
    scan_area = cell_area + flops * (areas[SCAN_FLOP] - areas[PLAIN_FLOP]) \
        + LOCKUP_ALLOWANCE * areas[LOCKUP_LATCH]

    if args.die and not args.utilization:
        fail("--die needs --utilization")
    if args.die:
        plan = outline(tuple(args.die))
    elif args.utilization:
        plan = derived_outline(scan_area + macro_area, args.utilization)
    else:
        plan = outline()
    core = plan["core"]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    utilization = (scan_area + macro_area) / (core_width * core_height)
    if utilization > MAX_UTILIZATION:
        fail(f"the netlist needs {utilization:.3f} of the core, at most {MAX_UTILIZATION:.2f}")

    ways, way_count, directory, banks = classify_macros(macros)
    rows = tag_rows(ways, way_count, directory)
    tag_placements, tag_right, tag_top = place_tag_block(rows, core, sizes[TAG_MACRO], args.column_gap)
    bank_placements, bank_channel = place_banks(banks, core, sizes[PLAIN_MACRO])
    bank_right = max(x + sizes[PLAIN_MACRO][0] for _, x, _, _ in bank_placements)

    # Fit
    if tag_right > core[2] or bank_right > core[2]:
        fail(f"a macro row is {max(tag_right, bank_right) - core[0]:.1f} um wide, "
             f"the core {core_width:.1f} um")
    if bank_channel - tag_top < WEST_BAND:
        fail(f"the tag stack of {len(rows)} rows reaches {tag_top:.1f} um and the bank channel "
             f"starts at {bank_channel:.1f} um, leaving less than {WEST_BAND:.0f} um between them")

    groups = pin_groups(ports, plan["die"], tag_right, tag_top, bank_right, bank_channel)
    pins = read_pin_plan(args.pins, ports) if args.pins else None
    if args.map_pins:
        pins = map_pins(pins, outline()["die"][2:], plan["die"][2:])
        if args.pin_order:
            check_pin_order(pins, plan["die"][2:], args.pin_order)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    placements = tag_placements + bank_placements
    write_outline(out / "outline.mk", plan)
    write_tcl(out / "floorplan.tcl", placements, groups, sizes, macros, pins)
    figures = {
        "cells": cell_area,
        "scan": scan_area,
        "macros": macro_area,
        "utilization": utilization,
        "ways": way_count,
        "block_width": tag_right - core[0],
        "block_height": tag_top - core[1],
    }
    write_summary(out / "floorplan.txt", plan, figures, placements)
    if args.map_pins:
        write_pin_plan(out / "pins.txt", pins, f"{args.pins}, mapped onto this outline")
    print((out / "floorplan.txt").read_text(), end="")


if __name__ == "__main__":
    main()
