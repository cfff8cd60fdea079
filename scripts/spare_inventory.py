#!/usr/bin/env python3
# ==========================================================================
# spare_inventory.py : spare cell groups, their hookup and their use
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict

FANOUT_LIMIT = 8


def fail(message):
    sys.exit(f"spare_inventory: FAIL, {message}")


# --------------------------------------------------------------------------
# Library
# --------------------------------------------------------------------------

def read_lef(path):
    sizes, outputs = {}, defaultdict(set)
    macro = pin = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = fields[1]
        elif fields[0] == "SIZE" and macro:
            sizes[macro] = float(fields[1]) * float(fields[3])
        elif fields[0] == "PIN" and macro:
            pin = fields[1]
        elif fields[0] == "DIRECTION" and macro and pin and fields[1] == "OUTPUT":
            outputs[macro].add(pin)
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
            macro = pin = None
    if not sizes:
        fail(f"no macros in {path}")
    return sizes, outputs


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS in {path}")
    micron = int(units.group(1))

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")

    cells = {}
    for statement in components.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if not match:
            if re.match(r"-\s+\S+\s+\S+", statement) and "UNPLACED" not in statement:
                fail(f"unparsed component: {statement[:80]}")
            continue
        name, master, x, y = match.groups()
        cells[name.replace("\\", "")] = (master, int(x) / micron, int(y) / micron)

    pins = {}
    connections = defaultdict(list)
    for statement in re.split(r";\s*\n", nets.group(1)):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = head.split()[1].replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            inst = inst.replace("\\", "")
            connections[name].append((inst, pin))
            pins[(inst, pin)] = name
    if not connections:
        fail(f"no net connections in {path}")
    return cells, connections, pins


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def driver(net, connections, cells, outputs):
    for inst, pin in connections[net]:
        if inst == "PIN":
            return inst, pin
        if inst in cells and pin in outputs[cells[inst][0]]:
            return inst, pin
    return None


def clock_path(net, connections, cells, outputs):
    """Cells from a clock pin's net back to its port, or why it fails."""
    path = []
    for _ in range(32):
        source = driver(net, connections, cells, outputs)
        if source is None:
            return path, f"net {net} has no driver"
        inst, pin = source
        if inst == "PIN":
            return path, None if pin == "core_clk" else f"reaches port {pin}, not core_clk"
        master = cells[inst][0]
        if not re.match(r"sg13g2_(buf|inv)_", master):
            return path, f"passes {inst} ({master})"
        path.append(inst)
        net = connections_pin(inst, "A")
        if net is None:
            return path, f"{inst}/A is open"
    return path, "more than 32 stages"


def connections_pin(inst, pin):
    return PINS.get((inst, pin))


def tree_root(net, connections, cells, outputs):
    for _ in range(64):
        source = driver(net, connections, cells, outputs)
        if source is None or source[0] == "PIN":
            return net
        master = cells[source[0]][0]
        if not re.match(r"sg13g2_buf_", master):
            return net
        net = connections_pin(source[0], "A")
    return net


def write_bad_clock(path, out, cells, connections, outputs):
    """A copy with the first spare flop's clock pin moved onto a gated leaf."""
    flop = next(name for name in sorted(cells) if name.startswith("spare_") and cells[name][0] == "sg13g2_sdfrbpq_1")
    gated = next(net for net in sorted(connections)
                 if any(inst in cells and cells[inst][0] == "sg13g2_slgcp_1" and pin == "GCLK"
                        for inst, pin in connections[net]))
    own = PINS[(flop, "CLK")]
    lines = open(path).read().split("\n")
    moved = added = False
    for index, line in enumerate(lines):
        if f"( {flop} CLK )" in line and re.match(rf"\s+- {re.escape(own)}\s", line):
            lines[index] = line.replace(f" ( {flop} CLK )", "")
            moved = True
        elif re.match(rf"\s+- {re.escape(gated)}\s", line) and not added:
            lines[index] = re.sub(r"^(\s+- \S+)", rf"\1 ( {flop} CLK )", line)
            added = True
    if not (moved and added):
        fail(f"could not move {flop}/CLK from {own} to {gated}")
    open(out, "w").write("\n".join(lines))
    print(f"spare_inventory: {out} has {flop}/CLK on {gated}, a clock-gate leaf, in place of {own}")


