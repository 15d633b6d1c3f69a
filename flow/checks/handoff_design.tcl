# ============================================================================
# handoff_design.tcl : one level's final layout for timing
# ============================================================================

# Inputs come from the environment (HANDOFF_*), set by flow/flow.mk. The
# LEFs are read so that the memories and partitions are known as blocks, as
# in the sign-off session, which leaves them out of the clock sinks.

proc fail {message} {
  puts "FAIL  handoff_sdc $::env(HANDOFF_LEVEL) $::env(HANDOFF_CORNER): $message"
  exit 1
}

set handoff_corner $::env(HANDOFF_CORNER)
set inputs [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) \
  {*}$::env(HANDOFF_LEFS) {*}$::env(HANDOFF_LIBS)]
foreach path $inputs {
  if {![file exists $path]} {
    fail "input $path is missing"
  }
}

# ----------------------------------------------------------------------------
# Layout views, libraries, netlist and parasitics
# ----------------------------------------------------------------------------
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

# One corner a session, as sign-off reads an SDC, because the helper picks
# its reference register from the corners that the session holds.
define_corners $handoff_corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $handoff_corner $lib
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)

# The final layout has its clock tree, so the budgets count from the
# propagated arrival, as at sign-off.
set ::clock_tree_built 1
