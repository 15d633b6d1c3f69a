diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-25 02:12:35.561031631 +0000
+++ b/design.json	2026-12-25 02:32:45.911425571 +0000
@@ -2,6 +2,7 @@
   "top": "csc_top",
   "files": [
     "rtl/csc_pkg.sv",
+    "rtl/csc_reclaim_pkg.sv",
     "rtl/csc_sync.sv",
     "rtl/csc_reset_sync.sv",
     "rtl/csc_icg.sv",
@@ -14,6 +15,7 @@
     "rtl/csc_subbank_missq.sv",
     "rtl/csc_subbank_lookup.sv",
     "rtl/csc_subbank_merge.sv",
+    "rtl/csc_subbank_sweep.sv",
     "rtl/csc_subbank.sv",
     "rtl/csc_bank_counter.sv",
     "rtl/csc_bank_cfg.sv",
diff -ruN a/designs/csc_bank.json b/designs/csc_bank.json
--- a/designs/csc_bank.json	2026-12-25 02:12:35.992927827 +0000
+++ b/designs/csc_bank.json	2026-12-25 02:32:45.912767368 +0000
@@ -2,6 +2,7 @@
   "top": "csc_bank",
   "files": [
     "rtl/csc_pkg.sv",
+    "rtl/csc_reclaim_pkg.sv",
     "rtl/csc_icg.sv",
     "rtl/csc_sram_1r1w.sv",
     "rtl/csc_ecc_syndrome.sv",
@@ -10,6 +11,7 @@
     "rtl/csc_subbank_opq.sv",
     "rtl/csc_subbank_lookup.sv",
     "rtl/csc_subbank_merge.sv",
+    "rtl/csc_subbank_sweep.sv",
     "rtl/csc_subbank_missq.sv",
     "rtl/csc_subbank_outq.sv",
     "rtl/csc_subbank.sv",
diff -ruN a/rtl/csc_bank.sv b/rtl/csc_bank.sv
--- a/rtl/csc_bank.sv	2026-12-25 01:05:52.411110558 +0000
+++ b/rtl/csc_bank.sv	2026-12-25 02:32:25.270776200 +0000
@@ -103,6 +103,15 @@
   logic [SUB_BANKS-1:0] count_tag_uncorrectable;
   logic [1:0]           count_data_corrected [SUB_BANKS];
   logic [1:0]           count_data_uncorrectable [SUB_BANKS];
+  logic [2:0]           sweep_write [SUB_BANKS];
+  logic [15:0]          sweep_write_data;
+  logic [SUB_BANKS-1:0] sweep_enable;
+  logic [14:0]          sweep_threshold [SUB_BANKS];
+  logic [15:0]          sweep_epoch [SUB_BANKS];
+  logic [10:0]          sweep_status [SUB_BANKS];
+  logic [SUB_BANKS-1:0] count_overrun;
+  logic [1:0]           count_returns [SUB_BANKS];
+  logic [15:0]          count_credits [SUB_BANKS];
 
   assign engine_select = (SUB_BANKS > 1) ? mrsp_data_in[2] : 1'b0;
 
@@ -143,7 +152,16 @@
       .count_tag_corrected      (count_tag_corrected[s]),
       .count_tag_uncorrectable  (count_tag_uncorrectable[s]),
       .count_data_corrected     (count_data_corrected[s]),
-      .count_data_uncorrectable (count_data_uncorrectable[s])
+      .count_data_uncorrectable (count_data_uncorrectable[s]),
+      .sweep_write              (sweep_write[s]),
+      .sweep_write_data         (sweep_write_data),
+      .sweep_enable             (sweep_enable[s]),
+      .sweep_threshold          (sweep_threshold[s]),
+      .sweep_epoch              (sweep_epoch[s]),
+      .sweep_status             (sweep_status[s]),
+      .count_overrun            (count_overrun[s]),
+      .count_returns            (count_returns[s]),
+      .count_credits            (count_credits[s])
     );
   end
 
@@ -190,7 +208,16 @@
     .count_tag_corrected      (count_tag_corrected),
     .count_tag_uncorrectable  (count_tag_uncorrectable),
     .count_data_corrected     (count_data_corrected),
-    .count_data_uncorrectable (count_data_uncorrectable)
+    .count_data_uncorrectable (count_data_uncorrectable),
+    .sweep_write              (sweep_write),
+    .sweep_write_data         (sweep_write_data),
+    .sweep_enable             (sweep_enable),
+    .sweep_threshold          (sweep_threshold),
+    .sweep_epoch              (sweep_epoch),
+    .sweep_status             (sweep_status),
+    .count_overrun            (count_overrun),
+    .count_returns            (count_returns),
+    .count_credits            (count_credits)
   );
 
 endmodule
diff -ruN a/rtl/csc_bank_cfg.sv b/rtl/csc_bank_cfg.sv
--- a/rtl/csc_bank_cfg.sv	2026-12-25 17:29:10.000000000 +0000
+++ b/rtl/csc_bank_cfg.sv	2026-12-25 17:51:01.826359404 +0000
@@ -6,6 +6,7 @@
 // arrives, a write with the register's value after the write.
 module csc_bank_cfg
   import csc_pkg::*;
