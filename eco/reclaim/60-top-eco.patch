diff -ruN a/Makefile b/Makefile
--- a/Makefile	2026-12-25 06:03:41.165196581 +0000
+++ b/Makefile	2026-12-25 06:03:52.627204211 +0000
@@ -15,6 +15,7 @@
 include tools/sim.mk
 -include tools/pnr.mk
 -include flow/flow.mk
+-include flow/eco/eco.mk
 -include tools/equiv.mk
 -include flow/checks.mk
 -include model/murphi/model.mk
diff -ruN a/flow/eco/eco.mk b/flow/eco/eco.mk
--- a/flow/eco/eco.mk	1970-01-01 00:00:00.000000000 +0000
+++ b/flow/eco/eco.mk	2026-12-25 06:11:02.825072852 +0000
@@ -0,0 +1,38 @@
+# ============================================================================
+# eco.mk : timing ECO on the reused top
+# ============================================================================
+
+# The revision's top keeps the base's routed layout. Only the reclaim bank
+# reads cfg_wdata[15:3], so the base's layout never timed those wires: the
+# ECO repairs them on the base's routed database and holds every other cell
+# and wire. Its database, DEF, netlist and SPEF then stand as the top's
+# final files, and the GDS is merged from its DEF.
+ECO_LEVELS := csc_top
+
+define eco_level
+eco-$(1): $(call pnr_results,$(1))/5_route.odb flow/eco/eco_cfg_wdata.tcl
+	rm -f $(call pnr_results,$(1))/5_4_eco.*
+	mkdir -p $(call pnr_reports,$(1)) $(call pnr_logs,$(1))
+	$(call pnr_session,$(1),flow/eco/eco_cfg_wdata.tcl,WC)
+	for kind in odb def v spef; do \
+	    cp $(call pnr_results,$(1))/5_4_eco.$$$$kind $(call pnr_results,$(1))/6_final.$$$$kind; \
+	done
+	for kind in def v spef; do \
+	    cp $(call pnr_results,$(1))/5_4_eco.$$$$kind build/$(1)/final/$(1).$$$$kind; \
+	done
+	rm -f build/$(1)/final/timing.rpt
+	cp $(call pnr_logs,$(1))/eco_cfg_wdata_WC.log build/$(1)/final/eco.log
+.PHONY: eco-$(1)
+
+# The ECO must stop on a partition abstract that differs from the routed one.
+check-eco-fails-$(1): $(call pnr_results,$(1))/5_route.odb flow/eco/eco_cfg_wdata.tcl flow/eco/eco_bad_abstract.tcl
+	mkdir -p $(call pnr_logs,$(1))
+	if $(call pnr_session,$(1),flow/eco/eco_bad_abstract.tcl,WC); then \
+	    echo "check-eco-fails: the ECO ran on a moved pin" >&2; exit 1; \
+	fi
+	grep -q "differs from its abstract in the routed database" $(call pnr_logs,$(1))/eco_bad_abstract_WC.log
+	test ! -e $(call pnr_objects,$(1))/eco_bad_abstract/results/5_4_eco.odb
+	@echo "check-eco-fails-$(1): the ECO stopped on the moved pin"
+.PHONY: check-eco-fails-$(1)
+endef
+$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))
diff -ruN a/flow/eco/eco_bad_abstract.tcl b/flow/eco/eco_bad_abstract.tcl
--- a/flow/eco/eco_bad_abstract.tcl	1970-01-01 00:00:00.000000000 +0000
+++ b/flow/eco/eco_bad_abstract.tcl	2026-12-25 06:11:08.007452884 +0000
@@ -0,0 +1,45 @@
+# ============================================================================
+# eco_bad_abstract.tcl : ECO run on an abstract with one pin moved
+# ============================================================================
+
+# The first partition's LEF is copied with its first pin rectangle moved up
+# by one row (0.270 um), and the ECO is run on it. It must stop at the
+# abstract check, before it writes anything.
+set work $::env(OBJECTS_DIR)/eco_bad_abstract
+file delete -force $work
+file mkdir $work
+
+set lefs $::env(ADDITIONAL_LEFS)
+set original [lindex $lefs 0]
+set moved $work/[file tail $original]
+set source [open $original]
+set target [open $moved w]
+set in_pin 0
+set done 0
+while {[gets $source line] >= 0} {
+  set words [regexp -all -inline {\S+} $line]
+  if {[lindex $words 0] eq "PIN"} {
+    set in_pin 1
+  }
+  if {$in_pin && !$done && [lindex $words 0] eq "RECT"} {
+    lassign [lrange $words 1 4] x0 y0 x1 y1
+    set line [format "        RECT %s %s %s %s ;" $x0 [expr {$y0 + 0.270}] $x1 [expr {$y1 + 0.270}]]
+    set done 1
+  }
+  puts $target $line
+}
+close $source
+close $target
+if {!$done} {
+  error "no pin rectangle in $original"
+}
+puts "Moved the first pin rectangle of $original by 0.270 um"
+
+# A separate results folder, holding only the routed database, keeps the
+# real ECO's results if the check were to let the run through.
+file mkdir $work/results
+file link -symbolic $work/results/5_route.odb $::env(RESULTS_DIR)/5_route.odb
+set ::env(RESULTS_DIR) $work/results
+set ::env(REPORTS_DIR) $work
+set ::env(ADDITIONAL_LEFS) [lreplace $lefs 0 0 $moved]
+source [file join [file dirname [info script]] eco_cfg_wdata.tcl]
diff -ruN a/flow/eco/eco_cfg_wdata.tcl b/flow/eco/eco_cfg_wdata.tcl
--- a/flow/eco/eco_cfg_wdata.tcl	1970-01-01 00:00:00.000000000 +0000
+++ b/flow/eco/eco_cfg_wdata.tcl	2026-12-25 06:03:41.337554542 +0000
@@ -0,0 +1,432 @@
+# ============================================================================
+# eco_cfg_wdata.tcl : setup ECO on the routed top for cfg_wdata
+# ============================================================================
+
+set results $::env(RESULTS_DIR)
+set reports $::env(REPORTS_DIR)
+set stem    $results/5_4_eco
+
+# ----------------------------------------------------------------------------
+# Libraries and the routed top
+# ----------------------------------------------------------------------------
+source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
+define_corners {*}$::env(CORNERS)
+foreach corner $::env(CORNERS) {
+  foreach lib $::env([string toupper $corner]_LIB_FILES) {
+    read_liberty -corner $corner $lib
+  }
+}
+read_db $results/5_route.odb
+set_dont_use $::env(DONT_USE_CELLS)
+set block [ord::get_db_block]
+
+# The database holds the abstracts that the top was routed with. A
+# partition may change only inside its outline, so each block of
+# ADDITIONAL_LEFS must match its abstract in the database in size and pins.
+# Returns {name {width height} {pin {layer x0 y0 x1 y1} ...}} of each block.
+proc lef_blocks {file} {
+  set blocks {}
+  set macro ""
+  set pin ""
+  set source [open $file]
+  while {[gets $source line] >= 0} {
+    set words [regexp -all -inline {\S+} $line]
+    switch -- [lindex $words 0] {
+      MACRO { set macro [lindex $words 1]; set block 0; set size {}; set pins [dict create] }
+      CLASS { if {$macro ne "" && $pin eq ""} { set block [expr {[lindex $words 1] eq "BLOCK"}] } }
+      SIZE  { set size [list [lindex $words 1] [lindex $words 3]] }
+      PIN   { set pin [lindex $words 1] }
+      LAYER { if {$pin ne ""} { set layer [lindex $words 1] } }
+      RECT  { if {$pin ne ""} { dict lappend pins $pin [list $layer {*}[lrange $words 1 4]] } }
+      END {
+        if {$pin ne "" && [lindex $words 1] eq $pin} {
+          set pin ""
+        } elseif {$macro ne "" && [lindex $words 1] eq $macro} {
+          if {$block} {
+            lappend blocks [list $macro $size $pins]
+          }
+          set macro ""
+        }
+      }
+    }
+  }
+  close $source
+  return $blocks
+}
+
+proc microns {value} {
+  return [format %.4f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
+}
+
+proc same_abstract {master size pins} {
+  if {[lmap value $size { format %.4f $value }] ne [list [microns [$master getWidth]] [microns [$master getHeight]]]} {
+    return 0
+  }
+  set found [dict create]
+  foreach mterm [$master getMTerms] {
+    foreach mpin [$mterm getMPins] {
+      foreach box [$mpin getGeometry] {
+        dict lappend found [$mterm getName] [list [[$box getTechLayer] getName] \
+          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
+      }
+    }
+  }
+  if {[lsort [dict keys $pins]] ne [lsort [dict keys $found]]} {
+    return 0
+  }
+  dict for {pin rects} $pins {
+    set wanted [lmap rect $rects { list [lindex $rect 0] {*}[lmap value [lrange $rect 1 4] { format %.4f $value }] }]
+    if {[lsort $wanted] ne [lsort [dict get $found $pin]]} {
+      return 0
+    }
+  }
+  return 1
+}
+
+set checked 0
+foreach lef $::env(ADDITIONAL_LEFS) {
+  foreach abstract [lef_blocks $lef] {
+    lassign $abstract name size pins
+    set master [[ord::get_db] findMaster $name]
+    if {$master eq "NULL" || ![same_abstract $master $size $pins]} {
+      error "$name of $lef differs from its abstract in the routed database"
+    }
+    puts "Abstract of $name matches $lef"
+    incr checked
+  }
+}
+if {!$checked} {
+  error "no partition abstract among ADDITIONAL_LEFS"
+}
+
+# ----------------------------------------------------------------------------
+# Constraints and extracted wires
+# ----------------------------------------------------------------------------
+source $::env(LAYER_PARASITICS_FILE)
+extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
+set ::clock_tree_built 1
+read_sdc $::env(LEVEL_SDC)
+set_propagated_clock [all_clocks]
+
+proc report_ends {title} {
+  puts "$title"
+  foreach corner $::env(CORNERS) {
+    puts [format "  %-5s setup %8.2f  hold %8.2f" $corner \
+      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
+  }
+  report_tns -digits 2
+  report_checks -path_delay max -to [get_pins {u_bank*/cfg_wdata[*]}] -group_path_count 8 -format end -digits 2
+}
+report_ends "Before the ECO"
+
+# ----------------------------------------------------------------------------
+# Cells and nets that the ECO may change
+# ----------------------------------------------------------------------------
+# The wires from u_cfg to each partition's cfg_wdata pins, bits 15 to 3,
+# back through their buffers and inverters to the register that drives
+# them. Only these may be sized or buffered: every other cell and net is
+# held by dont_touch.
+proc driver_of {net} {
+  foreach iterm [$net getITerms] {
+    if {[$iterm isOutputSignal]} {
+      return $iterm
+    }
+  }
+  return ""
+}
+
+proc is_repeater {inst} {
+  set name [[$inst getMaster] getName]
+  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
+}
+
+set eco_insts [dict create]
+set eco_nets [dict create]
+foreach inst [$block getInsts] {
+  if {![[$inst getMaster] isBlock]} {
+    continue
+  }
+  for {set bit 3} {$bit <= 15} {incr bit} {
+    set pin [$inst findITerm "cfg_wdata\[$bit\]"]
+    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
+      continue
+    }
+    set net [$pin getNet]
+    while {$net ne ""} {
+      dict set eco_nets [$net getName] 1
+      set driver [driver_of $net]
+      set net ""
+      if {$driver ne "" && [is_repeater [$driver getInst]]} {
+        dict set eco_insts [[$driver getInst] getName] 1
+        set net [[[$driver getInst] findITerm A] getNet]
+      }
+    }
+  }
+}
+if {![dict size $eco_nets]} {
+  error "no cfg_wdata\[15:3\] pins on a partition"
+}
+puts "ECO scope: [dict size $eco_insts] repeaters on [dict size $eco_nets] nets"
+
+proc is_filler {inst} {
+  return [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
+}
+
+proc placement {} {
+  set cells [dict create]
+  foreach inst [[ord::get_db_block] getInsts] {
+    if {![is_filler $inst]} {
+      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
+    }
+  }
+  return $cells
+}
+
+proc connections {} {
+  set nets [dict create]
+  foreach net [[ord::get_db_block] getNets] {
+    if {[$net getSigType] in {POWER GROUND}} {
+      continue
+    }
+    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
+    dict set nets [$net getName] [lsort $pins]
+  }
+  return $nets
+}
+
+proc held_count {} {
+  set count 0
+  foreach inst [[ord::get_db_block] getInsts] {
+    incr count [$inst isDoNotTouch]
+  }
+  foreach net [[ord::get_db_block] getNets] {
+    incr count [$net isDoNotTouch]
+  }
+  return $count
+}
+
+proc wire_lengths {} {
+  set lengths [dict create]
+  foreach net [[ord::get_db_block] getNets] {
+    set wire [$net getWire]
+    if {$wire ne "NULL"} {
+      dict set lengths [$net getName] [$wire getLength]
+    }
+  }
+  return $lengths
+}
+
+set held_before [held_count]
+set wired_before [wire_lengths]
+set placed_before [placement]
+set connected_before [connections]
+
+set held_cells {}
+foreach inst [$block getInsts] {
+  if {![dict exists $eco_insts [$inst getName]] && ![$inst isDoNotTouch] && ![is_filler $inst]} {
+    lappend held_cells [$inst getName]
+  }
+}
+set held_nets {}
+foreach net [$block getNets] {
+  if {![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
+    lappend held_nets [$net getName]
+  }
+}
+set_dont_touch [lmap name $held_cells { sta::db_inst_to_sta [$block findInst $name] }]
+set_dont_touch [lmap name $held_nets { sta::db_net_to_sta [$block findNet $name] }]
+
+# ----------------------------------------------------------------------------
+# Setup repair on the cfg_wdata wires
+# ----------------------------------------------------------------------------
+# The flow's extraction reads these wires about 30 ps slower than
+# sign-off's, so the repair aims 20 ps past zero.
+remove_fillers
+repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning -verbose
+
+# Only new and resized cells may move: the others are locked through
+# legalisation and given back their own status after it.
+set status [dict create]
+foreach inst [$block getInsts] {
+  if {[dict exists $placed_before [$inst getName]] && ![dict exists $eco_insts [$inst getName]]} {
+    dict set status [$inst getName] [$inst getPlacementStatus]
+    $inst setPlacementStatus LOCKED
+  }
+}
+detailed_placement
+dict for {name value} $status {
+  [$block findInst $name] setPlacementStatus $value
+}
+check_placement -verbose
+filler_placement $::env(FILL_CELLS)
+global_connect
+
+unset_dont_touch [lmap name $held_cells { sta::db_inst_to_sta [$block findInst $name] }]
+unset_dont_touch [lmap name $held_nets { sta::db_net_to_sta [$block findNet $name] }]
+if {[held_count] != $held_before} {
+  error "dont_touch marks: $held_before before the ECO, [held_count] after"
+}
+
+
+# ----------------------------------------------------------------------------
+# Changes against the routed top
+# ----------------------------------------------------------------------------
+# A cell outside the scope that was moved, resized or removed stops the
+# ECO. A net is routed again where its pins changed, or where one of its
+# cells is new, moved, or resized to a cell whose pins do not cover the old
+# pins. A cell resized in place onto pins that cover the old ones (a
+# threshold swap, INVxp33 to INVx1) keeps its wires, so that every other
+# wire stays as it was.
+proc covers {new old} {
+  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
+    return 0
+  }
+  foreach mterm [$old getMTerms] {
+    set other [$new findMTerm [$mterm getName]]
+    if {$other eq "NULL"} {
+      return 0
+    }
+    foreach mpin [$mterm getMPins] {
+      foreach box [$mpin getGeometry] {
+        set inside 0
+        foreach other_pin [$other getMPins] {
+          foreach other_box [$other_pin getGeometry] {
+            if {[$other_box getTechLayer] eq [$box getTechLayer]
+                && [$other_box xMin] <= [$box xMin] && [$other_box yMin] <= [$box yMin]
+                && [$other_box xMax] >= [$box xMax] && [$other_box yMax] >= [$box yMax]} {
+              set inside 1
+            }
+          }
+        }
+        if {!$inside} {
+          return 0
+        }
+      }
+    }
+  }
+  return 1
+}
+
+set placed_after [placement]
+set connected_after [connections]
+set added {}
+set changed {}
+set moved_cells [dict create]
+dict for {name cell} $placed_after {
+  if {![dict exists $placed_before $name]} {
+    lappend added "$name [lindex $cell 0]"
+    dict set moved_cells $name 1
+  } elseif {[dict get $placed_before $name] ne $cell} {
+    set before [dict get $placed_before $name]
+    if {![dict exists $eco_insts $name]} {
+      error "$name is outside the ECO and was changed: $before to $cell"
+    }
+    lappend changed "$name [lindex $before 0] to [lindex $cell 0]"
+    set db [ord::get_db]
+    if {[lrange $before 1 end] ne [lrange $cell 1 end]
+        || ![covers [$db findMaster [lindex $cell 0]] [$db findMaster [lindex $before 0]]]} {
+      dict set moved_cells $name 1
+    }
+  }
+}
+dict for {name cell} $placed_before {
+  if {![dict exists $placed_after $name]} {
+    if {![dict exists $eco_insts $name]} {
+      error "$name is outside the ECO and was removed"
+    }
+    lappend changed "$name [lindex $cell 0] removed"
+  }
+}
+
+set rerouted {}
+dict for {name pins} $connected_after {
+  set touched [expr {![dict exists $connected_before $name] || [dict get $connected_before $name] ne $pins}]
+  foreach pin $pins {
+    if {[dict exists $moved_cells [lindex $pin 0]]} {
+      set touched 1
+    }
+  }
+  if {$touched} {
+    if {![dict exists $eco_nets $name] && [dict exists $connected_before $name]} {
+      error "net $name is outside the ECO and was changed"
+    }
+    lappend rerouted $name
+  }
+}
+puts "Cells added: [llength $added]"
+foreach line $added {
+  puts "  $line"
+}
+puts "Cells changed: [llength $changed]"
+foreach line $changed {
+  puts "  $line"
+}
+puts "Nets routed again: [llength $rerouted]"
+foreach name $rerouted {
+  puts "  $name"
+}
+
+# ----------------------------------------------------------------------------
+# Routing of the touched nets
+# ----------------------------------------------------------------------------
+# The repair runs outside an incremental session, which would take the
+# wires off every net of a resized cell. Here only the touched nets are
+# joined again inside the session, so that global routing takes them up.
+global_route -start_incremental
+foreach name $rerouted {
+  set net [$block findNet $name]
+  set wire [$net getWire]
+  if {$wire ne "NULL"} {
+    odb::dbWire_destroy $wire
+  }
+  foreach iterm [$net getITerms] {
+    $iterm disconnect
+    $iterm connect $net
+  }
+}
+global_route -end_incremental
+detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1
+set drc_report $reports/5_4_eco_drc.rpt
+if {[file size $drc_report] > 0} {
+  error "router DRC violations after the ECO: see $drc_report"
+}
+set faults [check_wiring]
+if {$faults > 0} {
+  error "$faults wiring faults after the ECO"
+}
+
+# The router may shift a neighbour's wire to make way. Such nets are listed.
+set shifted {}
+dict for {name length} [wire_lengths] {
+  if {$name ni $rerouted && (![dict exists $wired_before $name] || [dict get $wired_before $name] != $length)} {
+    lappend shifted $name
+  }
+}
+puts "Other nets whose wire length changed: [llength $shifted] $shifted"
+
+
+# ----------------------------------------------------------------------------
+# Extraction, timing and results
+# ----------------------------------------------------------------------------
+define_process_corner -ext_model_index 0 X
+extract_parasitics -ext_model_file $::env(RCX_RULES)
+write_spef $stem.spef
+foreach corner $::env(CORNERS) {
+  read_spef -corner $corner $stem.spef
+}
+report_ends "After the ECO"
+
+write_db $stem.odb
+write_sdc $stem.sdc
+write_def $stem.def
+
+# Cells without a timing view (taps, fillers, decaps) stay out of the netlist.
+set physical {}
+foreach lib [[ord::get_db] getLibs] {
+  foreach master [$lib getMasters] {
+    if {![$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
+      lappend physical [$master getName]
+    }
+  }
+}
+write_verilog -remove_cells $physical $stem.v
