# ============================================================================
# Makefile : credit state cache build and checks
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

LEVELS := csc_bank csc_miss csc_top

.DEFAULT_GOAL := synth

include tools/synth.mk
include tools/sim.mk
-include tools/pnr.mk
-include flow/flow.mk
-include tools/equiv.mk
-include flow/checks.mk
-include model/murphi/model.mk

# ----------------------------------------------------------------------------
# Protocol and pipeline models (outside CI)
# ----------------------------------------------------------------------------
ifeq ($(wildcard model/murphi/model.mk),)
model:
	@echo "model: model/murphi/model.mk is missing" >&2
	@exit 1
endif
.PHONY: model

# ----------------------------------------------------------------------------
# Early sign-off: constraints and taps
# ----------------------------------------------------------------------------
# A level is judged on its placed DEF once the flow has written one (the
# flow's include may set PLACED_DEF_<level>), else on its netlist.
$(foreach level,$(LEVELS),$(eval PLACED_DEF_$(level) ?= build/$(level)/place/placed.def))
early_input = $(firstword $(wildcard $(PLACED_DEF_$(1))) build/$(1)/synth/synth.v)

define early_level
signoff-early-$(1): build/$(1)/synth/synth.v
	signoff run signoff/$(1).toml -j 4 --early $$(call early_input,$(1)) --out build/early_$(1)
.PHONY: signoff-early-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))

signoff-early: $(foreach level,$(LEVELS),signoff-early-$(level))
.PHONY: signoff-early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Every step runs even after a failure, so that one landing shows them all,
# and the target fails if any step failed. Mutants are drawn once, at the
# top, over the modules of every level, since the partitions are tested where
# they stand.

ci:
	@failed=(); \
	step() { echo "=== $$*"; "$$@" || failed+=("$$*"); }; \
	for level in $(LEVELS); do \
	    step signoff run signoff/$$level.toml -j 4 --only lock,design,bench,coverage --out build/ci/$$level; \
	done; \
	step signoff run signoff/csc_top.toml -j 6 --only mutants --out build/ci/csc_top_mutants; \
	for level in $(LEVELS); do \
	    step $(MAKE) --no-print-directory synth-$$level; \
	    step $(MAKE) --no-print-directory place-$$level; \
	    step $(MAKE) --no-print-directory final-$$level; \
	    step $(MAKE) --no-print-directory check-routed-$$level; \
	    step $(MAKE) --no-print-directory signoff-early-$$level; \
	    step $(MAKE) --no-print-directory equiv-$$level; \
	done; \
	step $(MAKE) --no-print-directory check-floorplan; \
	if [ $${#failed[@]} -ne 0 ]; then \
	    printf 'CI FAIL: %s\n' "$${failed[@]}"; \
	    exit 1; \
	fi; \
	echo "CI PASS"
.PHONY: ci

# ----------------------------------------------------------------------------
# Routed levels: router errors, open nets and slack
# ----------------------------------------------------------------------------
# A miss passes only where signoff/pending lists it as routed_LEVEL_WHAT.
define routed_level
check-routed-$(1): build/$(1)/final/$(1).def
	python3 flow/scripts/check_routed.py $(1) --def $$< \
	    --logs build/$(1)/pnr/logs/asap7/$(1)/base
.PHONY: check-routed-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call routed_level,$(level))))