+  import csc_reclaim_pkg::*;
 (
   input  logic                       clk,
   input  logic                       rst_n,
@@ -27,10 +28,20 @@
   input  logic [SUB_BANKS-1:0]       count_tag_corrected,
   input  logic [SUB_BANKS-1:0]       count_tag_uncorrectable,
   input  logic [1:0]                 count_data_corrected [SUB_BANKS],
-  input  logic [1:0]                 count_data_uncorrectable [SUB_BANKS]
+  input  logic [1:0]                 count_data_uncorrectable [SUB_BANKS],
+
+  output logic [2:0]                 sweep_write [SUB_BANKS],
+  output logic [15:0]                sweep_write_data,
+  input  logic [SUB_BANKS-1:0]       sweep_enable,
+  input  logic [14:0]                sweep_threshold [SUB_BANKS],
+  input  logic [15:0]                sweep_epoch [SUB_BANKS],
+  input  logic [10:0]                sweep_status [SUB_BANKS],
+  input  logic [SUB_BANKS-1:0]       count_overrun,
+  input  logic [1:0]                 count_returns [SUB_BANKS],
+  input  logic [15:0]                count_credits [SUB_BANKS]
 );
 
-  localparam int REGISTERS = 8;
+  localparam int REGISTERS = 15;
 
   // --------------------------------------------------------------------------
   // Request register
@@ -38,7 +49,7 @@
   logic                       request_valid;
   logic                       request_write;
   logic [PART_CFG_ADDR_W-1:0] request_addr;
-  logic [2:0]                 request_wdata;
+  logic [15:0]                request_wdata;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -51,7 +62,7 @@
   always_ff @(posedge clk) begin
     request_write <= cfg_write;
     request_addr  <= cfg_addr;
-    request_wdata <= cfg_wdata[2:0];
+    request_wdata <= cfg_wdata[15:0];
   end
 
   // --------------------------------------------------------------------------
@@ -60,15 +71,21 @@
   logic [CFG_DATA_W-1:0] value [SUB_BANKS][REGISTERS];
 
   for (genvar s = 0; s < SUB_BANKS; s++) begin : g_subbank
