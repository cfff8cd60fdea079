#!/bin/sh
# ==========================================================================
# trace_sim.sh : simulator command of the port-trace runs
# ==========================================================================

# Usage: tools/trace_sim.sh FILES.f [PLUSARGS]
set -eu

files=$1
shift

# Timing checks are off because the kit models run without delays. The
# netlist has no time unit of its own, so one is given.
exec poppy sim -f "$files" --top xde_tb --seed 1 --threads 4 --build-threads 4 -nospecify \
    --timescale 1ns/10ps "$@"
