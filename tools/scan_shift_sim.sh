#!/bin/sh
# ==========================================================================
# scan_shift_sim.sh : simulator command of the scan shift check
# ==========================================================================

# Usage: tools/scan_shift_sim.sh FILES.f
set -eu

# Timing checks are off because the kit models run without delays.
exec poppy sim -f "$1" --top scan_shift_tb --seed 1 --threads 4 --build-threads 4 -nospecify --timescale 1ns/10ps
