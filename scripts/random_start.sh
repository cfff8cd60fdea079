#!/bin/sh
# ==========================================================================
# random_start.sh : testbench runs of xde from random start states
# ==========================================================================

# Usage: scripts/random_start.sh
#   RANDOM_START_BUILD=DIR     build folder (build/random_start)
#   RTL=FILE.f                 design sources in place of rtl/files.f
#   NETLIST=FILE               netlist in place of build/xde/views/xde.v
#   RANDOM_START_MISSES=FILE   listed misses in place of those below
set -eu
cd "$(dirname "$0")/.."

RUN_TIMEOUT_S=300
BUILD_TIMEOUT_S=900

# One run, started by the parallel loop below
if [ "${1:-}" = "--run" ]; then
    log=$2
    shift 2
    status=0
    timeout $RUN_TIMEOUT_S tools/random_start_sim.sh "$@" > "$log" 2>&1 || status=$?
    echo "$status" > "$log.status"
    exit 0
fi

BUILD=${RANDOM_START_BUILD:-build/random_start}
RTL_LIST=${RTL:-rtl/files.f}
NETLIST=${NETLIST:-build/xde/views/xde.v}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
SEEDS="1 2 3 4 5 6 7 8 9"
JOBS=3
KINDS="two-state random-init netlist"

fail() {
    echo "random_start: FAIL, $*"
    exit 1
}

# --------------------------------------------------------------------------
# Listed misses
# --------------------------------------------------------------------------

# Each line gives the start kind, the seed, the cause and the runs that
# must fail for that cause.
listed_misses() {
    if [ -n "${RANDOM_START_MISSES:-}" ]; then
        cat "$RANDOM_START_MISSES"
        return
    fi
    cat <<'EOF'
two-state    1  low-start  workload misses errors stalls prefetch ring commit alarm resets scan random
two-state    2  low-start  workload misses errors stalls prefetch ring commit alarm resets scan random
two-state    5  low-start  workload misses errors stalls prefetch ring commit alarm resets scan random
two-state    6  low-start  workload misses errors stalls prefetch ring commit alarm resets scan random
EOF
}

cause_text() {
    case $1 in
    low-start)
        echo "the core reset synchronizer starts low, so the two-state start gives no falling" \
             "edge of the reset net and the counters behind closed clock gates keep their drawn values"
        ;;
    *)
        echo ""
        ;;
    esac
}

# Every ERROR line of a listed miss must match the pattern of its cause.
cause_errors() {
    case $1 in
    low-start)
        echo '^ERROR cycle [0-9]+: (TAG_READS|LINES_OK|LINES_ERR) '
        ;;
    esac
}

rm -rf "$BUILD"
mkdir -p "$BUILD"
listed_misses > "$BUILD/misses.txt"
while read -r kind seed cause runs; do
    case $kind in
    "") continue ;;
    two-state|random-init|netlist) ;;
    *) fail "unknown start kind '$kind' in the listed misses" ;;
    esac
    if [ -z "$(cause_text "$cause")" ] || [ -z "$runs" ]; then
        fail "unparsed listed miss '$kind $seed $cause $runs'"
    fi
done < "$BUILD/misses.txt"

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# The probe prints the drawn start of each reset synchronizer.
cat > "$BUILD/start_probe.sv" <<'EOF'
module start_probe (input logic sync_q);
  initial $display("START %m sync_q=%b", sync_q);
endmodule

bind xde_reset_sync start_probe u_start_probe (.sync_q (sync_q));
EOF

[ -f "$RTL_LIST" ] || fail "missing file list $RTL_LIST"
[ -f "$NETLIST" ] || fail "missing netlist $NETLIST"

{
    grep -v '^[[:space:]]*$' "$RTL_LIST"
    echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_1P_64x64_c2_bm_bist; do
        echo "$KIT/sg13g2_sram/verilog/$model.v"
    done
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
    echo "$BUILD/start_probe.sv"
} > "$BUILD/rtl.f"

