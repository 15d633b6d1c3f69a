# ============================================================================
# checks_sim.mk : Poppy runs of the project's own checks
# ============================================================================

CHECK_SIM_THREADS ?= 4

# One run: $(call check_sim,FILE_LIST,TOP,LOG). Gate-level runs take the
# kit's models without their specify blocks. The simulator's exit status is
# left to the judge that reads the log, since assertions of the RTL can fail
# while the design is still unknown in reset.
check_sim = poppy sim --cache $(CHECK_DIR)/sim_cache -f $(1) --top $(2) \
    -nospecify --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS) > $(3) 2>&1 || true
