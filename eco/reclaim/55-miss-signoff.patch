diff -ruN a/signoff/csc_miss.toml b/signoff/csc_miss.toml
--- a/signoff/csc_miss.toml	2026-12-25 09:50:11.089751358 +0000
+++ b/signoff/csc_miss.toml	2026-12-25 09:50:17.035494726 +0000
@@ -3,6 +3,7 @@
 # ============================================================================
 
 include = "signoff/csc_miss.limits.toml"
+name    = "csc_miss-reclaim"
 design  = "designs/csc_miss.json"
 
 [files]
@@ -119,3 +120,13 @@
 ports  = ["scan_in*", "scan_out*"]
 stage  = "layout"
 reason = "scan flops are swapped in and stitched after placement"
+
+# ----------------------------------------------------------------------------
+# Frozen floorplan
+# ----------------------------------------------------------------------------
+# The credit reclaim revision carries the base's miss partition over, layout
+# and all. Its run here judges it against the revision's RTL, and holds its
+# ports, pins and outline to the base's final DEF.
+[frozen]
+start = "../csc_miss/final/csc_miss.def"
+keep  = ["ports", "pins", "pin_order", "outline"]
