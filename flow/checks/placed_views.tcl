# ============================================================================
# placed_views.tcl : netlist and estimated SPEF from a placed DEF
# ============================================================================

# Stand-in for the final netlist and SPEF while a level is only placed. Wires
# are estimated from placement with the flow's layer values, so the figures
# that rest on these files are estimates.

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $::env(CHECK_EXTRA_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

read_def $::env(CHECK_DEF)
source $::env(CHECK_ROOT)/flow/scripts/layer_rc.tcl

estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