# Verilator drops specify blocks, so a delayed input that only $recrem
# names (delayed_RESET_B) floats, and a flop output changes in the time step
# of its clock edge. The random-init build therefore reads a copy of the
# cell models that drives every delayed input from its pin and gives every
# flop 0.1 ns from clock to Q.
python3 - "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$BUILD/sg13g2_stdcell_verilator.v" <<'EOF'
import re
import sys

source, target = sys.argv[1:]
lines = []
delayed = []
module = ""
in_specify = False
for line in open(source):
    if found := re.match(r"\s*module\s+(\w+)", line):
        module = found[1]
        delayed = []
    if found := re.match(r"\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", line):
        delayed += [name.strip() for name in found[1].split(",")]
    if re.match(r"\s*specify\b", line):
        in_specify = True
        lines += [f"\tassign {name} = {name.removeprefix('delayed_')};\n" for name in delayed]
        continue
    if in_specify:
        in_specify = not re.match(r"\s*endspecify\b", line)
        continue
    if re.fullmatch(r"sg13g2_s?df\w+", module):
        line = re.sub(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #0.1 (\2, ", line)
    lines.append(line)
if in_specify or not any("assign delayed_RESET_B" in line for line in lines):
    sys.exit("random_start: no delayed reset input found in the kit cell models")
open(target, "w").writelines(lines)
EOF

grep -vxF "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$BUILD/rtl.f" > "$BUILD/rtl_verilator.f"
echo "$BUILD/sg13g2_stdcell_verilator.v" >> "$BUILD/rtl_verilator.f"

# The netlist runs on the kit models with delayed flop outputs that the
# port-trace script writes, for the reason given there.
python3 - "$BUILD" "$NETLIST" <<'EOF'
import sys
from pathlib import Path
sys.path.insert(0, "scripts")
import port_trace

build = Path(sys.argv[1]).resolve()
netlist = [str(Path(sys.argv[2]).resolve())]
files = [*netlist, *port_trace.kit_models(build, netlist), *port_trace.bench_files()]
(build / "netlist.f").write_text("\n".join(files) + "\n")
EOF

for list in "$BUILD/rtl.f" "$BUILD/rtl_verilator.f" "$BUILD/netlist.f"; do
    while read -r file; do
        [ -f "$file" ] || fail "missing file $file"
    done < "$list"
done

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
    > "$BUILD/runs.txt"
[ -s "$BUILD/runs.txt" ] || fail "no runs in design.json"

run_name() {
    echo "$1" | sed -n 's/.*+test=\([A-Za-z0-9_]*\).*/\1/p'
}

run_names=""
while read -r arguments; do
    name=$(run_name "$arguments")
    [ -n "$name" ] || fail "no +test= in the run '$arguments'"
    run_names="$run_names $name"
done < "$BUILD/runs.txt"

# A listed miss that names no run of this script could never be judged.
while read -r kind seed cause runs; do
    [ -n "$kind" ] || continue
    case " $SEEDS " in
    *" $seed "*) ;;
    *) fail "listed miss for seed '$seed', which is not run" ;;
    esac
    for run in $runs; do
        case "$run_names " in
        *" $run "*) ;;
        *) fail "listed miss for the run '$run', which design.json does not list" ;;
        esac
    done
done < "$BUILD/misses.txt"

# --------------------------------------------------------------------------
# Cell start check
# --------------------------------------------------------------------------

# The netlist runs are random only if the drawn start reaches the cell
# tables, and faithful only if a reset held low from time 0 clears them.
flop_types=$(grep -oE '\bsg13g2_s?dfr[a-z0-9_]+' "$NETLIST" | sort -u)
[ -n "$flop_types" ] || fail "no flop with reset found in $NETLIST"

