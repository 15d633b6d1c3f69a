# ============================================================================
# write_views.tcl : partition LEF and one corner's timing model
# ============================================================================

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set corner [dict get {WC slow BC fast TC typ} $::env(CORNER)]

# One corner a session: with several loaded, every model gets the slow
# corner's clock-to-output, which hides hold at the top.
# The partitions' views enter the flow's libraries at the slow corner; at
# the top the other corners take the partitions' own view of that corner.
foreach lib $::env(LIB_FILES) {
  if {[regexp {^(.*/views/.*)_slow\.lib$} $lib -> stem]} {
    set lib ${stem}_$corner.lib
  }
  read_liberty $lib
}
read_db $results/6_final.odb

# ----------------------------------------------------------------------------
# Constraints for the model
# ----------------------------------------------------------------------------
# Driving cells would be counted into every input arc, and case analysis on
# scan_en would drop the scan arcs that shift mode at the top times, so
# both are left out of the model's SDC.
set source [open $results/6_final.sdc]
set filtered [open $::env(OBJECTS_DIR)/views_$corner.sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line] && ![string match set_case_analysis* $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered
read_sdc $::env(OBJECTS_DIR)/views_$corner.sdc

source $::env(LAYER_PARASITICS_FILE)
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
