# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

include tools/checks_sim.mk

CHECK_DIR       := build/checks
CHECK_TOP       := csc_top
CHECK_PARTS     := csc_bank csc_miss
CHECK_LEVELS    := $(CHECK_PARTS) $(CHECK_TOP)
CHECK_INSTANCES := u_bank0:csc_bank u_bank1:csc_bank u_bank2:csc_bank u_bank3:csc_bank u_miss:csc_miss
CHECK_PLATFORM  := $(FLOW_HOME)/platforms/asap7
CHECK_NLDM      := $(CHECK_PLATFORM)/lib/NLDM
CHECK_SRAM      := rtl/macros/fakeregfile_128x64.sv
CHECK_MODELS    := $(CHECK_DIR)/cells/asap7_cells.v

CHECK_CELL_LEFS := $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef
CHECK_PART_LEFS := $(foreach part,$(CHECK_PARTS),build/$(part)/views/$(part).lef)

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------
# A level is judged on its final netlist, SPEF and DEF from the flow once
# they exist. Until then the placed DEF stands in, with a netlist and a SPEF
# of wires estimated from placement, and clocks stay ideal.
check_stage   = $(if $(wildcard build/$(1)/final/$(1).v),final,placed)
check_netlist = $(if $(filter final,$(call check_stage,$(1))),build/$(1)/final/$(1).v,$(CHECK_DIR)/$(1)/placed.v)
check_spef    = $(if $(filter final,$(call check_stage,$(1))),build/$(1)/final/$(1).spef,$(CHECK_DIR)/$(1)/placed.spef)
check_def     = $(if $(filter final,$(call check_stage,$(1))),build/$(1)/final/$(1).def,build/$(1)/place/placed.def)

CHECK_PROPAGATED := $(if $(filter placed,$(foreach level,$(CHECK_LEVELS),$(call check_stage,$(level)))),0,1)
CHECK_HIERARCHY  := $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)))

# ----------------------------------------------------------------------------
# Libraries at run time
# ----------------------------------------------------------------------------
# The kit's ICG arcs carry a condition on ENA and SE, so with scan_en held
# at 1 in shift the timer passes no clock edge and leaves the gated
# registers untimed. The copies drop that condition.
check_libs = $(foreach vt,LVT SLVT RVT, \
    $(CHECK_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(CHECK_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CHECK_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CHECK_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CHECK_DIR)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
    $(CHECK_NLDM)/fakeregfile_128x64.lib

CHECK_SLOW_LIBS := $(call check_libs,SS)
CHECK_FAST_LIBS := $(call check_libs,FF)
CHECK_TYP_LIBS  := $(call check_libs,TT)

$(CHECK_DIR)/lib/asap7sc7p5t_SEQ_%.lib: $(CHECK_NLDM)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

$(CHECK_MODELS): flow/checks/cell_models.py
	@mkdir -p $(@D)
	python3 flow/checks/cell_models.py $@

# ----------------------------------------------------------------------------
# Stand-ins for a level that is only placed
# ----------------------------------------------------------------------------
# No rule here names a file that the flow builds, so that a check never
# starts synthesis or layout. Recipes test those files themselves: a check
# whose input is missing fails, and a derived file is rebuilt when it is
# older than its input.
check_stale = stale() { local out=$$1 input; shift; [ -e "$$out" ] || return 0; \
    for input in "$$@"; do [ "$$input" -nt "$$out" ] && return 0; done; return 1; }

check-standins: $(CHECK_SLOW_LIBS)
	@$(check_stale); \
	for level in $(CHECK_LEVELS); do \
	    out=$(CHECK_DIR)/$$level; def=build/$$level/place/placed.def; \
	    [ -e build/$$level/final/$$level.v ] && continue; \
	    if [ ! -e $$def ]; then echo "FAIL  inputs      $$level has neither a final netlist nor $$def"; exit 1; fi; \
	    stale $$out/placed.spef $$def flow/checks/placed_views.tcl || continue; \
	    mkdir -p $$out; \
	    libs="$(CHECK_SLOW_LIBS)"; lefs=""; \
	    if [ $$level = $(CHECK_TOP) ]; then \
	        libs="$$libs $(foreach part,$(CHECK_PARTS),build/$(part)/views/$(part)_slow.lib)"; \
	        lefs="$(CHECK_PART_LEFS)"; \
	    fi; \
	    echo "stand-in netlist and SPEF of $$level from $$def"; \
	    CHECK_ROOT=$(CURDIR) CHECK_DEF=$$def CHECK_NETLIST=$$out/placed.v CHECK_SPEF=$$out/placed.spef \
	    CHECK_LIBS="$$libs" CHECK_EXTRA_LEFS="$$lefs" \
	    openroad -no_init -no_splash -exit flow/checks/placed_views.tcl > $$out/placed.log 2>&1 || \
	        { echo "FAIL  inputs      stand-ins of $$level, see $$out/placed.log"; rm -f $$out/placed.spef; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Scan shift through every chain of every level
# ----------------------------------------------------------------------------
# The top runs with the partitions' netlists, so its chains pass through
# them as on the die.
check_scan_netlists = $(if $(filter $(CHECK_TOP),$(1)),$(CHECK_HIERARCHY),$(call check_netlist,$(1)))

define check_scan_level
# A chain that can't be traced fails, and the others are still shifted.
check-scan-$(1): check-standins $(CHECK_MODELS)
	python3 flow/checks/scan_chains.py trace --top $(1) --out $(CHECK_DIR)/scan/$(1) \
	    --model $(CHECK_MODELS) --model $(CHECK_SRAM) $(call check_scan_netlists,$(1)) || true
	$$(call check_sim,$(CHECK_DIR)/scan/$(1)/files.f,scan_shift_tb,$(CHECK_DIR)/scan/$(1)/sim.log)
	python3 flow/checks/scan_chains.py judge $(CHECK_DIR)/scan/$(1) $(CHECK_DIR)/scan/$(1)/sim.log
.PHONY: check-scan-$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_scan_level,$(level))))