{
    echo "module cell_start;"
    for type in $flop_types; do
        case $type in
        sg13g2_sdf*) scan_pins=", .SCD (1'b0), .SCE (1'b0)" ;;
        *)           scan_pins="" ;;
        esac
        cat <<EOF
  wire [31:0] ${type}_free;
  wire [31:0] ${type}_held;
  for (genvar i = 0; i < 32; i++) begin : g_$type
    $type u_free (.CLK (1'b0), .D (1'b0), .RESET_B (1'b1), .Q (${type}_free[i])$scan_pins);
    $type u_held (.CLK (1'b0), .D (1'b1), .RESET_B (1'b0), .Q (${type}_held[i])$scan_pins);
  end
  initial #1 \$display("CELL $type free %b held %b", ${type}_free, ${type}_held);
EOF
    done
    echo "endmodule"
} > "$BUILD/cell_start.sv"

grep -vxF "$(readlink -f "$NETLIST")" "$BUILD/netlist.f" | grep -v '^tb/' > "$BUILD/cell_start.f"
echo "$BUILD/cell_start.sv" >> "$BUILD/cell_start.f"

for seed in 1 2; do
    status=0
    timeout $RUN_TIMEOUT_S tools/random_start_sim.sh cell-start "$BUILD/cell_start.f" $seed cell_start \
        > "$BUILD/cell_start_$seed.log" 2>&1 || status=$?
    [ "$status" -eq 0 ] || fail "cell start check, seed $seed, exit $status (see $BUILD/cell_start_$seed.log)"
done

for type in $flop_types; do
    first=$(grep "^CELL $type free" "$BUILD/cell_start_1.log" || true)
    second=$(grep "^CELL $type free" "$BUILD/cell_start_2.log" || true)
    for line in "$first" "$second"; do
        echo "$line" | grep -qE "^CELL $type free [01]{32} held 0{32}$" ||
            fail "cell start check, $type: '$line' (drawn 0 and 1 with reset off, 0 with reset low)"
        echo "$line" | grep -qE "free [01]*0[01]*1|free [01]*1[01]*0" ||
            fail "cell start check, $type: all 32 flops drew one value"
    done
    [ "$first" != "$second" ] || fail "cell start check, $type: seeds 1 and 2 drew the same start"
    echo "cell start $type: drawn with reset off, cleared with reset held low"
done

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

status=0
timeout $BUILD_TIMEOUT_S tools/random_start_sim.sh build "$BUILD/rtl_verilator.f" "$BUILD/obj" \
    > "$BUILD/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || [ ! -x "$BUILD/obj/xde_random" ]; then
    tail -n 5 "$BUILD/build.log"
    fail "random-init build, exit $status"
fi

: > "$BUILD/jobs.txt"
for kind in $KINDS; do
    mkdir -p "$BUILD/$kind"
    case $kind in
    two-state)   input=$BUILD/rtl.f ;;
    random-init) input=$BUILD/obj ;;
    netlist)     input=$BUILD/netlist.f ;;
    esac
    for seed in $SEEDS; do
        while read -r arguments; do
            log=$BUILD/$kind/${seed}_$(run_name "$arguments").log
            echo "$log $kind $input $seed $arguments +period_ns=7.5" >> "$BUILD/jobs.txt"
        done < "$BUILD/runs.txt"
    done
done

xargs -P $JOBS -L 1 scripts/random_start.sh --run < "$BUILD/jobs.txt" || fail "parallel runs broke off"

# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------

failed=0
low_seeds=""

miss_cause() {
    awk -v kind="$1" -v seed="$2" -v run="$3" '
        $1 == kind && $2 == seed { for (i = 4; i <= NF; i++) if ($i == run) print $3 }
    ' "$BUILD/misses.txt" | head -n 1
}

