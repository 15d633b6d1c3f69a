# ============================================================================
# outline_top.tcl : notched top outline around the partitions
# ============================================================================

source $::env(DESIGN_HOME)/scripts/top_plan.tcl

set plan [top_plan]
set width [dict get $plan width]
set height [dict get $plan height]
set x_elbow [dict get $plan x_elbow]
set y_elbow [dict get $plan y_elbow]
set margin $::env(CORE_MARGIN)

# ----------------------------------------------------------------------------
# Die and core polygons
# ----------------------------------------------------------------------------
# Counter-clockwise from the south-west corner; the notch corner is the
# elbow.
set ::env(DIE_AREA) [list \
  0 0  $width 0  $width $y_elbow  $x_elbow $y_elbow  $x_elbow $height  0 $height]
set ::env(CORE_AREA) [list \
  $margin $margin \
  [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$y_elbow - $margin}] \
  [expr {$x_elbow - $margin}] [expr {$y_elbow - $margin}] \
  [expr {$x_elbow - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open $::env(RESULTS_DIR)/outline.txt w]
puts $record [format "%-22s %s" level $::env(DESIGN_NAME)]
foreach key {width height x_elbow y_elbow band logic_area band_density free_area die_area} {
  puts $record [format "%-22s %.3f" $key [dict get $plan $key]]
}
dict for {name place} [dict get $plan place] {
  puts $record [format "%-22s %.3f %.3f %s" place:$name {*}$place]
}
close $record

puts "Outline: $width x $height um, elbow at $x_elbow $y_elbow, band [dict get $plan band] um"
