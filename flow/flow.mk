# ============================================================================
# flow.mk : layout, views, hand-off and sign-off of every level
# ============================================================================

FLOW_PARTITIONS := csc_bank csc_miss
FLOW_PLATFORM   := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS       := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L SL R,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef
FLOW_CORNERS    := slow typ fast

# The top reads the partitions as hard blocks, through their views, and
# starts afresh when they change.
flow_views_of = $(if $(filter csc_top,$(1)),$(foreach part,$(FLOW_PARTITIONS),\
    build/$(part)/views/$(part).lef $(foreach corner,$(FLOW_CORNERS),build/$(part)/views/$(part)_$(corner).lib)))

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
define flow_level
$(call pnr_results,$(1))/1_2_yosys.v: $(call flow_views_of,$(1))

floorplan-$(1): $(call pnr_results,$(1))/1_2_yosys.v $(call flow_views_of,$(1))
	$(call pnr_make,$(1)) floorplan

build/$(1)/place/placed.def: $(call pnr_results,$(1))/1_2_yosys.v $(call flow_views_of,$(1))
	$(call pnr_make,$(1)) place
	mkdir -p build/$(1)/place
	cp $(call pnr_results,$(1))/3_place.def $$@
	cp $(call pnr_reports,$(1))/3_place_timing.rpt build/$(1)/place/timing.rpt
	cp $(call pnr_results,$(1))/outline.txt build/$(1)/place/outline.txt

place-$(1): build/$(1)/place/placed.def

# ----------------------------------------------------------------------------
# Clock tree, routing, fill and GDS
# ----------------------------------------------------------------------------
# route-LEVEL stops after detailed routing and fillers; the final files
# (DEF, GDS, netlist, SPEF and SDC) are copied out of the flow's results.
# The level starts again from its placed database after a change to a hook
# of the clock tree or a later step. A partition's pins are drawn in full in
# its GDS, which the top merges.
route-$(1): build/$(1)/place/placed.def
	$(call pnr_make,$(1)) route

build/$(1)/final/$(1).def: build/$(1)/place/placed.def $(pnr_late_hooks)
	$(call pnr_make,$(1)) clean_cts
	$(call pnr_make,$(1)) finish
	mkdir -p build/$(1)/final
	for kind in def gds v spef sdc; do \
	    cp $(call pnr_results,$(1))/6_final.$$$$kind build/$(1)/final/$(1).$$$$kind; \
	done
	cp $(call pnr_reports,$(1))/6_final_timing.rpt build/$(1)/final/timing.rpt
	$(if $(filter $(1),$(FLOW_PARTITIONS)),python3 flow/scripts/pin_shapes.py build/$(1)/final/$(1).gds)

final-$(1): build/$(1)/final/$(1).def

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
picture-$(1): doc/images/$(1)_placed.png doc/images/$(1).png

doc/images/$(1)_placed.png: build/$(1)/place/placed.def
	mkdir -p doc/images
	PICTURE_LEFS="$(FLOW_LEFS) $(filter %.lef,$(call flow_views_of,$(1)))" PICTURE_DEF=$$< PICTURE_PNG=$$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl

doc/images/$(1).png: build/$(1)/final/$(1).def
	mkdir -p doc/images
	PICTURE_LEFS="$(FLOW_LEFS) $(filter %.lef,$(call flow_views_of,$(1)))" PICTURE_DEF=$$< PICTURE_PNG=$$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl

.PHONY: floorplan-$(1) place-$(1) route-$(1) final-$(1) picture-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call flow_level,$(level))))

# ----------------------------------------------------------------------------
# Views: LEF and one Liberty file a corner
# ----------------------------------------------------------------------------
# Each corner's timing model is written from the routed level in a session
# of its own, from an SDC without driving cells.
define flow_views
build/$(1)/views/$(1).lef: build/$(1)/final/$(1).def flow/scripts/write_views.tcl
	$(call pnr_session,$(1),flow/scripts/write_views.tcl,WC)
	$(call pnr_session,$(1),flow/scripts/write_views.tcl,TC)
	$(call pnr_session,$(1),flow/scripts/write_views.tcl,BC)
	mkdir -p build/$(1)/views
	cp $(call pnr_results,$(1))/$(1).lef build/$(1)/views/
	for corner in $(FLOW_CORNERS); do \
	    cp $(call pnr_results,$(1))/$(1)_$$$$corner.lib build/$(1)/views/; \
	done

$(foreach corner,$(FLOW_CORNERS),build/$(1)/views/$(1)_$(corner).lib): build/$(1)/views/$(1).lef

views-$(1): build/$(1)/views/$(1).lef
.PHONY: views-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call flow_views,$(level))))

