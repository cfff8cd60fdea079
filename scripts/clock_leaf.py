#!/usr/bin/env python3
# ==========================================================================
# clock_leaf.py : clock leaf of an ECO against its base
# ==========================================================================

import argparse
import os
import sys

from clock_wires import CannotRun, read_tree, tree_lines

SIDES = ("base", "eco")
CORNERS = ("slow", "typ", "fast")
FIELDS = ("side", "corner", "netlist", "spef", "sdc", "net", "clock", "driver", "stages", "inverted")


# --------------------------------------------------------------------------
# Session results
# --------------------------------------------------------------------------

def read_result(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing file {path}")
    result = {"sinks": {}, "sink_net": None}
    with open(path, encoding="utf-8") as handle:
        for number, text in enumerate(handle, 1):
            words = text.split()
            if not words:
                continue
            key = words[0]
            if key == "sink" and len(words) == 4:
                try:
                    arrival = float(words[3])
                except ValueError:
                    raise CannotRun(f"{path}:{number}: cannot parse the arrival '{words[3]}'") from None
                if words[1] in result["sinks"]:
                    raise CannotRun(f"{path}:{number}: sink {words[1]} is listed twice")
                result["sinks"][words[1]] = (words[2], arrival)
            elif key == "driver" and len(words) == 3:
                result["driver"] = (words[1], words[2])
            elif key == "sink_net" and len(words) == 3:
                result["sink_net"] = (words[1], words[2])
            elif key in {"stages", "inverted"} and len(words) == 2 and words[1].isdigit():
                result[key] = int(words[1])
            elif key in FIELDS and len(words) == 2:
                result[key] = words[1]
            else:
                raise CannotRun(f"{path}:{number}: cannot parse '{text.strip()}'")
    missing = [field for field in FIELDS if field not in result]
    if missing:
        raise CannotRun(f"{path} has no {', '.join(missing)}")
    if result["side"] not in SIDES or result["corner"] not in CORNERS:
        raise CannotRun(f"{path} is for side {result['side']}, corner {result['corner']}")
    if not result["sinks"]:
        raise CannotRun(f"{path}: leaf {result['net']} has no sinks")
    return result


def leaf_figures(result):
    # Clock-gate inputs count for the insertion delay but not for the skew,
    # as in the clock tree check.
    arrivals = [arrival for _, arrival in result["sinks"].values()]
    registers = [arrival for kind, arrival in result["sinks"].values() if kind != "gate"]
    skew = max(registers) - min(registers) if registers else None
    return max(arrivals), skew


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def number(value, digits=4):
    return ".." if value is None else f"{value:.{digits}f}"


def difference(first, second):
    return ".." if first is None or second is None else f"{second - first:+.4f}"


def main():
    parser = argparse.ArgumentParser(description="Tabulate the clock arrivals at one leaf of an ECO "
                                                 "and its base, with the whole tree's figures.")
    parser.add_argument("--result", action="append", required=True, help="result of a clock_leaf.tcl session")
    parser.add_argument("--tree-log", action="append", required=True, help="output of the clock_tree check")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    try:
        results = {}
        for path in args.result:
            result = read_result(path)
            key = (result["side"], result["corner"])
            if key in results:
                raise CannotRun(f"{path} repeats side {key[0]}, corner {key[1]}")
            results[key] = result
        absent = [f"{side}/{corner}" for side in SIDES for corner in CORNERS if (side, corner) not in results]
        if absent:
            raise CannotRun(f"no session result for {' '.join(absent)}")

        leaf = results[("eco", "slow")]["net"]
        clock = results[("eco", "slow")]["clock"]
        netlists = {}
        for (side, corner), result in results.items():
            if (result["net"], result["clock"]) != (leaf, clock):
                raise CannotRun(f"{side}/{corner} measured {result['net']} of {result['clock']}, "
                                f"not {leaf} of {clock}")
            if netlists.setdefault(side, result["netlist"]) != result["netlist"]:
                raise CannotRun(f"the {side} sessions read {netlists[side]} and {result['netlist']}")

        trees = {side: read_tree(args.tree_log, netlists[side]) for side in SIDES}
        for side in SIDES:
            for corner in CORNERS:
                if (clock, "func", corner) not in trees[side]:
                    raise CannotRun(f"no clock tree figures of {clock}, mode func, corner {corner} "
                                    f"for {netlists[side]}")
        if set(trees["base"]) != set(trees["eco"]):
            raise CannotRun("the clock tree logs do not cover the same clocks, modes and corners on both sides")
    except (CannotRun, OSError) as error:
        print(f"clock_leaf: FAIL {error}")
        return 2

    # Header
    sink = results[("eco", "slow")]["sink_net"]
    before = results[("base", "slow")]["sink_net"]
    lines = [f"clock_leaf: base {netlists['base']}", f"clock_leaf: ECO  {netlists['eco']}",
             f"clock_leaf: leaf {leaf} of {clock}, late arrivals under {results[('eco', 'slow')]['sdc']}"]
    if sink and before and before[1] == leaf:
        lines.append(f"clock_leaf: {sink[0]} is on it in both layouts")
    elif sink and before:
        lines.append(f"clock_leaf: {sink[0]} moves to it from {before[1]} in the ECO")
    elif sink:
        lines.append(f"clock_leaf: {sink[0]} joins it in the ECO")
    for side, label in zip(SIDES, ("base", "ECO ")):
        result = results[(side, "slow")]
        lines.append(f"clock_leaf: {label} driver {result['driver'][0]} ({result['driver'][1]}), "
                     f"{result['stages']} stages from {clock}")
    lines.append("")

    # Sinks
    columns = [(side, corner) for side in SIDES for corner in CORNERS]
    pins = sorted({pin for result in results.values() for pin in result["sinks"]})
    labels = {}
    for pin in pins:
        on = {side for side in SIDES if all(pin in results[(side, corner)]["sinks"] for corner in CORNERS)}
        labels[pin] = pin + ("" if on == set(SIDES) else " (added)" if on == {"eco"} else
                             " (removed)" if on == {"base"} else " (partial)")
    width = max(len(label) for label in labels.values())
    lines += ["Clock arrival at each sink of the leaf in ns", "",
              f"{'sink':<{width}}  " + " ".join(f"{side}_{corner}".rjust(9) for side, corner in columns)]
    for pin in pins:
        figures = [results[key]["sinks"][pin][1] if pin in results[key]["sinks"] else None for key in columns]
        lines.append(f"{labels[pin]:<{width}}  " + " ".join(f"{number(value):>9}" for value in figures))
    lines.append("")

    # Leaf
    lines += ["Leaf insertion delay (latest sink) and skew in ns", "",
              f"{'corner':<6} {'base_sinks':>10} {'eco_sinks':>9} {'base_ins':>9} {'eco_ins':>9} {'delta':>8} "
              f"{'base_skew':>9} {'eco_skew':>9} {'delta':>8}"]
    for corner in CORNERS:
        base, eco = results[("base", corner)], results[("eco", corner)]
        base_ins, base_skew = leaf_figures(base)
        eco_ins, eco_skew = leaf_figures(eco)
        lines.append(f"{corner:<6} {len(base['sinks']):>10} {len(eco['sinks']):>9} {number(base_ins):>9} "
                     f"{number(eco_ins):>9} {difference(base_ins, eco_ins):>8} {number(base_skew):>9} "
                     f"{number(eco_skew):>9} {difference(base_skew, eco_skew):>8}")
    lines.append("")

    lines += tree_lines(trees["base"], trees["eco"]) + [""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print(f"clock_leaf: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
