#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py : scan shift, secret clear and capture of every chain
# ==========================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "scan_shift_sim.sh"
SECRET_BENCH = [ROOT / "tb" / "xde_tb_pkg.sv", ROOT / "tb" / "xde_ring_master.sv",
                ROOT / "tb" / "scan_secret_tb.sv"]
CHAIN_COUNT = 8
PERIOD_NS = 40
WARMUP_CYCLES = 4
ALTERNATING_BITS = 64
FLOP_DELAY_NS = 0.1
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
EDGE_FLOP = re.compile(r"sg13g2_s?df\w+")

# Registers that the secret clear empties, with their widths
SECRETS = {
    "u_key.key_enc_q":    128,
    "u_key.key_mac_q":    128,
    "u_key.k1_q":         128,
    "u_mac.state":        128,
    "u_mac.round_key":    128,
    "u_ctr.state":        128,
    "u_ctr.round_key":    128,
    "u_ctr.entry_first":  256,
    "u_ctr.entry_second": 256,
}

# Keys of the secret case. The CMAC key is the example key of NIST SP
# 800-38B, whose published K1 checks the reference model first.
KEY_ENC = 0x000102030405060708090A0B0C0D0E0F
KEY_MAC = 0x2B7E151628AED2A6ABF7158809CF4F3C
KEY_MAC_K1 = 0xFBEED618357133667C85E08F7236A8DE
REQUEST_LINE = 0x0012345
STATUS_READY = 0x3
EARLY_SHIFTS = 4

# Samples of scan_out before the clear, as the secret bench takes them
WINDOW_CYCLES = {"functional": 200, "enable": 32, "rise": 3}
WINDOW_NAMES = {"functional": "functional cycles with scan_en low",
                "enable":     "functional cycles with scan_en high",
                "rise":       "samples between the rise and the second edge"}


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

def kit_models(cells, scratch):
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
    copy = scratch / "sg13g2_stdcell_q_delay.v"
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
# Secret clear
# --------------------------------------------------------------------------

INDEXED = re.compile(r"(.+)\[(\d+)\]")


def secret_flops(chains):
    found = {name: {} for name in SECRETS}
    for chain, names in chains.items():
        for position, name in enumerate(names):
            match = INDEXED.fullmatch(name.split("$")[0])
            if match and match[1] in found:
                found[match[1]][int(match[2])] = (chain, position, name)
    for register, width in SECRETS.items():
        if sorted(found[register]) != list(range(width)):
            fail(f"{len(found[register])} of the {width} flops of {register} are in the chains")
    return found


def reference_values():
    sys.path.insert(0, str(ROOT / "model"))
    try:
        import xde_model
    except ImportError as error:
        fail(f"cannot load the reference model: {error}")

    def number(block):
        return int.from_bytes(block, "big")

    key_enc = KEY_ENC.to_bytes(16, "big")
    key_mac = KEY_MAC.to_bytes(16, "big")
    k1 = number(xde_model.cmac_subkeys(key_mac)[0])
    if k1 != KEY_MAC_K1:
        fail(f"the reference model gives K1 {k1:032x} for the SP 800-38B example key")
    line = [xde_model.keystream(key_enc, 0, REQUEST_LINE + slot) for slot in range(2)]
    address = xde_model.aes128_encrypt(key_mac, xde_model.address_block(0, REQUEST_LINE))

    # The line sits in entry slot 0 and its prefetch in slot 1. The CTR state
    # keeps the last block it made, and the MAC state the address block of
    # the line, whose data never arrives. The round keys are only required
    # to hold a 1 in every 128 bits.
    return {
        "u_key.key_enc_q":    KEY_ENC,
        "u_key.key_mac_q":    KEY_MAC,
        "u_key.k1_q":         k1,
        "u_mac.state":        number(address),
        "u_ctr.state":        number(line[1][1]),
        "u_ctr.entry_first":  number(line[1][0]) << 128 | number(line[0][0]),
        "u_ctr.entry_second": number(line[1][1]) << 128 | number(line[0][1]),
    }