# ----------------------------------------------------------------------------
# Hand-off: GDS, LEF, Liberty, netlist, SPEF and SDC of every level
# ----------------------------------------------------------------------------
HANDOFF        := build/handoff
HANDOFF_WORK   ?= build/handoff_sdc
HANDOFF_ALONE  ?= $(HANDOFF_WORK)/sdc
HANDOFF_LAYOUT ?= build
HANDOFF_JOBS   ?= 4
HANDOFF_MODES  := func shift
HANDOFF_SDCS   := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                    $(foreach corner,$(FLOW_CORNERS),$(level).$(mode).$(corner))))
HANDOFF_RUNS   := $(HANDOFF_SDCS)
HANDOFF_LIB_slow := SS
HANDOFF_LIB_typ  := TT
HANDOFF_LIB_fast := FF

# The committed SDCs take their port budgets from the sign-off helper as
# they are read. The stand-alone SDCs are written from them on the final
# layout, with the helper's results in place, so that they need nothing
# beyond the hand-off files. The helper picks its reference register from
# every corner of the session, so each corner's SDC is written in a session
# that holds that corner alone, as sign-off reads it. The rules name no file
# that a flow rule makes, and the scripts fail on a missing input.
# HANDOFF_LAYOUT can point them at a copy of the final layouts.
handoff_final = $(HANDOFF_LAYOUT)/$(1)/final/$(1)
handoff_views = $(patsubst build/%,$(HANDOFF_LAYOUT)/%,$(call flow_views_of,$(1)))
handoff_lefs  = $(FLOW_LEFS) $(filter %.lef,$(call handoff_views,$(1)))
handoff_libs  = $(call check_libs,$(HANDOFF_LIB_$(2))) $(filter %_$(2).lib,$(call handoff_views,$(1)))
handoff_env   = FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) \
    HANDOFF_NETLIST=$(call handoff_final,$(1)).v HANDOFF_SPEF=$(call handoff_final,$(1)).spef \
    HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),$(2))"
handoff_openroad = taskset -c 0-3 openroad -threads 1 -no_init -no_splash -exit

handoff-libs:
	@$(MAKE) --no-print-directory $(CHECK_SLOW_LIBS) $(CHECK_TYP_LIBS) $(CHECK_FAST_LIBS)
.PHONY: handoff-libs

define flow_handoff_sdc
$(HANDOFF_WORK)/sdc/$(1).$(2).$(3).sdc: constraints/$(1).$(2).sdc $(call handoff_final,$(1)).v $(call handoff_final,$(1)).spef \
        flow/checks/handoff_sdc.tcl flow/checks/handoff_design.tcl | handoff-libs
	@mkdir -p $$(@D)
	$$(call handoff_env,$(1),$(3)) HANDOFF_SDC=$$< HANDOFF_OUT=$$@.new \
	$(handoff_openroad) flow/checks/handoff_sdc.tcl > $$@.log 2>&1 || { tail -n 3 $$@.log; exit 1; }
	mv $$@.new $$@
endef

define flow_handoff
handoff-$(1): build/$(1)/views/$(1).lef $(foreach sdc,$(filter $(1).%,$(HANDOFF_SDCS)),$(HANDOFF_WORK)/sdc/$(sdc).sdc)
	mkdir -p $(HANDOFF)/$(1)
	cp build/$(1)/final/$(1).gds build/$(1)/final/$(1).v build/$(1)/final/$(1).spef $(HANDOFF)/$(1)/
	cp build/$(1)/views/$(1).lef $(HANDOFF)/$(1)/
	cp $(foreach corner,$(FLOW_CORNERS),build/$(1)/views/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(foreach sdc,$(filter $(1).%,$(HANDOFF_SDCS)),$(HANDOFF_WORK)/sdc/$(sdc).sdc) $(HANDOFF)/$(1)/
.PHONY: handoff-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call flow_handoff,$(level))))

handoff: $(foreach level,$(LEVELS),handoff-$(level))
.PHONY: handoff

# Worst setup and hold slack of the committed and the stand-alone SDC, one
# session each a mode and corner, as sign-off reads them. Path groups,
# clocks and every port must agree within 1 ps. HANDOFF_ALONE can point the
# comparison at other stand-alone files, and HANDOFF_RUNS can narrow it.
define flow_handoff_slack
$(HANDOFF_WORK)/slack/$(1).$(2).$(3).project.tsv: constraints/$(1).$(2).sdc $(call handoff_final,$(1)).v $(call handoff_final,$(1)).spef \
        flow/checks/handoff_slack.tcl flow/checks/handoff_design.tcl | handoff-libs
	@mkdir -p $$(@D)
	$$(call handoff_env,$(1),$(3)) HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	$(handoff_openroad) flow/checks/handoff_slack.tcl > $$(@:.tsv=.log) 2>&1 || { rm -f $$@; tail -n 3 $$(@:.tsv=.log); exit 1; }

