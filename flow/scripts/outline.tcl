# ============================================================================
# outline.tcl : partition outline from cell area and utilization
# ============================================================================

source $::env(DESIGN_HOME)/scripts/floorplan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Area of the netlist
# ----------------------------------------------------------------------------
# Flops count at the size of their scan twins, which the swap puts in after
# the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_name [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / [dbu] / [dbu]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# The core takes the utilization target over cells and macros at the given
# aspect ratio, but is never lower than the macro columns on its edges.
set site [find_site $::env(PLACE_SITE)]
set row_height [expr {[$site getHeight] / [dbu]}]
set site_width [expr {[$site getWidth] / [dbu]}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set macro_gap [expr {4 * $row_height}]

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set column [column_height [macro_columns] $macro_gap]
set core_height [expr {max(sqrt($core_area * $aspect), $column)}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# A fixed outline (CORE_AREA and DIE_AREA in the level's settings) stands as
# it is; the size derived above is then only recorded beside it.
set derived [format "%.3f x %.3f" $core_width $core_height]
if {[info exists ::env(CORE_AREA)] && [llength $::env(CORE_AREA)] == 4} {
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  set core_width [expr {$x1 - $x0}]
  set core_height [expr {$y1 - $y0}]
  set fixed 1
} else {
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
  set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  set fixed 0
}
if {$core_height < $column} {
  error "outline: the core ($core_height um) is lower than the memory column ($column um)"
}

# ORFS takes exactly one way to size the floorplan.
unset ::env(CORE_UTILIZATION)

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open $::env(RESULTS_DIR)/outline.txt w]
puts $record [format "%-22s %s" level $::env(DESIGN_NAME)]
puts $record [format "%-22s %.2f" utilization_target $utilization]
puts $record [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $record [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $record [format "%-22s %.1f" core_area_um2 [expr {$core_width * $core_height}]]
puts $record [format "%-22s %.3f" core_width_um $core_width]
puts $record [format "%-22s %.3f" core_height_um $core_height]
puts $record [format "%-22s %.3f" column_height_um $column]
puts $record [format "%-22s %.3f" utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $record [format "%-22s %d" outline_fixed $fixed]
puts $record [format "%-22s %s" derived_core_um $derived]
close $record

puts "Outline: core $core_width x $core_height um, cells $cell_area um2, macros $macro_area um2"
