diff -ruN a/flow/eco/eco.mk b/flow/eco/eco.mk
--- a/flow/eco/eco.mk	2026-12-25 18:21:59.935476792 +0000
+++ b/flow/eco/eco.mk	2026-12-25 18:21:59.951243399 +0000
@@ -36,3 +36,10 @@
 .PHONY: check-eco-fails-$(1)
 endef
 $(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))
+
+# ----------------------------------------------------------------------------
+# Threshold swap on the revision's bank
+# ----------------------------------------------------------------------------
+# The bank's final report runs the swap before it writes the final files, so
+# a change to the script takes the bank back to its placed database.
+build/csc_bank/final/csc_bank.def: flow/eco/eco_vt_swap.tcl
diff -ruN a/flow/eco/eco_vt_swap.tcl b/flow/eco/eco_vt_swap.tcl
--- a/flow/eco/eco_vt_swap.tcl	1970-01-01 00:00:00.000000000 +0000
+++ b/flow/eco/eco_vt_swap.tcl	2026-12-25 18:21:59.951341453 +0000
@@ -0,0 +1,158 @@
+# ============================================================================
+# eco_vt_swap.tcl : threshold swap on the routed level's setup misses
+# ============================================================================
+
+# Runs in the final report's session, on the filled database, before the
+# final files are written. A cell on a path that misses setup by the flow's
+# extraction is swapped to its SLVT twin, in place and only where the twin's
+# pins cover the old ones, so that every wire stays. A swap is taken back
+# when it leaves hold worse than the floor below.
+set eco_margin 10.0
+set eco_hold_floor 5.0
+set eco_report $::env(REPORTS_DIR)/6_eco_vt_swap.rpt
+
+# ----------------------------------------------------------------------------
+# Extracted wires at every corner
+# ----------------------------------------------------------------------------
+set_propagated_clock [all_clocks]
+define_process_corner -ext_model_index 0 X
+extract_parasitics -ext_model_file $::env(RCX_RULES)
+set eco_spef $::env(RESULTS_DIR)/6_eco_vt_swap.spef
+write_spef $eco_spef
+foreach corner $::env(CORNERS) {
+  read_spef -corner $corner $eco_spef
+}
+
+proc eco_figures {} {
+  return [list [worst_slack -max] [worst_slack -min]]
+}
+
+proc eco_end_slack {pin} {
+  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
+  return [sta::time_sta_ui [[lindex $ends 0] slack]]
+}
+
+# The SLVT twin of a master, or "" where there is none or its pins do not
+# cover the old pins
+proc eco_twin {master} {
+  set name [$master getName]
+  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} {
+    return ""
+  }
+  set twin [[ord::get_db] findMaster $twin_name]
+  if {$twin eq "NULL" || [get_lib_cells -quiet $twin_name] eq ""} {
+    return ""
+  }
+  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
+    return ""
+  }
+  foreach mterm [$master getMTerms] {
+    set other [$twin findMTerm [$mterm getName]]
+    if {$other eq "NULL"} {
+      return ""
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
+          return ""
+        }
+      }
+    }
+  }
+  return $twin
+}
+
+proc eco_swap {inst master} {
+  set held [$inst isDoNotTouch]
+  $inst setDoNotTouch 0
+  $inst swapMaster $master
+  $inst setDoNotTouch $held
+}
+
+# ----------------------------------------------------------------------------
+# Swaps, worst endpoint first
+# ----------------------------------------------------------------------------
+lassign [eco_figures] setup_before hold_before
+set hold_floor [expr {min($hold_before, $eco_hold_floor)}]
+set swaps {}
+set refused 0
+for {set pass 0} {$pass < 4} {incr pass} {
+  set taken 0
+  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
+              -slack_max $eco_margin]
+  foreach path_end $ends {
+    set endpoint [get_full_name [$path_end pin]]
+    set slack [sta::time_sta_ui [$path_end slack]]
+    if {$slack >= $eco_margin} {
+      continue
+    }
+    set changed {}
+    foreach point [get_property $path_end points] {
+      set pin [get_property $point pin]
+      if {[string first / [get_full_name $pin]] < 0} {
+        continue
+      }
+      set cell [get_cells -of_objects $pin]
+      set inst [sta::sta_to_db_inst $cell]
+      set master [$inst getMaster]
+      if {[$master isSequential] || [string match ICG* [$master getName]]} {
+        continue
+      }
+      if {[lsearch -exact -index 0 $changed [$inst getName]] >= 0} {
+        continue
+      }
+      set twin [eco_twin $master]
+      if {$twin ne ""} {
+        eco_swap $inst $twin
+        lappend changed [list [$inst getName] $master $twin]
+      }
+    }
+    if {![llength $changed]} {
+      continue
+    }
+    lassign [eco_figures] setup_now hold_now
+    set end_slack [eco_end_slack [$path_end pin]]
+    if {$hold_now < $hold_floor || $end_slack <= $slack} {
+      foreach change $changed {
+        lassign $change name master twin
+        eco_swap [[ord::get_db_block] findInst $name] $master
+      }
+      incr refused
+      continue
+    }
+    foreach change $changed {
+      lassign $change name master twin
+      lappend swaps [format "%-60s %-24s %-24s %s" $name [$master getName] [$twin getName] $endpoint]
+    }
+    incr taken
+  }
+  if {!$taken} {
+    break
+  }
+}
+lassign [eco_figures] setup_after hold_after
+
+# ----------------------------------------------------------------------------
+# Report
+# ----------------------------------------------------------------------------
+set out [open $eco_report w]
+puts $out [format "Setup WNS  %8.2f ps before, %8.2f ps after" $setup_before $setup_after]
+puts $out [format "Hold WNS   %8.2f ps before, %8.2f ps after (floor %.2f ps)" $hold_before $hold_after $hold_floor]
+puts $out "Cells swapped: [llength $swaps]; path sets taken back: $refused"
+foreach line $swaps {
+  puts $out "  $line"
+}
+close $out
+puts "Threshold-swap ECO: setup [format %.2f $setup_before] to [format %.2f $setup_after] ps,\
+      hold [format %.2f $hold_before] to [format %.2f $hold_after] ps, [llength $swaps] cells swapped"
+file delete $eco_spef
