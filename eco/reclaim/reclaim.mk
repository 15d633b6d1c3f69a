# ============================================================================
# reclaim.mk : credit reclaim revision from a patched copy
# ============================================================================

# The revision is built in a copy of the project's tracked files with the
# patches of eco/reclaim applied in name order, so the base builds from the
# unpatched tree as before. make reclaim-TARGET runs TARGET in the copy,
# whose own build folder is build/reclaim/build.
RECLAIM         := build/reclaim
RECLAIM_PATCHES := $(sort $(wildcard eco/reclaim/*.patch))
RECLAIM_SOURCES := $(filter-out doc/images/% runs/%,$(shell git ls-files 2> /dev/null | grep -v '^eco/'))

# Levels whose RTL the drop changes
RECLAIM_CHANGED := csc_bank

# Levels whose RTL the drop leaves as it is. Their build folders in the copy
# are links to the base's, so the copy reads the base's netlist, layout and
# views. Each is judged again in the copy all the same: its bench is the
# top's, which reads the whole RTL, so the base's sign-off run of it does
# not hold for the revision's RTL. The unpacked Liberty
# files are linked to the base's as well: copies of the copy's own would be
# newer than the carried levels' netlists, and the copy's make would then
# synthesize those again, into the base's build folder.
RECLAIM_CARRIED := csc_miss

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Each patched or added file takes its patch's time, so a fresh copy of
# unchanged sources and patches rebuilds nothing. The pictures are left out
# of the prerequisites, since their rules would rebuild the base's layouts,
# and so are the run records: the base's sign-off writes its figures there
# while the revision's runs. The copy's figure file is its own once made,
# since its sign-off runs write the revision's figures into it.
$(RECLAIM)/.tree: $(RECLAIM_PATCHES) $(RECLAIM_SOURCES) eco/reclaim/reclaim.mk
	mkdir -p $(RECLAIM)/build
	for patch in $(RECLAIM_PATCHES); do \
	    for file in $$(sed -n 's#^+++ b/\([^[:space:]]*\).*#\1#p' $$patch); do rm -f $(RECLAIM)/$$file; done; \
	done
	git ls-files -z | grep -zv '^eco/' | grep -zvx 'runs/signoff.csv' | rsync -a --from0 --files-from=- ./ $(RECLAIM)/
	rsync -a --ignore-existing runs/signoff.csv $(RECLAIM)/runs/signoff.csv
	for patch in $(RECLAIM_PATCHES); do \
	    patch -s -f -d $(RECLAIM) -p1 --no-backup-if-mismatch < $$patch; \
	    for file in $$(sed -n 's#^+++ b/\([^[:space:]]*\).*#\1#p' $$patch); do touch -r $$patch $(RECLAIM)/$$file; done; \
	done
	for level in $(RECLAIM_CARRIED); do \
	    ln -sfn ../../$$level $(RECLAIM)/build/$$level; \
	    if [ -L $(RECLAIM)/build/signoff_$$level ]; then rm $(RECLAIM)/build/signoff_$$level; fi; \
	done
	rm -rf $(RECLAIM)/build/lib
	ln -sfn ../../lib $(RECLAIM)/build/lib
	touch $@

reclaim-tree: $(RECLAIM)/.tree

# The copy's make never remakes a carried level: its files are the base's,
# reached through the links, and a rule there would write into the base's
# build folder.
RECLAIM_KEEP := $(foreach level,$(RECLAIM_CARRIED),build/$(level)/synth/synth.v \
    build/$(level)/place/placed.def build/$(level)/final/$(level).def build/$(level)/views/$(level).lef \
    $(foreach corner,slow typ fast,build/$(level)/views/$(level)_$(corner).lib))

# ----------------------------------------------------------------------------
# Levels reused
# ----------------------------------------------------------------------------
# The top's RTL is unchanged, and its synthesis reads the partitions as
# black boxes, so its layout is the base's. Its netlist is synthesized again
# from the copy and must equal the base's; then the base's routed database
# is taken over, the copy's timing ECO (flow/eco) repairs the wires that
# only the revision's bank reads, and the GDS is merged from the ECO's DEF
# with the revision's partitions.
RECLAIM_REUSED := csc_top
RECLAIM_KEEP   += $(foreach level,$(RECLAIM_REUSED),build/$(level)/place/placed.def build/$(level)/final/$(level).def)

define reclaim_reused
$(RECLAIM)/build/$(1)/final/$(1).gds: $(RECLAIM)/.tree build/$(1)/final/$(1).def \
        $(foreach part,$(FLOW_PARTITIONS),$(RECLAIM)/build/$(part)/final/$(part).gds)
	$(MAKE) --no-print-directory -C $(RECLAIM) $(addprefix -o ,$(RECLAIM_KEEP)) synth-$(1)
	cmp $(RECLAIM)/build/$(1)/synth/synth.v build/$(1)/synth/synth.v
	rm -rf $(RECLAIM)/build/$(1)/place $(RECLAIM)/build/$(1)/final $(RECLAIM)/build/$(1)/pnr
	cp -rp build/$(1)/place build/$(1)/final $(RECLAIM)/build/$(1)/
	mkdir -p $(RECLAIM)/build/$(1)/pnr/results/asap7/$(1)/base $(RECLAIM)/build/$(1)/pnr/logs/asap7/$(1)/base
	cp -p $(call pnr_results,$(1))/5_route.odb $(call pnr_results,$(1))/6_final.sdc \
	    $(RECLAIM)/build/$(1)/pnr/results/asap7/$(1)/base/
	$(MAKE) --no-print-directory -C $(RECLAIM) $(addprefix -o ,$(RECLAIM_KEEP)) eco-$(1)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(RECLAIM)/flow/$(1)/config.mk \
	    WORK_HOME=$(CURDIR)/$(RECLAIM)/build/$(1)/pnr do-gds
	cp $(RECLAIM)/build/$(1)/pnr/results/asap7/$(1)/base/6_final.gds $$@

reclaim-reuse-$(1): $(RECLAIM)/build/$(1)/final/$(1).gds
.PHONY: reclaim-reuse-$(1)
endef
$(foreach level,$(RECLAIM_REUSED),$(eval $(call reclaim_reused,$(level))))

# The partitions of the copy are built by its own make, each on the
# floorplan of the base's final DEF of its level.
define reclaim_partition
$(RECLAIM)/build/$(1)/final/$(1).gds: $(RECLAIM)/.tree build/$(1)/final/$(1).def
	$(MAKE) --no-print-directory -C $(RECLAIM) $(addprefix -o ,$(RECLAIM_KEEP)) views-$(1)
endef
$(foreach part,$(filter-out $(RECLAIM_CARRIED),$(FLOW_PARTITIONS)),$(eval $(call reclaim_partition,$(part))))

# A carried partition's files are the base's, through the copy's link.
define reclaim_carried
$(RECLAIM)/build/$(1)/final/$(1).gds: $(RECLAIM)/.tree build/$(1)/final/$(1).def
	test -e $$@
endef
$(foreach part,$(RECLAIM_CARRIED),$(eval $(call reclaim_carried,$(part))))

# Covers of the revision's testbench outside the sign-off bench
reclaim-covers: $(RECLAIM)/.tree
	$(MAKE) --no-print-directory -C $(RECLAIM) -f tools/reclaim_covers.mk check-reclaim-covers

reclaim-%: $(RECLAIM)/.tree
	$(MAKE) --no-print-directory -C $(RECLAIM) $(addprefix -o ,$(RECLAIM_KEEP)) $*

.PHONY: reclaim-tree reclaim-covers

# ----------------------------------------------------------------------------
# Pictures of the revision's changed levels
# ----------------------------------------------------------------------------
define reclaim_picture
doc/images/$(1)_reclaim.png: $(RECLAIM)/.tree
	$(MAKE) --no-print-directory -C $(RECLAIM) $(addprefix -o ,$(RECLAIM_KEEP)) doc/images/$(1).png
	cp $(RECLAIM)/doc/images/$(1).png $$@
endef
$(foreach level,$(RECLAIM_CHANGED),$(eval $(call reclaim_picture,$(level))))

reclaim-pictures: $(foreach level,$(RECLAIM_CHANGED),doc/images/$(level)_reclaim.png)
.PHONY: reclaim-pictures