# A run passes on exit 0 with BENCH PASS as its last verdict and no failed
# assertion. A listed miss must end in BENCH FAIL with exit 1, and every
# error it prints must be one of its cause. Returns 0 for a pass, 2 for a
# listed miss and 1 for a failure.
judge() {
    kind=$1
    seed=$2
    run=$3
    log=$4
    label="$kind seed $seed $run"
    status=$(cat "$log.status" 2>/dev/null || echo none)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    asserted=$(grep -iE 'assert(ion)? failed|ProcAssertFail' "$log" | grep -v 'bench failed' | head -n 1 || true)
    cause=$(miss_cause "$kind" "$seed" "$run")

    if [ "$status" = 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -z "$asserted" ]; then
        result=pass
    elif [ "$status" = 1 ] && [ "${verdict#BENCH FAIL}" != "$verdict" ] && [ -z "$asserted" ]; then
        result=bench-fail
    else
        result=broken
    fi

    if [ -z "$cause" ]; then
        if [ "$result" = pass ]; then
            return 0
        fi
        echo "$label: FAIL (exit $status) ${verdict:-no verdict} $asserted"
        first=$(grep -m 1 '^ERROR' "$log" || true)
        if [ -n "$first" ]; then
            echo "    first error: $first"
        fi
    elif [ "$result" = pass ]; then
        echo "$label: FAIL, listed miss ($cause) passed"
    elif [ "$result" = broken ]; then
        echo "$label: FAIL, listed miss ($cause) ended with exit $status ${verdict:-no verdict} $asserted"
    else
        other=$(grep '^ERROR' "$log" | grep -vE "$(cause_errors "$cause")" | head -n 1 || true)
        if [ -n "$other" ]; then
            echo "$label: FAIL, listed miss ($cause) with another error: $other"
        elif [ "$cause" = low-start ] && ! grep -q "u_reset_sync_core.u_start_probe sync_q=0" "$log"; then
            echo "$label: FAIL, listed miss ($cause) with the core reset synchronizer not starting low"
        else
            return 2
        fi
    fi
    echo "    see $log"
    return 1
}

for kind in $KINDS; do
    for seed in $SEEDS; do
        passes=0
        misses=0
        start=""
        while read -r arguments; do
            run=$(run_name "$arguments")
            log=$BUILD/$kind/${seed}_$run.log
            if [ "$kind" != netlist ]; then
                probe=$(grep -E '^START [a-z_.]*u_reset_sync_core\.u_start_probe sync_q=' "$log" | head -n 1 || true)
                case $probe in
                *sync_q=0) start=low ;;
                *sync_q=1) if [ "$start" != low ]; then start=high; fi ;;
                *)         echo "$kind seed $seed $run: FAIL, no start of the core reset synchronizer in $log"
                           failed=1 ;;
                esac
            fi
            outcome=0
            judge "$kind" "$seed" "$run" "$log" || outcome=$?
            case $outcome in
            0) passes=$((passes + 1)) ;;
            2) misses=$((misses + 1)) ;;
            *) failed=1 ;;
            esac
        done < "$BUILD/runs.txt"
        case $start in
        low)  low_seeds="$low_seeds $kind:$seed"
              note="core synchronizer starts low" ;;
        high) note="core synchronizer starts high" ;;
        *)    note="cell tables drawn" ;;
        esac
        printf '%-12s seed %s  %-30s %2d pass, %2d listed miss\n' "$kind" "$seed" "$note" $passes $misses
    done
done

# The low start must be exercised by each RTL kind.
for kind in two-state random-init; do
    case "$low_seeds " in
    *" $kind:"*) ;;
    *) echo "$kind: FAIL, no seed starts the core reset synchronizer low"
       failed=1 ;;
    esac
done

echo
echo "Listed misses (each must fail for its cause):"
while read -r kind seed cause runs; do
    [ -n "$kind" ] || continue
    echo "  $kind seed $seed: $runs"
    echo "      $(cause_text "$cause")"
done < "$BUILD/misses.txt"

if [ "$failed" -ne 0 ]; then
    echo "random_start: FAIL"
    exit 1
fi
echo "random_start: PASS"
