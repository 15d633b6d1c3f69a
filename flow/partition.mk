# ============================================================================
# partition.mk : flow settings shared by the two partitions
# ============================================================================
# Each partition's config.mk sets its name, outline, pin script and
# placement density, then includes this file. The settings below are the
# same for both, grouped by the flow's steps.

export DESIGN_HOME     = $(abspath $(dir $(DESIGN_CONFIG))..)
export PLATFORM        = asap7
export SDC_FILE        = $(DESIGN_HOME)/../constraints/$(DESIGN_NAME).func.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
export CORNER          = WC
export ASAP7_USE_VT    = LVT SLVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Repair sees the slow and the fast corner. The memory has a typical view
# only, which stands in both.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The memory macros have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_MARGIN         = 1.0
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 1.0
export PRE_FLOORPLAN_TCL   = $(DESIGN_HOME)/scripts/outline.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_HOME)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/scripts/macros_partition.tcl
export PDN_TCL             = $(DESIGN_HOME)/scripts/pdn_partition.tcl

# Pins are placed after the first global placement, inside the regions that
# each partition's FOOTPRINT_TCL sets. Both have several hundred ports on an
# edge, so vertical pins take M3 as well as M5.
export IO_PLACER_H         = M4
export IO_PLACER_V         = M3 M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_HOME)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(DESIGN_HOME)/scripts/placed.tcl
export LAYER_PARASITICS_FILE  = $(DESIGN_HOME)/scripts/layer_rc.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A BUFx12 tree aimed at 35 ps at the slow corner, in leaves of at most
# 32 sinks within 12 um. Routed leaves of 46 to 53 sinks over 15 um read up
# to 100 ps at the typical corner against the 60 ps clock slew limit.
# Memories join the register tree after it is built, and timing is repaired
# against the SDC read again with the tree in place.
export CTS_ARGS               = -buf_list BUFx12_ASAP7_75t_L -max_slew 35 \
                                -sink_clustering_size 32 -sink_clustering_max_diameter 12 \
                                -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC              = $(SDC_FILE)
export PRE_CTS_TCL            = $(DESIGN_HOME)/scripts/clock_memories.tcl
export POST_CTS_TCL           = $(DESIGN_HOME)/scripts/clock_repair.tcl

# Flat timing reads hold inside a partition a few ps worse than alone. A
# larger margin pads every scan hop, since each chain runs QN to SI.
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export FASTROUTE_TCL      = $(DESIGN_HOME)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL = $(DESIGN_HOME)/scripts/final_timing.tcl