def write_taps(path, chains, secrets):
    secret_positions = {(chain, position) for flops in secrets.values()
                        for chain, position, _ in flops.values()}
    lines = [
        "// generated by scripts/scan_shift.py; do not edit",
        "",
        "module scan_secret_taps;",
        "",
    ]
    for chain, flops in chains.items():
        state = ", ".join(f"scan_secret_tb.dut.{escaped(name)}.Q" for name in reversed(flops))
        lines.append(f"  wire [{len(flops) - 1}:0] chain_{chain} = {{{state}}};")
    ends = ", ".join(f"chain_{chain}[{len(chains[chain]) - 1}]"
                     for chain in reversed(range(CHAIN_COUNT)))
    lines += ["", "  // Last flop of each chain, chain 7 first",
              f"  wire [{CHAIN_COUNT - 1}:0] chain_end = {{{ends}}};", ""]
    for chain, flops in chains.items():
        mask = "".join("1" if (chain, position) in secret_positions else "0"
                       for position in reversed(range(len(flops))))
        lines += [f"  logic [{len(flops) - 1}:0] held_{chain};",
                  f"  localparam logic [{len(flops) - 1}:0] SECRET_{chain} = {len(flops)}'b{mask};"]

    lines += ["", "  task automatic write_state(input integer file, input string label);"]
    for chain in chains:
        lines.append(f"    $fdisplay(file, \"%s {chain} %b\", label, chain_{chain});")
    lines += ["  endtask", "", "  task automatic save_held();"]
    for chain in chains:
        lines.append(f"    held_{chain} = chain_{chain};")
    lines += ["  endtask", "",
              "  // scan_in bits that leave each chain's held state in place",
              "  function automatic logic [7:0] held_bits(input int position,",
              "                                            input bit zero_secrets);",
              "    held_bits = '0;"]
    for chain, flops in chains.items():
        lines.append(f"    if (position < {len(flops)})")
        lines.append(f"      held_bits[{chain}] = held_{chain}[position] & "
                     f"~(zero_secrets & SECRET_{chain}[position]);")
    lines += ["  endfunction", "", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def secret_stimulus(summary, margin):
    longest = max(entry["length"] for entry in summary.values())
    cycles = longest + margin
    streams = {}
    for chain in range(CHAIN_COUNT):
        state = 0x1D0F ^ (chain * 0x2A65)
        bits = []
        while len(bits) < cycles:
            state = (state >> 1) ^ (0xB400 if state & 1 else 0)
            bits.append(state & 1)
        streams[chain] = bits
    return streams, cycles


def read_secret_dump(path, chains, cycles, labels=("held", "cleared")):
    if not path.is_file():
        fail(f"the simulation wrote no {relative(path)}")
    record = {label: {} for label in labels}
    record.update(out=[], port=[], window={phase: [] for phase in WINDOW_CYCLES})
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        where = f"{relative(path)}:{number}"
        if fields[:1] == ["status"] and len(fields) == 3:
            record["status"] = (fields[1], fields[2] == "1")
        elif fields[:1] == ["request"] and len(fields) == 4:
            record["request"] = (fields[2] == "1", int(fields[3]))
        elif fields[:1] == ["tag"] and len(fields) == 3:
            record["tag"] = (int(fields[1], 16), int(fields[2]))
        elif fields[:1] == ["fall_status"] and len(fields) == 3:
            record["fall_status"] = (fields[1], fields[2] == "1")
        elif fields[:1] == ["port"] and len(fields) == 13 and fields[1].isdigit():
            if int(fields[1]) != len(record["port"]):
                fail(f"{where}: unexpected port cycle {fields[1]}")
            record["port"].append(" ".join(fields[2:]))
        elif len(fields) == 3 and fields[0] in labels and fields[1].isdigit():
            chain = int(fields[1])
            if chain not in chains or len(fields[2]) != len(chains[chain]):
                fail(f"{where}: {len(fields[2])} flop values for chain {chain}")
            # The concatenation prints the last flop first.
            record[fields[0]][chain] = fields[2][::-1]
        elif fields[:1] == ["window"] and len(fields) == 5 and fields[1] in WINDOW_CYCLES \
                and fields[2].isdigit() and len(fields[3]) == len(fields[4]) == CHAIN_COUNT:
            samples = record["window"][fields[1]]
            if int(fields[2]) != len(samples):
                fail(f"{where}: unexpected {fields[1]} sample {fields[2]}")
            # Bit 7 is printed first in both fields.
            samples.append((fields[3][::-1], fields[4][::-1]))
        elif fields[:1] == ["out"] and len(fields) == 3 and len(fields[2]) == CHAIN_COUNT:
            if int(fields[1]) != len(record["out"]):
                fail(f"{where}: unexpected cycle {fields[1]}")
            # scan_out[7] is printed first.
            record["out"].append(fields[2][::-1])
        elif fields[:1] == ["done"] and len(fields) == 2 and int(fields[1]) == cycles:
            finished = True
        else:
            fail(f"{where}: cannot parse '{line[:60]}'")
    if any(key not in record for key in ("status", "request", "tag")):
        fail("the simulation stopped before the key load ended")
    for label in labels:
        if sorted(record[label]) != sorted(chains):
            fail(f"the simulation wrote the {label} state of {len(record[label])} chains")
    if not finished or len(record["out"]) != cycles:
        fail(f"the simulation stopped before the last of {cycles} shift cycles")
    for phase, count in WINDOW_CYCLES.items():
        if len(record["window"][phase]) != count:
            fail(f"the simulation wrote {len(record['window'][phase])} {phase} samples of "
                 f"scan_out, {count} expected")
    return record


def early_shift(flops, held, unloaded):
    # The offset at which every held bit of a register reaches scan_out
    # ahead of its own flop, as when the chains shift before the clear.
    for offset in range(1, EARLY_SHIFTS + 1):
        compared = [(held[chain][position], unloaded[chain][position + offset])
                    for chain, position, _ in flops.values()
                    if position + offset < len(unloaded[chain])]
        if len(compared) >= 32 and all(value == out for value, out in compared):
            return offset, len(compared)
    return None, 0


def judge_secret(summary, chains, secrets, expected, record, streams, cycles):
    failures = []
    status, status_ok = record["status"]
    if not status_ok or int(status, 16) & STATUS_READY != STATUS_READY:
        failures.append(f"STATUS reads {status} after the key load, K1 is not ready")
    taken, waited = record["request"]
    if not taken:
        failures.append(f"the request was not accepted within {waited} cycles")
    block, words = record["tag"]
    if block != REQUEST_LINE >> 2 or words != 8:
        failures.append(f"the first flash command reads block {block:07x} and took {words} words, "
                        f"not the tag group of line {REQUEST_LINE:07x}")

    # scan_out before shift k gives the flop at position length - 1 - k,
    # then the bits of scan_in follow.
    unloaded = {}
    chain_rows = []
    for chain in range(CHAIN_COUNT):
        length = summary[chain]["length"]
        if length != len(chains[chain]):
            failures.append(f"chain {chain}: the report gives length {length} and lists "
                            f"{len(chains[chain])} flops")
        length = min(length, len(chains[chain]))
        unloaded[chain] = "".join(record["out"][summary[chain]["length"] - 1 - position][chain]
                                  for position in range(length))
        cleared = record["cleared"][chain]
        moved = [position for position in range(length)
                 if unloaded[chain][position] != cleared[position]]
        for position in moved[:4]:
            failures.append(f"chain {chain}: scan_out gives {unloaded[chain][position]} for "
                            f"{chains[chain][position]} at position {position}, which holds "
                            f"{cleared[position]}")
        if len(moved) > 4:
            failures.append(f"chain {chain}: {len(moved) - 4} more positions differ from the "
                            f"held state")
        delay = summary[chain]["length"]
        follows = all(record["out"][delay + index][chain] == str(streams[chain][index])
                      for index in range(cycles - delay))
        if not follows:
            failures.append(f"chain {chain}: scan_out does not repeat scan_in after {delay} cycles")
        secret_count = sum(1 for flops in secrets.values() for entry in flops.values()
                           if entry[0] == chain)
        verdict = "pass" if not moved and follows else "FAIL"
        chain_rows.append((chain, length, length - len(moved), secret_count, verdict))

    # Every secret flop must hold its value before the switch and shift out
    # as 0, and its held bits must not reach scan_out a few shifts early.
    register_rows = []
    leaks = 0
    for register, flops in secrets.items():
        held_ones = cleared_ones = 0
        wrong = 0
        empty = False
        named = []
        for index, (chain, position, name) in sorted(flops.items()):
            held = record["held"][chain][position]
            held_ones += held == "1"
            cleared_ones += record["cleared"][chain][position] != "0"
            if register in expected and held != str((expected[register] >> index) & 1):
                wrong += 1
            if unloaded[chain][position] != "0":
                named.append((chain, position, name, held, unloaded[chain][position]))
        for slot in range(0, SECRETS[register], 128):
            empty |= all(record["held"][flops[index][0]][flops[index][1]] != "1"
                         for index in range(slot, slot + 128))
        offset, reached = early_shift(flops, record["held"], unloaded)

        if wrong:
            held_value = "WRONG"
            failures.append(f"{register}: {wrong} of {len(flops)} flops differ from the loaded "
                            f"value before the switch")
        elif empty:
            held_value = "EMPTY"
            failures.append(f"{register}: 128 flops hold no 1 before the switch, so their clear "
                            f"is not exercised")
        else:
            held_value = "exact" if register in expected else "non-zero"
        if named:
            chain, position, name, held, value = named[0]
            failures.append(f"{register}: {len(named)} flops shift out non-zero, first {name} "
                            f"(chain {chain}, position {position}), held {held}, shifts out {value}")
        if offset:
            failures.append(f"{register}: all {reached} held bits in reach shift out {offset} "
                            f"position{'s' if offset > 1 else ''} ahead of their flops")
        leaks += bool(named or offset)
        verdict = "pass" if not (named or offset or wrong or empty) else "FAIL"
        register_rows.append((register, len(flops), held_ones, held_value, cleared_ones,
                              len(named), verdict))
    return chain_rows, register_rows, leaks, failures


def judge_window(chains, secrets, record):
    # scan_out must stay 0 until the shift enable, which follows the clear.
    secret_names = {name for flops in secrets.values() for _, _, name in flops.values()}
    rows = []
    leaks = []
    failures = []
    for chain, names in chains.items():
        last = names[-1]
        secret = last in secret_names
        ones = 0
        shown = {}
        for phase in WINDOW_CYCLES:
            samples = record["window"][phase]
            ones += sum(end[chain] == "1" for _, end in samples)
            high = [index for index, (out, _) in enumerate(samples) if out[chain] != "0"]
            shown[phase] = len(high)
            if high:
                out, end = samples[high[0]]
                failures.append(f"chain {chain}: scan_out[{chain}] is not 0 in {len(high)} of "
                                f"{len(samples)} {WINDOW_NAMES[phase]}, first sample {high[0]} "
                                f"reads {out[chain]} while {last} holds {end[chain]}")
        if secret and any(shown.values()):
            leaks.append(chain)
        verdict = "FAIL" if any(shown.values()) else "pass"
        rows.append((chain, last.split("$")[0], "yes" if secret else "no", ones,
                     *shown.values(), verdict))
    return rows, leaks, failures


def run_secret_bench(netlist, chains, secrets, models, scratch, name, streams, cycles,
                     extra, timeout):
    for path in SECRET_BENCH:
        if not path.is_file():
            fail(f"missing {relative(path)}")
    stimulus = scratch / "secret_stimulus.mem"
    dump = scratch / f"{name}.txt"
    log = scratch / f"{name}_sim.log"
    taps = scratch / "scan_secret_taps.sv"
    files = scratch / "secret_files.f"
    for path in (dump, log):
        path.unlink(missing_ok=True)
    stimulus.write_text("".join(
        "".join(str(streams[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))) + "\n"
        for cycle in range(cycles)))
    write_taps(taps, chains, secrets)
    files.write_text("".join(f"{path}\n" for path in [netlist, *models, taps, *SECRET_BENCH]))
    plusargs = [f"+key_enc={KEY_ENC:032x}", f"+key_mac={KEY_MAC:032x}", f"+dump={dump}",
                f"+line={REQUEST_LINE:07x}", f"+stimulus={stimulus}", f"+cycles={cycles}", *extra]
    seconds = simulate(files, "scan_secret_tb", plusargs, log, timeout)
    return dump, seconds


def secret_case(netlist, ports, cells, summary, chains, models, scratch, options):
    secrets = secret_flops(chains)
    expected = reference_values()
    streams, cycles = secret_stimulus(summary, options.margin)

    key_bits = sum(len(secrets[name]) for name in secrets if name.startswith("u_key."))
    secret_bits = sum(len(flops) for flops in secrets.values())
    print(f"scan_shift: secret case, keys and K1 loaded, {secret_bits} secret flops "
          f"({key_bits} of keys and K1), {cycles} shift cycles, netlist {relative(netlist)}")
    dump, seconds = run_secret_bench(netlist, chains, secrets, models, scratch, "secret",
                                     streams, cycles, [], options.timeout)

    record = read_secret_dump(dump, chains, cycles)
    chain_rows, register_rows, leaks, failures = judge_secret(
        summary, chains, secrets, expected, record, streams, cycles)
    window_rows, window_leaks, window_failures = judge_window(chains, secrets, record)
    failures += window_failures
    print(f"{'chain':<6} {'length':>7} {'unloaded':>9} {'secret flops':>13}  result")
    for chain, length, unloaded, secret_count, verdict in chain_rows:
        print(f"{chain:<6} {length:>7} {unloaded:>9} {secret_count:>13}  {verdict}")
    print(f"{'register':<20} {'flops':>6} {'held ones':>10} {'held value':>11} "
          f"{'ones after clear':>17} {'ones shifted out':>17}  result")
    for register, count, held, value, cleared, shifted, verdict in register_rows:
        print(f"{register:<20} {count:>6} {held:>10} {value:>11} {cleared:>17} {shifted:>17}  "
              f"{verdict}")
    counts = WINDOW_CYCLES
    print(f"scan_out before the clear, samples not 0 of {counts['functional']} with scan_en "
          f"low, {counts['enable']} with scan_en high and {counts['rise']} after the rise")
    width = max(len(row[1]) for row in window_rows)
    print(f"{'chain':<6} {'last flop':<{width}} {'secret':>6} {'ones held':>10} "
          f"{'scan_en low':>12} {'scan_en high':>13} {'rise':>5}  result")
    for chain, last, secret, ones, low, high, rise, verdict in window_rows:
        print(f"{chain:<6} {last:<{width}} {secret:>6} {ones:>10} {low:>12} {high:>13} "
              f"{rise:>5}  {verdict}")
    print(f"scan_shift: secret case simulated in {seconds:.0f} s")
    if leaks:
        shifted = sum(row[5] for row in register_rows)
        print(f"scan_shift: SECRET LEAK from {leaks} of {len(SECRETS)} registers, {shifted} "
              f"secret flops shift out non-zero", file=sys.stderr)
    if window_leaks:
        ports = ", ".join(f"scan_out[{chain}]" for chain in window_leaks)
        print(f"scan_shift: SECRET LEAK before the clear on {ports}, whose chains end on a "
              f"secret flop", file=sys.stderr)
    if not failures:
        print(f"scan_shift: secret case passes, {secret_bits} secret flops shift out as 0 and "
              f"scan_out stays 0 until the shift enable")
    return failures


# --------------------------------------------------------------------------
# Scan exit
# --------------------------------------------------------------------------

FALL_LABELS = ("held", "cleared", "loaded", "fallen", "functional")
HELD_FLAGS = ("u_key.key_held_q", "u_key.k1_ready_q")
FALL_CLEAR_CYCLE = 1


def flag_positions(chains):
    found = {}
    for chain, names in chains.items():
        for position, name in enumerate(names):
            if name.split("$")[0] in HELD_FLAGS:
                found[name.split("$")[0]] = (chain, position)
    for flag in HELD_FLAGS:
        if flag not in found:
            fail(f"flop {flag} is not in the chains")
    return found


def judge_fall(chains, secrets, flags, runs):
    failures = []
    leak = False
    secret_positions = {(chain, position) for flops in secrets.values()
                        for chain, position, _ in flops.values()}

    # The chains must hold the pattern at the fall, and the held run its
    # keys, K1 and both flags.
    for label, record in runs.items():
        wrong = []
        for chain, names in chains.items():
            for position, name in enumerate(names):
                bit = record["held"][chain][position]
                if label == "zeroed" and (chain, position) in secret_positions:
                    bit = "0"
                if record["loaded"][chain][position] != bit:
                    wrong.append(name)
        if wrong:
            failures.append(f"{label} run: {len(wrong)} flops do not hold the loaded pattern at "
                            f"the fall, first {wrong[0]}")
    held = runs["held"]
    for flag, (chain, position) in flags.items():
        if held["loaded"][chain][position] != "1":
            failures.append(f"{flag} is not set at the fall, so no key is held")
    status, status_ok = held["status"]
    if not status_ok or int(status, 16) & STATUS_READY != STATUS_READY:
        failures.append(f"STATUS reads {status} after the key load, K1 is not ready")

    rows = []
    for register, flops in secrets.items():
        loaded = sum(held["loaded"][chain][position] == "1"
                     for chain, position, _ in flops.values())
        after = {label: [name for chain, position, name in flops.values()
                         if record["fallen"][chain][position] != "0"]
                 for label, record in runs.items()}
        if loaded == 0:
            failures.append(f"{register}: no flop holds a 1 at the fall, so its clear is not "
                            f"exercised")
        for label, names in after.items():
            if names:
                leak = True
                failures.append(f"{register}: {len(names)} flops are not cleared two edges after "
                                f"the fall in the {label} run, first {names[0]}")
        verdict = "pass" if loaded and not any(after.values()) else "FAIL"
        rows.append((register, len(flops), loaded, len(after["held"]), len(after["zeroed"]),
                     verdict))

    # Every output from the clear edge on, and every bit of the next unload,
    # must be the same whether or not the secret registers held their values.
    # Before that edge the secret flops still hold the loaded bits, which an
    # ungated scan_out shows, so that cycle is only counted here and left to
    # the scan_out check below.
    ports = [runs[label]["port"] for label in ("held", "zeroed")]
    differing = [cycle for cycle, (one, other) in enumerate(zip(*ports)) if one != other]
    early = [cycle for cycle in differing if cycle < FALL_CLEAR_CYCLE]
    differing = [cycle for cycle in differing if cycle >= FALL_CLEAR_CYCLE]
    if len(ports[0]) != len(ports[1]):
        failures.append(f"the runs logged {len(ports[0])} and {len(ports[1])} output cycles")
    if differing:
        leak = True
        cycle = differing[0]
        failures.append(f"outputs depend on the held secrets in {len(differing)} cycles after the "
                        f"fall, first cycle {cycle}: {ports[0][cycle]} against {ports[1][cycle]}")
    unloads = [runs[label]["out"] for label in ("held", "zeroed")]
    moved = []
    for chain, names in chains.items():
        length = len(names)
        for position in range(length):
            cycle = length - 1 - position
            if unloads[0][cycle][chain] != unloads[1][cycle][chain]:
                moved.append(names[position])
    if moved:
        leak = True
        failures.append(f"{len(moved)} flops shift out differently after the fall, first "
                        f"{moved[0]}")

    # scan_out stays 0 in functional mode, with the keys reloaded after the
    # clear as well
    secret_names = {name for flops in secrets.values() for _, _, name in flops.values()}
    high_cycles = 0
    for label, record in runs.items():
        # scan_out is the last field, bit 7 first
        outputs = [line.split()[-1][::-1] for line in record["port"]]
        if any(len(value) != CHAIN_COUNT for value in outputs):
            fail(f"the {label} run logged scan_out with other than {CHAIN_COUNT} bits")
        high = [cycle for cycle, value in enumerate(outputs) if value != "0" * CHAIN_COUNT]
        high_cycles += len(high)
        if not high:
            continue
        shown = outputs[high[0]][::-1]
        bits = {chain for cycle in high for chain in range(CHAIN_COUNT)
                if outputs[cycle][chain] != "0"}
        ends = [f"scan_out[{chain}]" for chain in sorted(bits)
                if chain in chains and chains[chain][-1] in secret_names]
        leak |= bool(ends)
        failures.append(f"scan_out is not 0 in {len(high)} of {len(record['port'])} cycles after "
                        f"the fall in the {label} run, first cycle {high[0]} reads {shown}"
                        + (f", secret flops on {', '.join(ends)}" if ends else ""))
    return rows, len(ports[0]), len(early), len(differing), len(moved), high_cycles, leak, \
        failures


def fall_case(netlist, ports, cells, summary, chains, models, scratch, options):
    secrets = secret_flops(chains)
    flags = flag_positions(chains)
    streams, cycles = secret_stimulus(summary, options.margin)
    print(f"scan_shift: fall case, held state shifted back in with keys and K1 held, "
          f"scan_mode falls, netlist {relative(netlist)}")
    runs = {}
    seconds = 0
    for label, extra in (("held", ["+fall"]), ("zeroed", ["+fall", "+zero_secrets"])):
        dump, taken = run_secret_bench(netlist, chains, secrets, models, scratch, f"fall_{label}",
                                       streams, cycles, extra, options.timeout)
        runs[label] = read_secret_dump(dump, chains, cycles, FALL_LABELS)
        if not runs[label]["port"]:
            fail(f"the {label} run logged no outputs after the fall")
        seconds += taken

    rows, compared, early, differing, moved, high, leak, failures = judge_fall(
        chains, secrets, flags, runs)
    print(f"{'register':<20} {'flops':>6} {'ones at fall':>13} {'ones after clear':>17} "
          f"{'zeroed run':>11}  result")
    for register, count, loaded, after, zeroed, verdict in rows:
        print(f"{register:<20} {count:>6} {loaded:>13} {after:>17} {zeroed:>11}  {verdict}")
    print(f"scan_shift: outputs of {compared - FALL_CLEAR_CYCLE} core cycles from the clear edge "
          f"on, {differing} differ between the held and the zeroed run ({early} before the clear "
          f"edge), {moved} unloaded flops differ")
    print(f"scan_shift: scan_out not 0 in {high} of {2 * compared} output cycles of both runs "
          f"after the fall")
    print(f"scan_shift: fall case simulated in {seconds:.0f} s")
    if leak:
        print("scan_shift: SECRET LEAK after the fall of scan_mode", file=sys.stderr)
    if not failures:
        print("scan_shift: fall case passes, nothing held reaches a flop or an output after the "
              "fall")
    return failures


# --------------------------------------------------------------------------
# Capture
# --------------------------------------------------------------------------

MODE_FLOPS = ("u_scan_ctrl.u_mode_seen", "u_scan_ctrl.u_mode_settled")
CAPTURE_PATTERNS = 4
HELD_INPUTS = {"core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_mode", "scan_en",
               "scan_in"}

# The reference netlist runs with a flop model whose state can be set, so it
# starts from the loaded pattern without a chain.
STATE_FLOP = """module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= D;
  assign Q = state;
endmodule
"""


def random_bits(seed, count):
    state = seed & 0xFFFF or 1
    bits = []
    while len(bits) < count:
        state = (state >> 1) ^ (0xB400 if state & 1 else 0)
        bits.append(state & 1)
    return bits


def reference_models(models, reference_cells, scratch):
    flops = {cell for cell in reference_cells.values() if EDGE_FLOP.fullmatch(cell)}
    if flops - {"sg13g2_dfrbpq_1"}:
        fail(f"no settable model for the reference flops {', '.join(sorted(flops))}")
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cell_models = pdk / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    text = cell_models.read_text()
    found = re.search(r"^module sg13g2_dfrbpq_1 \(.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not found:
        fail(f"no sg13g2_dfrbpq_1 in {cell_models}")
    copy = scratch / "sg13g2_stdcell_state.v"
    copy.write_text(text[:found.start()] + STATE_FLOP + text[found.end():])
    return [copy if path.name == "sg13g2_stdcell_q_delay.v" else path for path in models]


# Spare flops of the layout have no register in the reference. Their data
# input is tied low, so each captures 0, unless an alias names the register
# of the reference that the spare carries after a metal-only change.
def reference_flops(chains, reference_cells, spares=None, aliases=None):
    by_base = {}
    for name, cell in reference_cells.items():
        if EDGE_FLOP.fullmatch(cell):
            by_base.setdefault(name.split("$")[0], []).append(name)
    aliases = aliases or {}
    mapped = {}
    missing = []
    for names in chains.values():
        for name in names:
            if name in aliases:
                found = by_base.get(aliases[name].split("$")[0], [])
            elif spares and fnmatch.fnmatchcase(name, spares) and name.split("$")[0] not in by_base:
                mapped[name] = None
                continue
            else:
                found = by_base.get(name.split("$")[0], [])
            if len(found) == 1:
                mapped[name] = found[0]
            else:
                missing.append(f"{name} ({len(found)} matches)")
    if missing:
        fail(f"{len(missing)} chain flops have no single flop of the same name in the reference "
             f"netlist, first {missing[0]}")
    for name in MODE_FLOPS:
        if name not in reference_cells:
            fail(f"no flop {name} in the reference netlist")
    return mapped


def capture_inputs(ports, pattern):
    values = {}
    for direction, name, width in ports:
        if direction == "input" and name not in HELD_INPUTS:
            bits = random_bits(0x3A5C + sum(map(ord, name)) * 97 + 0x1D3 * pattern, width)
            values[name] = f"{width}'b{''.join(map(str, reversed(bits)))}"
    return values


def macro_forces(cells, instance, pattern):
    lines = []
    macros = sorted(name for name, cell in cells.items() if cell.startswith("RM_IHPSG13_"))
    for index, name in enumerate(macros):
        bits = "".join(map(str, random_bits(0x51ED + 131 * index + 0x2B9 * pattern, 64)))
        lines.append(f"    force {instance}.{escaped(name)}.A_DOUT = 64'b{bits};")
    return lines


def capture_header(module, ports, fixed, clock_reg):
    lines = ["// generated by scripts/scan_shift.py; do not edit", "`timescale 1ns/10ps", "",
             f"module {module};", "", "  reg clock = 1'b0;", *clock_reg]
    driven = {}
    for direction, name, width in ports:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
        elif name not in fixed:
            lines.append(f"  reg [{width - 1}:0] in_{name};")
            driven[name] = f"in_{name}"
    connections = []
    for direction, name, width in ports:
        source = name if direction == "output" else fixed.get(name, driven.get(name))
        connections.append(f"    .{name}({source})")
    return lines + ["", "  xde dut (", ",\n".join(connections), "  );", ""]


def set_inputs(ports, pattern):
    return [f"    in_{name} = {value};" for name, value in capture_inputs(ports, pattern).items()]


def write_capture_bench(path, ports, cells, chains, cycles, stimulus, dump):
    fixed = {"core_clk": "clock", "ring_clk": "clock", "core_rst_n": "1'b1", "ring_rst_n": "1'b1",
             "scan_mode": "1'b1", "scan_en": "shift", "scan_in": "scan_in"}
    lines = capture_header("scan_capture_tb", ports, fixed, [
        "  reg shift = 1'b1;",
        f"  reg [{CHAIN_COUNT - 1}:0] scan_in = '0;",
        f"  reg [{CHAIN_COUNT - 1}:0] stimulus [0:{(CAPTURE_PATTERNS + 1) * cycles - 1}];",
        "  integer cycle;", "  integer dump;"])
    lines += [f"  always #{PERIOD_NS // 2} clock = ~clock;", ""]
    for chain, flops in chains.items():
        state = ", ".join(f"dut.{escaped(name)}.Q" for name in reversed(flops))
        lines.append(f"  wire [{len(flops) - 1}:0] chain_{chain} = {{{state}}};")
    ends = ", ".join(f"chain_{chain}[{len(chains[chain]) - 1}]"
                     for chain in reversed(range(CHAIN_COUNT)))
    lines.append(f"  wire [{CHAIN_COUNT - 1}:0] chain_end = {{{ends}}};")
    lines += ["", "  initial begin", *set_inputs(ports, 0),
              f"    $readmemb(\"{stimulus}\", stimulus);",
              f"    dump = $fopen(\"{dump}\", \"w\");",
              f"    repeat ({WARMUP_CYCLES}) @(posedge clock);",
              "    @(negedge clock);",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = stimulus[cycle];",
              "      @(negedge clock);",
              "    end"]
    for pattern in range(CAPTURE_PATTERNS):
        lines += ["", f"    // Pattern {pattern}: capture, then unload while the next one loads",
                  *set_inputs(ports, pattern), *macro_forces(cells, "dut", pattern)]
        lines += [f"    $fdisplay(dump, \"loaded {pattern} {chain} %b\", chain_{chain});"
                  for chain in chains]
        # scan_out is gated by the shift enable, so it is strobed only after
        # scan_en has risen again and the gate has followed.
        lines += ["    shift = 1'b0;", f"    #{PERIOD_NS // 4};",
                  f"    $fdisplay(dump, \"low {pattern} %b %b\", scan_out, chain_end);",
                  "    @(negedge clock);", "    shift = 1'b1;", f"    #{PERIOD_NS // 4};"]
        lines += [f"    $fdisplay(dump, \"captured {pattern} {chain} %b\", chain_{chain});"
                  for chain in chains]
        lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
                  f"      $fdisplay(dump, \"out {pattern} %0d %b\", cycle, scan_out);",
                  f"      scan_in = stimulus[{(pattern + 1) * cycles} + cycle];",
                  "      @(negedge clock);",
                  "    end"]
    lines += ["    $fdisplay(dump, \"done\");", "    $fclose(dump);", "    $finish;", "  end", "",
              "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def write_reference_bench(path, ports, reference_cells, chains, mapped, loaded, dump):
    fixed = {"core_clk": "clock", "ring_clk": "clock", "core_rst_n": "1'b1", "ring_rst_n": "1'b1",
             "scan_mode": "1'b1", "scan_en": "1'b0", "scan_in": "8'h00"}
    lines = capture_header("scan_capture_ref", ports, fixed, ["  integer dump;"])
    for chain, flops in chains.items():
        state = ", ".join(f"dut.{escaped(mapped[name])}.state" if mapped[name] else "1'b0"
                          for name in reversed(flops))
        lines.append(f"  wire [{len(flops) - 1}:0] chain_{chain} = {{{state}}};")
    lines += ["", "  initial begin", f"    dump = $fopen(\"{dump}\", \"w\");"]
    for pattern in range(CAPTURE_PATTERNS):
        lines += ["", f"    // Pattern {pattern}, with scan_mode seen and settled",
                  *set_inputs(ports, pattern), *macro_forces(reference_cells, "dut", pattern)]
        for chain, flops in chains.items():
            for position, name in enumerate(flops):
                if mapped[name]:
                    lines.append(f"    dut.{escaped(mapped[name])}.state = "
                                 f"1'b{loaded[pattern][chain][position]};")
        lines += [f"    dut.{escaped(name)}.state = 1'b1;" for name in MODE_FLOPS]
        lines += [f"    #{PERIOD_NS // 4};"]
        lines += [f"    $fdisplay(dump, \"loaded {pattern} {chain} %b\", chain_{chain});"
                  for chain in chains]
        lines += [f"    #{PERIOD_NS // 4} clock = 1'b1;", f"    #{PERIOD_NS // 2} clock = 1'b0;",
                  f"    #{PERIOD_NS // 4};"]
        lines += [f"    $fdisplay(dump, \"next {pattern} {chain} %b\", chain_{chain});"
                  for chain in chains]
    lines += ["    $fdisplay(dump, \"done\");", "    $fclose(dump);", "    $finish;", "  end", "",
              "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def read_states(path, chains, labels, cycles=None):
    if not path.is_file():
        fail(f"the simulation wrote no {relative(path)}")
    record = {label: [{} for _ in range(CAPTURE_PATTERNS)] for label in labels}
    record["out"] = [[] for _ in range(CAPTURE_PATTERNS)]
    record["low"] = [None] * CAPTURE_PATTERNS
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        where = f"{relative(path)}:{number}"
        if len(fields) == 4 and fields[0] in (*labels, "out") and fields[1].isdigit() \
                and fields[2].isdigit() and int(fields[1]) < CAPTURE_PATTERNS:
            pattern = int(fields[1])
            if fields[0] == "out":
                if int(fields[2]) != len(record["out"][pattern]) or len(fields[3]) != CHAIN_COUNT:
                    fail(f"{where}: unexpected cycle {fields[2]}")
                record["out"][pattern].append(fields[3][::-1])
                continue
            chain = int(fields[2])
            if chain not in chains or len(fields[3]) != len(chains[chain]):
                fail(f"{where}: {len(fields[3])} flop values for chain {chain}")
            record[fields[0]][pattern][chain] = fields[3][::-1]
        elif len(fields) == 4 and fields[0] == "low" and fields[1].isdigit() \
                and int(fields[1]) < CAPTURE_PATTERNS \
                and len(fields[2]) == len(fields[3]) == CHAIN_COUNT:
            record["low"][int(fields[1])] = (fields[2][::-1], fields[3][::-1])
        elif fields == ["done"]:
            finished = True
        else:
            fail(f"{where}: cannot parse '{line[:60]}'")
    if cycles is not None and None in record["low"]:
        fail(f"the simulation of {relative(path)} wrote no scan_out sample with scan_en low")
    for label in labels:
        for pattern in range(CAPTURE_PATTERNS):
            if sorted(record[label][pattern]) != sorted(chains):
                fail(f"the simulation wrote the {label} state of pattern {pattern} for "
                     f"{len(record[label][pattern])} chains")
    if not finished or (cycles is not None and
                        any(len(out) != cycles for out in record["out"])):
        fail(f"the simulation of {relative(path)} stopped early")
    return record


def capture_case(netlist, ports, cells, summary, chains, models, scratch, options):
    reference = Path(os.path.abspath(ROOT / options.reference)) if options.reference else \
        netlist.parent.parent / "synth" / "xde.v"
    reference_ports, reference_cells = read_netlist(reference)
    if sorted(reference_ports) != sorted(ports):
        fail(f"the ports of {relative(reference)} differ from those of {relative(netlist)}")
    macros = sorted(n for n, c in cells.items() if c.startswith("RM_IHPSG13_"))
    if macros != sorted(n for n, c in reference_cells.items() if c.startswith("RM_IHPSG13_")):
        fail(f"the macros of {relative(reference)} differ from those of {relative(netlist)}")
    aliases = dict(alias.split("=", 1) for alias in options.alias)
    mapped = reference_flops(chains, reference_cells, options.spares, aliases)
    spare_positions = {chain: [position for position, name in enumerate(flops) if not mapped[name]]
                       for chain, flops in chains.items()}
    print(f"scan_shift: {sum(map(len, spare_positions.values()))} spare flops expected to capture 0, "
          f"{len(aliases)} carried by an alias")

    # Loaded patterns, and the scan_in bits that put each in place while the
    # previous one is unloaded
    longest = max(len(flops) for flops in chains.values())
    cycles = longest + options.margin
    loaded = [{chain: "".join(map(str, random_bits(0x2F1B + 0xD1 * chain + 0x3E5 * pattern,
                                                   len(flops))))
               for chain, flops in chains.items()} for pattern in range(CAPTURE_PATTERNS)]

    # The last flop of every chain holds 1 in the even patterns and 0 in the
    # odd ones, so each output gate is seen closed on a 1.
    for pattern, bits in enumerate(loaded):
        for chain in bits:
            bits[chain] = bits[chain][:-1] + ("1" if pattern % 2 == 0 else "0")
    following = {chain: random_bits(0x7C3E + 0x155 * chain, cycles) for chain in chains}
    stream = []
    for pattern in loaded:
        for cycle in range(cycles):
            position = cycles - 1 - cycle
            stream.append("".join(pattern[chain][position] if position < len(chains[chain])
                                  else "0" for chain in reversed(range(CHAIN_COUNT))))
    for cycle in range(cycles):
        stream.append("".join(str(following[chain][cycle])
                              for chain in reversed(range(CHAIN_COUNT))))
    stimulus = scratch / "capture_stimulus.mem"
    stimulus.write_text("\n".join(stream) + "\n")

    print(f"scan_shift: capture case, {CAPTURE_PATTERNS} patterns each with one capture edge, "
          f"netlist {relative(netlist)}, reference {relative(reference)}")
    bench = scratch / "scan_capture_tb.sv"
    dump = scratch / "capture.txt"
    log = scratch / "capture_sim.log"
    files = scratch / "capture_files.f"
    for path in (dump, log):
        path.unlink(missing_ok=True)
    write_capture_bench(bench, ports, cells, chains, cycles, stimulus, dump)
    files.write_text("".join(f"{path}\n" for path in [netlist, *models, bench]))
    seconds = simulate(files, "scan_capture_tb", [], log, options.timeout)
    record = read_states(dump, chains, ("loaded", "captured"), cycles)

    reference_bench = scratch / "scan_capture_ref.sv"
    reference_dump = scratch / "capture_reference.txt"
    reference_log = scratch / "capture_reference_sim.log"
    reference_files = scratch / "capture_reference_files.f"
    for path in (reference_dump, reference_log):
        path.unlink(missing_ok=True)
    write_reference_bench(reference_bench, ports, reference_cells, chains, mapped, loaded,
                          reference_dump)
    reference_files.write_text("".join(
        f"{path}\n" for path in [reference, *reference_models(models, reference_cells, scratch),
                                 reference_bench]))
    seconds += simulate(reference_files, "scan_capture_ref", [], reference_log, options.timeout)
    expected = read_states(reference_dump, chains, ("loaded", "next"))
    for pattern in range(CAPTURE_PATTERNS):
        for chain, positions in spare_positions.items():
            for label, value in (("loaded", None), ("next", "0")):
                bits = list(expected[label][pattern][chain])
                for position in positions:
                    bits[position] = value or loaded[pattern][chain][position]
                expected[label][pattern][chain] = "".join(bits)

    # Pattern p shifts out while pattern p + 1 goes in, and scan_in must
    # follow after the last unload.
    failures = []
    rows = []
    mismatches = 0
    for chain, names in chains.items():
        length = len(names)
        changed = agree = 0
        differ_total = unknown_total = 0
        for pattern in range(CAPTURE_PATTERNS):
            out = record["out"][pattern]
            want = expected["next"][pattern][chain]
            unloaded = "".join(out[length - 1 - position][chain] for position in range(length))
            captured = record["captured"][pattern][chain]
            pattern_bits = loaded[pattern][chain]
            wrong_load = [position for position in range(length)
                          if record["loaded"][pattern][chain][position] != pattern_bits[position]
                          or expected["loaded"][pattern][chain][position] != pattern_bits[position]]
            unknown = [position for position in range(length) if want[position] not in "01"]
            differ = [position for position in range(length) if position not in unknown
                      and (unloaded[position], captured[position]) != (want[position],) * 2]
            if wrong_load:
                failures.append(f"chain {chain}, pattern {pattern}: {len(wrong_load)} flops do not "
                                f"hold the loaded pattern, first {names[wrong_load[0]]}")
            if unknown:
                failures.append(f"chain {chain}, pattern {pattern}: the reference gives no 0 or 1 "
                                f"for {len(unknown)} flops, first {names[unknown[0]]}")
            for position in differ[:4]:
                failures.append(f"chain {chain}, pattern {pattern}: {names[position]} loaded "
                                f"{pattern_bits[position]}, captured {captured[position]}, "
                                f"shifted out {unloaded[position]}, reference {want[position]}")
            if len(differ) > 4:
                failures.append(f"chain {chain}, pattern {pattern}: {len(differ) - 4} more flops "
                                f"differ from the reference")
            changed += sum(want[position] != pattern_bits[position] for position in range(length))
            agree += length - len(differ) - len(unknown)
            differ_total += len(differ) + len(wrong_load)
            unknown_total += len(unknown)
        out = record["out"][-1]
        follows = all(out[length + index][chain] == str(following[chain][index])
                      for index in range(cycles - length))
        if not follows:
            failures.append(f"chain {chain}: scan_out does not repeat scan_in after {length} "
                            f"cycles")
        mismatches += differ_total
        verdict = "pass" if not (differ_total or unknown_total) and follows else "FAIL"
        rows.append((chain, length * CAPTURE_PATTERNS, changed, agree, verdict))

    # scan_out before the capture edge, with scan_en low and the last flop
    # of each chain holding its loaded bit
    low_ones = low_high = 0
    for pattern, (out, end) in enumerate(record["low"]):
        for chain in chains:
            low_ones += end[chain] == "1"
            if out[chain] != "0":
                low_high += 1
                failures.append(f"chain {chain}, pattern {pattern}: scan_out[{chain}] reads "
                                f"{out[chain]} with scan_en low, the last flop holds {end[chain]}")

    print(f"{'chain':<6} {'bits':>6} {'changed':>8} {'as reference':>13}  result")
    for chain, bits, changed, agree, verdict in rows:
        print(f"{chain:<6} {bits:>6} {changed:>8} {agree:>13}  {verdict}")
    print(f"scan_shift: scan_out with scan_en low before each capture edge, "
          f"{CAPTURE_PATTERNS * len(chains)} samples, last flop 1 in {low_ones}, scan_out not 0 "
          f"in {low_high}")
    print(f"scan_shift: capture case simulated in {seconds:.0f} s")
    if mismatches:
        print(f"scan_shift: CAPTURE MISMATCH at {mismatches} flop captures", file=sys.stderr)
    if not failures:
        print(f"scan_shift: capture case passes, every flop captures its reference next state in "
              f"{CAPTURE_PATTERNS} patterns")
    return failures


# --------------------------------------------------------------------------
# Shift
# --------------------------------------------------------------------------

def shift_case(netlist, ports, cells, summary, chains, models, scratch, options):
    streams, cycles = patterns(summary, options.margin)
    stimulus = scratch / "stimulus.mem"
    dump = scratch / "shift.txt"
    log = scratch / "sim.log"
    bench = scratch / "scan_shift_tb.sv"
    files = scratch / "files.f"
    for path in (dump, log):
        path.unlink(missing_ok=True)
    stimulus.write_text("".join(
        "".join(str(streams[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))) + "\n"
        for cycle in range(cycles)))
    write_bench(bench, ports, chains, cycles, stimulus, dump)
    files.write_text("".join(f"{path}\n" for path in [netlist, *models, bench]))

    print(f"scan_shift: shift case, {len(cells)} cells, {CHAIN_COUNT} chains, {cycles} shift "
          f"cycles at {PERIOD_NS} ns, netlist {relative(netlist)}")
    seconds = simulate(files, "scan_shift_tb", [], log, options.timeout)

    outputs, states = read_dump(dump, chains, cycles)
    rows, failures = judge(summary, chains, outputs, states, streams, cycles)
    print(f"{'chain':<6} {'length':>7} {'measured':>9} {'flops in place':>15}  result")
    for chain, length, measured, in_place, verdict in rows:
        print(f"{chain:<6} {length:>7} {measured:>9} {in_place:>15}  {verdict}")
    print(f"scan_shift: shift case simulated in {seconds:.0f} s")
    if not failures:
        print("scan_shift: shift case passes, every chain shifts its listed length")
    return failures


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

def simulate(files, top, plusargs, log, timeout):
    started = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run([str(SIMULATE), str(files), top, *plusargs], cwd=ROOT,
                                    stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation of {top} did not end within {timeout} s, see {relative(log)}")
    except OSError as error:
        fail(f"cannot start {relative(SIMULATE)}: {error}")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-10:]
        print("\n".join(tail), file=sys.stderr)
        fail(f"the simulator exited with {result.returncode}, see {relative(log)}")
    return time.monotonic() - started


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

CASES = {"shift": shift_case, "secret": secret_case, "fall": fall_case, "capture": capture_case}


def main():
    parser = argparse.ArgumentParser(
        description="Scan shift, secret clear and capture through every chain.")
    parser.add_argument("netlist", nargs="?", default="build/xde/views/xde.v")
    parser.add_argument("--chains", default="build/xde/scan_chains.txt")
    parser.add_argument("--case", choices=["all", *CASES], default="all")
    parser.add_argument("--scratch", default="build/checks/scan_shift")
    parser.add_argument("--reference", help="unscanned netlist of the capture case, by default "
                        "synth/xde.v beside the netlist's folder")
    parser.add_argument("--spares", help="name pattern of spare flops that the reference lacks")
    parser.add_argument("--alias", action="append", default=[],
                        help="SPARE=REGISTER, a spare flop that carries a register of the reference")
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    args = parser.parse_args()

    netlist = Path(os.path.abspath(ROOT / args.netlist))
    scratch = Path(os.path.abspath(ROOT / args.scratch))
    summary, chains, lockups = read_chains(Path(os.path.abspath(ROOT / args.chains)))
    for chain in range(CHAIN_COUNT):
        if summary[chain]["length"] <= 0:
            fail(f"chain {chain} has length {summary[chain]['length']}")
    ports, cells = read_netlist(netlist)
    check_netlist(cells, chains, lockups)
    if not SIMULATE.is_file():
        fail(f"missing {relative(SIMULATE)}")

    scratch.mkdir(parents=True, exist_ok=True)
    models = kit_models(cells, scratch)
    failures = []
    for case in CASES if args.case == "all" else [args.case]:
        found = CASES[case](netlist, ports, cells, summary, chains, models, scratch, args)
        failures += [f"{case} case: {failure}" for failure in found]
    if failures:
        for failure in failures:
            print(f"scan_shift: {failure}", file=sys.stderr)
        fail(f"{len(failures)} finding{'s' if len(failures) > 1 else ''} on {relative(netlist)}")
    print(f"scan_shift: PASS on {relative(netlist)}")


if __name__ == "__main__":
    main()
