# ============================================================================
# sim.mk : four-state simulation command, included by tests/checks.mk
# ============================================================================

POPPY       ?= poppy
SIM_SEED    ?= 1
SIM_TIMEOUT ?= 600

# Compile and run a testbench: file list, top, log, plusargs. The run exits
# non-zero on $error, $fatal, a failed assertion or the time limit.
sim_run = timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(THREADS) --seed $(SIM_SEED) -f $(1) --top $(2) $(4) > $(3) 2>&1
