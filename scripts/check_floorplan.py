#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py : placed design against floorplan and scan rules
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DIE = (2189.76, 1462.86)          # fixed at RTL freeze
DIE_AREA_MAX = 3.21e6
MAX_UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.005     # of a derived outline's starting utilization
ASPECT = (1.485, 1.515)
HALO = 5.0
CHANNEL = 40.0
BACK_GAP = 5.0
SOUTH_STRIP = 60.0
CORNER_REACH = 60.0
CHAIN_COUNT = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_\d+$")
LOCKUP_LATCH = "sg13g2_dllrq_1"
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
OUTPUT_GATE = re.compile(r"^sg13g2_and2_\w*$")

# Pins of the DEF are in die coordinates, edges named as in the plan.
PIN_RULES = [
    (re.compile(r"^refill_"), "north"),
    (re.compile(r"^flash_"), "south"),
    (re.compile(r"^(key_|alarm$)"), "east"),
    (re.compile(r"^(ring_|core_rst_n$)"), "west"),
    (re.compile(r"^scan_"), "west"),
]

problems = []


def problem(text):
    problems.append(text)


def unescape(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"check_floorplan: {path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
        if name not in parts:
            sys.exit(f"check_floorplan: {path} has no {name} section")

    components = {}
    for entry in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = {
                "master": master, "status": status, "orient": orient,
                "x": int(x) / scale, "y": int(y) / scale,
            }
        elif entry.strip():
            if re.search(r"-\s+\S+\s+\S+", entry) and "UNPLACED" not in entry:
                sys.exit(f"check_floorplan: unparsed component: {entry.strip()[:80]}")
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                problem(f"component {unescape(name.group(1))} is not placed")

    pins = {}
    for entry in parts["PINS"].split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            if entry.strip():
                sys.exit(f"check_floorplan: unparsed pin: {entry.strip()[:80]}")
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        pins[unescape(name.group(1))] = {
            "net": unescape(name.group(2)), "layers": layers, "special": special,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    nets = {}
    for entry in parts["NETS"].split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        body = entry[name.end():]
        nets[unescape(name.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]

    blockages = defaultdict(list)
    for match in re.finditer(r"-\s+PLACEMENT\s+(\+\s+SOFT\s+)?\+\s+COMPONENT\s+(\S+)\s+RECT\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", parts["BLOCKAGES"]):
        soft, name, *box = match.groups()
        if not soft:
            blockages[unescape(name)].append(tuple(int(value) / scale for value in box))

    return {
        "text": text,
        "die": tuple(int(value) / scale for value in die.groups()),
        "components": components, "pins": pins, "nets": nets, "blockages": blockages,
    }


def read_make_variables(path):
    variables = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            variables[match.group(1)] = match.group(2)
    return variables


def read_plan(path):
    plan = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\w+)\s+([\d.]+)(?:\s+x\s+([\d.]+))?\s*$", line)
        if match:
            plan[match.group(1)] = (float(match.group(2)), float(match.group(3)) if match.group(3) else None)
    for key in ("core_um", "scan_area_um2", "macro_area_um2", "utilization"):
        if key not in plan:
            sys.exit(f"check_floorplan: {path} has no {key}")
    return plan


def read_chains(path):
    text = Path(path).read_text()
    first_stages = re.findall(r"^synchronizer\s+(\S+)\s+>", text, re.M)
    if not re.search(r"^synchronizer_pairs\s+\d+", text, re.M):
        sys.exit(f"check_floorplan: {path} has no synchronizer count")
    return set(first_stages)


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

LEF_SIZES = {}


def macro_box(component):
    width, height = LEF_SIZES[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(component):
    # SRAM pins lie on the bottom edge in R0; FS (MX) turns them to the top.
    return {"N": "south", "FN": "south", "S": "north", "FS": "north"}.get(component["orient"], "sideways")


def check_macros(design, core_box, legal):
    macros = {name: c for name, c in design["components"].items() if c["master"] in LEF_SIZES}
    if not macros:
        problem("no SRAM macros in the DEF")
        return macros
    boxes = {name: macro_box(c) for name, c in macros.items()}

    # Keep-outs
    for name, box in boxes.items():
        if macros[name]["status"] != "FIXED":
            problem(f"macro {name} is {macros[name]['status']}, not FIXED")
        halo = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        covered = any(b[0] <= halo[0] + 1e-3 and b[1] <= halo[1] + 1e-3 and
                      b[2] >= halo[2] - 1e-3 and b[3] >= halo[3] - 1e-3
                      for b in design["blockages"].get(name, []))
        if not covered:
            problem(f"macro {name} has no {HALO:.0f} um placement keep-out")

    # Global placement leaves cells off the rows, so only a legal placement
    # is held to the keep-outs cell by cell.
    cells = [(name, c) for name, c in design["components"].items() if c["master"] not in LEF_SIZES]
    for name, component in cells if legal else []:
        point = (component["x"], component["y"])
        for macro, box in boxes.items():
            if box[0] - HALO < point[0] < box[2] + HALO and box[1] - HALO < point[1] < box[3] + HALO:
                problem(f"cell {name} stands in the keep-out of {macro}")
                break

    # Orientation: the pin edge faces a channel, the back edge a gap
    for name, box in boxes.items():
        side = pin_side(macros[name])
        if side == "sideways":
            problem(f"macro {name} is turned {macros[name]['orient']}, pins face no channel")
            continue
        facing, behind = [], []
        for other, other_box in boxes.items():
            if other == name or other_box[2] <= box[0] or other_box[0] >= box[2]:
                continue
            if other_box[1] >= box[3]:
                (facing if side == "north" else behind).append(other_box[1] - box[3])
            elif other_box[3] <= box[1]:
                (facing if side == "south" else behind).append(box[1] - other_box[3])
        if facing and min(facing) < CHANNEL - 1e-3:
            problem(f"macro {name} faces a {min(facing):.1f} um channel with its pins")
        if behind and min(behind) < BACK_GAP - 1e-3:
            problem(f"macro {name} keeps {min(behind):.1f} um behind it")
        edge = box[3] if side == "north" else box[1]
        border = core_box[3] if side == "north" else core_box[1]
        if abs(edge - border) < CHANNEL and not facing:
            problem(f"macro {name} turns its pins to the core edge")
    return macros


def check_pins(design, macros):
    die_width, die_height = design["die"][2], design["die"][3]
    banks = [macro_box(c) for n, c in macros.items() if "u_pt_buffer" in n]
    bank_right = max((box[2] for box in banks), default=0.0)
    tags = [macro_box(c) for n, c in macros.items() if "u_tag_cache" in n]
    tag_top = max((box[3] for box in tags), default=0.0)
    bank_bottom = min((box[1] for box in banks), default=die_height)

    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            problem(f"pin {name} is not placed")
            continue
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                problem(f"pin {name} is on {layer}")
        x, y = pin["x"], pin["y"]
        edges = []
        if abs(x) < 1.0:
            edges.append("west")
        if abs(x - die_width) < 1.0:
            edges.append("east")
        if abs(y) < 1.0:
            edges.append("south")
        if abs(y - die_height) < 1.0:
            edges.append("north")
        if not edges:
            problem(f"pin {name} is off the die edge at ({x:.1f}, {y:.1f})")
            continue

        base = name.split("[")[0]
        if base == "core_clk":
            if x > CORNER_REACH or y > CORNER_REACH:
                problem(f"core_clk is at ({x:.1f}, {y:.1f}), not at the southwest corner")
            continue
        expected = next((side for rule, side in PIN_RULES if rule.search(base)), None)
        if expected is None:
            problem(f"pin {name} has no edge rule")
            continue
        if expected not in edges:
            problem(f"pin {name} is on the {'/'.join(edges)} edge, expected {expected}")
            continue
        if base.startswith("refill_") and x < bank_right:
            problem(f"pin {name} at x {x:.1f} is not east of the banks ({bank_right:.1f})")
        if base.startswith("scan_") and y > SOUTH_STRIP + 15.0:
            problem(f"pin {name} at y {y:.1f} is not at the south end of the west edge")
        if (base.startswith("ring_") or base == "core_rst_n") and not tag_top <= y <= bank_bottom:
            problem(f"pin {name} at y {y:.1f} is not between the tag block and the banks")


# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

def check_chains(design, first_stages):
    components, nets, pins = design["components"], design["nets"], design["pins"]
    pin_net = {}
    loads = defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            loads[net].append((inst, pin))

    def master(inst):
        return components.get(inst, {}).get("master", "")

    def successors(net, seen=None):
        """Scan inputs reached from a net through buffers and inverters."""
        seen = seen or set()
        found = []
        for inst, pin in loads[net]:
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PORT", pin))
                continue
            kind = master(inst)
            if SCAN_FLOP.match(kind) and pin == "SCD":
                found.append((inst, "SCD"))
            elif kind == LOCKUP_LATCH and pin == "D":
                found.append((inst, "D"))
            elif PASS_THROUGH.match(kind) and inst not in seen:
                seen.add(inst)
                output = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                if output:
                    found.extend(successors(output, seen))
            elif OUTPUT_GATE.match(kind) and inst.startswith("scan_out_gate_") and pin == "A":
                gated.add(inst)
                found.extend(successors(pin_net.get((inst, "X")), seen))
        return found

    def shift_enable_root(net):
        """The net behind buffers that drive a scan-out gate's enable."""
        for _ in range(64):
            drivers = [(i, p) for i, p in nets.get(net, []) if i != "PIN" and p in ("X", "Y")]
            if not drivers or not PASS_THROUGH.match(master(drivers[0][0])):
                return drivers[0][0] if drivers else None
            net = pin_net.get((drivers[0][0], "A"))
        return None

    def clock_root(inst):
        net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "GATE_N"))
        for _ in range(64):
            if net is None:
                return None
            drivers = [(i, p) for i, p in nets.get(net, []) if i == "PIN" or p in ("X", "Y", "GCLK")]
            port = [p for i, p in drivers if i == "PIN"]
            if port:
                return port[0]
            if not drivers:
                return None
            inst, pin = drivers[0]
            net = pin_net.get((inst, "A")) or pin_net.get((inst, "CLK"))
        return None

    scan_flops = {n for n, c in components.items() if SCAN_FLOP.match(c["master"])}
    visited = set()
    gated = set()
    lengths = []
    for index in range(CHAIN_COUNT):
        port = f"scan_in[{index}]"
        if port not in pins:
            problem(f"no port {port}")
            continue
        starts = successors(pins[port]["net"])
        if len(starts) != 1 or starts[0][1] != "SCD":
            problem(f"{port} reaches {len(starts)} scan inputs")
            continue
        inst = starts[0][0]
        length, previous_root, last = 0, None, None
        while True:
            if inst in visited:
                problem(f"chain {index} loops back to {inst}")
                break
            visited.add(inst)
            if SCAN_FLOP.match(master(inst)):
                length += 1
                root = clock_root(inst)
                if previous_root is not None and root != previous_root and master(last) != LOCKUP_LATCH:
                    problem(f"chain {index} changes from {previous_root} to {root} at {inst} without a lockup latch")
                previous_root = root
            last = inst
            q_net = pin_net.get((inst, "Q"))
            nexts = successors(q_net) if q_net else []
            if len(nexts) != 1:
                problem(f"chain {index} forks or stops after {inst} ({len(nexts)} successors)")
                break
            if nexts[0][0] == "PORT":
                if nexts[0][1] != f"scan_out[{index}]":
                    problem(f"chain {index} ends on {nexts[0][1]}")
                # A chain can end on a key flop, so its port must stay low
                # until the shift enable rises.
                gate = f"scan_out_gate_{index}"
                if gate not in gated:
                    problem(f"chain {index} reaches scan_out[{index}] without its gate {gate}")
                elif shift_enable_root(pin_net.get((gate, "B"))) != "u_scan_ctrl.u_shift_and":
                    problem(f"{gate} is not enabled by the shift enable of u_scan_ctrl.u_shift_and")
                if inst in first_stages:
                    problem(f"chain {index} ends on the synchronizer first stage {inst}")
                break
            inst = nexts[0][0]
        lengths.append(length)

    missing = scan_flops - visited
    if missing:
        problem(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if len(lengths) == CHAIN_COUNT and max(lengths) - min(lengths) > 2:
        problem(f"chains are unbalanced: {lengths}")
    for name in ("u_scan_ctrl.u_mode_seen", "u_scan_ctrl.u_mode_settled"):
        watch = components.get(name)
        if watch is None or SCAN_FLOP.match(watch["master"]):
            problem(f"{name} is missing or was made a scan flop")
    return lengths


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan rules.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--floorplan", required=True, help="floorplan.txt of flow/floorplan.py")
    parser.add_argument("--chains", required=True, help="scan chain report")
    parser.add_argument("--lef", nargs="+", required=True, help="SRAM LEF files")
    parser.add_argument("--global-placement", action="store_true",
                        help="the DEF is from global placement, before legalization")
    parser.add_argument("--utilization", type=float,
                        help="outline derived at this starting utilization, in place of the fixed one")
    parser.add_argument("--die-area-max", type=float, default=DIE_AREA_MAX)
    args = parser.parse_args()

    for lef in args.lef:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            LEF_SIZES[name] = (float(width), float(height))
    if not LEF_SIZES:
        sys.exit("check_floorplan: no macro sizes in the LEF files")

    design = read_def(args.def_file)
    plan = read_plan(args.floorplan)
    variables = read_make_variables(args.config)
    first_stages = read_chains(args.chains)

    # Outline and utilization
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        problem(f"die aspect {aspect:.3f}, expected 3:2")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    outline = plan["die_um"] if args.utilization else DIE
    if abs(die_width - outline[0]) > 0.005 or abs(die_height - outline[1]) > 0.005:
        problem(f"die {die_width:.2f} x {die_height:.2f} um, the outline is {outline[0]} x {outline[1]} um")
    if die_width * die_height > args.die_area_max:
        problem(f"die area {die_width * die_height:.4g} um2, at most {args.die_area_max:.4g}")
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", design["text"], re.M)
    if not rows:
        problem("no rows in the DEF")
        core_box = die
    else:
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design["text"]).group(1))
        core_box = (min(int(r[0]) for r in rows) / scale, min(int(r[1]) for r in rows) / scale,
                    max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / scale,
                    max(int(r[1]) for r in rows) / scale + 3.78)
    core_width, core_height = plan["core_um"]
    if abs(core_box[2] - core_box[0] - core_width) > 1.0 or abs(core_box[3] - core_box[1] - core_height) > 4.0:
        problem(f"rows span {core_box[2] - core_box[0]:.1f} x {core_box[3] - core_box[1]:.1f} um, "
                f"the plan's core is {core_width:.1f} x {core_height:.1f} um")
    utilization = (plan["scan_area_um2"][0] + plan["macro_area_um2"][0]) / (core_width * core_height)
    if utilization > MAX_UTILIZATION:
        problem(f"starting utilization {utilization:.3f}, at most {MAX_UTILIZATION:.2f} in the fixed core")
    if args.utilization and abs(utilization / args.utilization - 1.0) > UTILIZATION_TOLERANCE:
        problem(f"starting utilization {utilization:.4f}, not within {100 * UTILIZATION_TOLERANCE:.1f}% "
                f"of {args.utilization}")

    macros = check_macros(design, core_box, not args.global_placement)
    check_pins(design, macros)
    lengths = check_chains(design, first_stages)

    # Routing layers
    if variables.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS or variables.get("MAX_ROUTING_LAYER") not in SIGNAL_LAYERS:
        problem(f"routing layers {variables.get('MIN_ROUTING_LAYER')} to {variables.get('MAX_ROUTING_LAYER')}, "
                "expected within Metal1 to Metal5")
    # The tree's non-default rule names every layer, TopMetal2 too, without
    # drawing on it, so that section is left out of the search.
    drawn = re.sub(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", "", design["text"], flags=re.M | re.S)
    if re.search(r"\bTopMetal2\b", drawn):
        problem("TopMetal2 appears in the DEF")
    for name, pin in design["pins"].items():
        if pin["special"] and any(layer != "TopMetal1" for layer in pin["layers"]):
            problem(f"supply pin {name} is not on TopMetal1 alone")
    if not any(pin["special"] for pin in design["pins"].values()):
        problem("no supply pins in the DEF")

    print(f"check_floorplan: die {die[2]:.1f} x {die[3]:.1f} um, utilization {utilization:.3f}, "
          f"{len(macros)} macros, chains {lengths}")
    for text in problems[:40]:
        print(f"FAIL {text}")
    if problems:
        print(f"check_floorplan: {len(problems)} misses")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
