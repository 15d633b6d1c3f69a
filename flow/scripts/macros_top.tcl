# ============================================================================
# macros_top.tcl : partitions by quarter
# ============================================================================

source $::env(DESIGN_HOME)/scripts/top_plan.tcl

# The north-west banks stand upright with their pins on the south edge; the
# south-east banks are flipped (FS) so that theirs face the band above.
# place_macro moves each block by less than a track pitch, so that its pins
# fall on the top's routing tracks.
set plan [top_plan]
dict for {name place} [dict get $plan place] {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Plain channels
# ----------------------------------------------------------------------------
# Channels between partitions, and the margins between a partition and the
# die edge, carry wires only, so their rows are cut away. With rows there the
# placer fills them with repeaters, whose chains then wind through them.
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set block [ord::get_db_block]
set limit [expr {round(12.0 * [dbu])}]
set boxes {}
foreach inst [concat [partitions csc_bank] [partitions csc_miss]] {
  lappend boxes [box_of $inst]
}

set channels {}
foreach a $boxes {
  foreach b $boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$y1 > $y0 && $bx0 >= $ax1 && $bx0 - $ax1 <= $limit} {
      lappend channels [list $ax1 $y0 $bx0 $y1]
    }
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    if {$x1 > $x0 && $by0 >= $ay1 && $by0 - $ay1 <= $limit} {
      lappend channels [list $x0 $ay1 $x1 $by0]
    }
  }
}

set die [$block getDieArea]
set edge [expr {round($::top_edge * [dbu])}]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  if {$x0 - [$die xMin] <= $edge} { lappend channels [list [$die xMin] $y0 $x0 $y1] }
  if {[$die xMax] - $x1 <= $edge} { lappend channels [list $x1 $y0 [$die xMax] $y1] }
  if {$y0 - [$die yMin] <= $edge} { lappend channels [list $x0 [$die yMin] $x1 $y0] }
  if {[$die yMax] - $y1 <= $edge} { lappend channels [list $x0 $y1 $x1 [$die yMax]] }
}

# Splits every row that crosses the box into the pieces beside it.
proc cut_rows_in {box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$bounds yMin]
    set left_sites [expr {($x0 - [$bounds xMin]) / $step}]
    set right_start [expr {[$bounds xMin] + int(ceil(double($x1 - [$bounds xMin]) / $step)) * $step}]
    set right_sites [expr {([$bounds xMax] - $right_start) / $step}]
    set row_x [$bounds xMin]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $left_sites $step
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_start $row_y $orient HORIZONTAL $right_sites $step
    }
  }
}

foreach channel $channels {
  cut_rows_in $channel
}
puts "Plain channels: [llength $channels] cut free of rows"

# ----------------------------------------------------------------------------
# Gap beside the miss partition and its mouth
# ----------------------------------------------------------------------------
# The miss partition is narrower than a bank pair, which leaves a gap
# between its east edge and the south-east banks, under the band. Its east
# pins reach the south-east banks' pins, which face the band, through that
# gap; the wires leave the gap's mouth and turn east along the band's south
# edge, past the corner of the south-east banks, where the hub's lanes to
# those banks also pass. With rows free there, global placement spread the
# dispatch lanes of sub-banks 5 to 7 into the gap and filled the band's
# lowest rows at the corner, and global routing ended 18 tracks over the
# adjusted capacity there (30 after timing repair). Soft blockages keep
# global placement out of the gap and out of a strip 25 um high from the
# mouth to 30 um past the corner; legalization and repair buffers may still
# use both.
set strip_height [expr {round(25.0 * [dbu])}]
set strip_reach  [expr {round(30.0 * [dbu])}]
set x_corner     [expr {round([dict get $plan x_elbow] * [dbu])}]
foreach miss [partitions csc_miss] {
  lassign [box_of $miss] mx0 my0 mx1 my1
  set east [$die xMax]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 >= $mx1 && $y0 < $my1 && $y1 > $my0 && $x0 < $east} {
      set east $x0
    }
  }
  if {$east - $mx1 <= $limit} {
    continue
  }
  set strip [odb::dbBlockage_create $block $mx1 $my1 [expr {$x_corner + $strip_reach}] [expr {$my1 + $strip_height}]]
  $strip setSoft
  set gap [odb::dbBlockage_create $block $mx1 $my0 $east $my1]
  $gap setSoft
  puts [format "Gap east of %s: %.2f um wide; it and the strip at its mouth are soft blockages" \
    [$miss getName] [expr {($east - $mx1) / [dbu]}]]
}
