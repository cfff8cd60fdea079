#!/bin/sh
# ==========================================================================
# random_start.sh : testbench runs from a random start of xde
# ==========================================================================

# Usage: scripts/random_start.sh     (RANDOM_START_BUILD=DIR moves the build)
set -eu
cd "$(dirname "$0")/.."

BUILD=${RANDOM_START_BUILD:-build/random_start}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
RUN_TIMEOUT_S=300

# Seed 3 starts the core reset synchronizer high. From a low start the
# simulator sees no falling edge of the reset net, so the counters behind a
# clock gate that stays closed in reset keep their drawn values.
TWO_STATE_SEED=3
RANDOM_INIT_SEEDS="1 2 3"

rm -rf "$BUILD"
mkdir -p "$BUILD"

# Sources
{
    grep -v '^[[:space:]]*$' rtl/files.f
    echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_1P_64x64_c2_bm_bist; do
        echo "$KIT/sg13g2_sram/verilog/$model.v"
    done
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
} > "$BUILD/files.f"

while read -r file; do
    if [ ! -f "$file" ]; then
        echo "random_start: missing file $file" >&2
        exit 1
    fi
done < "$BUILD/files.f"

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
    > "$BUILD/runs.txt"
if [ ! -s "$BUILD/runs.txt" ]; then
    echo "random_start: no runs in design.json" >&2
    exit 1
fi

failed=0

# A run passes on exit 0 with BENCH PASS as its last verdict and no
# failed assertion in its log.
judge() {
    label=$1
    log=$2
    status=$3
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    asserted=$(grep -iE 'assert(ion)? failed|ProcAssertFail' "$log" | head -1 || true)
    if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -z "$asserted" ]; then
        echo "$label: pass"
    else
        echo "$label: FAIL (exit $status) ${verdict:-no verdict} ${asserted}"
        echo "    see $log"
        failed=1
    fi
}

# Two-state start, every run
while read -r arguments; do
    name=$(echo "$arguments" | tr -d '+' | tr ' =' '_-')
    log=$BUILD/two_state_$name.log
    status=0
    # shellcheck disable=SC2086
    timeout $RUN_TIMEOUT_S tools/random_start_sim.sh two-state "$BUILD/files.f" $TWO_STATE_SEED \
        $arguments +period_ns=7.5 > "$log" 2>&1 || status=$?
    judge "two-state random:$TWO_STATE_SEED $arguments" "$log" $status
done < "$BUILD/runs.txt"

# Random initial values, workload
status=0
timeout $RUN_TIMEOUT_S tools/random_start_sim.sh build "$BUILD/files.f" "$BUILD/obj" \
    > "$BUILD/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || [ ! -x "$BUILD/obj/xde_random" ]; then
    tail -5 "$BUILD/build.log"
    echo "random_start: FAIL, random-init build failed (exit $status)"
    exit 1
fi
for seed in $RANDOM_INIT_SEEDS; do
    log=$BUILD/random_init_$seed.log
    status=0
    timeout $RUN_TIMEOUT_S tools/random_start_sim.sh random-init "$BUILD/obj" "$seed" \
        +test=workload +period_ns=7.5 > "$log" 2>&1 || status=$?
    judge "random init seed $seed +test=workload" "$log" $status
done

if [ "$failed" -ne 0 ]; then
    echo "random_start: FAIL"
    exit 1
fi
echo "random_start: PASS"
