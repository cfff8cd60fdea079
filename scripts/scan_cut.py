#!/usr/bin/env python3
# ==========================================================================
# scan_cut.py : netlist copy with a scan safeguard cut
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

WATCHERS = ("u_scan_ctrl.u_mode_seen", "u_scan_ctrl.u_mode_settled")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")
ENABLE = re.compile(r"scan_enable\s+(\S+)\s+\(")
OUTPUT_GATE = re.compile(r"scan_out_gate_(\d+)")
CHAIN_COUNT = 8
OUTPUTS = {"Q", "Q_N", "X", "Y"}


def fail(message):
    print(f"scan_cut: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_cells(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        if match[1] in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(match[3])}
        cells[match[2].lstrip("\\").strip()] = {"type": match[1], "pins": pins, "span": match.span()}
    return cells


def reconnect(statement, pin, net, replacement):
    pattern = rf"\.{pin}\s*\(\s*\\?{re.escape(net)}\s*\)"
    changed, count = re.subn(pattern, f".{pin}({replacement})", statement)
    if count != 1:
        fail(f"cannot reconnect pin {pin} from {net}")
    return changed


def reference(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "


def buffered(cells, net):
    # The net and every copy of it through buffers and hold cells
    copies = {net}
    grown = True
    while grown:
        grown = False
        for cell in cells.values():
            if BUFFER.fullmatch(cell["type"]) and cell["pins"].get("A") in copies \
                    and cell["pins"].get("X") not in copies:
                copies.add(cell["pins"]["X"])
                grown = True
    return copies


def same_polarity(cells, net):
    # The net and its copies through buffers and pairs of inverters, as
    # timing repair builds a buffer tree
    stages = {}
    for cell in cells.values():
        if BUFFER.fullmatch(cell["type"]):
            stages.setdefault(cell["pins"].get("A"), []).append((cell["pins"].get("X"), 0))
        elif re.fullmatch(r"sg13g2_inv\w*", cell["type"]):
            stages.setdefault(cell["pins"].get("A"), []).append((cell["pins"].get("Y"), 1))
    parity = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop()
        for target, flip in stages.get(current, []):
            if target is not None and target not in parity:
                parity[target] = parity[current] ^ flip
                queue.append(target)
    return {name for name, value in parity.items() if value == 0}


def readers(cells, nets):
    return {name for name, cell in cells.items()
            if any(pin not in OUTPUTS and net in nets for pin, net in cell["pins"].items())}


def first_flop(chains):
    found = False
    for line in chains.read_text().splitlines():
        fields = line.split()
        if fields == ["chain", "0"]:
            found = True
        elif found and len(fields) == 3 and fields[0] == "0":
            return fields[2]
    fail(f"{chains} lists no flop at position 0 of chain 0")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with a scan safeguard cut.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain report, for the shift enable net")
    parser.add_argument("--cut", choices=["clear", "shift", "fall", "capture", "output"],
                        required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    source = Path(args.netlist)
    chains = Path(args.chains)
    for path in (source, chains):
        if not path.is_file():
            fail(f"missing {path}")
    text = source.read_text()
    begin = re.search(r"^module xde\b", text, re.MULTILINE)
    if not begin:
        fail(f"no module xde in {source}")
    end = text.index("endmodule", begin.start())
    body = text[begin.start():end]
    cells = read_cells(body)

    # Watch flops of scan_mode and their buffered outputs
    watched = []
    for name in WATCHERS:
        if name not in cells or "Q" not in cells[name]["pins"]:
            fail(f"no flop {name} with a Q output in {source}")
        watched.append(same_polarity(cells, cells[name]["pins"]["Q"]))
    both = readers(cells, watched[0]) & readers(cells, watched[1])

    enable = ENABLE.search(chains.read_text())
    if not enable:
        fail(f"{chains} names no scan enable net")
    shift_cells = {cell for cell in both
                   if enable[1] in same_polarity(cells, cells[cell]["pins"].get("X", ""))}
    clear_cells = sorted(both - shift_cells)
    if len(shift_cells) != 1 or not clear_cells:
        fail(f"{len(shift_cells)} shift enable and {len(clear_cells)} clear cells read both "
             f"watch flops, one shift enable and at least one clear expected")

    edits = []
    if args.cut in ("clear", "fall"):
        # Synthesis may duplicate the clear, so every copy is cut. The clear
        # is the difference of the two flops, so its inactive level is 0 for
        # an XOR and 1 for an XNOR.
        for name in clear_cells:
            cell = cells[name]
            if not re.fullmatch(r"sg13g2_x(n?)or2_\d+", cell["type"]):
                fail(f"clear cell {name} is a {cell['type']}, not a two-input XOR or XNOR")
            pin = "X" if "X" in cell["pins"] else "Y"
            net = cell["pins"][pin]
            start, stop = cell["span"]
            open_net = f"scan_cut_open_{len(edits)}"
            statement = reconnect(body[start:stop], pin, net, open_net)
            if args.cut == "clear":
                level = "1'b1" if "xnor" in cell["type"] else "1'b0"
                driver = level
                loads = len(readers(cells, {net}))
                print(f"scan_cut: clear cut, {name} ({cell['type']}) output {net} tied to {level}, "
                      f"{loads} load{'s' if loads != 1 else ''}")
            else:
                # The clear then acts only while mode_seen is set and
                # mode_settled is not, which is the rise of scan_mode.
                inputs = {pin: net for pin, net in cell["pins"].items() if pin not in OUTPUTS}
                seen = [net for net in inputs.values() if net in watched[0]]
                settled = [net for net in inputs.values() if net in watched[1]]
                if len(inputs) != 2 or len(seen) != 1 or len(settled) != 1:
                    fail(f"clear cell {name} does not read each watch flop on one of two pins")
                rise = f"{reference(seen[0])} & ~{reference(settled[0])}"
                driver = f"~({rise})" if "xnor" in cell["type"] else f"({rise})"
                print(f"scan_cut: fall cut, {name} ({cell['type']}) output {net} driven by {rise}, "
                      f"so this clear acts at the rise of scan_mode only")
            edits.append((start, stop, f" wire {open_net};\n{statement}\n"
                                       f" assign {reference(net)} = {driver};"))
    elif args.cut == "capture":
        # The functional input of the first flop of chain 0 is inverted, which
        # the shift path does not see.
        first = first_flop(chains)
        if first not in cells or "D" not in cells[first]["pins"]:
            fail(f"no scan flop {first} with a D input in {source}")
        cell = cells[first]
        net = cell["pins"]["D"]
        start, stop = cell["span"]
        statement = reconnect(body[start:stop], "D", net, "scan_cut_inverted")
        edits.append((start, stop, f" wire scan_cut_inverted;\n assign scan_cut_inverted = "
                                   f"~{reference(net)};\n{statement}"))
        print(f"scan_cut: capture cut, {first} ({cell['type']}) D input inverted from {net}")
    elif args.cut == "output":
        # The second input of every output gate is tied high, so scan_out
        # follows the last flop of its chain in every mode, as with no gate.
        shift_name = next(iter(shift_cells))
        enables = same_polarity(cells, cells[shift_name]["pins"]["X"])
        gates = {int(match[1]): name for name in cells if (match := OUTPUT_GATE.fullmatch(name))}
        if sorted(gates) != list(range(CHAIN_COUNT)):
            fail(f"{len(gates)} output gates scan_out_gate_N in {source}, {CHAIN_COUNT} expected")
        for index, name in sorted(gates.items()):
            cell = cells[name]
            pins = [pin for pin, net in cell["pins"].items()
                    if pin not in OUTPUTS and net in enables]
            if not re.fullmatch(r"sg13g2_and2_\d+", cell["type"]) or len(pins) != 1:
                fail(f"output gate {name} is a {cell['type']} with {len(pins)} inputs on the "
                     f"shift enable, a two-input AND with one expected")
            start, stop = cell["span"]
            net = cell["pins"][pins[0]]
            edits.append((start, stop, reconnect(body[start:stop], pins[0], net, "1'b1")))
            print(f"scan_cut: output cut, {name} ({cell['type']}) pin {pins[0]} tied to 1'b1 "
                  f"from {net}")
    else:
        name = shift_cells.pop()
        cell = cells[name]
        start, stop = cell["span"]
        statement = body[start:stop]
        tied = []
        for pin, net in cell["pins"].items():
            if pin not in OUTPUTS and (net in watched[0] or net in watched[1]):
                statement = reconnect(statement, pin, net, "1'b1")
                tied.append(pin)
        if len(tied) != 2:
            fail(f"shift enable cell {name} reads the watch flops on {len(tied)} pins, two expected")
        edits.append((start, stop, statement))
        print(f"scan_cut: shift cut, {name} ({cell['type']}) pins {' and '.join(tied)} tied to 1'b1, "
              f"so the chains shift from the first edge after scan_mode rises")

    for start, stop, replacement in sorted(edits, reverse=True):
        body = body[:start] + replacement + body[stop:]
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text[:begin.start()] + body + text[end:])
    print(f"scan_cut: wrote {output}")


if __name__ == "__main__":
    main()
