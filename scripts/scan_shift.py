#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py : shift simulation through every scan chain
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks" / "scan_shift"
SIMULATE = ROOT / "tools" / "scan_shift_sim.sh"
CHAIN_COUNT = 8
PERIOD_NS = 40
WARMUP_CYCLES = 4
ALTERNATING_BITS = 64
FLOP_DELAY_NS = 0.1
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
EDGE_FLOP = re.compile(r"sg13g2_s?df\w+")


def fail(message):
    print(f"scan_shift: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def relative(path):
    try:
        return Path(path).relative_to(ROOT)
    except ValueError:
        return path


# --------------------------------------------------------------------------
# Chain report
# --------------------------------------------------------------------------

SUMMARY = re.compile(r"(\d+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+)\s+(\d+)")
TOTAL = re.compile(r"(scan_flops|synchronizer_pairs|lockup_latches)\s+(\d+)")
ENABLE = re.compile(r"scan_enable\s+\S+\s+\((\d+) scan flops\)")
SYNCHRONIZER = re.compile(r"synchronizer\s+\S+\s+>\s+\S+\s+\S+")
CHAIN = re.compile(r"chain\s+(\d+)")
LOCKUP = re.compile(r"lockup\s+(\S+)\s+(\S+)>(\S+)")
POSITION = re.compile(r"(\d+)\s+(\S+)\s+(\S+)")


def read_chains(path):
    if not path.is_file():
        fail(f"missing chain report {relative(path)}")
    summary = {}
    totals = {}
    chains = {}
    lockups = {}
    current = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        where = f"{relative(path)}:{number}"
        if not line or line.startswith("#") or line.startswith("chain  length"):
            continue
        if match := CHAIN.fullmatch(line):
            current = int(match[1])
            if current in chains:
                fail(f"{where}: chain {current} is listed twice")
            chains[current] = []
            lockups[current] = []
        elif current is None and (match := SUMMARY.fullmatch(line)):
            chain, length, scan_in, scan_out = (int(match[i]) for i in range(1, 5))
            if not chain == scan_in == scan_out:
                fail(f"{where}: chain {chain} is not between scan_in[{chain}] and scan_out[{chain}]")
            summary[chain] = {"length": length, "lockups": int(match[6])}
        elif current is None and (match := TOTAL.fullmatch(line)):
            totals[match[1]] = int(match[2])
        elif current is None and (ENABLE.fullmatch(line) or SYNCHRONIZER.fullmatch(line)):
            continue
        elif current is not None and (match := LOCKUP.fullmatch(line)):
            lockups[current].append(match[1])
        elif current is not None and (match := POSITION.fullmatch(line)):
            if int(match[1]) != len(chains[current]):
                fail(f"{where}: position {match[1]} out of order")
            chains[current].append(match[3])
        else:
            fail(f"{where}: cannot parse '{line}'")

    if sorted(summary) != list(range(CHAIN_COUNT)) or sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{relative(path)} does not list chains 0 to {CHAIN_COUNT - 1} in both sections")
    for chain in range(CHAIN_COUNT):
        if len(lockups[chain]) != summary[chain]["lockups"]:
            fail(f"chain {chain}: {len(lockups[chain])} lockup latches listed, "
                 f"{summary[chain]['lockups']} in the summary")
    for key in ("scan_flops", "lockup_latches"):
        if key not in totals:
            fail(f"{relative(path)} has no {key} line")
    flops = [name for chain in range(CHAIN_COUNT) for name in chains[chain]]
    if len(flops) != totals["scan_flops"]:
        fail(f"{len(flops)} flops listed in the chains, {totals['scan_flops']} in scan_flops")
    if len(set(flops)) != len(flops):
        fail("a flop is listed in more than one position")
    return summary, chains, lockups


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

PORT = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def read_netlist(path):
    if not path.is_file():
        fail(f"missing netlist {relative(path)}")
    ports = []
    cells = {}
    in_top = False
    for line in path.read_text().splitlines():
        if line.startswith("module "):
            in_top = line.split()[1].split("(")[0] == "xde"
            continue
        if not in_top:
            continue
        if match := PORT.match(line):
            width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else 1
            ports.append((match[1], match[4], width))
        elif (match := INSTANCE.match(line)) and match[1] not in ("module", "wire", "assign"):
            cells[match[2].lstrip("\\")] = match[1]
    if not ports or not cells:
        fail(f"no module xde with ports and cells in {relative(path)}")
    return ports, cells


def check_netlist(cells, chains, lockups):
    listed = {name for flops in chains.values() for name in flops}
    for name in sorted(listed):
        if name not in cells:
            fail(f"chain flop {name} is not in the netlist")
        if not SCAN_FLOP.fullmatch(cells[name]):
            fail(f"chain flop {name} is a {cells[name]}, not a scan flop")
    unlisted = sorted(name for name, cell in cells.items()
                      if SCAN_FLOP.fullmatch(cell) and name not in listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are in no chain, first {unlisted[0]}")
    for chain, names in lockups.items():
        for name in names:
            if name not in cells:
                fail(f"chain {chain}: lockup latch {name} is not in the netlist")


# --------------------------------------------------------------------------
# Models
# --------------------------------------------------------------------------

def kit_models(cells):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cell_models = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
    for path in models + [cell_models]:
        if not path.is_file():
            fail(f"missing kit model {path}")

    # Every flop gets a small clock-to-Q delay, so that a flop behind a
    # deeper clock branch or a clock gate cannot take its neighbour's new
    # value in the same time step, whatever order the simulator gives
    # zero-delay events.
    module = None
    delayed = set()
    lines = []
    for line in cell_models.read_text().splitlines():
        if line.startswith("module "):
            module = line.split()[1]
        if module and EDGE_FLOP.fullmatch(module):
            replaced = re.sub(r"^(\s*)buf \((Q|Q_N), ", rf"\1buf #{FLOP_DELAY_NS} (\2, ", line)
            if replaced != line:
                delayed.add(module)
                line = replaced
        lines.append(line)
    for cell in sorted({cell for cell in cells.values() if EDGE_FLOP.fullmatch(cell)} - delayed):
        fail(f"no Q output found to delay in the kit model of {cell}")
    copy = BUILD / "sg13g2_stdcell_q_delay.v"
    copy.write_text("\n".join(lines) + "\n")
    models.append(copy)

    macros = sorted({cell for cell in cells.values() if cell.startswith("RM_IHPSG13_")})
    if macros:
        sram = kit / "sg13g2_sram" / "verilog"
        models.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        models.extend(sram / f"{macro}.v" for macro in macros)
    for path in models:
        if not path.is_file():
            fail(f"missing model {path}")
    unknown = sorted({cell for cell in cells.values()
                      if not cell.startswith(("sg13g2_", "RM_IHPSG13_"))})
    if unknown:
        fail(f"cells without a kit model: {', '.join(unknown)}")
    return models


# --------------------------------------------------------------------------
# Patterns
# --------------------------------------------------------------------------

def patterns(summary, margin):
    # Alternating bits, then a walking one at a place of its own in each
    # chain, then pseudo-random bits while the pattern is flushed out.
    longest = max(entry["length"] for entry in summary.values())
    pattern_bits = longest + margin
    total = pattern_bits + longest + margin
    streams = {}
    for chain in range(CHAIN_COUNT):
        bits = [(index + chain) % 2 for index in range(ALTERNATING_BITS)]
        bits += [0] * (pattern_bits - ALTERNATING_BITS)
        bits[ALTERNATING_BITS + 16 + 11 * chain] = 1
        state = 0xACE1 ^ (chain * 0x1F3D)
        while len(bits) < total:
            state = (state >> 1) ^ (0xB400 if state & 1 else 0)
            bits.append(state & 1)
        streams[chain] = bits
    return streams, total


# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------

def escaped(name):
    return f"\\{name} "


def write_bench(path, ports, chains, cycles, stimulus, dump):
    inputs = {"core_clk": "clock", "ring_clk": "clock", "core_rst_n": "1'b1",
              "ring_rst_n": "1'b1", "scan_mode": "1'b1", "scan_en": "1'b1",
              "scan_in": "scan_in"}
    lines = [
        "// generated by scripts/scan_shift.py; do not edit",
        "`timescale 1ns/10ps",
        "",
        "module scan_shift_tb;",
        "",
        "  reg clock = 1'b0;",
        f"  reg [{CHAIN_COUNT - 1}:0] scan_in = '0;",
        f"  reg [{CHAIN_COUNT - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer dump;",
        "",
    ]
    for direction, name, width in ports:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")

    connections = []
    for direction, name, width in ports:
        if direction == "output":
            connections.append(f"    .{name}({name})")
        elif name in inputs:
            connections.append(f"    .{name}({inputs[name]})")
        else:
            connections.append(f"    .{name}({width}'d0)")
    lines += ["", "  xde dut (", ",\n".join(connections), "  );", ""]

    lines += [f"  always #{PERIOD_NS // 2} clock = ~clock;", ""]
    for chain, flops in chains.items():
        state = ", ".join(f"dut.{escaped(name)}.Q" for name in reversed(flops))
        lines += [f"  wire [{len(flops) - 1}:0] chain_{chain} = {{{state}}};"]

    lines += [
        "",
        "  initial begin",
        f"    $readmemb(\"{stimulus}\", stimulus);",
        f"    dump = $fopen(\"{dump}\", \"w\");",
        f"    repeat ({WARMUP_CYCLES}) @(posedge clock);",
        "    @(negedge clock);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        "      @(negedge clock);",
    ]
    for chain in chains:
        lines.append(f"      $fdisplay(dump, \"%0d {chain} %b %b\", cycle, "
                     f"scan_out[{chain}], chain_{chain});")
    lines += [
        "    end",
        "    $fdisplay(dump, \"done %0d\", cycle);",
        "    $fclose(dump);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

def read_dump(path, chains, cycles):
    if not path.is_file():
        fail(f"the simulation wrote no {relative(path)}")
    outputs = {chain: [] for chain in chains}
    states = {chain: [] for chain in chains}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["done"] and len(fields) == 2 and int(fields[1]) == cycles:
            finished = True
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{relative(path)}:{number}: cannot parse '{line[:60]}'")
        cycle, chain = int(fields[0]), int(fields[1])
        if chain not in chains or cycle != len(outputs[chain]):
            fail(f"{relative(path)}:{number}: unexpected cycle {cycle} of chain {chain}")
        if len(fields[3]) != len(chains[chain]):
            fail(f"{relative(path)}:{number}: {len(fields[3])} flop values for "
                 f"{len(chains[chain])} flops")
        outputs[chain].append(fields[2])
        # The concatenation prints the last flop first.
        states[chain].append(fields[3][::-1])
    if not finished or any(len(values) != cycles for values in outputs.values()):
        fail(f"the simulation stopped before the last of {cycles} cycles")
    return outputs, states


def delay_of(values, bits, limit):
    # Cycles after which values[k] repeats bits[k - delay + 1] over the
    # whole run, or None when no delay fits.
    for delay in range(1, limit + 1):
        if all(values[cycle] == str(bits[cycle - delay + 1])
               for cycle in range(delay - 1, len(values))):
            return delay
    return None


def judge(summary, chains, outputs, states, streams, cycles):
    rows = []
    failures = []
    for chain in range(CHAIN_COUNT):
        length = summary[chain]["length"]
        bits = streams[chain]
        measured = delay_of(outputs[chain], bits, cycles)

        wrong = []
        for position, name in enumerate(chains[chain]):
            values = [states[chain][cycle][position] for cycle in range(cycles)]
            if not all(values[cycle] == str(bits[cycle - position])
                       for cycle in range(position, cycles)):
                found = delay_of(values, bits, cycles)
                wrong.append((position, name, None if found is None else found - 1))

        shown = "none" if measured is None else str(measured)
        verdict = "pass" if measured == length and not wrong else "FAIL"
        rows.append((chain, length, shown, len(chains[chain]) - len(wrong), verdict))
        if measured != length:
            failures.append(f"chain {chain}: scan_out follows scan_in after {shown} cycles, "
                            f"the report gives {length}")
        for position, name, found in wrong[:4]:
            where = "no position" if found is None else f"position {found}"
            failures.append(f"chain {chain}: {name} listed at position {position} "
                            f"holds the bits of {where}")
        if len(wrong) > 4:
            failures.append(f"chain {chain}: {len(wrong) - 4} more flops out of place")
    return rows, failures


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain.")
    parser.add_argument("netlist", nargs="?", default="build/xde/views/xde.v")
    parser.add_argument("--chains", default="build/xde/scan_chains.txt")
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    netlist = Path(os.path.abspath(ROOT / args.netlist))
    summary, chains, lockups = read_chains(Path(os.path.abspath(ROOT / args.chains)))
    for chain in range(CHAIN_COUNT):
        if summary[chain]["length"] <= 0:
            fail(f"chain {chain} has length {summary[chain]['length']}")
    ports, cells = read_netlist(netlist)
    check_netlist(cells, chains, lockups)
    if not SIMULATE.is_file():
        fail(f"missing {relative(SIMULATE)}")

    BUILD.mkdir(parents=True, exist_ok=True)
    models = kit_models(cells)
    streams, cycles = patterns(summary, args.margin)

    stimulus = BUILD / "stimulus.mem"
    dump = BUILD / "shift.txt"
    log = BUILD / "sim.log"
    bench = BUILD / "scan_shift_tb.sv"
    files = BUILD / "files.f"
    for path in (dump, log):
        path.unlink(missing_ok=True)
    stimulus.write_text("".join(
        "".join(str(streams[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))) + "\n"
        for cycle in range(cycles)))
    write_bench(bench, ports, chains, cycles, stimulus, dump)
    files.write_text("".join(f"{path}\n" for path in [netlist, *models, bench]))

    # Simulation
    print(f"scan_shift: {len(cells)} cells, {CHAIN_COUNT} chains, {cycles} shift cycles "
          f"at {PERIOD_NS} ns, netlist {relative(netlist)}")
    try:
        with open(log, "w") as out:
            result = subprocess.run([str(SIMULATE), str(files)], cwd=ROOT, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation did not end within {args.timeout} s, see {relative(log)}")
    except OSError as error:
        fail(f"cannot start {relative(SIMULATE)}: {error}")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-10:]
        print("\n".join(tail), file=sys.stderr)
        fail(f"the simulator exited with {result.returncode}, see {relative(log)}")

    # Comparison
    outputs, states = read_dump(dump, chains, cycles)
    rows, failures = judge(summary, chains, outputs, states, streams, cycles)
    print(f"{'chain':<6} {'length':>7} {'measured':>9} {'flops in place':>15}  result")
    for chain, length, measured, in_place, verdict in rows:
        print(f"{chain:<6} {length:>7} {measured:>9} {in_place:>15}  {verdict}")
    if failures:
        for failure in failures:
            print(f"scan_shift: {failure}", file=sys.stderr)
        fail(f"{len(failures)} finding{'s' if len(failures) > 1 else ''} on {relative(netlist)}")
    print(f"scan_shift: PASS, every chain shifts its listed length on {relative(netlist)}")


if __name__ == "__main__":
    main()
