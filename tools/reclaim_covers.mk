# ============================================================================
# reclaim_covers.mk : long reclaim testbench runs outside sign-off
# ============================================================================

# Covers of the credit reclaim revision's testbench that the sign-off bench
# leaves out, since they take far longer than its runs. make reclaim-covers
# runs them in the revision's copy, whose testbench holds their cases.
# COVER_PLUSARGS is added to every run.
ifeq ($(origin BENCH_DIR),undefined)
FLOW_HOME ?= /opt/orfs/flow
include tools/sim.mk
endif

COVER_DIR      ?= build/reclaim_covers
COVER_THREADS  ?= 3
COVER_PLUSARGS ?=

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
COVERS := sweep_line_stall sweep_overrun_saturate replay_behind_fill

COVER_ARGS_sweep_line_stall       := +test=reclaim +cases=sweep_line_stall
COVER_ARGS_replay_behind_fill     := +test=ecc +cases=replay_behind_fill

# 65,539 epochs of 256 cycles and the release after them
COVER_ARGS_sweep_overrun_saturate := +test=reclaim +cases=sweep_overrun_saturate +max_cycles=17000000

# ----------------------------------------------------------------------------
# Every run must end with BENCH PASS
# ----------------------------------------------------------------------------
define reclaim_cover
cover-$(1): $(BENCH_DIR)/runs.txt $(BENCH_DIR)/asap7sc7p5t_SEQ_LVT.v
	@mkdir -p $(COVER_DIR)
	@log=$(COVER_DIR)/$(1).log; \
	period=$$$$(sed -n '1s/.*+period_ns=\([0-9.]*\).*/\1/p' $(BENCH_DIR)/runs.txt); \
	plusargs="$(COVER_ARGS_$(1)) $(COVER_PLUSARGS) +period_ns=$$$$period"; \
	echo "poppy sim --top $$$$(cat $(BENCH_DIR)/top.txt) $$$$plusargs"; \
	start=$$$$(date +%s); \
	poppy sim --cache $(COVER_DIR)/cache --timescale 1ns/1ps --threads $(COVER_THREADS) \
	    -f $(BENCH_DIR)/files.f $(addprefix -v ,$(CELL_MODELS)) \
	    --top $$$$(cat $(BENCH_DIR)/top.txt) --seed $(BENCH_SEED) $$$$plusargs > $$$$log 2>&1 && status=0 || status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	if [ $$$$status -eq 0 ] && [ "$$$$(tail -n 1 $$$$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$$$log; then \
	    echo "  pass in $$$$seconds s ($$$$log)"; \
	else \
	    echo "  FAIL in $$$$seconds s, exit $$$$status ($$$$log)"; tail -n 5 $$$$log; exit 1; \
	fi
.PHONY: cover-$(1)
endef
$(foreach cover,$(COVERS),$(eval $(call reclaim_cover,$(cover))))

check-reclaim-covers: $(addprefix cover-,$(COVERS))
.PHONY: check-reclaim-covers
