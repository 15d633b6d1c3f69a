# ============================================================================
# pnr.mk : laypnr runs of the OpenROAD flow scripts
# ============================================================================

PNR_EXE   := $(shell command -v laypnr)
PNR_CORES ?= 4

pnr_work    = $(CURDIR)/build/$(1)/pnr
pnr_results = $(call pnr_work,$(1))/results/asap7/$(1)/base
pnr_reports = $(call pnr_work,$(1))/reports/asap7/$(1)/base
pnr_logs    = $(call pnr_work,$(1))/logs/asap7/$(1)/base
pnr_objects = $(call pnr_work,$(1))/objects/asap7/$(1)/base

# ----------------------------------------------------------------------------
# The flow's Makefile for one level
# ----------------------------------------------------------------------------
# Synthesis is gatesyn's: its netlist and the level's SDC stand in for the
# flow's Yosys outputs, and -o keeps make from rebuilding them. The flow's
# Makefile runs its steps one at a time (-j1): under a parallel make it
# looks for the floorplan's SDC before the step that writes it has run.
pnr_make = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(call pnr_work,$(1)) \
    OPENROAD_EXE=$(PNR_EXE) \
    NUM_CORES=$(PNR_CORES) \
    SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth/synth.v \
    -o $(call pnr_results,$(1))/1_2_yosys.v \
    -o $(call pnr_results,$(1))/1_2_yosys.sdc

# One session of a script of our own in the flow's variables, at one corner
# (WC or BC): $(call pnr_session,LEVEL,SCRIPT,CORNER)
pnr_session = $(call pnr_make,$(1)) CORNER=$(3) vars && \
    ( . $(call pnr_objects,$(1))/vars.sh && \
      $(PNR_EXE) -exit -threads $(PNR_CORES) $(2) ) 2>&1 | tee $(call pnr_logs,$(1))/$(basename $(notdir $(2)))_$(3).log

# ----------------------------------------------------------------------------
# Netlist and SDC into the flow
# ----------------------------------------------------------------------------
# A new netlist, SDC, setting (the partitions' common settings included) or
# floorplan and placement script starts the level afresh. The hooks of the clock tree and later steps only take the
# level back to its placed database (pnr_late_hooks, used by flow.mk).
pnr_late_hooks = $(addprefix flow/scripts/,clock_memories.tcl clock_repair.tcl final_timing.tcl)
pnr_hooks      = $(filter-out %/picture.tcl %/write_views.tcl $(pnr_late_hooks),$(wildcard flow/scripts/*.tcl)) \
                 tools/pnr_top_floorplan.tcl
# The top's own scripts start only the top afresh.
pnr_top_hooks  = $(filter %_top.tcl %/top_plan.tcl,$(pnr_hooks))
pnr_hooks_of   = $(if $(filter csc_top,$(1)),$(pnr_hooks),$(filter-out $(pnr_top_hooks),$(pnr_hooks)))

define pnr_seed
$(call pnr_results,$(1))/1_2_yosys.v: build/$(1)/synth/synth.v constraints/$(1).func.sdc \
                                      flow/$(1)/config.mk $(if $(filter-out csc_top,$(1)),flow/partition.mk) \
                                      $(call pnr_hooks_of,$(1))
	rm -rf $(call pnr_work,$(1))
	mkdir -p $(call pnr_results,$(1)) $(call pnr_logs,$(1))
	cp build/$(1)/synth/synth.v $(call pnr_results,$(1))/1_2_yosys.v
	cp constraints/$(1).func.sdc $(call pnr_results,$(1))/1_2_yosys.sdc
endef
$(foreach level,$(LEVELS),$(eval $(call pnr_seed,$(level))))
