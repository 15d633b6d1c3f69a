# ============================================================================
# count_crossings.tcl : nets whose global-route guides cross a vertical line
# ============================================================================
# Counts the nets with a guide on a horizontal routing layer that crosses
# the line x = CROSS_X um between CROSS_Y0 and CROSS_Y1 um, in the global
# route's database CROSS_DB, and sorts them by the partition instances that
# they join. Used for the corner of the south-east banks (runs/route_top.rst,
# section 8):
#   CROSS_DB=.../5_1_grt.odb CROSS_X=162.9 CROSS_Y0=179.8 CROSS_Y1=196 \
#   CROSS_LAYERS="M2 M4 M6" <layout tool> -exit flow/checks/count_crossings.tcl

read_db $::env(CROSS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x  [expr {round($::env(CROSS_X) * $dbu)}]
set y0 [expr {round($::env(CROSS_Y0) * $dbu)}]
set y1 [expr {round($::env(CROSS_Y1) * $dbu)}]

set total 0
array set kinds {}
foreach net [$block getNets] {
  set crosses 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni $::env(CROSS_LAYERS)} {
      continue
    }
    set box [$guide getBox]
    if {[$box xMin] < $x && [$box xMax] > $x && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set crosses 1
      break
    }
  }
  if {!$crosses} {
    continue
  }
  incr total
  set parts {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend parts [$inst getName]
    }
  }
  set kind [join [lsort -unique $parts] " and "]
  if {$kind eq ""} {
    set kind "top cells only"
  }
  incr kinds($kind)
}

puts [format "nets crossing x = %.2f um, y %.2f to %.2f um on %s: %d" \
  $::env(CROSS_X) $::env(CROSS_Y0) $::env(CROSS_Y1) $::env(CROSS_LAYERS) $total]
foreach kind [lsort [array names kinds]] {
  puts [format "  %5d  %s" $kinds($kind) $kind]
}