def main():
    global PINS
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--mix", required=True, help="masters of one group")
    parser.add_argument("--base", help="the base DEF, when --def is an ECO of it")
    parser.add_argument("--reset-reference", default="u_regs.commit_q$_DFF_PN0_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad-clock", help="write a copy with one spare flop on a clock-gate leaf, and stop")
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    cells, connections, PINS = read_def(args.def_path)
    if args.bad_clock:
        write_bad_clock(args.def_path, args.bad_clock, cells, connections, outputs)
        return
    mix = args.mix.split()

    groups = defaultdict(list)
    for name, (master, x, y) in cells.items():
        match = re.match(r"(spare_\d+)_", name)
        if match:
            groups[match.group(1)].append(name)
    if not groups:
        fail(f"no spare cells in {args.def_path}")

    errors = []
    lines = []
    reference = connections_pin(args.reset_reference, "RESET_B")
    if reference is None:
        fail(f"{args.reset_reference}/RESET_B is not in {args.def_path}")
    reset_root = tree_root(reference, connections, cells, outputs)

    base_pins = None
    if args.base:
        _, _, base_pins = read_def(args.base)

    used = []
    counts = defaultdict(int)
    area = 0.0
    leaves = set()
    table = []
    for group in sorted(groups):
        members = groups[group]
        # Timing repair may give a spare flop a larger drive on its scan
        # path (two of 99 in release 1.6); it stays a spare of the mix.
        masters = sorted(re.sub(r"^sg13g2_sdfrbpq_\d+$", "sg13g2_sdfrbpq_1", cells[name][0])
                         for name in members if "_tie" not in name)
        if sorted(mix) != masters:
            errors.append(f"{group} holds {' '.join(masters)}, not the mix")
        xs = [cells[name][1] for name in members]
        ys = [cells[name][2] for name in members]
        taken = 0
        for name in members:
            master = cells[name][0]
            counts[master] += 1
            area += sizes.get(master, 0.0)
            if "_tie" in name:
                continue
            hooked = {pin: net for (inst, pin), net in PINS.items() if inst == name}
            outs = [pin for pin in outputs[master] if pin in hooked]
            ins = {pin: net for pin, net in hooked.items() if pin not in outputs[master]}
            if re.match(r"sg13g2_sdfrbpq_\d+$", master):
                path, problem = clock_path(hooked.get("CLK", ""), connections, cells, outputs)
                if problem:
                    errors.append(f"{name} clock {problem}")
                else:
                    leaves.add(hooked["CLK"])
                reset = hooked.get("RESET_B")
                if reset is None or tree_root(reset, connections, cells, outputs) != reset_root:
                    errors.append(f"{name} reset is not on the core reset tree")
                elif len(connections[reset]) - 1 > FANOUT_LIMIT:
                    errors.append(f"{name} reset net {reset} has {len(connections[reset]) - 1} loads")
                is_used = not hooked.get("D", "").startswith("spare_")
            elif master.startswith("sg13g2_antenna"):
                is_used = "A" in hooked
            else:
                is_used = bool(outs)
                if not is_used:
                    loose = [pin for pin, net in ins.items() if not re.match(r"spare_\d+_tie\d+_lo$", net)]
                    if loose or len(ins) == 0:
                        errors.append(f"{name} is unused but its inputs {loose or 'are open'} are not tied")
            if is_used:
                taken += 1
                used.append(name)
                if base_pins is None:
                    errors.append(f"{name} is in use in the base")
        table.append((group, sum(xs) / len(xs), sum(ys) / len(ys), len(members), taken))

    if base_pins is not None:
        for (inst, pin), net in base_pins.items():
            if inst.startswith("spare_") and inst not in used and PINS.get((inst, pin)) != net:
                errors.append(f"{inst}/{pin} moved from {net} to {PINS.get((inst, pin))}, but the spare is unused")

    with open(args.out, "w") as out:
        out.write(f"# spare cells of {args.def_path}, by scripts/spare_inventory.py\n")
        out.write(f"groups {len(groups)} cells {sum(counts.values())} area_um2 {area:.0f} "
                  f"used {len(used)} flop_leaves {len(leaves)}\n\n")
        out.write(f"{'master':<24} {'count':>6}\n")
        for master in sorted(counts):
            out.write(f"{master:<24} {counts[master]:>6}\n")
        out.write(f"\n{'group':<10} {'x_um':>8} {'y_um':>8} {'cells':>6} {'used':>5}\n")
        for group, x, y, size, taken in table:
            out.write(f"{group:<10} {x:>8.1f} {y:>8.1f} {size:>6} {taken:>5}\n")
        if used:
            out.write("\nused " + " ".join(sorted(used)) + "\n")
        for error in errors:
            out.write(f"ERROR {error}\n")

    print(f"spare_inventory: {len(groups)} groups, {sum(counts.values())} cells, {area:.0f} um2, "
          f"{len(used)} in use, spare flops on {len(leaves)} ungated core clock leaves")
    if errors:
        for error in errors[:10]:
            print(f"spare_inventory: {error}")
        fail(f"{len(errors)} errors, see {args.out}")
    print("spare_inventory: PASS")


PINS = {}

if __name__ == "__main__":
    main()
