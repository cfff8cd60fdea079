#!/bin/sh
# ==========================================================================
# scan_run_sim.sh : testbench scan run in Verilator with kit models
# ==========================================================================

# Usage: tools/scan_run_sim.sh FOLDER [SEED ...]   (KIT_MODELS=shipped
#        builds with the cell models as the kit ships them)
set -eu
cd "$(dirname "$0")/.."

folder=$1
shift
seeds=${*:-"1 2 3"}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
RUN_TIMEOUT_S=300

rm -rf "$folder"
mkdir -p "$folder"

# Cell models
# Verilator drops specify blocks. It still drives the delayed signals that
# $setuphold names, but not those that only $recrem names, so
# delayed_RESET_B and delayed_SET_B of every cell with an asynchronous reset
# or set float: 0, which holds the cell in reset, or a random constant from
# a random start. It also changes the output of a sequential primitive in
# the time step of the clock edge, where the next flop on the same clock
# can take it. The copy drives every delayed signal from its pin, leaves
# the timing checks out and gives every flop 0.1 ns from clock to Q.
cells=$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
if [ "${KIT_MODELS:-copy}" = shipped ]; then
    models=$cells
else
    models=$folder/sg13g2_stdcell_no_checks.v
    python3 - "$cells" "$models" <<'EOF'
import re
import sys

source, target = sys.argv[1:]
out = []
module = ""
delayed = []
in_specify = False
for line in open(source):
    if match := re.match(r"\s*module\s+(\w+)", line):
        module = match[1]
        delayed = []
    if match := re.match(r"\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", line):
        delayed += [name.strip() for name in match[1].split(",")]
    if re.match(r"\s*specify\b", line):
        in_specify = True
        out += [f"\tassign {name} = {name[len('delayed_'):]};\n" for name in delayed]
        continue
    if in_specify:
        in_specify = not re.match(r"\s*endspecify\b", line)
        continue
    if re.fullmatch(r"sg13g2_s?df\w+", module):
        line = re.sub(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #0.1 (\2, ", line)
    out.append(line)
if in_specify or not any("assign delayed_RESET_B" in line for line in out):
    sys.exit("scan_run_sim: no delayed reset signal found in the kit's cell models")
open(target, "w").writelines(out)
EOF
fi

# Sources
{
    grep -v '^[[:space:]]*$' rtl/files.f
    echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$models"
    for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_1P_64x64_c2_bm_bist; do
        echo "$KIT/sg13g2_sram/verilog/$model.v"
    done
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
} > "$folder/files.f"
while read -r file; do
    if [ ! -f "$file" ]; then
        echo "scan_run_sim: missing file $file" >&2
        exit 1
    fi
done < "$folder/files.f"

# Build
status=0
timeout $RUN_TIMEOUT_S verilator --binary --timing -Wno-fatal -j 4 --x-initial unique \
    --top-module xde_tb --Mdir "$folder/obj" -o xde_scan -f "$folder/files.f" \
    > "$folder/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || [ ! -x "$folder/obj/xde_scan" ]; then
    tail -5 "$folder/build.log"
    echo "scan_run_sim: FAIL, build failed (exit $status)"
    exit 1
fi

# Runs
# Zero start first, then each random-init seed. A run passes on exit 0 with
# BENCH PASS as its last verdict and no failed assertion in its log.
failed=0
for seed in zero $seeds; do
    log=$folder/scan_$seed.log
    if [ "$seed" = zero ]; then
        start=+verilator+rand+reset+0
    else
        start="+verilator+rand+reset+2 +verilator+seed+$seed"
    fi
    status=0
    # shellcheck disable=SC2086
    timeout $RUN_TIMEOUT_S "$folder/obj/xde_scan" $start +test=scan +period_ns=7.5 \
        > "$log" 2>&1 || status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    asserted=$(grep -iE 'assert(ion)? failed' "$log" | grep -v 'finish_run: bench failed' \
        | head -1 || true)
    if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -z "$asserted" ]; then
        echo "scan run, start $seed: pass"
    else
        echo "scan run, start $seed: FAIL (exit $status) ${verdict:-no verdict} ${asserted}"
        grep '^ERROR' "$log" | head -3 | sed 's/^/    /'
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "scan_run_sim: FAIL"
    exit 1
fi
echo "scan_run_sim: PASS"
