#!/usr/bin/env python3
# ==========================================================================
# path_groups.py : worst path of each setup group, split and marked
# ==========================================================================

"""Reads the full path reports that flow/report_groups.tcl writes (one per
endpoint group, with slew, load and the clock network) and prints, for
each, the clock skew (capture latency less launch latency), the cell and
wire delay of the data path, and every stage whose slew exceeds the slew
mark or whose net load exceeds the load mark. A report that it cannot
split fails the run."""

import argparse
import re
import sys
from pathlib import Path

EDGE = re.compile(r"^\s+(?:-?\d+\.\d+\s+)?(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+clock (?P<clock>\S+) \((rise|fall) edge\)")
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((VIOLATED|MET)\)")
ADJUST = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (uncertainty|reconvergence pessimism)")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def row(line):
    """A pin row: fanout, cap, slew, delay, time, pin, cell; None otherwise.
    Output pins carry fanout and load, input pins only slew and delay."""
    tokens = line.split()
    edge = next((i for i, t in enumerate(tokens) if t in ("^", "v")), None)
    if edge is None or edge + 1 >= len(tokens):
        return None
    numbers = tokens[:edge]
    if not numbers or not all(NUMBER.match(t) for t in numbers):
        return None
    values = [float(t) for t in numbers]
    cell = ""
    if edge + 2 < len(tokens) and tokens[edge + 2].startswith("("):
        cell = " ".join(tokens[edge + 2:]).strip("()")
    entry = {"pin": tokens[edge + 1], "cell": cell, "fanout": None, "cap": None, "slew": None}
    if len(values) == 5:
        entry.update(fanout=int(values[0]), cap=values[1], slew=values[2])
    elif len(values) == 4:
        entry.update(cap=values[0], slew=values[1])
    elif len(values) == 3:
        entry.update(slew=values[0])
    elif len(values) == 1:
        values = [0.0] + values
    elif len(values) != 2:
        return None
    entry["delay"], entry["time"] = values[-2], values[-1]
    return entry


