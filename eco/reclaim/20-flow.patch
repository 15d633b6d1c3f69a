diff -ruN a/flow/csc_bank/config.mk b/flow/csc_bank/config.mk
--- a/flow/csc_bank/config.mk	2026-12-25 17:29:10.000000000 +0000
+++ b/flow/csc_bank/config.mk	2026-12-25 18:21:59.833123170 +0000
@@ -19,8 +19,6 @@
 # in it.
 export DIE_AREA            = 0 0 67.88 174.8
 export CORE_AREA           = 1 1 66.88 173.8
-# Over 500 ports share the bank's south edge between the memory columns.
-export FOOTPRINT_TCL       = $(DESIGN_HOME)/scripts/pins_bank.tcl
 
 # ----------------------------------------------------------------------------
 # Placement
@@ -41,3 +39,26 @@
 export GLOBAL_PLACEMENT_ARGS  = -routability_target_rc_metric 0.9
 
 include $(dir $(DESIGN_CONFIG))../partition.mk
+
+# ----------------------------------------------------------------------------
+# Frozen floorplan
+# ----------------------------------------------------------------------------
+# The credit reclaim revision is placed in the base revision's floorplan. Its
+# rows, memories, pins and blockages are read from the base's final DEF in
+# place of the pin and memory scripts, and the same PDN script builds the
+# grid on them. The outline step still records the utilization that the
+# netlist reaches in the fixed core. The script is kept out of
+# flow/scripts, a change to any file of which restarts the layout of both
+# partitions, the miss partition's too, which the revision takes over from
+# the base as it is.
+export FROZEN_DEF          = $(DESIGN_HOME)/../../$(DESIGN_NAME)/final/$(DESIGN_NAME).def
+export FOOTPRINT_TCL       = $(DESIGN_HOME)/frozen/frozen_floorplan.tcl
+export MACRO_PLACEMENT_TCL =
+
+# ----------------------------------------------------------------------------
+# Final report
+# ----------------------------------------------------------------------------
+# The last setup misses of the routed bank, outputs whose launch register
+# is clocked late, are closed by a threshold swap in place before the final
+# files are written (flow/eco/eco_vt_swap.tcl).
+export PRE_FINAL_REPORT_TCL = $(DESIGN_HOME)/eco/eco_vt_swap.tcl
diff -ruN a/flow/csc_top/config.mk b/flow/csc_top/config.mk
--- a/flow/csc_top/config.mk	2026-12-25 01:50:21.203539981 +0000
+++ b/flow/csc_top/config.mk	2026-12-25 01:50:25.884557262 +0000
@@ -39,10 +39,15 @@
 export MACRO_ROWS_HALO_X   = 1.0
 export MACRO_ROWS_HALO_Y   = 1.0
 export PRE_FLOORPLAN_TCL   = $(DESIGN_HOME)/scripts/outline_top.tcl
-export FOOTPRINT_TCL       = $(DESIGN_HOME)/scripts/pins_top.tcl
+# The credit reclaim revision is placed in the base revision's floorplan.
+# The partitions' places, the rows left between them, the pins and the
+# blockages are read from the base's final DEF in place of the pin and
+# partition scripts, and the same PDN script builds the grid on them.
+export FROZEN_DEF          = $(DESIGN_HOME)/../../$(DESIGN_NAME)/final/$(DESIGN_NAME).def
+export FOOTPRINT_TCL       = $(DESIGN_HOME)/frozen/frozen_floorplan.tcl
 # The scan swap, with the router's own settings of the top (tools/).
 export POST_FLOORPLAN_TCL  = $(DESIGN_HOME)/../tools/pnr_top_floorplan.tcl
-export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/scripts/macros_top.tcl
+export MACRO_PLACEMENT_TCL =
 export PDN_TCL             = $(DESIGN_HOME)/scripts/pdn_top.tcl
 
 # ----------------------------------------------------------------------------