$(HANDOFF_WORK)/slack/$(1).$(2).$(3).alone.tsv: $(HANDOFF_ALONE)/$(1).$(2).$(3).sdc $(call handoff_final,$(1)).v $(call handoff_final,$(1)).spef \
        flow/checks/handoff_slack.tcl flow/checks/handoff_design.tcl | handoff-libs
	@mkdir -p $$(@D)
	$$(call handoff_env,$(1),$(3)) HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	$(handoff_openroad) flow/checks/handoff_slack.tcl > $$(@:.tsv=.log) 2>&1 || { rm -f $$@; tail -n 3 $$(@:.tsv=.log); exit 1; }
endef
handoff_run = $(call $(1),$(word 1,$(subst ., ,$(2))),$(word 2,$(subst ., ,$(2))),$(word 3,$(subst ., ,$(2))))
$(foreach run,$(HANDOFF_SDCS),$(eval $(call handoff_run,flow_handoff_sdc,$(run))))
$(foreach run,$(HANDOFF_SDCS),$(eval $(call handoff_run,flow_handoff_slack,$(run))))

# A session that fails leaves no figures, and the comparison fails on them.
check-handoff-sdc:
	@mkdir -p $(HANDOFF_WORK); status=0; \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_WORK)/slack/$(run).project.tsv \
	    $(HANDOFF_WORK)/slack/$(run).alone.tsv) || status=1; \
	python3 flow/checks/handoff_compare.py --slack $(HANDOFF_WORK)/slack $(HANDOFF_RUNS) | tee $(HANDOFF_WORK)/compare.txt || status=1; \
	exit $$status
.PHONY: check-handoff-sdc

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# A whole run takes up to 36 GB at the top and far less in a partition, so
# the two partitions are judged side by side and the top alone. Thread
# counts are pinned, since a run repeats exactly at a fixed count.
FLOW_SIGNOFF_J_csc_bank ?= 5
FLOW_SIGNOFF_J_csc_miss ?= 5
FLOW_SIGNOFF_J_csc_top  ?= 8

define flow_signoff
signoff-$(1): build/$(1)/final/$(1).def
	signoff run signoff/$(1).toml -j $(FLOW_SIGNOFF_J_$(1)) --record --out build/signoff_$(1)
.PHONY: signoff-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call flow_signoff,$(level))))

# From a clean checkout: every level of both revisions is rebuilt to GDS and
# its views, three layouts at a time (the revision's bank follows the base's
# bank, whose final DEF is its floorplan, and the revision's top follows the
# base's top, whose routed database it takes over). The four partition runs
# (the revision's miss partition is the base's layout, judged against the
# revision's RTL) are then judged side by side, beside the hand-off files
# of both revisions, then the checks that need no sign-off report (scan,
# X-propagation, flat timing of both revisions), then the two tops one
# after the other, then the layout targets, whose IR figure reads every
# level's sign-off report, and the floorplan comparison. A top's run holds
# its sign-off process of 12 to 19 GB for the whole run and up to about
# 33 GB in its first half hour, so two together do not fit the machine's
# 47 GB, nor does the flat timing beside one. Every step runs even when one
# fails, and the target fails if any did.
signoff:
	rm -rf $(foreach level,$(LEVELS),build/$(level)) $(HANDOFF) $(HANDOFF_WORK) $(CHECK_DIR) $(RECLAIM)
	$(MAKE) --no-print-directory -j3 $(foreach level,$(LEVELS),views-$(level)) \
	    $(foreach level,$(RECLAIM_REUSED),reclaim-reuse-$(level))
	@status=0; \
	$(MAKE) --no-print-directory -k -j6 signoff-csc_bank signoff-csc_miss \
	    $(foreach level,$(FLOW_PARTITIONS),reclaim-signoff-$(level)) handoff reclaim-handoff || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_RUN="check-scan check-xprop check-flat-timing" || status=1; \
	$(MAKE) --no-print-directory reclaim-checks CHECKS_RUN=check-flat-timing || status=1; \
	$(MAKE) --no-print-directory signoff-csc_top || status=1; \
	$(MAKE) --no-print-directory reclaim-signoff-csc_top || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_RUN=check-targets || status=1; \
	$(MAKE) --no-print-directory compare-floorplans || status=1; \
	exit $$status
.PHONY: signoff

# ----------------------------------------------------------------------------
# Whole flow and checks
# ----------------------------------------------------------------------------
place: $(foreach level,$(LEVELS),place-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
final: $(foreach level,$(LEVELS),final-$(level))
pictures: $(foreach level,$(LEVELS),picture-$(level))

check-floorplan: place
	python3 flow/scripts/check_floorplan.py $(foreach level,$(LEVELS),build/$(level))

.PHONY: place route final pictures check-floorplan

