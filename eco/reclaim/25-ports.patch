diff -ruN a/flow/scripts/clock_repair.tcl b/flow/scripts/clock_repair.tcl
--- a/flow/scripts/clock_repair.tcl
+++ b/flow/scripts/clock_repair.tcl
@@ -111,22 +111,26 @@
 # ----------------------------------------------------------------------------
 # Port buffers
 # ----------------------------------------------------------------------------
-# Setup repair at placement folds some input buffers into the logic behind
-# them, and outputs may be driven from far inside: at the top, a bank output
-# whose buffer stood 165 um from its pin missed the slew limit on the top's
-# wire. Each input that meets logic other than buffers, inverters, registers
-# and clock gates gets a buffer again, and each output that no buffer or
-# inverter within 10 um drives gets one beside its pin. The port keeps the
-# net of its own name. These and the buffers that already stood at a port
-# are held by dont_touch through the repairs to come.
+# Every port is buffered beside its pin, whatever the repairs did inside.
+# Setup repair at placement moves input buffers towards the logic behind
+# them or folds them into it, and outputs may be driven from far inside: at
+# the top, a bank output whose buffer stood 165 um from its pin missed the
+# slew limit on the top's wire. An input keeps its first cell only if that
+# is a buffer alone on the port within 10 um of the pin. An output keeps a
+# buffer that drives it from within 10 um, resized to BUFx4 where smaller,
+# since the top loads a bank output with up to 28 fF. Every other port gets
+# a BUFx4 beside its pin, and the port keeps the net of its own name. The
+# port buffers are held by dont_touch through the repairs to come.
 proc is_buffer_cell {name} {
   return [expr {[string match BUF* $name] || [string match HB* $name] || [string match INV* $name]}]
 }
 
-proc is_logic {iterm} {
-  set master [[$iterm getInst] getMaster]
-  set name [$master getName]
-  return [expr {![$master isSequential] && ![is_buffer_cell $name] && ![string match ICG* $name]}]
+proc is_port_buffer {name} {
+  return [expr {[string match BUF* $name] || [string match HB* $name]}]
+}
+
+proc drives_top_load {name} {
+  return [expr {[regexp {^BUFx([0-9]+)} $name -> drive] && $drive >= 4}]
 }
 
 set clock_ports {}
@@ -162,21 +166,34 @@
 set near [expr {round(10.0 * [dbu])}]
 set core [$block getCoreArea]
 set port_buffers 0
+set resized 0
+set kept 0
 foreach bterm [$block getBTerms] {
   set net [$bterm getNet]
   if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
     continue
   }
+  set box [$bterm getBBox]
+  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
+  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
+  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
+  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
+
   if {[$bterm getIoType] eq "OUTPUT"} {
     set driver [driver_pin $net]
     if {$driver eq ""} {
       continue
     }
-    set box [$bterm getBBox]
+    set inst [$driver getInst]
+    set name [[$inst getMaster] getName]
     lassign [$driver getAvgXY] found driver_x driver_y
-    set reach [expr {abs($driver_x - [$box xMin]) + abs($driver_y - [$box yMin])}]
-    if {[is_buffer_cell [[[$driver getInst] getMaster] getName]] && $reach <= $near} {
-      set_dont_touch [sta::db_inst_to_sta [$driver getInst]]
+    if {[is_port_buffer $name] && abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= $near} {
+      if {![drives_top_load $name]} {
+        replace_cell [sta::db_inst_to_sta $inst] [$buffer_master getName]
+        incr resized
+      }
+      set_dont_touch [sta::db_inst_to_sta $inst]
+      incr kept
       continue
     }
     set buffer [odb::dbInst_create $block $buffer_master port_buffer_$port_buffers]
@@ -187,37 +204,33 @@
     }
     [$buffer findITerm A] connect $inner
     [$buffer findITerm Y] connect $net
-    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
-    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
     $buffer setLocation $x $y
     $buffer setPlacementStatus PLACED
   } else {
-    set bare 0
-    foreach iterm [$net getITerms] {
-      if {[is_logic $iterm]} {
-        set bare 1
-      }
+    set loads [$net getITerms]
+    if {[llength $loads] == 0} {
+      continue
     }
-    if {!$bare} {
-      # The buffers that already stand at the port are kept: the setup
-      # repair after global routing removed one at the bank
-      # (mreq_entry_credit[1]), which left the port on an AND gate.
-      foreach iterm [$net getITerms] {
-        if {[$iterm isInputSignal] && [is_buffer_cell [[[$iterm getInst] getMaster] getName]]} {
-          gate_buffer_size [$iterm getInst]
-          set_dont_touch [sta::db_inst_to_sta [$iterm getInst]]
-        }
+    if {[llength $loads] == 1} {
+      set load [lindex $loads 0]
+      set inst [$load getInst]
+      lassign [$load getAvgXY] found load_x load_y
+      if {[is_port_buffer [[$inst getMaster] getName]] && abs($load_x - $pin_x) + abs($load_y - $pin_y) <= $near} {
+        gate_buffer_size $inst
+        set_dont_touch [sta::db_inst_to_sta $inst]
+        incr kept
+        continue
       }
-      continue
     }
     set buffer [insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
-                  -buffer_cell [$buffer_master getName] -buffer_name port_buffer -net_name port_net]
+                  -buffer_cell [$buffer_master getName] -location [list [expr {$x / [dbu]}] [expr {$y / [dbu]}]] \
+                  -buffer_name port_buffer -net_name port_net]
   }
   set_dont_touch [get_cells [$buffer getName]]
   incr port_buffers
 }
 global_connect
-puts "Port buffers put back: $port_buffers"
+puts "Port buffers: $port_buffers put in, $kept kept, $resized of them resized"
 
 # ----------------------------------------------------------------------------
 # Setup and hold repair
