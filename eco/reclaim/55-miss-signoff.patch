diff -ruN a/designs/csc_miss.json b/designs/csc_miss.json
--- a/designs/csc_miss.json	2026-12-25 10:38:59.050354308 +0000
+++ b/designs/csc_miss.json	2026-12-25 10:38:59.333119576 +0000
@@ -35,6 +35,7 @@
   "bench": {
     "top": "csc_tb",
     "files": [
+      "rtl/csc_reclaim_pkg.sv",
       "rtl/csc_sync.sv",
       "rtl/csc_reset_sync.sv",
       "rtl/csc_ecc_encode.sv",
@@ -45,6 +46,7 @@
       "rtl/csc_subbank_missq.sv",
       "rtl/csc_subbank_lookup.sv",
       "rtl/csc_subbank_merge.sv",
+      "rtl/csc_subbank_sweep.sv",
       "rtl/csc_subbank.sv",
       "rtl/csc_bank_counter.sv",
       "rtl/csc_bank_cfg.sv",
@@ -76,6 +78,7 @@
       "tb/csc_tb_model_run.sv",
       "tb/csc_tb_cases.sv",
       "tb/csc_tb_cases_bank.sv",
+      "tb/csc_tb_cases_reclaim.sv",
       "tb/csc_tb_cases_miss.sv",
       "tb/csc_tb_resets.sv",
       "tb/csc_tb_protocol.sv",
@@ -97,7 +100,7 @@
       "+test=store",
       "+test=output",
       "+test=ecc",
-      "+test=config",
+      "+test=config,reclaim",
       "+test=reset",
       "+test=reset_min",
       "+test=protocol"
diff -ruN a/signoff/csc_miss.toml b/signoff/csc_miss.toml
--- a/signoff/csc_miss.toml	2026-12-25 09:50:11.089751358 +0000
+++ b/signoff/csc_miss.toml	2026-12-25 10:37:49.454817006 +0000
@@ -3,6 +3,7 @@
 # ============================================================================
 
 include = "signoff/csc_miss.limits.toml"
+name    = "csc_miss-reclaim"
 design  = "designs/csc_miss.json"
 
 [files]
