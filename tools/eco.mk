# ==========================================================================
# eco.mk : simulator command of the ECO testbench
# ==========================================================================

ECO_SIM_EXE := poppy

# The kit cell models carry specify blocks, and the bench runs without
# delays, so timing checks are off.
ECO_SIM_CMD = $(ECO_SIM_EXE) sim --top xde_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
              -nospecify
