#!/usr/bin/env python3
# ==========================================================================
# alarm_cones.py : edit list of the alarm ECO from two netlists
# ==========================================================================

import argparse
import collections
import json
import re
import sys
import zlib

import numpy as np

WORDS = 48
BIASED_WORDS = 16
WIDE_WORDS = 1024
WIDE_BIASED_WORDS = 256
CORRELATED_WORDS = 384
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

# Discard sources are held rare in the first words, so that the alarm alone
# is well covered, and the other words are plain random. A net is taken
# from the base only if it agrees on both kinds.
BIAS = {r"^u_scan_ctrl\.": 40, r"^u_regs\.commit_q$": 4, r"^u_key\.key_fall_q$": 4}

# --------------------------------------------------------------------------
# Cell functions
# --------------------------------------------------------------------------

def read_functions(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        end = text.find("\n  cell (", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            segment = body[pin.end(): pin.end() + 3000].split("pin (")[0]
            direction = re.search(r'direction\s*:\s*"?(\w+)', segment)
            function = re.search(r'function\s*:\s*"([^"]+)"', segment)
            if direction and direction.group(1) == "output" and function:
                outputs[pin.group(1)] = function.group(1)
        functions[match.group(1)] = outputs
    return functions


def to_python(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z]\w*)\b", lambda m: 'v["%s"]' % m.group(1), text)


def is_register(master):
    return "dfrbp" in master


def bare(name):
    return name.lstrip("\\").strip()


def register_name(name):
    return re.sub(r"\$.*", "", bare(name))


SEED = ""


def pattern(name):
    rng = np.random.default_rng(zlib.crc32((name + SEED).encode()))
    def draw():
        return rng.integers(0, 2**63, size=WORDS, dtype=np.uint64) * np.uint64(2) \
            + rng.integers(0, 2, size=WORDS, dtype=np.uint64)
    value = draw()
    for regex, count in BIAS.items():
        if re.search(regex, name):
            for _ in range(count):
                value[:BIASED_WORDS] &= draw()[:BIASED_WORDS]

    # In the correlated words every bus bit of one index starts from the same
    # value, with a few bits flipped, so that wide compares come out equal.
    if WORDS > BIASED_WORDS + CORRELATED_WORDS:
        index = re.search(r"\[(\d+)\]\s*$", name)
        shared = np.random.default_rng(int(index.group(1)) if index else 100000)
        common = shared.integers(0, 2**63, size=WORDS, dtype=np.uint64) * np.uint64(2)
        flips = draw() & draw() & draw() & draw() & draw()
        window = slice(BIASED_WORDS, BIASED_WORDS + CORRELATED_WORDS)
        value[window] = common[window] ^ flips[window]
    return value

# --------------------------------------------------------------------------
# Netlist and evaluation
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        text = open(path).read()
        self.cells = []
        for master, name, body in re.findall(
                r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
            pins = {p: bare(n) for p, n in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body) if n.strip()}
            self.cells.append((master, bare(name), pins))
        self.alias = {bare(a): bare(b) for a, b in
                      re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", text, re.M)}
        self.inst = {cell[1]: cell for cell in self.cells}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for master, name, pins in self.cells:
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or pin in OUTPUT_PINS or (master.startswith("RM_") and "DOUT" in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {register_name(c[1]): c for c in self.cells if is_register(c[0])}

        # Macro bus pins are concatenations, most significant bit first. The
        # write data pins are left out: their bits did not pair up between
        # the netlists even for the base, and the abort does not reach them.
        self.macro_inputs = {}
        self.macro_outputs = {}
        for master, name, body in re.findall(r"^\s*(RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
            for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                bits = [bare(n) for n in nets.strip("{} \n").split(",") if n.strip()]
                for index, net in enumerate(reversed(bits)):
                    key = f"{bare(name)}/{pin}[{index}]" if len(bits) > 1 else f"{bare(name)}/{pin}"
                    if "DOUT" in pin:
                        self.macro_outputs[net] = key
                        self.driver[net] = (bare(name), key)
                    elif "CLK" not in pin and pin != "A_DIN":
                        self.macro_inputs[key] = net
        self.outputs = {}
        for width, port in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M):
            if port.startswith("scan_out"):
                continue
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(low, high + 1):
                    self.outputs[f"{port}[{bit}]"] = f"{port}[{bit}]"
            else:
                self.outputs[port] = port
        self.by_output = {}
        for cell in self.cells:
            if is_register(cell[0]) or cell[0].startswith("RM_") or "lgcp" in cell[0]:
                continue
            for pin in functions.get(cell[0], {}):
                if pin in cell[2]:
                    self.by_output[cell[2][pin]] = cell

    def clock_gate(self, net):
        for _ in range(64):
            if net not in self.driver:
                return None
            master, _, pins = self.inst[self.driver[net][0]]
            if "lgcp" in master:
                return pins["GATE"]
            if master.startswith(("sg13g2_buf", "sg13g2_inv")) or "dlygate" in master:
                net = pins["A"]
                continue
            return None
        return None

    def evaluate(self, override=None):
        override = override or {}
        value = {"1'b0": np.zeros(WORDS, np.uint64), "1'b1": np.full(WORDS, ONES)}
        for master, name, pins in self.cells:
            if is_register(master) or "lgcp" in master or "dllrq" in master:
                for pin, net in pins.items():
                    if self.driver.get(net) == (name, pin):
                        value[net] = pattern(register_name(name) if is_register(master) else name + "/" + pin)
        for net, key in self.macro_outputs.items():
            value[net] = pattern(key)

        def source(net):
            if net in self.alias:
                return get(self.alias[net])
            return pattern("port:" + re.sub(r"\s", "", net))

        def get(net):
            if net in value:
                return value[net]
            if net not in self.by_output:
                value[net] = source(net)
                return value[net]
            stack = [(self.by_output[net], False)]
            while stack:
                cell, ready = stack.pop()
                master, name, pins = cell
                outputs = self.functions[master]
                if all(pins[p] in value for p in outputs if p in pins):
                    continue
                inputs = [(p, override.get((name, p), n)) for p, n in pins.items() if p not in outputs]
                waiting = [self.by_output[n] for _, n in inputs
                           if isinstance(n, str) and n not in value and n in self.by_output]
                if waiting and not ready:
                    stack.append((cell, True))
                    stack.extend((w, False) for w in waiting)
                    continue
                v = {}
                for p, n in inputs:
                    if isinstance(n, str):
                        if n not in value:
                            value[n] = source(n)
                        v[p] = value[n]
                    else:
                        v[p] = n
                for p, function in outputs.items():
                    if p not in pins:
                        continue
                    if function.strip() in ("0", "1"):
                        value[pins[p]] = np.full(WORDS, ONES) if function.strip() == "1" \
                            else np.zeros(WORDS, np.uint64)
                    else:
                        value[pins[p]] = eval(to_python(function), {}, {"v": v})
            return value[net]

        self.value = value
        return get

    def points(self, get):
        result = {r: self.next_state(get, r) for r in self.registers}
        result.update({key: get(net) for key, net in self.macro_inputs.items()})
        result.update({"port " + key: get(net) for key, net in self.outputs.items()})
        return result

    def point_net(self, key):
        if key in self.registers:
            return self.registers[key][2]["D"]
        if key.startswith("port "):
            return self.outputs[key[5:]]
        return self.macro_inputs[key]

    def next_state(self, get, register):
        _, _, pins = self.registers[register]
        data = get(pins["D"])
        enable = self.clock_gate(pins["CLK"])
        if enable is None:
            return data
        gate = get(enable)
        return (gate & data) | (~gate & get(pins["Q"]))

# --------------------------------------------------------------------------
# Search
# --------------------------------------------------------------------------

def mismatches(base, reference, override, names):
    found = base.points(base.evaluate(override))
    return {r for r in names if not np.array_equal(found[r], reference[r])}


def greedy(base, reference, names, candidates, value_of, override):
    chosen = [False] * len(candidates)
    def trial():
        extra = dict(override)
        extra.update({(c[0], c[1]): value_of(c) for c, keep in zip(candidates, chosen) if keep})
        return mismatches(base, reference, extra, names)
    failing = trial()
    partial = []
    for _ in range(3):
        improved = False
        for index in range(len(candidates)):
            chosen[index] = not chosen[index]
            result = trial()
            if len(result) < len(failing) and not result - failing:
                failing = result
                improved = True
            else:
                if len(result) < len(failing) and index not in partial:
                    partial.append(index)
                chosen[index] = not chosen[index]
        if not improved:
            break
    partial = [i for i in partial if not chosen[i]]
    return chosen, failing, partial


def check(base, eco, seeds=8):
    global WORDS, BIASED_WORDS, SEED
    WORDS, BIASED_WORDS = WIDE_WORDS, WIDE_BIASED_WORDS
    missing = sorted(set(eco.registers) - set(base.registers))
    extra = sorted(set(base.registers) - set(eco.registers))
    failing = set()
    for seed in range(seeds):
        SEED = f"#{seed}" if seed else ""
        found = base.points(base.evaluate())
        reference = eco.points(eco.evaluate())
        names = sorted(set(found) & set(reference))
        failing |= {r for r in names if not np.array_equal(found[r], reference[r])}
    SEED = ""
    missing += sorted(set(reference) - set(found) - set(missing))
    failing = sorted(failing)
    print(f"points {len(names)}, missing {len(missing)}, extra {len(extra)}, "
          f"next state differs for {len(failing)} on {seeds} x {WORDS * 64} patterns")
    for name in (missing + extra + failing)[:20]:
        print(f"  {name}")
    if missing or extra or failing:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--discard", nargs="+")
    parser.add_argument("--alarm")
    parser.add_argument("--out")
    parser.add_argument("--summary")
    parser.add_argument("--check", action="store_true",
                        help="only compare every register of --base with --eco")
    args = parser.parse_args()

    functions = read_functions(args.lib)
    base = Netlist(args.base, functions)
    eco = Netlist(args.eco, functions)
    if args.check:
        check(base, eco)
        return
    if not (args.discard and args.alarm and args.out and args.summary):
        sys.exit("alarm_cones: --discard, --alarm, --out and --summary are needed")
    added = sorted(set(eco.registers) - set(base.registers))
    get_eco = eco.evaluate()
    reference = eco.points(get_eco)
    names = sorted(set(reference) & set(base.points(base.evaluate())))

    get_base = base.evaluate()
    discard = get_base(args.discard[0])
    for net in args.discard[1:]:
        if not np.array_equal(get_base(net), discard):
            sys.exit(f"alarm_cones: {net} differs from {args.discard[0]}")
    alarm_q = get_base(base.registers[args.alarm][2]["Q"])
    abort = discard | alarm_q
    start = mismatches(base, reference, {}, names)
    print(f"points {len(names)}, differing {len(start)}, added registers {added}")

    # Discard net loads behind its buffers and inverters
    leaves = []
    front = [(net, 0) for net in args.discard]
    while front:
        net, parity = front.pop()
        for name, pin in base.loads[net]:
            master, _, pins = base.inst[name]
            if master.startswith(("sg13g2_buf", "sg13g2_inv")) or "dlygate" in master:
                out = [pins[p] for p in functions[master] if p in pins][0]
                front.append((out, parity ^ ("inv" in master)))
            else:
                leaves.append((name, pin, parity, net))

    # Loads that move to the abort net
    value_of = lambda leaf: ~abort if leaf[2] else abort
    chosen, failing, partial = greedy(base, reference, names, leaves, value_of, {})
    moved = [leaf for leaf, keep in zip(leaves, chosen) if keep]
    override = {(l[0], l[1]): value_of(l) for l in moved}

    # Shared gates are cloned with the abort input for the loads that need it
    clones = []
    for index in partial:
        name, pin, parity, _ = leaves[index]
        master, _, pins = base.inst[name]
        out_pin = [p for p in functions[master] if p in pins][0]
        probe = dict(override)
        get = base.evaluate(probe)
        v = {p: get(n) for p, n in pins.items() if p not in functions[master]}
        v[pin] = value_of(leaves[index])
        clone_value = eval(to_python(functions[master][out_pin]), {}, {"v": v})
        loads = list(base.loads[pins[out_pin]])
        picked, failing, _ = greedy(base, reference, names, loads, lambda _: clone_value, override)
        taken = [l for l, keep in zip(loads, picked) if keep]
        if taken:
            clones.append((name, pin, parity, taken))
            override.update({(l[0], l[1]): clone_value for l in taken})

    # The cones are cut and checked on many more patterns than the search
    # used, because some differences show in a few cases in 10,000 only.
    global WORDS, BIASED_WORDS
    WORDS, BIASED_WORDS = WIDE_WORDS, WIDE_BIASED_WORDS
    get_eco = eco.evaluate()
    reference = eco.points(get_eco)
    get_base = base.evaluate()
    abort = get_base(args.discard[0]) | get_base(base.registers[args.alarm][2]["Q"])
    override = {(l[0], l[1]): value_of(l) for l in moved}
    for name, pin, parity, taken in clones:
        master, _, pins = base.inst[name]
        out_pin = [p for p in functions[master] if p in pins][0]
        get = base.evaluate(override)
        v = {p: get(n) for p, n in pins.items() if p not in functions[master]}
        v[pin] = ~abort if parity else abort
        clone_value = eval(to_python(functions[master][out_pin]), {}, {"v": v})
        override.update({(l[0], l[1]): clone_value for l in taken})
    failing = mismatches(base, reference, override, names)
    print(f"after the abort split, {len(failing)} points differ on {WORDS * 64} patterns")

    # Remaining registers take the ECO cone, cut at nets the base already has
    get = base.evaluate(override)
    for r in base.registers:
        base.next_state(get, r)
    for master, _, pins in base.cells:
        for p, n in pins.items():
            if p not in functions.get(master, {}) and not master.startswith("RM_"):
                get(n)
    known = {}
    for net, value in base.value.items():
        if net.startswith("1'"):
            continue
        key = value.tobytes()
        if key not in known or len(net) < len(known[key]):
            known[key] = net
    new_cells = []
    mapping = {}

    def rebuild(net):
        if net in mapping:
            return mapping[net]
        if eco.driver.get(net, ("",))[0] in [eco.registers[a][1] for a in added]:
            mapping[net] = net
            return net
        key = get_eco(net).tobytes()
        if key in known:
            mapping[net] = known[key]
            return known[key]
        cell = eco.by_output.get(net)
        if cell is None:
            sys.exit(f"alarm_cones: no base net matches {net}")
        master, name, pins = cell
        connections = {p: rebuild(n) for p, n in pins.items() if p not in functions[master]}
        out_pin = [p for p in functions[master] if p in pins][0]
        new_net = "eco_" + re.sub(r"\W", "", net)
        connections[out_pin] = new_net
        new_cells.append(("eco_" + re.sub(r"\W", "", name), master, connections))
        mapping[net] = new_net
        return new_net

    rewired = []
    macro_pins = []
    for r in sorted(failing) + added:
        if r.startswith("port "):
            sys.exit(f"alarm_cones: output {r[5:]} differs, which the edits cannot mend")
        if r in eco.registers:
            _, _, pins = eco.registers[r]
            if eco.clock_gate(pins["CLK"]) is not None:
                sys.exit(f"alarm_cones: {r} is clock gated in the ECO netlist")
            rewired.append((r, rebuild(pins["D"])))
        else:
            macro_pins.append((r, rebuild(eco.macro_inputs[r])))

    # Tcl edit list
    with open(args.out, "w") as out:
        out.write("# Generated by eco/alarm_cones.py from the base routed and ECO synthesized netlists\n")
        out.write(f"set eco_discard_nets {{{' '.join(args.discard)}}}\n")
        out.write(f"set eco_alarm_register {{{args.alarm}}}\n")
        out.write("set eco_abort_loads {\n")
        for name, pin, parity, _ in moved:
            out.write(f"  {{{name} {pin} {parity}}}\n")
        out.write("}\nset eco_clones {\n")
        for name, pin, parity, taken in clones:
            out.write(f"  {{{name} {pin} {parity} {{{' '.join('{%s %s}' % t for t in taken)}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for name, master, connections in new_cells:
            flat = " ".join(f"{p} {{{n}}}" for p, n in connections.items())
            out.write(f"  {{{name} {master} {{{flat}}}}}\n")
        out.write("}\nset eco_registers {\n")
        for r, net in rewired:
            out.write(f"  {{{{{r}}} {{{net}}}}}\n")
        out.write("}\n")
        out.write("set eco_macro_pins {\n")
        for key, net in macro_pins:
            inst, pin = key.split("/")
            out.write(f"  {{{{{inst}}} {{{pin}}} {{{net}}}}}\n")
        out.write("}\n")
        out.write("set eco_reset_like {\n")
        for name in added:
            reset = eco.registers[name][2].get("RESET_B")
            like = sorted(r for r, cell in eco.registers.items()
                          if r in base.registers and cell[2].get("RESET_B") == reset)
            if not like:
                sys.exit(f"alarm_cones: no base register shares the reset of {name}")
            same_unit = [r for r in like if r.split(".")[0] == name.split(".")[0]]
            out.write(f"  {{{{{name}}} {{{(same_unit or like)[0]}}}}}\n")
        out.write("}\n")
        out.write(f"set eco_added_registers {{{' '.join('{%s}' % a for a in added)}}}\n")

    summary = {"points": len(names), "changed": len(start), "abort_loads": len(moved),
               "clones": len(clones), "cone_cells": len(new_cells),
               "rewired": [r for r, _ in rewired] + [k for k, _ in macro_pins], "added": added}
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(json.dumps(summary))


if __name__ == "__main__":
    main()
