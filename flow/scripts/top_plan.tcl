# ============================================================================
# top_plan.tcl : notched top outline and partition places
# ============================================================================

source $::env(DESIGN_HOME)/scripts/floorplan_util.tcl

# ----------------------------------------------------------------------------
# Margins (um)
# ----------------------------------------------------------------------------
# edge      die edge to a partition
# channel   between neighbouring partitions; the limit is 12
# strip     between the north-west banks and the notch, for the fabric ports
# band      height of the band of top logic along the elbow, fixed at the
#           RTL freeze (doc/plan.rst, 9.5)
# ORFS sources hooks inside a procedure, so these live in the global scope.
set ::top_edge    5.0
set ::top_channel 10.0
set ::top_strip   12.0
set ::top_band    83.0

# Partitions of one kind, in name order
proc partitions {master_name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {
    string compare [$a getName] [$b getName]
  }}} $insts]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / [dbu]}] [expr {[$master getHeight] / [dbu]}]]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# The outline is a rectangle whose north-east quarter is cut out. A band of
# top logic runs across the die at the height of the notch's floor: the
# first two banks stand on it in the west arm with their pins facing down,
# the other two hang below it in the south arm with their pins facing up,
# and the hub lies in it at the elbow (x_elbow, y_elbow), where the ingress
# lanes from the west edge and the fabric and output lanes from the notch
# meet. The miss partition stands under the band in the south-west quarter,
# above the backing-store interface. Returns a dict of sizes in microns and
# partition places {x y orientation}.
proc top_plan {} {
  global top_edge top_channel top_strip top_band

  set banks [partitions csc_bank]
  set miss [lindex [partitions csc_miss] 0]
  lassign [master_size [lindex $banks 0]] bank_width bank_height
  lassign [master_size $miss] miss_width miss_height

  # Top logic, flops at their scan size
  set logic_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin_name [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / [dbu] / [dbu]}]
  }

  set x_elbow [expr {$top_edge + 2 * $bank_width + $top_channel + $top_strip}]
  set width [expr {$x_elbow + 2 * $bank_width + $top_channel + $top_edge}]

  # The band holds the top's own logic at the placement density, so that
  # the hub stays compact at the elbow. At the RTL freeze, 11,680 um2 of top logic at the placement density of
  # 0.45 over the die's width gave 83 um. The band is fixed since, so that
  # later RTL is placed in the same outline; the density that the logic
  # reaches in it is recorded.
  set band $top_band
  set band_density [expr {$logic_area / $band / $width}]
  set y_elbow [expr {$top_edge + $bank_height + $band}]
  set height [expr {$y_elbow + $bank_height + $top_edge}]
  set die_area [expr {$width * $y_elbow + $x_elbow * ($height - $y_elbow)}]
  set free [expr {$die_area - 4 * $bank_width * $bank_height - $miss_width * $miss_height}]

  set south [expr {$y_elbow - $band - $miss_height}]
  if {$south < $top_edge} {
    error "top plan: the miss partition is taller than the space under the band"
  }

  set plan [dict create \
    width $width height $height x_elbow $x_elbow y_elbow $y_elbow band $band \
    logic_area $logic_area band_density $band_density free_area $free die_area $die_area]

  set west_bank_x [list $top_edge [expr {$top_edge + $bank_width + $top_channel}]]
  set east_bank_x [list $x_elbow [expr {$x_elbow + $bank_width + $top_channel}]]
  foreach inst $banks x [concat $west_bank_x $east_bank_x] y [list $y_elbow $y_elbow $top_edge $top_edge] \
          orient {R0 R0 MX MX} {
    dict set plan place [$inst getName] [list $x $y $orient]
  }
  dict set plan place [$miss getName] [list $top_edge $south R0]
  return $plan
}