diff -ruN a/flow/frozen/frozen_floorplan.tcl b/flow/frozen/frozen_floorplan.tcl
--- a/flow/frozen/frozen_floorplan.tcl	1970-01-01 00:00:00.000000000 +0000
+++ b/flow/frozen/frozen_floorplan.tcl	2026-12-25 01:51:29.361971042 +0000
@@ -0,0 +1,199 @@
+# ============================================================================
+# frozen_floorplan.tcl : floorplan read from the base revision's layout
+# ============================================================================
+
+set block [ord::get_db_block]
+set frozen_def $::env(FROZEN_DEF)
+set floorplan_def $::env(RESULTS_DIR)/frozen_floorplan.def
+
+# ----------------------------------------------------------------------------
+# Floorplan items of the base
+# ----------------------------------------------------------------------------
+# The die, rows, blocks (memories and partitions), signal pins and blockages
+# are cut out of the base's final DEF into a floorplan DEF. Its routed nets,
+# standard cells and grid stay behind: the DEF reader would lay the base's
+# wires on the new netlist's nets of the same names, and the level's PDN
+# script builds the grid again on the same rows and blocks.
+proc floorplan_statement {section statement} {
+  switch $section {
+    COMPONENTS {
+      regexp {^\s*-\s+\S+\s+(\S+)} $statement -> master_name
+      set master [[ord::get_db] findMaster $master_name]
+      if {$master eq "NULL" || ![$master isBlock]} {
+        return ""
+      }
+    }
+    PINS {
+      if {[regexp {\+\s+SPECIAL\M} $statement]} {
+        return ""
+      }
+      # A port's net in the base can carry the name of a buffer that the new
+      # netlist lacks, and the reader would make that net. The port's own
+      # net is named instead.
+      regexp {^\s*-\s+(\S+)} $statement -> pin_name
+      set bterm [[ord::get_db_block] findBTerm [string map {\\ ""} $pin_name]]
+      if {$bterm ne "NULL" && [regexp -indices {\+\s+NET\s+(\S+)} $statement -> net_range]} {
+        set statement [string replace $statement {*}$net_range [[$bterm getNet] getName]]
+      }
+    }
+  }
+  return $statement
+}
+
+set input [open $frozen_def]
+set output [open $floorplan_def w]
+set kept [dict create COMPONENTS 0 PINS 0 BLOCKAGES 0 ROW 0]
+set section ""
+set statement ""
+set statements {}
+while {[gets $input line] >= 0} {
+  if {$section eq "skip"} {
+    if {[string trim $line] eq "END $skipped"} {
+      set section ""
+    }
+    continue
+  }
+  set words [regexp -inline -all {\S+} $line]
+  set first [lindex $words 0]
+  if {[string index $first 0] eq "#"} {
+    continue
+  }
+
+  # Statements of a kept section, each up to its semicolon
+  if {$section ne ""} {
+    if {$first eq "END" && [lindex $words 1] eq $section} {
+      puts $output "$section [llength $statements] ;"
+      foreach item $statements {
+        puts $output $item
+      }
+      puts $output "END $section"
+      dict set kept $section [llength $statements]
+      set section ""
+      continue
+    }
+    append statement $line "\n"
+    if {[string match "*;" [string trimright $line]]} {
+      set statement [floorplan_statement $section [string trimright $statement]]
+      if {$statement ne ""} {
+        lappend statements $statement
+      }
+      set statement ""
+    }
+    continue
+  }
+
+  switch -- $first {
+    VERSION - DIVIDERCHAR - BUSBITCHARS - DESIGN - UNITS - DIEAREA - END {
+      puts $output $line
+    }
+    ROW {
+      puts $output $line
+      dict incr kept ROW
+    }
+    COMPONENTS - PINS - BLOCKAGES {
+      set section $first
+      set statement ""
+      set statements {}
+    }
+    TRACKS - GCELLGRID - HISTORY - TECHNOLOGY - "" {
+    }
+    default {
+      set section skip
+      set skipped $first
+    }
+  }
+}
+close $input
+close $output
+if {$section ne ""} {
+  error "frozen floorplan: $frozen_def ends inside [expr {$section eq "skip" ? $skipped : $section}]"
+}
+
+# ----------------------------------------------------------------------------
+# Floorplan read over the outline
+# ----------------------------------------------------------------------------
+# The base's rows are those that its tap step left after cutting them around
+# the blocks, so the outline's full rows go first. The reader takes the box
+# around the rows for the core, which is narrower than the core that the
+# grid is built in, so the outline's core is put back.
+set core [$block getCoreAreaPolygon]
+set die [$block getDieArea]
+set die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
+foreach row [$block getRows] {
+  odb::dbRow_destroy $row
+}
+read_def -floorplan_initialize $floorplan_def
+$block setCoreArea $core
+
+# ----------------------------------------------------------------------------
+# Checks
+# ----------------------------------------------------------------------------
+# Every item of the floorplan DEF must have found its instance or port, and
+# every block and port of the netlist its place, so that a renamed memory or
+# port stops the flow here.
+
+# Die and rows, within the outline's core
+set frozen_die [$block getDieArea]
+if {[list [$frozen_die xMin] [$frozen_die yMin] [$frozen_die xMax] [$frozen_die yMax]] ne $die} {
+  error "frozen floorplan: the outline's die ($die) is not the die of $frozen_def"
+}
+set rows [llength [$block getRows]]
+if {$rows != [dict get $kept ROW]} {
+  error "frozen floorplan: $rows rows in the design, [dict get $kept ROW] in $frozen_def"
+}
+set core_box [$block getCoreArea]
+foreach row [$block getRows] {
+  set box [$row getBBox]
+  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
+      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
+    error "frozen floorplan: row [$row getName] of $frozen_def lies outside the outline's core"
+  }
+}
+
+# Blocks
+set blocks 0
+foreach inst [$block getInsts] {
+  if {![[$inst getMaster] isBlock]} {
+    continue
+  }
+  if {![$inst isFixed]} {
+    error "frozen floorplan: block [$inst getName] is not placed in $frozen_def"
+  }
+  incr blocks
+}
+if {$blocks != [dict get $kept COMPONENTS]} {
+  error "frozen floorplan: $blocks blocks in the design, [dict get $kept COMPONENTS] in $frozen_def"
+}
+
+# Pins, fixed so that the pin placer leaves them
+set pins 0
+foreach bterm [$block getBTerms] {
+  if {[$bterm getSigType] in {POWER GROUND}} {
+    continue
+  }
+  set bpins [$bterm getBPins]
+  if {[llength $bpins] == 0} {
+    error "frozen floorplan: port [$bterm getName] has no pin in $frozen_def"
+  }
+  foreach bpin $bpins {
+    $bpin setPlacementStatus FIRM
+  }
+  incr pins
+}
+if {$pins != [dict get $kept PINS]} {
+  error "frozen floorplan: $pins ports in the design, [dict get $kept PINS] pins in $frozen_def"
+}
+
+# Blockages. The one that the outline step puts over the notch of a
+# polygon die is the tool's own and is not written to a DEF.
+set blockages 0
+foreach blockage [$block getBlockages] {
+  if {![$blockage isSystemReserved]} {
+    incr blockages
+  }
+}
+if {$blockages != [dict get $kept BLOCKAGES]} {
+  error "frozen floorplan: $blockages blockages in the design, [dict get $kept BLOCKAGES] in $frozen_def"
+}
+
+puts "Frozen floorplan: $rows rows, $blocks blocks, $pins pins, $blockages blockages from $frozen_def"
diff -ruN a/signoff/csc_bank.toml b/signoff/csc_bank.toml
--- a/signoff/csc_bank.toml	2026-12-25 01:50:21.209963100 +0000
+++ b/signoff/csc_bank.toml	2026-12-25 01:50:29.120492513 +0000
@@ -3,6 +3,7 @@
 # ============================================================================
 
 include = "signoff/csc_bank.limits.toml"
