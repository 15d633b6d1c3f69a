# ============================================================================
# config.mk : bank partition flow settings
# ============================================================================

export DESIGN_HOME     = $(abspath $(dir $(DESIGN_CONFIG))..)
export PLATFORM        = asap7
export DESIGN_NAME     = csc_bank
export DESIGN_NICKNAME = csc_bank
export SDC_FILE        = $(DESIGN_HOME)/../constraints/csc_bank.func.sdc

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
export CORE_UTILIZATION    = 58
export CORE_ASPECT_RATIO   = 2.0
export CORE_MARGIN         = 1.0
# The outline below was derived by outline.tcl from the netlist of the RTL
# freeze at the utilization target (doc/plan.rst, 9.3) and is now fixed, so
# that later RTL is placed in the same floorplan. outline.tcl records the
# utilization that the netlist reaches in it.
export DIE_AREA            = 0 0 67.88 174.8
export CORE_AREA           = 1 1 66.88 173.8
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 1.0
export PRE_FLOORPLAN_TCL   = $(DESIGN_HOME)/scripts/outline.tcl
export FOOTPRINT_TCL       = $(DESIGN_HOME)/scripts/pins_bank.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_HOME)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/scripts/macros_partition.tcl
export PDN_TCL             = $(DESIGN_HOME)/scripts/pdn_partition.tcl

# Pins are placed after the first global placement, inside the regions that
# FOOTPRINT_TCL sets. Over 500 ports share the bank's south edge between the
# memory columns, so vertical pins take M3 as well as M5.
export IO_PLACER_H         = M4
export IO_PLACER_V         = M3 M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Global placement's target density is the cells' share of the free area
# plus this addon (0.674 at 0.20). With 0.20 the first global route was
# clean, but timing repair's buffers, strung along the vertical read-data
# columns 4 to 6 um east of the left memory column and west of the right
# one, left 2 gcell edges one track over the adjusted capacity where those
# columns pass the tag memories' top edge (x 15.4 and 54.2 um, y 104.9 um).
# At 0.15 (0.653) the columns are spread a little wider and every global
# route of the step, the repairs' too, ends with no overflow.
export PLACE_DENSITY_LB_ADDON = 0.15
# Global placement's own routing estimate read the top 1% of the bank at
# 1.12 of its target and the vertical top 5% at 1.08, yet left the cells
# unswollen, and global routing then overflowed on M3 and M5 beside the tag
# memories. The target is set to 0.9 of the capacity.
export GLOBAL_PLACEMENT_ARGS  = -routability_target_rc_metric 0.9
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
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL = $(DESIGN_HOME)/scripts/final_timing.tcl
