#!/bin/sh
# ==========================================================================
# clock_tree.sh : clock tree check over every corner and mode
# ==========================================================================

# Usage: scripts/clock_tree.sh          (DEF=FILE checks a placed or CTS DEF)
set -eu
cd "$(dirname "$0")/.."

BUILD=build/checks/clock_tree
NETLIST=${NETLIST:-build/xde/views/xde.v}
VIEWS=${VIEWS:-build/xde/views}
CORNERS=${CORNERS:-slow typ fast}
MODES=${MODES:-func shift}
TIMEOUT_S=${TIMEOUT_S:-1200}

export CLOCK_PORTS=${CLOCK_PORTS:-core_clk ring_clk}
export INSERTION_LIMIT_NS=${INSERTION_LIMIT_NS:-3.0}
export SKEW_LIMIT_NS=${SKEW_LIMIT_NS:-0.6}
export DEF=${DEF:-}
export NETLIST

: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
export PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist"

LEFS="$PLATFORM_DIR/lef/sg13g2_tech.lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef"
for macro in $MACROS; do
    LEFS="$LEFS $SRAM_DIR/lef/$macro.lef"
done
export LEFS

# A DEF needs the database, and estimates its parasitics from placement.
if [ -n "$DEF" ]; then
    timer=openroad
else
    timer=sta
fi
command -v "$timer" > /dev/null || { echo "clock_tree: FAIL $timer is not on PATH"; exit 1; }
mkdir -p "$BUILD"

# --------------------------------------------------------------------------
# One session per corner and mode
# --------------------------------------------------------------------------

failed=0
for corner in $CORNERS; do
    case $corner in
        slow) cells=slow_1p08V_125C; macros=slow_1p08V_125C ;;
        typ)  cells=typ_1p20V_25C;   macros=typ_1p20V_25C ;;
        fast) cells=fast_1p32V_m40C; macros=fast_1p32V_m55C ;;
        *)    echo "clock_tree: FAIL unknown corner $corner"; exit 1 ;;
    esac
    LIBS=$PLATFORM_DIR/lib/sg13g2_stdcell_$cells.lib
    for macro in $MACROS; do
        LIBS="$LIBS $SRAM_DIR/lib/${macro}_$macros.lib"
    done
    export LIBS CORNER=$corner
    export SPEF=$VIEWS/xde_$corner.spef

    for mode in $MODES; do
        export MODE=$mode MODE_SDC=constraints/xde_$mode.sdc
        log=$BUILD/${mode}_$corner.log
        status=0
        timeout "$TIMEOUT_S" "$timer" -no_init -exit -threads 4 scripts/clock_tree.tcl \
            > "$log" 2>&1 || status=$?
        sed -n '/^clock_tree: mode/,$p' "$log" | grep -v '^CLOCK_TREE' || true

        if [ "$status" -eq 124 ]; then
            echo "clock_tree: FAIL $mode/$corner timed out after $TIMEOUT_S s, see $log"
            failed=1
        elif [ "$status" -ne 0 ] || ! grep -q '^CLOCK_TREE PASS$' "$log"; then
            grep -E '^(CLOCK_TREE FAIL|Error|\[ERROR)' "$log" | head -5 || true
            echo "clock_tree: FAIL $mode/$corner (exit $status), see $log"
            failed=1
        fi
    done
done

if [ "$failed" -ne 0 ]; then
    echo "clock_tree: FAIL"
    exit 1
fi
echo "clock_tree: PASS, insertion at most $INSERTION_LIMIT_NS ns and skew at most $SKEW_LIMIT_NS ns"