check-scan:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	    $(CHECK_MAKE) check-scan-$$level || failed=1; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Four-state reset: RTL and the netlists of every level
# ----------------------------------------------------------------------------
CHECK_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

check-xprop-rtl: $(CHECK_MODELS)
	@mkdir -p $(CHECK_DIR)/xprop/rtl
	printf '%s\n' $(CHECK_MODELS) $(CHECK_SRAM) $(CHECK_RTL_FILES) flow/checks/xprop_tb.sv > $(CHECK_DIR)/xprop/rtl/files.f
	$(call check_sim,$(CHECK_DIR)/xprop/rtl/files.f,xprop_tb,$(CHECK_DIR)/xprop/rtl/sim.log)
	python3 flow/checks/xprop.py rtl $(CHECK_DIR)/xprop/rtl/sim.log

check-xprop-netlist: check-standins $(CHECK_MODELS)
	@mkdir -p $(CHECK_DIR)/xprop/netlist
	printf '%s\n' $(CHECK_MODELS) $(CHECK_SRAM) $(CHECK_HIERARCHY) flow/checks/xprop_tb.sv > $(CHECK_DIR)/xprop/netlist/files.f
	$(call check_sim,$(CHECK_DIR)/xprop/netlist/files.f,xprop_tb,$(CHECK_DIR)/xprop/netlist/sim.log)
	python3 flow/checks/xprop.py netlist $(CHECK_DIR)/xprop/netlist/sim.log

# One run by hand, for a check's own cases:
# make check-sim FILES=LIST TOP=MODULE LOG=FILE
check-sim:
	$(call check_sim,$(FILES),$(TOP),$(LOG))

check-xprop:
	@failed=0; \
	$(CHECK_MAKE) check-xprop-rtl || failed=1; \
	$(CHECK_MAKE) check-xprop-netlist || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Flat timing across the levels, every mode and corner
# ----------------------------------------------------------------------------
# The four sessions run side by side, one thread each.
CHECK_FLAT_RUNS    := func_slow func_fast shift_slow shift_fast
CHECK_FLAT_FIGURES := $(foreach run,$(CHECK_FLAT_RUNS),$(CHECK_DIR)/flat/$(run)/figures.tsv)
CHECK_FLAT_SPEFS   := -=$(call check_spef,$(CHECK_TOP)) \
                      $(foreach entry,$(CHECK_INSTANCES),$(word 1,$(subst :, ,$(entry)))=$(call check_spef,$(word 2,$(subst :, ,$(entry)))))
CHECK_FLAT_INPUTS  := $(CHECK_HIERARCHY) $(foreach level,$(CHECK_LEVELS),$(call check_spef,$(level))) \
                      constraints/$(CHECK_TOP).func.sdc constraints/$(CHECK_TOP).shift.sdc \
                      flow/checks/flat_timing.tcl

