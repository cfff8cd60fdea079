# ==========================================================================
# sim.mk : simulator command of the reset skew bench
# ==========================================================================

SKEW_SIM_EXE := poppy

# Timing checks are off because the kit cell models run without delays.
# The RTL has no time unit of its own, so one is given.
SKEW_SIM_CMD = $(SKEW_SIM_EXE) sim --top reset_skew_tb --seed 1 --threads 2 --build-threads 2 -nospecify \
               --timescale 1ns/1ps
