#!/usr/bin/env python3
# ==========================================================================
# eco_cost.py : ECO endpoint slack, base against ECO layout
# ==========================================================================

"""Joins the endpoint reports of flow/eco_cost.tcl for the base and the
ECO layout, and prints for each case and group the endpoints, the worst
slack before and after, the largest loss at one endpoint and the worst
path of the ECO layout split by flow/path_groups.py. A report that is
missing or has a line it cannot read fails the run."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+)\s+(-?\d+\.\d+|absent|untimed)\s+(-?\d+\.\d+|-)\s+(\S+)\s+(\S+)\s*$")
HEADER = re.compile(r"^# (setup|hold), .*: design wns (-?\d+\.\d+) ns, tns (-?\d+\.\d+) ns, (\d+) failing endpoints$")


def fail(message):
    print(f"eco_cost: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or not HEADER.match(lines[0]):
        fail(f"{path} has no header line")
    header = HEADER.match(lines[0]).groups()
    ends = {}
    for line in lines[1:]:
        match = LINE.match(line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        group, slack, via, start, end = match.groups()
        ends[end] = (group, None if slack in ("absent", "untimed") else float(slack), start,
                     None if via == "-" else float(via))
    return header, ends


def figure(value):
    return "     -" if value is None else f"{value:6.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--after", default="edit", help="layout timed after the ECO: edit or final")
    args = parser.parse_args()
    folder = Path(args.dir)

    for case in args.cases:
        base_header, base = read(folder / f"base_{case}.rpt")
        edit_header, edit = read(folder / f"{args.after}_{case}.rpt")
        # Each run lists the fan-out of the ECO cells in its own mode, so an
        # endpoint that case analysis hides on one side (a shift enable in the
        # functional mode) may be missing there. It must then be untimed or
        # absent on the side that lists it.
        for end in set(base) ^ set(edit):
            side = base if end in base else edit
            if side[end][1] is not None:
                fail(f"{case}: {end} is timed on one layout and not listed on the other")
        for end in set(base) - set(edit):
            del base[end]
        kind = edit_header[0]
        print(f"== {case} ({kind})")
        print(f"design wns/tns/failing: base {float(base_header[1]):.3f} / {float(base_header[2]):.3f} / "
              f"{base_header[3]}, ECO {float(edit_header[1]):.3f} / {float(edit_header[2]):.3f} / {edit_header[3]}")
        groups = {}
        for end, (group, slack, start, via) in edit.items():
            before = base[end][1]
            groups.setdefault(group, []).append((end, before, slack, start, via))
        print("worst slack of each group's endpoints on the base and on the ECO layout, the largest loss at")
        print("one endpoint, and the worst path through the ECO's own cells (via ECO)")
        print(f"{'group':18s} {'ends':>5s} {'base':>6s} {'ECO':>6s} {'loss':>6s} {'viaECO':>6s} {'fail':>5s}  "
              f"worst ECO endpoint")
        for group in sorted(groups, key=lambda g: min((e[2] for e in groups[g] if e[2] is not None),
                                                      default=1e9)):
            entries = groups[group]
            timed = [e for e in entries if e[2] is not None]
            if not timed:
                print(f"{group:18s} {len(entries):5d}  untimed")
                continue
            worst = min(timed, key=lambda e: e[2])
            befores = [e[1] for e in entries if e[1] is not None]
            losses = [e[1] - e[2] for e in timed if e[1] is not None]
            failing = sum(1 for e in timed if e[2] < 0)
            vias = [e[4] for e in timed if e[4] is not None]
            print(f"{group:18s} {len(entries):5d} {figure(min(befores) if befores else None)} {worst[2]:6.3f} "
                  f"{figure(max(losses) if losses else None)} {figure(min(vias) if vias else None)} {failing:5d}  "
                  f"{worst[0]}")
        paths = folder / f"{args.after}_{case}_paths.txt"
        if not paths.is_file():
            fail(f"missing {paths}")
        split = subprocess.run([sys.executable, str(Path(__file__).with_name("path_groups.py")), str(paths)],
                               capture_output=True, text=True)
        if split.returncode != 0:
            fail(f"path_groups.py on {paths}: {split.stderr.strip()}")
        print(split.stdout)


if __name__ == "__main__":
    main()