check-flat-runs: check-standins $(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS)
	@$(check_stale); \
	fresh=1; \
	for figures in $(CHECK_FLAT_FIGURES); do stale $$figures $(CHECK_FLAT_INPUTS) && fresh=0; done; \
	if [ $$fresh = 1 ]; then echo "flat timing: results in $(CHECK_DIR)/flat are newer than their inputs"; exit 0; fi; \
	rm -rf $(CHECK_DIR)/flat; \
	mkdir -p $(CHECK_DIR)/flat; \
	echo "flat timing: $(CHECK_FLAT_RUNS) on $(foreach level,$(CHECK_LEVELS),$(level) $(call check_stage,$(level)))"; \
	status=0; pids=(); \
	for run in $(CHECK_FLAT_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    libs="$(CHECK_SLOW_LIBS)"; [ $$corner = fast ] && libs="$(CHECK_FAST_LIBS)"; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(CHECK_DIR)/flat/$$run CHECK_LIBS="$$libs" \
	    CHECK_NETLISTS="$(CHECK_HIERARCHY)" CHECK_TOP=$(CHECK_TOP) CHECK_SPEFS="$(CHECK_FLAT_SPEFS)" \
	    CHECK_SDC=constraints/$(CHECK_TOP).$$mode.sdc CHECK_PROPAGATED=$(CHECK_PROPAGATED) \
	    CHECK_PARTITIONS="$(foreach entry,$(CHECK_INSTANCES),$(word 1,$(subst :, ,$(entry))))" \
	    sta -no_init -no_splash -exit flow/checks/flat_timing.tcl > $(CHECK_DIR)/flat/$$run.log 2>&1 & \
	    pids+=($$!); \
	done; \
	for index in $${!pids[@]}; do \
	    if ! wait $${pids[$$index]}; then \
	        run=$$(echo $(CHECK_FLAT_RUNS) | cut -d' ' -f$$((index + 1))); \
	        echo "FAIL  flat        $$run: the timing session failed, see $(CHECK_DIR)/flat/$$run.log"; \
	        tail -n 3 $(CHECK_DIR)/flat/$$run.log; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

check-flat-timing: check-flat-runs
	python3 flow/checks/flat_report.py timing $(foreach run,$(CHECK_FLAT_RUNS),$(CHECK_DIR)/flat/$(run))

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------
CHECK_LAYOUT_ARGS = --lef $(CHECK_CELL_LEFS) $(CHECK_PART_LEFS) \
    --top $(CHECK_TOP)=$(call check_def,$(CHECK_TOP)) \
    --part $(foreach part,$(CHECK_PARTS),$(part)=$(call check_def,$(part)))

check-slvt:
	python3 flow/checks/layout_targets.py slvt $(CHECK_LAYOUT_ARGS)

check-cells:
	python3 flow/checks/layout_targets.py cells $(CHECK_LAYOUT_ARGS)

check-utilization:
	python3 flow/checks/layout_targets.py utilization $(CHECK_LAYOUT_ARGS) \
	    --netlist $(foreach part,$(CHECK_PARTS),$(part)=build/$(part)/synth/synth.v) \
	    --config $(foreach part,$(CHECK_PARTS),$(part)=flow/$(part)/config.mk)

check-channels:
	python3 flow/checks/layout_targets.py channels $(CHECK_LAYOUT_ARGS)

check-skew: check-flat-runs
	python3 flow/checks/flat_report.py skew $(CHECK_DIR)/flat/func_slow $(CHECK_DIR)/flat/func_fast

# A level without a sign-off report of its drop is estimated on its own
# layout: wires from its SPEF, or from placement while it is only placed.
check_ir_level = $(1)=$(call check_def,$(1))$(if $(filter final,$(call check_stage,$(1))),$(comma)$(call check_spef,$(1)))
comma := ,

check-ir: $(CHECK_TYP_LIBS)
	python3 flow/checks/ir_drop.py --out $(CHECK_DIR)/ir \
	    --lef $(CHECK_CELL_LEFS) $(CHECK_PART_LEFS) --lib $(CHECK_TYP_LIBS) \
	    --top $(call check_ir_level,$(CHECK_TOP)) \
	    --part $(foreach part,$(CHECK_PARTS),$(call check_ir_level,$(part)))

CHECK_TARGETS := check-slvt check-utilization check-channels check-skew check-cells check-ir

check-targets:
	@failed=(); \
	for target in $(CHECK_TARGETS); do \
	    $(CHECK_MAKE) $$target || failed+=($$target); \
	done; \
	if [ $${#failed[@]} -ne 0 ]; then echo "FAIL  targets     $${failed[*]}"; exit 1; fi; \
	echo "PASS  targets     $(CHECK_TARGETS)"

# ----------------------------------------------------------------------------
# Every check
# ----------------------------------------------------------------------------
# CHECKS_RUN picks a part of them: make signoff runs the layout targets
# last, once every level's sign-off report is there.
CHECKS_RUN ?= check-scan check-xprop check-flat-timing check-targets

checks:
	@failed=(); \
	for target in $(CHECKS_RUN); do \
	    echo "=== $$target"; \
	    $(CHECK_MAKE) $$target || failed+=($$target); \
	done; \
	if [ $${#failed[@]} -ne 0 ]; then echo "CHECKS FAIL: $${failed[*]}"; exit 1; fi; \
	echo "CHECKS PASS: $(CHECKS_RUN)"

.PHONY: check-standins check-scan check-sim check-xprop check-xprop-rtl check-xprop-netlist check-flat-runs \
        check-flat-timing check-targets $(CHECK_TARGETS) checks

# ----------------------------------------------------------------------------
# Floorplans of two revisions
# ----------------------------------------------------------------------------
# Each level of FLOORPLAN_B must keep the floorplan of FLOORPLAN_A. The
# comparison exits 1 on a difference and 2 on an input it can't read.
FLOORPLAN_A      ?= build
FLOORPLAN_B      ?= build/reclaim/build
FLOORPLAN_LEVELS ?= $(CHECK_LEVELS)
FLOORPLAN_CASE   := $(CHECK_DIR)/floorplan_moved

compare-floorplans:
	@failed=(); \
	for level in $(FLOORPLAN_LEVELS); do \
	    partitions=""; [ $$level = $(CHECK_TOP) ] && partitions="--partitions $(CHECK_PARTS)"; \
	    status=0; \
	    python3 flow/checks/compare_floorplans.py $$level $(FLOORPLAN_A) $(FLOORPLAN_B) \
	        --lef $(FLOW_LEFS) $$partitions || status=$$?; \
	    [ $$status = 0 ] || failed+=("$$level($$status)"); \
	done; \
	if [ $${#failed[@]} -ne 0 ]; then echo "FAIL  floorplans  $${failed[*]}: $(FLOORPLAN_B) against $(FLOORPLAN_A)"; exit 1; fi; \
	echo "PASS  floorplans  $(FLOORPLAN_LEVELS): $(FLOORPLAN_B) matches $(FLOORPLAN_A)"

# The bank of FLOORPLAN_A with a memory and a pin moved one site and a
# stripe removed. Passes only when the comparison exits 1 and prints
# exactly the lines that the case expects.
check-compare-floorplans-fails:
	python3 tests/cases/floorplan_moved/write_case.py $(FLOORPLAN_A) $(FLOORPLAN_CASE)
	@status=0; \
	python3 flow/checks/compare_floorplans.py csc_bank $(FLOORPLAN_A) $(FLOORPLAN_CASE) --lef $(FLOW_LEFS) \
	    > $(FLOORPLAN_CASE)/compare.log || status=$$?; \
	cat $(FLOORPLAN_CASE)/compare.log; \
	if [ $$status != 1 ]; then echo "FAIL  floorplans  the moved case ended with exit $$status, not 1"; exit 1; fi; \
	missing=0; \
	while IFS= read -r line; do \
	    grep -qxF "      $$line" $(FLOORPLAN_CASE)/compare.log || { echo "FAIL  floorplans  not reported: $$line"; missing=1; }; \
	done < $(FLOORPLAN_CASE)/expected.txt; \
	reported=$$(grep -c '^      ' $(FLOORPLAN_CASE)/compare.log || true); \
	expected=$$(wc -l < $(FLOORPLAN_CASE)/expected.txt); \
	if [ $$reported != $$expected ]; then echo "FAIL  floorplans  $$reported differences reported, $$expected expected"; missing=1; fi; \
	[ $$missing = 0 ] || exit 1; \
	echo "PASS  floorplans  the moved case fails with exactly its $$expected differences"

.PHONY: compare-floorplans check-compare-floorplans-fails
