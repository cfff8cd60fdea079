#!/bin/sh
# ==========================================================================
# xcheck_sim.sh : four-state simulator command of the reset check
# ==========================================================================

# Usage: tools/xcheck_sim.sh FILES.f [PLUSARGS]
set -eu

files=$1
shift

# Timing checks are off because the models run without delays.
exec poppy sim -f "$files" --top xcheck_tb --seed 1 --threads 4 --build-threads 4 -nospecify "$@"
