#!/usr/bin/env python3
# ==========================================================================
# judge_route.py : overflow and slack gate before detailed routing
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"judge_route: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--congestion", required=True, help="congestion report of the last routes")
    parser.add_argument("--timing", required=True, help="slow corner stage report")
    parser.add_argument("--worst-slack", type=float, required=True)
    args = parser.parse_args()

    congestion = Path(args.congestion)
    timing = Path(args.timing)
    for path in (congestion, timing):
        if not path.is_file():
            fail(f"missing {path}")

    # Each overflowing gcell edge is one marker of the report, which is empty
    # when the routes fit.
    text = congestion.read_text()
    markers = text.count("violation type:")
    amounts = [int(value) for value in re.findall(r"congestion:(\d+)", text)]
    if len(amounts) != markers:
        fail(f"{congestion} has {markers} markers but {len(amounts)} congestion figures")
    overflow = sum(amounts)

    match = re.search(r"^slow\s+setup wns\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)", timing.read_text(), re.M)
    if not match:
        fail(f"no slow setup line in {timing}")
    slack = float(match.group(1))

    print(f"judge_route: overflow {overflow} tracks on {markers} edges, slow setup wns {slack:.3f} ns")
    if overflow > 0:
        fail(f"global route overflows by {overflow} tracks")
    if slack < args.worst_slack:
        fail(f"slow setup wns {slack:.3f} ns is below {args.worst_slack} ns")


if __name__ == "__main__":
    main()
