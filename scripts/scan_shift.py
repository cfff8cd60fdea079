#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py : scan shift and secret clear of every chain
# ==========================================================================

import argparse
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


def write_taps(path, chains):
    lines = [
        "// generated by scripts/scan_shift.py; do not edit",
        "",
        "module scan_secret_taps;",
        "",
    ]
    for chain, flops in chains.items():
        state = ", ".join(f"scan_secret_tb.dut.{escaped(name)}.Q" for name in reversed(flops))
        lines.append(f"  wire [{len(flops) - 1}:0] chain_{chain} = {{{state}}};")
    lines += ["", "  task automatic write_state(input integer file, input string label);"]
    for chain in chains:
        lines.append(f"    $fdisplay(file, \"%s {chain} %b\", label, chain_{chain});")
    lines += ["  endtask", "", "endmodule"]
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


def read_secret_dump(path, chains, cycles):
    if not path.is_file():
        fail(f"the simulation wrote no {relative(path)}")
    record = {"held": {}, "cleared": {}, "out": []}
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
        elif fields[:1] in (["held"], ["cleared"]) and len(fields) == 3 and fields[1].isdigit():
            chain = int(fields[1])
            if chain not in chains or len(fields[2]) != len(chains[chain]):
                fail(f"{where}: {len(fields[2])} flop values for chain {chain}")
            # The concatenation prints the last flop first.
            record[fields[0]][chain] = fields[2][::-1]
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
    for label in ("held", "cleared"):
        if sorted(record[label]) != sorted(chains):
            fail(f"the simulation wrote the {label} state of {len(record[label])} chains")
    if not finished or len(record["out"]) != cycles:
        fail(f"the simulation stopped before the last of {cycles} shift cycles")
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


def secret_case(netlist, ports, cells, summary, chains, models, scratch, margin, timeout):
    secrets = secret_flops(chains)
    expected = reference_values()
    for path in SECRET_BENCH:
        if not path.is_file():
            fail(f"missing {relative(path)}")
    streams, cycles = secret_stimulus(summary, margin)

    stimulus = scratch / "secret_stimulus.mem"
    dump = scratch / "secret.txt"
    log = scratch / "secret_sim.log"
    taps = scratch / "scan_secret_taps.sv"
    files = scratch / "secret_files.f"
    for path in (dump, log):
        path.unlink(missing_ok=True)
    stimulus.write_text("".join(
        "".join(str(streams[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))) + "\n"
        for cycle in range(cycles)))
    write_taps(taps, chains)
    files.write_text("".join(f"{path}\n" for path in [netlist, *models, taps, *SECRET_BENCH]))

    key_bits = sum(len(secrets[name]) for name in secrets if name.startswith("u_key."))
    secret_bits = sum(len(flops) for flops in secrets.values())
    print(f"scan_shift: secret case, keys and K1 loaded, {secret_bits} secret flops "
          f"({key_bits} of keys and K1), {cycles} shift cycles, netlist {relative(netlist)}")
    plusargs = [f"+key_enc={KEY_ENC:032x}", f"+key_mac={KEY_MAC:032x}", f"+dump={dump}",
                f"+line={REQUEST_LINE:07x}", f"+stimulus={stimulus}", f"+cycles={cycles}"]
    seconds = simulate(files, "scan_secret_tb", plusargs, log, timeout)

    record = read_secret_dump(dump, chains, cycles)
    chain_rows, register_rows, leaks, failures = judge_secret(
        summary, chains, secrets, expected, record, streams, cycles)
    print(f"{'chain':<6} {'length':>7} {'unloaded':>9} {'secret flops':>13}  result")
    for chain, length, unloaded, secret_count, verdict in chain_rows:
        print(f"{chain:<6} {length:>7} {unloaded:>9} {secret_count:>13}  {verdict}")
    print(f"{'register':<20} {'flops':>6} {'held ones':>10} {'held value':>11} "
          f"{'ones after clear':>17} {'ones shifted out':>17}  result")
    for register, count, held, value, cleared, shifted, verdict in register_rows:
        print(f"{register:<20} {count:>6} {held:>10} {value:>11} {cleared:>17} {shifted:>17}  "
              f"{verdict}")
    print(f"scan_shift: secret case simulated in {seconds:.0f} s")
    if leaks:
        shifted = sum(row[5] for row in register_rows)
        print(f"scan_shift: SECRET LEAK from {leaks} of {len(SECRETS)} registers, {shifted} "
              f"secret flops shift out non-zero", file=sys.stderr)
    if not failures:
        print(f"scan_shift: secret case passes, {secret_bits} secret flops shift out as 0")
    return failures


# --------------------------------------------------------------------------
# Shift
# --------------------------------------------------------------------------

def shift_case(netlist, ports, cells, summary, chains, models, scratch, margin, timeout):
    streams, cycles = patterns(summary, margin)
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
    seconds = simulate(files, "scan_shift_tb", [], log, timeout)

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

CASES = {"shift": shift_case, "secret": secret_case}


def main():
    parser = argparse.ArgumentParser(description="Scan shift and secret clear through every chain.")
    parser.add_argument("netlist", nargs="?", default="build/xde/views/xde.v")
    parser.add_argument("--chains", default="build/xde/scan_chains.txt")
    parser.add_argument("--case", choices=["all", *CASES], default="all")
    parser.add_argument("--scratch", default="build/checks/scan_shift")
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
        found = CASES[case](netlist, ports, cells, summary, chains, models, scratch,
                            args.margin, args.timeout)
        failures += [f"{case} case: {failure}" for failure in found]
    if failures:
        for failure in failures:
            print(f"scan_shift: {failure}", file=sys.stderr)
        fail(f"{len(failures)} finding{'s' if len(failures) > 1 else ''} on {relative(netlist)}")
    print(f"scan_shift: PASS on {relative(netlist)}")


if __name__ == "__main__":
    main()
