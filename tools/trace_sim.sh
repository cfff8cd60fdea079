#!/bin/sh
# ==========================================================================
# trace_sim.sh : simulator command of the bench runs
# ==========================================================================

# Usage: tools/trace_sim.sh FILES.f [MODULE ...] [PLUSARGS]
# A word before the plusargs names a module that runs as a top of its own
# beside the bench, such as a probe of the clocks.
set -eu

files=$1
shift

tops="--top xde_tb"
while [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; do
    tops="$tops --top $1"
    shift
done

# Timing checks are off because the kit models run without delays. The
# netlist has no time unit of its own, so one is given.
exec poppy sim -f "$files" $tops --seed 1 --threads 4 --build-threads 4 -nospecify \
    --timescale 1ns/10ps "$@"
