# ============================================================================
# config.mk : bank partition flow settings
# ============================================================================
# What the bank does not share with the miss partition; the rest is in the
# partitions' common settings (flow/partition.mk), grouped by step.

export DESIGN_NAME     = csc_bank
export DESIGN_NICKNAME = csc_bank

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION    = 58
export CORE_ASPECT_RATIO   = 2.0
# The outline below was derived by outline.tcl from the netlist of the RTL
# freeze at the utilization target (Credit State Cache: Specification,
# section 9.3) and is now fixed, so that later RTL is placed in the same
# floorplan. outline.tcl records the utilization that the netlist reaches
# in it.
export DIE_AREA            = 0 0 67.88 174.8
export CORE_AREA           = 1 1 66.88 173.8
# Over 500 ports share the bank's south edge between the memory columns.
export FOOTPRINT_TCL       = $(DESIGN_HOME)/scripts/pins_bank.tcl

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

include $(dir $(DESIGN_CONFIG))../partition.mk
