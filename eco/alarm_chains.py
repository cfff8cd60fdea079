#!/usr/bin/env python3
# ==========================================================================
# alarm_chains.py : scan chain list with the ECO flops
# ==========================================================================

import re
import sys

base_path, log_path, out_path = sys.argv[1:4]
lines = open(base_path).read().splitlines()

insertions = []
for line in open(log_path):
    match = re.match(r"ECO scan: (\S+) before (\S+), clock (\S+)", line)
    if match:
        insertions.append(match.groups())
if not insertions:
    sys.exit(f"alarm_chains: no ECO scan lines in {log_path}")

for flop, before, _ in insertions:
    before = before.replace("\\", "")
    # Chain entries are "index clock instance" under a "chain N" title.
    hits = [i for i, line in enumerate(lines) if re.match(r"\s+\d+\s+\S+\s+" + re.escape(before) + r"\s*$", line)]
    if len(hits) != 1:
        sys.exit(f"alarm_chains: {before} is listed {len(hits)} times in {base_path}")
    at = hits[0]
    clock = lines[at].split()[1]
    chain = None
    for i in range(at, -1, -1):
        match = re.match(r"chain (\d+)\s*$", lines[i])
        if match:
            chain = match.group(1)
            break
    lines.insert(at, f"{0:6d}  {clock:<9}  {flop}")
    for i, line in enumerate(lines):
        fields = line.split()
        if len(fields) >= 6 and fields[0] == chain and fields[2].startswith("scan_in"):
            lines[i] = re.sub(r"^(\S+\s+)(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 1), line)
        elif fields[:1] in (["scan_flops"], ["scan_enable"]):
            lines[i] = re.sub(r"\b(\d+)(\b\D*)$", lambda m: str(int(m.group(1)) + 1) + m.group(2), line)
    # Renumber the chain
    start = [i for i, line in enumerate(lines) if line.strip() == f"chain {chain}"][0]
    index = 0
    for i in range(start + 1, len(lines)):
        match = re.match(r"(\s+)(\d+)(\s+\S+\s+\S+\s*)$", lines[i])
        if not match:
            if lines[i].startswith("chain "):
                break
            continue
        lines[i] = f"{index:6d}{match.group(3)}"
        index += 1

if lines and not lines[0].startswith("#"):
    sys.exit(f"alarm_chains: {base_path} has no title line")
lines[0] = lines[0] + ", with the alarm ECO flops added by eco/alarm_chains.py"
open(out_path, "w").write("\n".join(lines) + "\n")
print(f"alarm_chains: {len(insertions)} flops added to {out_path}")
