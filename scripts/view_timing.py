#!/usr/bin/env python3
# ==========================================================================
# view_timing.py : hand-off view timing against the sign-off
# ==========================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# View corner, cell Liberty corner, SRAM Liberty corner, sign-off corner
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C"),
    "typ":  ("typ_1p20V_25C",   "typ_1p20V_25C",   "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "fast_1p32V_m40C"),
}
MODES = ["func", "shift"]
TIMEOUT_S = 900


def fail(message):
    print(f"view_timing: FAIL {message}")
    sys.exit(1)


def liberty(corner):
    cells, macros, _ = CORNERS[corner]
    files = [PLATFORM / f"lib/sg13g2_stdcell_{cells}.lib"]
    files += [SRAM / f"lib/{macro}_{macros}.lib" for macro in MACROS]
    for path in files:
        if not path.is_file():
            fail(f"missing Liberty file {path}")
    return files


def time_view(views, netlist, corner, mode, scratch):
    spef = views / f"xde_{corner}.spef"
    sdc = views / f"xde_{mode}_{corner}.sdc"
    for path in (spef, sdc, netlist):
        if not path.is_file():
            fail(f"missing view {path}")
    environment = dict(os.environ, LIBS=" ".join(map(str, liberty(corner))), NETLIST=str(netlist),
                       SPEF=str(spef), SDC=str(sdc), MODE=mode, CORNER=corner)
    log = scratch / f"{mode}_{corner}.log"
    command = ["sta", "-no_init", "-exit", "-threads", "4", str(ROOT / "scripts/view_timing.tcl")]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except FileNotFoundError:
        fail("sta is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"{mode}/{corner} timed out after {TIMEOUT_S} s, see {log}")
    text = log.read_text()
    if status != 0 or re.search(r"^Error", text, re.MULTILINE):
        fail(f"{mode}/{corner} exit {status}, see {log}")
    slack = {}
    for side, name in (("max", "setup"), ("min", "hold")):
        found = re.findall(rf"^worst slack {side} (-?[0-9.]+)$", text, re.MULTILINE)
        if len(found) != 1:
            fail(f"{mode}/{corner} has no single {name} figure, see {log}")
        slack[name] = float(found[0])
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--signoff", required=True, type=Path, help="report.json of the sign-off run")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    parser.add_argument("--scratch", required=True, type=Path)
    arguments = parser.parse_args()

    if not arguments.signoff.is_file():
        fail(f"missing sign-off report {arguments.signoff}")
    try:
        figures = json.loads(arguments.signoff.read_text())["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        fail(f"cannot read figures of {arguments.signoff}: {error}")
    netlist = arguments.netlist or arguments.views / "xde.v"
    arguments.scratch.mkdir(parents=True, exist_ok=True)

    print(f"view_timing: {arguments.views} against {arguments.signoff}")
    print(f"{'mode':6s} {'corner':6s} {'check':6s} {'views ns':>9s} {'sign-off ns':>12s} {'diff ns':>8s}")
    failed = False
    for corner, (_, _, signoff_corner) in CORNERS.items():
        for mode in MODES:
            slack = time_view(arguments.views, netlist, corner, mode, arguments.scratch)
            for name, value in slack.items():
                key = f"{name}_slack_{mode}_{signoff_corner}_ns"
                if key not in figures:
                    fail(f"sign-off report has no figure {key}")
                difference = value - figures[key]
                over = abs(difference) > arguments.tolerance
                failed |= over
                print(f"{mode:6s} {corner:6s} {name:6s} {value:9.4f} {figures[key]:12.4f} {difference:8.4f}"
                      + ("  OVER" if over else ""))

    if failed:
        fail(f"a slack differs from the sign-off's by more than {arguments.tolerance} ns")
    print(f"view_timing: PASS, every slack within {arguments.tolerance} ns of the sign-off's")


if __name__ == "__main__":
    main()
