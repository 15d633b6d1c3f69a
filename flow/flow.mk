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
HANDOFF := build/handoff

define flow_handoff
handoff-$(1): build/$(1)/views/$(1).lef
	mkdir -p $(HANDOFF)/$(1)
	cp build/$(1)/final/$(1).gds build/$(1)/final/$(1).v build/$(1)/final/$(1).spef $(HANDOFF)/$(1)/
	cp build/$(1)/views/$(1).lef $(HANDOFF)/$(1)/
	cp $(foreach corner,$(FLOW_CORNERS),build/$(1)/views/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/
.PHONY: handoff-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call flow_handoff,$(level))))

handoff: $(foreach level,$(LEVELS),handoff-$(level))
.PHONY: handoff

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

# From a clean checkout: every level is rebuilt to GDS and its views (the
# partitions side by side, the top once both are done), then judged by the
# sign-off runs and the project's own checks. The checks that need no
# sign-off report (scan, X-propagation, flat timing) run beside the
# partitions' sign-off; the layout targets, whose IR figure reads every
# level's sign-off report, run after the top's. Every step runs even when
# one fails, and the target fails if any did.
signoff:
	rm -rf $(foreach level,$(LEVELS),build/$(level)) $(HANDOFF) $(CHECK_DIR)
	$(MAKE) --no-print-directory -j2 handoff
	@status=0; \
	$(MAKE) --no-print-directory -k -j3 signoff-csc_bank signoff-csc_miss \
	    checks CHECKS_RUN="check-scan check-xprop check-flat-timing" || status=1; \
	$(MAKE) --no-print-directory signoff-csc_top || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_RUN=check-targets || status=1; \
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

