# ============================================================================
# config.mk : miss partition flow settings
# ============================================================================
# What the miss partition does not share with the bank; the rest is in the
# partitions' common settings (flow/partition.mk), grouped by step.

export DESIGN_NAME     = csc_miss
export DESIGN_NICKNAME = csc_miss

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION    = 62
export CORE_ASPECT_RATIO   = 1.0
# The outline below was derived by outline.tcl from the netlist of the RTL
# freeze at the utilization target (Credit State Cache: Specification,
# section 9.4) and is now fixed, so that later RTL is placed in the same
# floorplan. outline.tcl records the utilization that the netlist reaches
# in it.
export DIE_AREA            = 0 0 117.182 118.1
export CORE_AREA           = 1 1 116.182 117.1
# Over 1,000 ports share the north and east edges.
export FOOTPRINT_TCL       = $(DESIGN_HOME)/scripts/pins_miss.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON = 0.20

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Each mreq_valid port drives the enable of its bank's input clock gate.
export PORT_GATE_BUFFER = BUFx3_ASAP7_75t_SL

include $(dir $(DESIGN_CONFIG))../partition.mk