-    logic inject_write;
+    logic        inject_write;
+    logic [15:0] overruns;
 
     assign inject_write = request_valid && request_write && request_addr == {1'(s), BANK_ERR_INJECT};
 
+    // sweep registers, held in the sub-bank
+    assign sweep_write[s][0] = request_valid && request_write && request_addr == {1'(s), BANK_RECLAIM_CTRL};
+    assign sweep_write[s][1] = request_valid && request_write && request_addr == {1'(s), BANK_RECLAIM_THRESHOLD};
+    assign sweep_write[s][2] = request_valid && request_write && request_addr == {1'(s), BANK_RECLAIM_EPOCH};
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         inject[s] <= '0;
       end else if (inject_write) begin
-        inject[s] <= request_wdata;
+        inject[s] <= request_wdata[2:0];
       end else if (inject_fire[s]) begin
         inject[s][0] <= 1'b0;
       end
@@ -79,7 +96,7 @@
       .rst_n     (rst_n),
       .scan_en   (scan_en),
       .increment ({1'b0, count_tag_corrected[s]}),
-      .value     (value[s][BANK_TAG_CORRECTED[2:0]])
+      .value     (value[s][bank_slot(BANK_TAG_CORRECTED)])
     );
 
     csc_bank_counter u_tag_uncorrectable (
@@ -87,7 +104,7 @@
       .rst_n     (rst_n),
       .scan_en   (scan_en),
       .increment ({1'b0, count_tag_uncorrectable[s]}),
-      .value     (value[s][BANK_TAG_UNCORRECTABLE[2:0]])
+      .value     (value[s][bank_slot(BANK_TAG_UNCORRECTABLE)])
     );
 
     csc_bank_counter u_data_corrected (
@@ -95,7 +112,7 @@
       .rst_n     (rst_n),
       .scan_en   (scan_en),
       .increment (2'(count_data_corrected[s][0]) + 2'(count_data_corrected[s][1])),
-      .value     (value[s][BANK_DATA_CORRECTED[2:0]])
+      .value     (value[s][bank_slot(BANK_DATA_CORRECTED)])
     );
 
     csc_bank_counter u_data_uncorrectable (
@@ -103,7 +120,7 @@
       .rst_n     (rst_n),
       .scan_en   (scan_en),
       .increment (2'(count_data_uncorrectable[s][0]) + 2'(count_data_uncorrectable[s][1])),
-      .value     (value[s][BANK_DATA_UNCORRECTABLE[2:0]])
+      .value     (value[s][bank_slot(BANK_DATA_UNCORRECTABLE)])
     );
 
     csc_bank_counter u_saturated (
@@ -111,7 +128,7 @@
       .rst_n     (rst_n),
       .scan_en   (scan_en),
       .increment ({1'b0, count_saturated[s]}),
-      .value     (value[s][BANK_SATURATED[2:0]])
+      .value     (value[s][bank_slot(BANK_SATURATED)])
     );
 
     csc_bank_counter u_hits (
@@ -119,7 +136,7 @@
       .rst_n     (rst_n),
       .scan_en   (scan_en),
       .increment ({1'b0, count_hit[s]}),
-      .value     (value[s][BANK_HITS[2:0]])
+      .value     (value[s][bank_slot(BANK_HITS)])
     );
 
     csc_bank_counter u_misses (
@@ -127,12 +144,47 @@
       .rst_n     (rst_n),
       .scan_en   (scan_en),
       .increment ({1'b0, count_miss[s]}),
-      .value     (value[s][BANK_MISSES[2:0]])
+      .value     (value[s][bank_slot(BANK_MISSES)])
     );
 
-    assign value[s][BANK_ERR_INJECT[2:0]] = {{(CFG_DATA_W-3){1'b0}}, inject[s]};
+    csc_bank_counter #(
+      .WIDTH (16)
+    ) u_overruns (
+      .clk       (clk),
+      .rst_n     (rst_n),
+      .scan_en   (scan_en),
+      .increment ({1'b0, count_overrun[s]}),
+      .value     (overruns)
+    );
+
+    csc_bank_counter u_returns (
+      .clk       (clk),
+      .rst_n     (rst_n),
+      .scan_en   (scan_en),
+      .increment (count_returns[s]),
+      .value     (value[s][bank_slot(BANK_RECLAIM_RETURNS)])
+    );
+
+    csc_bank_counter #(
+      .INCREMENT_W (16)
+    ) u_credits (
+      .clk       (clk),
+      .rst_n     (rst_n),
+      .scan_en   (scan_en),
+      .increment (count_credits[s]),
+      .value     (value[s][bank_slot(BANK_RECLAIM_CREDITS)])
+    );
+
+    assign value[s][bank_slot(BANK_ERR_INJECT)]        = {{(CFG_DATA_W-3){1'b0}}, inject[s]};
+    assign value[s][bank_slot(BANK_RECLAIM_CTRL)]      = {{(CFG_DATA_W-1){1'b0}}, sweep_enable[s]};
+    assign value[s][bank_slot(BANK_RECLAIM_THRESHOLD)] = {{(CFG_DATA_W-15){1'b0}}, sweep_threshold[s]};
+    assign value[s][bank_slot(BANK_RECLAIM_EPOCH)]     = {{(CFG_DATA_W-16){1'b0}}, sweep_epoch[s]};
+    assign value[s][bank_slot(BANK_SWEEP_STATUS)]      = {{(CFG_DATA_W-11){1'b0}}, sweep_status[s]};
+    assign value[s][bank_slot(BANK_SWEEP_OVERRUNS)]    = {{(CFG_DATA_W-16){1'b0}}, overruns};
   end
 
+  assign sweep_write_data = request_wdata;
+
   // --------------------------------------------------------------------------
   // Response
   // --------------------------------------------------------------------------
@@ -146,12 +198,21 @@
   always_comb begin
     read_value = '0;
     for (int s = 0; s < SUB_BANKS; s++) begin
-      if (subbank_bit == 1'(s) && register_index < 5'(REGISTERS)) begin
-        read_value = value[s][register_index[2:0]];
+      if (subbank_bit == 1'(s) && !register_index[3] && bank_slot(register_index) < 4'(REGISTERS)) begin
+        read_value = value[s][bank_slot(register_index)];
       end
     end
     if (request_write && register_index == BANK_ERR_INJECT && int'(subbank_bit) < SUB_BANKS) begin
-      read_value = {{(CFG_DATA_W-3){1'b0}}, request_wdata};
+      read_value = {{(CFG_DATA_W-3){1'b0}}, request_wdata[2:0]};
+    end
+    if (request_write && register_index == BANK_RECLAIM_CTRL && int'(subbank_bit) < SUB_BANKS) begin
+      read_value = {{(CFG_DATA_W-1){1'b0}}, request_wdata[0]};
+    end
+    if (request_write && register_index == BANK_RECLAIM_THRESHOLD && int'(subbank_bit) < SUB_BANKS) begin
+      read_value = {{(CFG_DATA_W-15){1'b0}}, request_wdata[14:0]};
+    end
+    if (request_write && register_index == BANK_RECLAIM_EPOCH && int'(subbank_bit) < SUB_BANKS) begin
+      read_value = {{(CFG_DATA_W-16){1'b0}}, request_wdata};
     end
   end
 
diff -ruN a/rtl/csc_bank_counter.sv b/rtl/csc_bank_counter.sv
--- a/rtl/csc_bank_counter.sv	2026-12-25 01:05:52.411777830 +0000
+++ b/rtl/csc_bank_counter.sv	2026-12-25 02:32:25.271165070 +0000
@@ -1,34 +1,38 @@
 // ============================================================================
-// csc_bank_counter.sv : saturating 32-bit event counter
+// csc_bank_counter.sv : saturating event counter
 // ============================================================================
 
 module csc_bank_counter
   import csc_pkg::*;
+#(
+  parameter int WIDTH       = CFG_DATA_W,
+  parameter int INCREMENT_W = 2
+)
 (
-  input  logic                  clk,
-  input  logic                  rst_n,
-  input  logic                  scan_en,
-  input  logic [1:0]            increment,
-  output logic [CFG_DATA_W-1:0] value
+  input  logic                   clk,
+  input  logic                   rst_n,
+  input  logic                   scan_en,
+  input  logic [INCREMENT_W-1:0] increment,
+  output logic [WIDTH-1:0]       value
 );
 
   logic                  counter_clk;
-  logic [CFG_DATA_W:0]   sum;
+  logic [WIDTH:0]        sum;
 
   csc_icg u_icg (
     .clk       (clk),
-    .enable    (!rst_n || increment != 2'b00),
+    .enable    (!rst_n || increment != '0),
     .scan_en   (scan_en),
     .gated_clk (counter_clk)
   );
 
-  assign sum = {1'b0, value} + {{(CFG_DATA_W-1){1'b0}}, increment};
+  assign sum = {1'b0, value} + {{(WIDTH-INCREMENT_W+1){1'b0}}, increment};
 
   always_ff @(posedge counter_clk) begin
     if (!rst_n) begin
       value <= '0;
     end else begin
-      value <= sum[CFG_DATA_W] ? '1 : sum[CFG_DATA_W-1:0];
+      value <= sum[WIDTH] ? '1 : sum[WIDTH-1:0];
     end
   end
 
diff -ruN a/rtl/csc_reclaim_pkg.sv b/rtl/csc_reclaim_pkg.sv
--- a/rtl/csc_reclaim_pkg.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/csc_reclaim_pkg.sv	2026-12-25 17:51:01.824674423 +0000
@@ -0,0 +1,28 @@
+// ============================================================================
+// csc_reclaim_pkg.sv : credit reclaim sweep constants
+// ============================================================================
+
+package csc_reclaim_pkg;
+
+  import csc_pkg::*;
+
+  // Sweep word pointer: 4 x set + 2 x way + half
+  localparam int SWEEP_PTR_W = SET_W + 2;
+
+  // Sub-bank registers of the sweep: partition address [4:0]. Offsets 0x08 to
+  // 0x0F stay unmapped, as in the base, so that software written for the base
+  // reads the same map.
+  localparam logic [4:0] BANK_RECLAIM_CTRL      = 5'h10;  // RW, [0] sweep enable
+  localparam logic [4:0] BANK_RECLAIM_THRESHOLD = 5'h11;  // RW, [14:0]
+  localparam logic [4:0] BANK_RECLAIM_EPOCH     = 5'h12;  // RW, [15:0], (EPOCH + 1) x 256 cycles
+  localparam logic [4:0] BANK_SWEEP_STATUS      = 5'h13;  // RO, [8:0] word, [9] pass, [10] start
+  localparam logic [4:0] BANK_SWEEP_OVERRUNS    = 5'h14;  // RO, [15:0]
+  localparam logic [4:0] BANK_RECLAIM_RETURNS   = 5'h15;
+  localparam logic [4:0] BANK_RECLAIM_CREDITS   = 5'h16;
+
+  // Read-mux slot of a register: offsets 0x00 to 0x07, then 0x10 to 0x16
+  function automatic logic [3:0] bank_slot(input logic [4:0] register);
+    return {register[4], register[2:0]};
+  endfunction
+
+endpackage
diff -ruN a/rtl/csc_subbank.sv b/rtl/csc_subbank.sv
--- a/rtl/csc_subbank.sv
+++ b/rtl/csc_subbank.sv
@@ -4,6 +4,7 @@
 
 module csc_subbank
   import csc_pkg::*;
+  import csc_reclaim_pkg::*;
 (
   input  logic                clk,
   input  logic                rst_n,
@@ -50,7 +51,18 @@
   output logic                count_tag_corrected,
   output logic                count_tag_uncorrectable,
   output logic [1:0]          count_data_corrected,
-  output logic [1:0]          count_data_uncorrectable
+  output logic [1:0]          count_data_uncorrectable,
+
+  // credit reclaim sweep
+  input  logic [2:0]          sweep_write,
+  input  logic [15:0]         sweep_write_data,
+  output logic                sweep_enable,
+  output logic [14:0]         sweep_threshold,
+  output logic [15:0]         sweep_epoch,
+  output logic [10:0]         sweep_status,
+  output logic                count_overrun,
+  output logic [1:0]          count_returns,
+  output logic [15:0]         count_credits
 );
 
   // --------------------------------------------------------------------------
@@ -72,6 +84,7 @@
   localparam logic [1:0] FROM_QUEUE  = 2'd0;
   localparam logic [1:0] FROM_REPLAY = 2'd1;
   localparam logic [1:0] FROM_SLOT   = 2'd2;
+  localparam logic [1:0] FROM_SWEEP  = 2'd3;
 
   localparam logic [1:0] SLOT_EMPTY   = 2'd0;
   localparam logic [1:0] SLOT_FILL    = 2'd1;
@@ -106,6 +119,7 @@
   logic [PORT_W-1:0]   s1_op;
   logic                s1_fill;
   logic                s1_late;
+  logic                s1_sweep;
 
   // S2, tag compared and way selected
   logic                s2_valid;
@@ -162,6 +176,7 @@
   logic                s3_tag_single;
   logic [1:0]          s3_data_single;
   logic [1:0]          s3_data_double;
+  logic                s3_sweep;
 
   // S4 merge result
   logic                s4_valid;
@@ -186,6 +201,9 @@
   logic                s4_tag_single;
   logic [1:0]          s4_data_single;
   logic [1:0]          s4_data_double;
+  logic                s4_sweep;
+  logic [1:0]          s4_clamp;
+  logic [14:0]         s4_surplus [2];
 
   // S5 and S6, written but not yet readable
   logic                s5_tag_valid;
@@ -248,6 +266,11 @@
   logic [1:0]        pick_source;
   logic [PORT_W-1:0] pick_op;
   logic [PORT_W-1:0] slot_op;
+  logic              sweep_want;
+  logic              sweep_busy;
+  logic              sweep_pick;
+  logic [SWEEP_PTR_W-1:0] sweep_pointer;
+  logic [PORT_W-1:0] sweep_op;
 
   assign s1_head     = s1_valid && s1_source == FROM_QUEUE && !s1_second;
   assign pick_replay = replay_valid && !(s1_valid && s1_source == FROM_REPLAY);
@@ -255,9 +278,15 @@
   assign pick_slot   = !pick_replay && slot_ready && !(s1_valid && s1_source == FROM_SLOT);
   assign pick_second = s1_head;
   assign pick_port   = queue_count == {2'b00, pick_second};
-  assign pick_valid  = ready && (pick_replay || pick_slot || !pick_port || op_valid);
   assign slot_op     = {3'b000, slot_dest, {DEST_LSB{1'b0}}};
 
+  // The sweep takes a read slot that nothing else wants, one slot at a time.
+  // Its way and half ride in payload bits [1:0].
+  assign sweep_busy = (s1_valid && s1_sweep) || (s2_valid && s2_source == FROM_SWEEP) || (s3_valid && s3_sweep) || (s4_valid && s4_sweep);
+  assign sweep_pick = ready && sweep_want && !sweep_busy && !pick_replay && !pick_slot && pick_port && !op_valid;
+  assign sweep_op   = {OP_RECLAIM, {(DEST_W-SET_W){1'b0}}, sweep_pointer[SWEEP_PTR_W-1:2], {(DEST_LSB-2){1'b0}}, sweep_pointer[1:0]};
+  assign pick_valid = ready && (pick_replay || pick_slot || !pick_port || op_valid || sweep_pick);
+
   always_comb begin
     if (pick_replay) begin
       pick_op     = replay_op;
@@ -265,6 +294,9 @@
     end else if (pick_slot) begin
       pick_op     = slot_op;
       pick_source = FROM_SLOT;
+    end else if (sweep_pick) begin
+      pick_op     = sweep_op;
+      pick_source = FROM_SWEEP;
     end else if (pick_port) begin
       pick_op     = op_data;
       pick_source = FROM_QUEUE;
@@ -349,7 +381,8 @@
   assign s1_type    = s1_op[TYPE_LSB +: 3];
   assign s1_dest    = s1_op[DEST_LSB +: DEST_W];
   assign s1_set     = s1_dest[SET_W-1:0];
-  assign s1_normal  = !s1_fill && !s1_late;
+  assign s1_sweep   = s1_source == FROM_SWEEP;
+  assign s1_normal  = !s1_fill && !s1_late && !s1_sweep;
   assign s1_request = s1_normal && s1_type == OP_REQUEST;
   assign s1_read    = s1_normal && s1_type == OP_VOQ_READ;
   assign s1_write   = s1_normal && s1_type == OP_VOQ_WRITE;
@@ -405,6 +438,22 @@
     .new_tag     (s1_new_tag)
   );
 
+  // Sweep slot: valid bit and destination of its way. The set bits stay
+  // those of the slot, since an invalid way may hold any destination.
+  logic              sweep_way;
+  logic              sweep_way_valid;
+  logic [DEST_W-1:0] sweep_dest;
+  logic              s1_read_way;
+  logic [DEST_W-1:0] s1_data_dest;
+  logic [PORT_W-1:0] s1_line_op;
+
+  assign sweep_way       = s1_op[1];
+  assign sweep_way_valid = sweep_way ? tag_used[2*DEST_W + 3] : tag_used[DEST_W + 1];
+  assign sweep_dest      = {(sweep_way ? tag_used[DEST_W + 2 + SET_W +: DEST_W - SET_W] : tag_used[SET_W +: DEST_W - SET_W]), s1_set};
+  assign s1_read_way     = s1_sweep ? sweep_way : s1_way;
+  assign s1_data_dest    = s1_fill ? s1_victim_dest : (s1_sweep ? sweep_dest : s1_dest);
+  assign s1_line_op      = s1_sweep ? {s1_op[PORT_W-1:DEST_LSB+DEST_W], sweep_dest, s1_op[DEST_LSB-1:0]} : s1_op;
+
   // Tag syndrome beside the compare, acted on a cycle later. The unused top
   // bits of the macro word are written as zero and join the parity, so a flip
   // there is scrubbed like a parity bit error.
@@ -432,16 +481,27 @@
   logic       fill_ok;
   logic       resource_ok;
   logic       late_wait;
+  logic       sweep_ok;
   logic       tag_cancel;
   logic       confirm;
 
-  assign s1_worst = s1_write ? 2'd2 : ((s1_request || s1_read || s1_grant) ? 2'd1 : 2'd0);
+  assign s1_worst = (s1_write || s1_sweep) ? 2'd2 : ((s1_request || s1_read || s1_grant) ? 2'd1 : 2'd0);
   assign s1_park  = s1_write ? 2'd2 : (s1_read ? 2'd1 : 2'd0);
 
+  // A sweep slot never takes its line from the S4 result, so it is dropped
+  // behind an operation on the same set and way, and waits while a fill to
+  // its set is open.
+  logic sweep_line_ahead;
+  logic sweep_set_wait;
+
+  assign sweep_line_ahead = s2_valid && s2_op[DEST_LSB +: SET_W] == s1_set && s2_way == s1_op[1];
+  assign sweep_set_wait   = slot_state != SLOT_EMPTY && slot_dest[SET_W-1:0] == s1_set;
+  assign sweep_ok         = sweep_enable && out_free >= 4'd2 && !sweep_line_ahead && !sweep_set_wait;
+
   assign order_ok    = s1_source != FROM_QUEUE || (!s1_second && !replay_valid);
   assign normal_ok   = entry_count != '0 && park_count >= PARK_CNT_W'(s1_park) && missq_free != '0 && out_free >= {2'b00, s1_worst};
   assign fill_ok     = missq_free != '0 && (slot_reserved || reserve_ready);
-  assign resource_ok = s1_normal ? normal_ok : (!s1_fill || fill_ok);
+  assign resource_ok = s1_normal ? normal_ok : (s1_sweep ? sweep_ok : (!s1_fill || fill_ok));
   assign late_wait   = s1_normal && slot_state != SLOT_EMPTY && slot_dest == s1_dest;
   assign tag_cancel  = s2_valid && s2_tag_error;
   assign confirm     = s1_valid && order_ok && resource_ok && !late_wait && !tag_cancel;
@@ -469,7 +529,7 @@
 
   always_ff @(posedge s2_clk) begin
     s2_source       <= s1_source;
-    s2_op           <= s1_op;
+    s2_op           <= s1_line_op;
     s2_fill         <= s1_fill;
     s2_late         <= s1_late;
     s2_normal       <= s1_normal;
@@ -477,18 +537,18 @@
     s2_read         <= s1_read;
     s2_write        <= s1_write;
     s2_grant        <= s1_grant;
-    s2_hit          <= s1_hit;
-    s2_way          <= s1_way;
+    s2_hit          <= s1_sweep ? sweep_way_valid : s1_hit;
+    s2_way          <= s1_read_way;
     s2_evict        <= s1_evict;
     s2_victim_dest  <= s1_victim_dest;
-    s2_data_dest    <= s1_fill ? s1_victim_dest : s1_dest;
-    s2_new_tag      <= s1_new_tag;
+    s2_data_dest    <= s1_data_dest;
+    s2_new_tag      <= s1_sweep ? tag_used : s1_new_tag;
     s2_tag_data     <= tag_read[TAG_W-1:0];
     s2_tag_syndrome <= tag_syndrome;
     s2_tag_parity   <= tag_parity;
     s2_tag_error    <= (tag_syndrome != '0 || tag_parity) && !tag_bypassed;
-    s2_word[0]      <= s1_way ? data_read[2] : data_read[0];
-    s2_word[1]      <= s1_way ? data_read[3] : data_read[1];
+    s2_word[0]      <= s1_read_way ? data_read[2] : data_read[0];
+    s2_word[1]      <= s1_read_way ? data_read[3] : data_read[1];
     s2_worst        <= s1_worst;
     s2_park         <= s1_park;
   end
@@ -619,6 +679,12 @@
   // error injected into a fill's write is seen.
   assign s2_data_used  = s2_valid && !s2_tag_error && !line_bypassed && ((!s2_fill && s2_hit) || s2_evict);
 
+  // A sweep slot counts and repairs only its own word, so a pass counts each
+  // error once.
+  logic [1:0] s2_words;
+
+  assign s2_words = (s2_source != FROM_SWEEP) ? 2'b11 : (s2_op[0] ? 2'b10 : 2'b01);
+
   // S3 registers
   logic s3_clk;
 
@@ -666,18 +732,20 @@
     s3_worst          <= s2_worst;
     s3_park           <= s2_park;
     s3_tag_single     <= tag_single;
-    s3_data_single    <= s2_data_used ? word_single : 2'b00;
-    s3_data_double    <= s2_data_used ? word_double : 2'b00;
+    s3_data_single    <= s2_data_used ? word_single & s2_words : 2'b00;
+    s3_data_double    <= s2_data_used ? word_double & s2_words : 2'b00;
+    s3_sweep          <= s2_source == FROM_SWEEP;
   end
 
   // replay buffer
   // A FILL or LATE can issue while a cancelled operation waits here. When its
   // own tag word is bad it retries from the fill slot, so it never loads the
-  // buffer over the waiting operation.
+  // buffer over the waiting operation. A cancelled sweep slot is read again
+  // from its pointer.
   logic replay_load;
   logic replay_clk;
 
-  assign replay_load = s2_fix && s2_source != FROM_SLOT;
+  assign replay_load = s2_fix && s2_source != FROM_SLOT && s2_source != FROM_SWEEP;
 
   csc_icg u_icg_replay (
     .clk       (clk),
@@ -720,7 +788,33 @@
     end
   end
 
-  assign pass_line = s3_pass ? s3_base_line : s4_line;
+  // Sweep clamp, from the S3 base line and the threshold only. The issue
+  // rule keeps the S4 result out of a sweep slot's base, so the loop gains
+  // no logic.
+  logic               sweep_half;
+  logic               sweep_word_ok;
+  logic [STATE_W-1:0] sweep_state [2];
+  logic [1:0]         sweep_clamp;
+  logic [14:0]        sweep_surplus [2];
+  logic [LINE_W-1:0]  sweep_line;
+
+  assign sweep_half    = s3_op[0];
+  assign sweep_word_ok = s3_sweep && s3_hit && !s3_fix && !s3_data_double[sweep_half];
+
+  for (genvar k = 0; k < 2; k++) begin : g_sweep
+    assign sweep_state[k]   = sweep_half ? s3_base_line[(k+2)*STATE_W +: STATE_W] : s3_base_line[k*STATE_W +: STATE_W];
+    assign sweep_clamp[k]   = sweep_word_ok && sweep_state[k][BALANCE_W +: COUNT_W] == '0 && !sweep_state[k][BALANCE_W-1] && sweep_state[k][BALANCE_W-2:0] > sweep_threshold;
+    assign sweep_surplus[k] = sweep_state[k][BALANCE_W-2:0] - sweep_threshold;
+  end
+
+  for (genvar c = 0; c < CLASSES; c++) begin : g_clamp
+    logic clamp;
+
+    assign clamp = sweep_clamp[c % 2] && sweep_half == 1'(c / 2);
+    assign sweep_line[c*STATE_W +: STATE_W] = clamp ? {s3_base_line[c*STATE_W + BALANCE_W +: STATE_W - BALANCE_W], 1'b0, sweep_threshold} : s3_base_line[c*STATE_W +: STATE_W];
+  end
+
+  assign pass_line = s3_pass ? sweep_line : s4_line;
 
   csc_subbank_merge u_merge (
     .base           (base_state),
@@ -787,6 +881,9 @@
     s4_tag_single  <= s3_tag_single;
     s4_data_single <= s3_data_single;
     s4_data_double <= s3_data_double;
+    s4_sweep       <= s3_sweep;
+    s4_clamp       <= sweep_clamp;
+    s4_surplus     <= sweep_surplus;
   end
 
   // victim line for EVICT, after the bypass
@@ -846,8 +943,22 @@
   assign return_message   = {MSG_CREDIT_RETURN, s4_voq, 13'd0, s4_old[BALANCE_W-1:0]};
   assign response_message = {MSG_VOQ_RSP, s4_voq, 1'b0, s4_new};
 
-  assign pipe_first  = elig_change ? elig_message : (response ? response_message : return_message);
-  assign pipe_valid  = {elig_change && credit_return, elig_change || response || credit_return};
+  // sweep returns, lower class first
+  logic              sweep_active;
+  logic [1:0]        sweep_valid;
+  logic [PORT_W-1:0] sweep_message [2];
+  logic [PORT_W-1:0] pipe_second;
+
+  assign sweep_active = s4_active && s4_sweep;
+  assign sweep_valid  = sweep_active ? s4_clamp : 2'b00;
+
+  for (genvar k = 0; k < 2; k++) begin : g_sweep_message
+    assign sweep_message[k] = {MSG_CREDIT_RETURN, s4_op[DEST_LSB +: DEST_W], s4_op[0], 1'(k), 14'd0, s4_surplus[k]};
+  end
+
+  assign pipe_first  = sweep_active ? (s4_clamp[0] ? sweep_message[0] : sweep_message[1]) : (elig_change ? elig_message : (response ? response_message : return_message));
+  assign pipe_second = sweep_active ? sweep_message[1] : return_message;
+  assign pipe_valid  = {(elig_change && credit_return) || (sweep_valid == 2'b11), elig_change || response || credit_return || sweep_valid != 2'b00};
   assign pipe_pushed = 2'(pipe_valid[0]) + 2'(pipe_valid[1]);
 
   csc_subbank_outq u_outq (
@@ -856,7 +967,7 @@
     .scan_en        (scan_en),
     .pipe_valid     (pipe_valid),
     .pipe_first     (pipe_first),
-    .pipe_second    (return_message),
+    .pipe_second    (pipe_second),
     .engine_valid   (engine_valid && engine_kind == MRSP_MSG),
     .engine_message (engine_line[PORT_W-1:0]),
     .msg_valid      (msg_valid),
@@ -892,14 +1003,18 @@
   logic                  inject_data;
 
   assign inject_bits    = {inject[2], 1'b1};
-  assign tag_write_pipe = s4_valid && (s4_fix || (s4_active && (s4_hit || s4_fill)));
+  assign tag_write_pipe = s4_valid && (s4_fix || (s4_active && !s4_sweep && (s4_hit || s4_fill)));
   assign inject_tag     = inject[0] && !inject[1] && tag_write_pipe;
 
   // A half with a corrected error is written back, so it is counted once. A
   // LATE that finds no line (its way wiped by an uncorrectable tag word)
   // writes nothing, so the destination reads as the store holds it.
+  logic sweep_hit;
+
+  assign sweep_hit = sweep_active && s4_hit;
+
   for (genvar h = 0; h < 2; h++) begin : g_write_half
-    assign write_half[h] = s4_active && ((hit_op && s4_modify && s4_op[VOQ_LSB + 1] == h[0]) || (hit_op && s4_data_single[h]) || s4_fill || (s4_late && s4_hit));
+    assign write_half[h] = s4_active && ((hit_op && s4_modify && s4_op[VOQ_LSB + 1] == h[0]) || (hit_op && s4_data_single[h]) || s4_fill || (s4_late && s4_hit) || (sweep_hit && ((s4_clamp != 2'b00 && s4_op[0] == h[0]) || s4_data_single[h])));
   end
 
   assign inject_data = inject[0] && inject[1] && write_half != 2'b00;
@@ -1051,6 +1166,9 @@
   assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(engine_valid && engine_kind == MRSP_FILL && slot_state != SLOT_EMPTY));
   assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(engine_valid && engine_kind == MRSP_LATE && (slot_state != SLOT_INSTALL || engine_dest != slot_dest)));
 
+  // A sweep slot on a valid line never takes the S4 result as its base.
+  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(s2_valid && s2_source == FROM_SWEEP && s2_hit && line_match1));
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fill_owed          <= FILL_W'(FILL_SLOTS);
@@ -1139,4 +1257,40 @@
     end
   end
 
+  // sweep returns and credits
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count_returns <= 2'b00;
+      count_credits <= '0;
+    end else begin
+      count_returns <= 2'(sweep_valid[0]) + 2'(sweep_valid[1]);
+      count_credits <= (sweep_valid[0] ? 16'(s4_surplus[0]) : 16'd0) + (sweep_valid[1] ? 16'(s4_surplus[1]) : 16'd0);
+    end
+  end
+
+  // ==========================================================================
+  // Credit reclaim sweep
+  // ==========================================================================
+  logic sweep_advance;
+
+  assign sweep_advance = s2_valid && s2_source == FROM_SWEEP && !s2_tag_error;
+
+  csc_subbank_sweep u_sweep (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .write_control   (sweep_write[0]),
+    .write_threshold (sweep_write[1]),
+    .write_epoch     (sweep_write[2]),
+    .write_data      (sweep_write_data),
+    .advance         (sweep_advance),
+    .advance_word    ({s2_op[DEST_LSB +: SET_W], s2_op[1:0]}),
+    .enable          (sweep_enable),
+    .threshold       (sweep_threshold),
+    .epoch           (sweep_epoch),
+    .want            (sweep_want),
+    .pointer         (sweep_pointer),
+    .status          (sweep_status),
+    .overrun         (count_overrun)
+  );
+
 endmodule
diff -ruN a/rtl/csc_subbank_sweep.sv b/rtl/csc_subbank_sweep.sv
--- a/rtl/csc_subbank_sweep.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/csc_subbank_sweep.sv	2026-12-25 02:32:33.909038999 +0000
@@ -0,0 +1,129 @@
+// ============================================================================
+// csc_subbank_sweep.sv : credit reclaim sweep registers, pointer and epochs
+// ============================================================================
+
+module csc_subbank_sweep
+  import csc_pkg::*;
+  import csc_reclaim_pkg::*;
+(
+  input  logic                   clk,
+  input  logic                   rst_n,
+
+  // configuration writes, one strobe per register
+  input  logic                   write_control,
+  input  logic                   write_threshold,
+  input  logic                   write_epoch,
+  input  logic [15:0]            write_data,
+
+  // a sweep slot that passed the tag check
+  input  logic                   advance,
+  input  logic [SWEEP_PTR_W-1:0] advance_word,
+
+  output logic                   enable,
+  output logic [BALANCE_W-2:0]   threshold,
+  output logic [15:0]            epoch,
+  output logic                   want,
+  output logic [SWEEP_PTR_W-1:0] pointer,
+  output logic [SWEEP_PTR_W+1:0] status,
+  output logic                   overrun
+);
+
+  logic        pass;
+  logic        start;
+  logic [7:0]  prescaler;
+  logic [15:0] epoch_count;
+
+  // --------------------------------------------------------------------------
+  // Registers
+  // --------------------------------------------------------------------------
+  logic enable_rise;
+  logic enable_fall;
+
+  assign enable_rise = write_control && write_data[0] && !enable;
+  assign enable_fall = write_control && !write_data[0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      enable    <= 1'b0;
+      threshold <= '1;
+      epoch     <= 16'h0FFF;
+    end else begin
+      if (write_control) begin
+        enable <= write_data[0];
+      end
+      if (write_threshold) begin
+        threshold <= write_data[BALANCE_W-2:0];
+      end
+      if (write_epoch) begin
+        epoch <= write_data;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Epoch timer
+  // --------------------------------------------------------------------------
+  // The count is loaded when an epoch begins, so a write of the epoch length
+  // applies from the next epoch.
+  logic epoch_step;
+  logic epoch_end;
+
+  assign epoch_step = enable && prescaler == '0;
+  assign epoch_end  = epoch_step && epoch_count == '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || enable_fall) begin
+      prescaler   <= '0;
+      epoch_count <= '0;
+    end else if (enable_rise || epoch_end) begin
+      prescaler   <= '1;
+      epoch_count <= epoch;
+    end else if (enable) begin
+      prescaler   <= prescaler - 1'b1;
+      epoch_count <= epoch_count - 16'(epoch_step);
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Pass and pointer
+  // --------------------------------------------------------------------------
+  // A slot still in flight after the pass was dropped or started again names
+  // another word than the pointer, and does not move it.
+  logic step;
+  logic complete;
+  logic restart;
+
+  assign step     = enable && pass && advance && advance_word == pointer;
+  assign complete = step && pointer == '1;
+  assign restart  = (epoch_end && (!pass || complete)) || (complete && start);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || enable_fall) begin
+      pass    <= 1'b0;
+      start   <= 1'b0;
+      pointer <= '0;
+      overrun <= 1'b0;
+    end else begin
+      overrun <= epoch_end && pass && !complete;
+      if (enable_rise || restart) begin
+        pass    <= 1'b1;
+        start   <= 1'b0;
+        pointer <= '0;
+      end else begin
+        if (complete) begin
+          pass <= 1'b0;
+        end
+        if (epoch_end && pass) begin
+          start <= 1'b1;
+        end
+        if (step) begin
+          pointer <= pointer + 1'b1;
+        end
+      end
+    end
+  end
+
+  assign want   = enable && pass;
+  assign status = {start, pass, pointer};
+
+endmodule
