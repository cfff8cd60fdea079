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


def final_overflow(log):
    """Total overflow of the last full congestion report in the step log."""
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)\s*$", log, re.M)
    if "Final congestion report" not in log or not totals:
        fail("no final congestion report in the global route log")
    return int(totals[-1])


def report_overflow(path):
    """Overflow left by one incremental route, from its marker report."""
    text = path.read_text()
    markers = text.count("violation type:")
    amounts = [int(value) for value in re.findall(r"congestion:(\d+)", text)]
    if len(amounts) != markers:
        fail(f"{path} has {markers} markers but {len(amounts)} congestion figures")
    return sum(amounts), markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the global route step")
    parser.add_argument("--reports", required=True, nargs="*",
                        help="congestion reports of the incremental routes that exist")
    parser.add_argument("--timing", required=True, help="slow corner stage report")
    parser.add_argument("--worst-slack", type=float, required=True)
    args = parser.parse_args()

    log = Path(args.log)
    timing = Path(args.timing)
    for path in (log, timing):
        if not path.is_file():
            fail(f"missing {path}")

    # The full route prints its congestion table. Each incremental route
    # after a repair writes its report only when it overflows, so a report
    # that exists counts, and the step removes old ones before it runs.
    overflow = final_overflow(log.read_text())
    print(f"judge_route: full route overflow {overflow} tracks")
    for name in args.reports:
        amount, markers = report_overflow(Path(name))
        print(f"judge_route: {Path(name).name} overflow {amount} tracks on {markers} edges")
        overflow += amount

    match = re.search(r"^slow\s+setup wns\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)", timing.read_text(), re.M)
    if not match:
        fail(f"no slow setup line in {timing}")
    slack = float(match.group(1))

    print(f"judge_route: overflow {overflow} tracks, slow setup wns {slack:.3f} ns")
    if overflow > 0:
        fail(f"global route overflows by {overflow} tracks")
    if slack < args.worst_slack:
        fail(f"slow setup wns {slack:.3f} ns is below {args.worst_slack} ns")


if __name__ == "__main__":
    main()
