#!/bin/sh
# ==========================================================================
# scan_shift_sim.sh : simulator command of the scan shift check
# ==========================================================================

# Usage: tools/scan_shift_sim.sh FILES.f TOP [PLUSARGS]
set -eu

files=$1
top=$2
shift 2

# Timing checks are off because the kit models run without delays.
exec poppy sim -f "$files" --top "$top" --seed 1 --threads 4 --build-threads 4 -nospecify --timescale 1ns/10ps "$@"