def fail(message):
    print(f"path_groups: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def split_path(name, lines, slew_mark, load_mark):
    start = end = None
    for line in lines:
        match = HEADER.match(line)
        if match and match.group(1) == "Startpoint":
            start = match.group(2)
        elif match:
            end = match.group(2)
    if start is None or end is None:
        fail(f"group {name}: no start or end in its report")
    slack = None
    for line in lines:
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if slack is None:
        fail(f"group {name}: no slack line")

    # Sections: launch clock, data, capture clock
    try:
        arrival_at = next(i for i, l in enumerate(lines) if "data arrival time" in l)
        required_at = next(i for i, l in enumerate(lines) if "data required time" in l)
    except StopIteration:
        fail(f"group {name}: no arrival or required time")
    edges = [i for i, l in enumerate(lines) if EDGE.match(l)]
    if len(edges) >= 2:
        launch_edge = float(EDGE.match(lines[edges[0]]).group("time"))
        capture_edge = float(EDGE.match(lines[edges[1]]).group("time"))
        data_from, capture_from = edges[0], edges[1]
    elif not edges and any(l.split()[-1:] == ["max_delay"] for l in lines[arrival_at:required_at]):
        # a set_max_delay path without clock latency: no clock to split
        launch_edge = capture_edge = 0.0
        data_from, capture_from = 0, required_at
    else:
        fail(f"group {name}: neither two clock edges nor a max_delay bound in its report")

    start_prefix = start + "/"
    end_prefix = end + "/"
    launch_latency = None
    data = []
    seen_start = False
    for index in range(data_from, arrival_at):
        entry = row(lines[index])
        if entry is None:
            continue
        pin = entry["pin"]
        if not seen_start:
            if pin.startswith(start_prefix):
                # the clock pin of the launching register or macro
                seen_start = True
                launch_latency = entry["time"] - launch_edge
                continue
            if pin == start:
                # an input port: its external delay is not clock latency
                seen_start = True
                launch_latency = None
            else:
                continue
        data.append(entry)
    if not seen_start or not data:
        fail(f"group {name}: no data path from {start}")

    # The uncertainty and the reconvergence credit are read apart. With a
    # propagated clock they follow the capture clock pin's row, with an
    # ideal one they come before it, and are then taken out of its time.
    capture_latency = None
    crpr = 0.0
    adjust_before = 0.0
    for index in range(capture_from, required_at):
        match = ADJUST.match(lines[index])
        if match:
            if match.group(3) == "reconvergence pessimism":
                crpr = float(match.group(1))
            if capture_latency is None:
                adjust_before += float(match.group(1))
            continue
        entry = row(lines[index])
        if capture_latency is None and entry and entry["pin"].startswith(end_prefix):
            capture_latency = entry["time"] - capture_edge - adjust_before

    # An output pin row ends a cell arc and carries the net's load; an
    # input pin row ends a wire.
    cell = wire = 0.0
    marks = []
    for position, entry in enumerate(data):
        is_output = entry["fanout"] is not None or (position == 0 and entry["pin"] != start)
        if entry["pin"] == start:
            continue
        if is_output:
            cell += entry["delay"]
            if entry["cap"] is not None and entry["cap"] > load_mark:
                marks.append(f"load {entry['cap'] * 1000:6.1f} fF  fanout {entry['fanout'] or 0:3d}  "
                             f"{entry['pin']} ({entry['cell']})")
        else:
            wire += entry["delay"]
        if entry["slew"] is not None and entry["slew"] > slew_mark:
            marks.append(f"slew {entry['slew']:6.3f} ns            {entry['pin']} ({entry['cell']})")
    skew = None
    if launch_latency is not None and capture_latency is not None:
        skew = capture_latency - launch_latency
    return {
        "group": name, "slack": slack, "start": start, "end": end,
        "launch": launch_latency, "capture": capture_latency, "skew": skew,
        "cell": cell, "wire": wire, "marks": marks, "crpr": crpr,
    }


def number(value):
    return "   n/a" if value is None else f"{value:6.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="path reports of report_groups.tcl")
    parser.add_argument("--slew-mark", type=float, default=0.5, help="ns")
    parser.add_argument("--load-mark", type=float, default=0.060, help="pF")
    args = parser.parse_args()

    text = Path(args.paths).read_text().splitlines()
    blocks = []
    current = None
    for line in text:
        if line.startswith("GROUP "):
            current = (line.split(None, 1)[1], [])
        elif line.startswith("END GROUP "):
            if current is None:
                fail("END GROUP without GROUP")
            blocks.append(current)
            current = None
        elif current is not None:
            current[1].append(line)
    if current is not None:
        fail(f"group {current[0]} has no end")

    print("worst path of each group, ns: slack; launch (late) and capture (early) clock latency as timed,")
    print("their difference as skew, and the reconvergence credit; cell and wire delay of the data path")
    print(f"{'group':26s} {'slack':>6s} {'launch':>6s} {'capt':>6s} {'skew':>6s} {'crpr':>6s} {'cell':>6s} {'wire':>6s}")
    results = [split_path(name, lines, args.slew_mark, args.load_mark) for name, lines in blocks]
    for r in results:
        print(f"{r['group']:26s} {r['slack']:6.3f} {number(r['launch'])} {number(r['capture'])} "
              f"{number(r['skew'])} {r['crpr']:6.3f} {r['cell']:6.3f} {r['wire']:6.3f}")
    print()
    for r in results:
        print(f"{r['group']}: {r['start']} -> {r['end']}")
        if r["marks"]:
            for mark in r["marks"]:
                print(f"    {mark}")
        else:
            print(f"    no stage over {args.slew_mark} ns slew or {args.load_mark * 1000:.0f} fF load")
    if not results:
        print("no failing group")


if __name__ == "__main__":
    main()
