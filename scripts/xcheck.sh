#!/bin/sh
# ==========================================================================
# xcheck.sh : four-state reset check of the RTL or a netlist
# ==========================================================================

# Usage: scripts/xcheck.sh [PLUSARGS]     (NETLIST=FILE checks a netlist)
set -eu
cd "$(dirname "$0")/.."

BUILD=build/xcheck
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$BUILD"

# Design sources
if [ -n "${NETLIST:-}" ]; then
    printf '%s\n' "$NETLIST" > "$BUILD/design.f"
else
    grep -v '^[[:space:]]*$' rtl/files.f > "$BUILD/design.f"
fi

# Kit cell and macro models, then the bench
{
    cat "$BUILD/design.f"
    echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    macros=$(cat "$BUILD/design.f" | xargs grep -ohE '\bRM_IHPSG13_[A-Za-z0-9_]+' | sort -u)
    if [ -n "$macros" ]; then
        echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        for macro in $macros; do
            echo "$KIT/sg13g2_sram/verilog/$macro.v"
        done
    fi
    echo tb/xcheck_tb.sv
} > "$BUILD/files.f"

while read -r file; do
    if [ ! -f "$file" ]; then
        echo "xcheck: missing file $file" >&2
        exit 1
    fi
done < "$BUILD/files.f"

# Simulation
status=0
tools/xcheck_sim.sh "$BUILD/files.f" "$@" > "$BUILD/xcheck.log" 2>&1 || status=$?
grep -E '^(ERROR|FATAL|XCHECK)' "$BUILD/xcheck.log" | head -20
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$BUILD/xcheck.log"; then
    echo "xcheck: FAIL (exit $status), see $BUILD/xcheck.log"
    exit 1
fi
echo "xcheck: PASS"
