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
-include tests/mutants/mutants.mk
-include eco/reclaim/reclaim.mk
-include tools/cases.mk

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
#
# The steps run side by side where their inputs allow (CI_JOBS at once, each
# with its own pinned thread count): the sign-off test runs one after the
# other, each partition's flow and checks in a chain of their own, and the
# top's layout once both partitions are routed. A step's output goes to its
# log under CI_LOGS, and every log is printed at the end in a fixed order.
CI_LOGS := build/ci-logs
CI_JOBS ?= 5
comma         := ,
ci_tests_only := lock$(comma)design$(comma)bench$(comma)coverage

# $(call ci_step,NAME,COMMAND)
define ci_step
	@mkdir -p $(CI_LOGS)
	@echo "=== start $(1): $(2)"
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_LOGS)/$(1).log 2>&1; then state=done; \
	else state=FAILED; echo "$(2)" > $(CI_LOGS)/$(1).fail; fi; \
	echo "=== $$state $(1) in $$(( $$(date +%s) - start )) s"
endef

ci_tests = $(addprefix tests-,$(LEVELS)) mutants reclaim-tests cases
ci_flow  = libs $(foreach level,$(LEVELS),$(addsuffix -$(level),synth place final routed early equiv)) floorplan \
           reclaim-tree $(addprefix reclaim-,$(foreach level,$(RECLAIM_CHANGED),routed-$(level) equiv-$(level)))
ci_steps = $(ci_tests) $(ci_flow)

# Sign-off test runs, one at a time
ci-tests-csc_bank:
	$(call ci_step,tests-csc_bank,signoff run signoff/csc_bank.toml -j 4 --only $(ci_tests_only) --out build/ci/csc_bank)
ci-tests-csc_miss: ci-tests-csc_bank
	$(call ci_step,tests-csc_miss,signoff run signoff/csc_miss.toml -j 4 --only $(ci_tests_only) --out build/ci/csc_miss)
ci-tests-csc_top: ci-tests-csc_miss
	$(call ci_step,tests-csc_top,signoff run signoff/csc_top.toml -j 4 --only $(ci_tests_only) --out build/ci/csc_top)
ci-mutants: ci-tests-csc_top
	$(call ci_step,mutants,signoff run signoff/csc_top.toml -j 6 --only mutants --out build/ci/csc_top_mutants)

# Cases that need a build of their own (SUB_BANKS = 1, reset races in four
# states), beside the sign-off test runs
ci-cases:
	$(call ci_step,cases,$(MAKE) --no-print-directory bench-cases)

# The credit reclaim revision: its bench at the top, beside the mutants,
# and the flow of each level that it changes, on the base's floorplan, with
# the equivalence of its last netlist. Its flow starts from the base's
# routed level, whose floorplan it takes.

# The patched copy is made once, before the steps that read it.
ci-reclaim-tree: ci-libs
	$(call ci_step,reclaim-tree,$(MAKE) --no-print-directory reclaim-tree)
ci-reclaim-tests: ci-tests-csc_top ci-reclaim-tree
	$(call ci_step,reclaim-tests,cd $(RECLAIM) && signoff run signoff/csc_top.toml -j 4 --only $(ci_tests_only) --out build/ci/csc_top)

define ci_reclaim_level
ci-reclaim-routed-$(1): ci-final-$(1) ci-reclaim-tree
	$$(call ci_step,reclaim-routed-$(1),$$(MAKE) --no-print-directory reclaim-check-routed-$(1))
ci-reclaim-equiv-$(1): ci-reclaim-routed-$(1)
	$$(call ci_step,reclaim-equiv-$(1),$$(MAKE) --no-print-directory reclaim-equiv-$(1))
endef
$(foreach level,$(RECLAIM_CHANGED),$(eval $(call ci_reclaim_level,$(level))))

# The unpacked Liberty files are shared by every level's synthesis
ci-libs:
	$(call ci_step,libs,$(MAKE) --no-print-directory $(SYNTH_LIBERTY))

# Each level's flow and the checks of its results
define ci_level
ci-synth-$(1): ci-libs
	$$(call ci_step,synth-$(1),$$(MAKE) --no-print-directory synth-$(1))
ci-place-$(1): ci-synth-$(1) $(if $(filter csc_top,$(1)),$(addprefix ci-final-,$(FLOW_PARTITIONS)))
	$$(call ci_step,place-$(1),$$(MAKE) --no-print-directory place-$(1))
ci-final-$(1): ci-place-$(1)
	$$(call ci_step,final-$(1),$$(MAKE) --no-print-directory final-$(1))
ci-routed-$(1): ci-final-$(1)
	$$(call ci_step,routed-$(1),$$(MAKE) --no-print-directory check-routed-$(1))
ci-early-$(1): ci-place-$(1)
	$$(call ci_step,early-$(1),$$(MAKE) --no-print-directory signoff-early-$(1))
ci-equiv-$(1): ci-final-$(1)
	$$(call ci_step,equiv-$(1),$$(MAKE) --no-print-directory equiv-$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call ci_level,$(level))))

ci-floorplan: $(addprefix ci-place-,$(LEVELS))
	$(call ci_step,floorplan,$(MAKE) --no-print-directory check-floorplan)

ci:
	rm -rf $(CI_LOGS)
	@$(MAKE) --no-print-directory -j$(CI_JOBS) $(addprefix ci-,$(filter-out tests-% mutants,$(ci_steps))) $(addprefix ci-,$(ci_tests))
	@$(MAKE) --no-print-directory ci-report

# Prints every step's log in a fixed order and fails if a step failed or
# left no log.
ci-report:
	@for name in $(ci_steps); do \
	    echo "=== log of $$name"; \
	    cat $(CI_LOGS)/$$name.log 2> /dev/null || { echo "no log: step $$name did not run"; touch $(CI_LOGS)/$$name.fail; }; \
	done
	@failed=$$(find $(CI_LOGS) -name '*.fail' -printf '%f\n' | sed 's/\.fail$$//' | sort | tr '\n' ' '); \
	if [ -n "$$failed" ]; then \
	    echo "CI FAIL: $$failed"; \
	    exit 1; \
	fi; \
	echo "CI PASS"

.PHONY: ci ci-report ci-floorplan $(addprefix ci-,$(ci_steps))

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