+name    = "csc_bank-reclaim"
 design  = "designs/csc_bank.json"
 
 [files]
@@ -118,3 +119,13 @@
 ports  = ["scan_in*", "scan_out*"]
 stage  = "layout"
 reason = "scan flops are swapped in and stitched after placement"
+
+# ----------------------------------------------------------------------------
+# Frozen floorplan
+# ----------------------------------------------------------------------------
+# The credit reclaim revision keeps the base revision's ports, pins and
+# outline. The start is the base's final DEF, in the base's build folder
+# beside this copy.
+[frozen]
+start = "../csc_bank/final/csc_bank.def"
+keep  = ["ports", "pins", "pin_order", "outline"]
diff -ruN a/signoff/csc_top.toml b/signoff/csc_top.toml
--- a/signoff/csc_top.toml	2026-12-25 01:50:21.213160719 +0000
+++ b/signoff/csc_top.toml	2026-12-25 01:50:29.120803036 +0000
@@ -3,6 +3,7 @@
 # ============================================================================
 
 include = "signoff/csc_top.limits.toml"
+name    = "csc_top-reclaim"
 design  = "design.json"
 
 [files]
@@ -140,3 +141,13 @@
 ports  = ["scan_in*", "scan_out*"]
 stage  = "layout"
 reason = "scan flops are swapped in and stitched after placement"
+
+# ----------------------------------------------------------------------------
+# Frozen floorplan
+# ----------------------------------------------------------------------------
+# The credit reclaim revision keeps the base revision's ports, pins and
+# outline. The start is the base's final DEF, in the base's build folder
+# beside this copy.
+[frozen]
+start = "../csc_top/final/csc_top.def"
+keep  = ["ports", "pins", "pin_order", "outline"]
