diff -ruN a/signoff/csc_bank.toml b/signoff/csc_bank.toml
--- a/signoff/csc_bank.toml	2026-12-25 02:38:07.265676990 +0000
+++ b/signoff/csc_bank.toml	2026-12-25 02:47:57.895903794 +0000
@@ -98,18 +98,17 @@
 # ----------------------------------------------------------------------------
 # Structure
 # ----------------------------------------------------------------------------
-# The bank's only writable register, BANK_ERR_INJECT, is three bits wide. The
-# rest of the shared 32-bit configuration bus is not read in the bank.
+# The widest registers of the bank, the sweep's epoch length and threshold,
+# take bits 15:0 of the configuration write data. The rest of the shared
+# 32-bit configuration bus is not read in the bank.
 [[allow]]
 what   = "unread_input"
 names  = [
-          "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]",
-          "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]",
-          "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]",
-          "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
-          "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
+          "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
+          "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
+          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
 ]
-reason = "BANK_ERR_INJECT holds bits 2:0 of the configuration write data; the other bits of the shared bus are not stored in the bank"
+reason = "the sweep's epoch register holds bits 15:0 of the configuration write data, the widest that the bank stores; the other bits of the shared bus are not stored in the bank"
 
 # ----------------------------------------------------------------------------
 # Scan
@@ -129,3 +128,26 @@
 [frozen]
 start = "../csc_bank/final/csc_bank.def"
 keep  = ["ports", "pins", "pin_order", "outline"]
+
+# ----------------------------------------------------------------------------
+# Goals of the credit reclaim drop
+# ----------------------------------------------------------------------------
+# With the sweep enabled on every sub-bank, hits keep the stated throughput
+# and latency, a read behind a visit waits for at most the visit's two
+# messages (ports and registers, section 8), and an idle sub-bank visits a
+# line every 10 cycles (specification, section 11.8).
+[[goal]]
+figure = "bench_sweep_hit_ops_per_cycle"
+min    = 8.0
+
+[[goal]]
+figure = "bench_sweep_hit_latency_cycles"
+max    = 10
+
+[[goal]]
+figure = "bench_sweep_latency_cycles"
+max    = 14
+
+[[goal]]
+figure = "bench_sweep_lines_per_epoch_idle"
+min    = 25
diff -ruN a/signoff/csc_top.toml b/signoff/csc_top.toml
--- a/signoff/csc_top.toml	2026-12-25 02:38:07.265791845 +0000
+++ b/signoff/csc_top.toml	2026-12-25 02:38:11.562983718 +0000
@@ -151,3 +151,26 @@
 [frozen]
 start = "../csc_top/final/csc_top.def"
 keep  = ["ports", "pins", "pin_order", "outline"]
+
+# ----------------------------------------------------------------------------
+# Goals of the credit reclaim drop
+# ----------------------------------------------------------------------------
+# With the sweep enabled on every sub-bank, hits keep the stated throughput
+# and latency, a read behind a visit waits for at most the visit's two
+# messages (ports and registers, section 8), and an idle sub-bank visits a
+# line every 10 cycles (specification, section 11.8).
+[[goal]]
+figure = "bench_sweep_hit_ops_per_cycle"
+min    = 8.0
+
+[[goal]]
+figure = "bench_sweep_hit_latency_cycles"
+max    = 10
+
+[[goal]]
+figure = "bench_sweep_latency_cycles"
+max    = 14
+
+[[goal]]
+figure = "bench_sweep_lines_per_epoch_idle"
+min    = 25
