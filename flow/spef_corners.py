#!/usr/bin/env python3
# ==========================================================================
# spef_corners.py : slow and fast SPEF from the nominal one
# ==========================================================================

import argparse
import sys
from pathlib import Path

# The kit's rules are nominal only. Capacitance is taken 12% higher at the
# slow corner and 12% lower at the fast one, as sign-off reads the spread
# of the kit's other rule sets. Resistance is left as extracted.
SCALE = {"slow": 1.12, "fast": 0.88}


def scaled(line, factor):
    fields = line.split()
    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
    return " ".join(fields)


def convert(lines, factor):
    section = None
    count = 0
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("*D_NET"):
            section = None
            count += 1
            yield scaled(stripped, factor)
            continue
        if stripped.startswith("*"):
            keyword = stripped.split()[0]
            section = keyword if keyword in ("*CAP", "*RES", "*CONN", "*END") else section
            yield line.rstrip("\n")
            continue
        if section == "*CAP" and stripped:
            yield scaled(stripped, factor)
        else:
            yield line.rstrip("\n")
    if count == 0:
        sys.exit("spef_corners: no *D_NET in the nominal SPEF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nominal")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    args = parser.parse_args()

    lines = Path(args.nominal).read_text().splitlines()
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        Path(path).write_text("\n".join(convert(lines, SCALE[corner])) + "\n")
        print(f"spef_corners: {path}, capacitance x{SCALE[corner]}")


if __name__ == "__main__":
    main()
