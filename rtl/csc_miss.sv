// ============================================================================
// csc_miss.sv : miss partition, CAM, pending deltas and fill engine
// ============================================================================

module csc_miss
  import csc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [1:0]                         scan_in,
  output logic [1:0]                         scan_out,

  // from the banks
  input  logic [BANKS-1:0]                   mreq_valid,
  input  logic [BANKS*MREQ_W-1:0]            mreq_data,
  output logic [BANKS-1:0]                   mreq_credit,
  output logic [BANKS*SUB_BANKS-1:0]         mreq_entry_credit,
  output logic [BANKS*SUB_BANKS-1:0]         mreq_park_credit,

  // to the banks
  output logic [BANKS-1:0]                   mrsp_valid,
  output logic [BANKS*MRSP_W-1:0]            mrsp_data,
  input  logic [BANKS*SUB_BANKS-1:0]         mrsp_msg_credit,
  input  logic [BANKS*SUB_BANKS-1:0]         mrsp_fill_credit,

  // commands to the backing-store interface
  output logic                               bsc_valid,
  output logic [BSC_W-1:0]                   bsc_data,
  input  logic                               bsc_credit,

  // fills from the backing-store interface
  input  logic                               bsf_valid,
  input  logic [BSF_W-1:0]                   bsf_data,
  output logic                               bsf_credit,
  input  logic                               bsf_resend,

  // configuration
  input  logic                               cfg_valid,
  input  logic                               cfg_write,
  input  logic [PART_CFG_ADDR_W-1:0]         cfg_addr,
  input  logic [CFG_DATA_W-1:0]              cfg_wdata,
  output logic                               cfg_rsp_valid,
  output logic [CFG_DATA_W-1:0]              cfg_rsp_data
);

  localparam int HEAD_W  = 65;
  localparam int LOCAL_W = ENTRY_W - SUBBANK_W;
  localparam int SLOT_W  = 4;
  localparam int BANK_W  = 2;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  // The banks register rst_n at their pins too, so the engine leaves reset in
  // the same cycle and sees their first credit pulses.
  logic                     reset_n;
  logic [SUBBANK_COUNT-1:0] msg_credit_in;
  logic                     resend_in;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      msg_credit_in <= '0;
      resend_in     <= 1'b0;
    end else begin
      msg_credit_in <= mrsp_msg_credit;
      resend_in     <= bsf_resend;
    end
  end

  // A resend waits until every fill already delivered has been matched or
  // dropped, so that only entries whose fill has not arrived send READ again.
  // Each pulse gets its own mark, because the top counts them.
  localparam int RESEND_W = 3;

  logic                fills_done;
  logic [RESEND_W-1:0] resend_count;
  logic                resend;

  assign resend = (resend_count != '0) && fills_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resend_count <= '0;
    end else begin
      resend_count <= resend_count + RESEND_W'(resend_in) - RESEND_W'(resend);
    end
  end

  // Assertions judge nothing before the first reset, since a simulation may
  // start every register at random. The flag drives no logic.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) !(resend_in && resend_count == '1));

  // scan chains are stitched in the layout
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out    = '0;

  // --------------------------------------------------------------------------
  // mreq buffers
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]              head_valid;
  logic [BANKS-1:0][HEAD_W-1:0]  head_data;
  logic [BANKS-1:0]              head_pop;
  logic [BANKS-1:0][LINE_W-1:0]  line_data;
  logic [BANKS-1:0]              line_pop;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    csc_miss_mreq_buffer #(
      .HEAD_W (HEAD_W)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .mreq_valid  (mreq_valid[b]),
      .mreq_data   (mreq_data[b * MREQ_W +: MREQ_W]),
      .mreq_credit (mreq_credit[b]),
      .head_valid  (head_valid[b]),
      .head_data   (head_data[b]),
      .head_pop    (head_pop[b]),
      .line_data   (line_data[b]),
      .line_pop    (line_pop[b])
    );
  end

  // --------------------------------------------------------------------------
  // Entry table
  // --------------------------------------------------------------------------
  logic [DEST_W-1:0]                   lookup_dest;
  logic [CAM_ENTRIES-1:0]              lookup_match;
  logic                                allocate;
  logic [ENTRY_W-1:0]                  allocate_entry;
  logic [DEST_W-1:0]                   allocate_dest;
  logic                                retire;
  logic [ENTRY_W-1:0]                  retire_entry;
  logic                                park_take;
  logic [ENTRY_W-1:0]                  park_take_word;
  logic                                append;
  logic [ENTRY_W-1:0]                  append_entry;
  logic [ENTRY_W-1:0]                  append_word;
  logic                                read_fire;
  logic [ENTRY_W-1:0]                  read_fire_entry;
  logic                                fill_take;
  logic [ENTRY_W-1:0]                  fill_take_entry;
  logic                                park_give;
  logic [ENTRY_W-1:0]                  park_give_word;
  logic [CAM_ENTRIES-1:0]              entry_busy;
  logic [CAM_ENTRIES-1:0]              entry_filled;
  logic [CAM_ENTRIES-1:0]              entry_read_pending;
  logic [CAM_ENTRIES-1:0]              entry_read_sent;
  logic [CAM_ENTRIES-1:0][DEST_W-1:0]  entry_dest;
  logic [CAM_ENTRIES-1:0]              entry_listed;
  logic [CAM_ENTRIES-1:0][LOCAL_W-1:0] entry_head;
  logic [CAM_ENTRIES-1:0][LOCAL_W-1:0] entry_tail;
  logic [PARK_WORDS-1:0]               park_free;
  logic [PARK_WORDS-1:0][LOCAL_W-1:0]  park_next;

  csc_miss_table #(
    .LOCAL_W (LOCAL_W)
  ) u_table (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .lookup_dest     (lookup_dest),
    .lookup_match    (lookup_match),
    .allocate        (allocate),
    .allocate_entry  (allocate_entry),
    .allocate_dest   (allocate_dest),
    .retire          (retire),
    .retire_entry    (retire_entry),
    .park_take       (park_take),
    .park_take_word  (park_take_word),
    .append          (append),
    .append_entry    (append_entry),
    .append_word     (append_word),
    .read_fire       (read_fire),
    .read_fire_entry (read_fire_entry),
    .resend          (resend),
    .fill_take       (fill_take),
    .fill_take_entry (fill_take_entry),
    .park_give       (park_give),
    .park_give_word  (park_give_word),
    .busy            (entry_busy),
    .filled          (entry_filled),
    .read_pending    (entry_read_pending),
    .read_sent       (entry_read_sent),
    .dest            (entry_dest),
    .listed          (entry_listed),
    .head            (entry_head),
    .tail            (entry_tail),
    .park_free       (park_free),
    .park_next       (park_next)
  );

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  // Pending words: classes 0-1 in the low macro, 2-3 in the high one. The
  // replay owns the ports while it runs, and the pipeline is empty then.
  logic [1:0]         pipe_pend_read_enable;
  logic [ENTRY_W-1:0] pipe_pend_read_address;
  logic [1:0]         pipe_pend_write_enable;
  logic [ENTRY_W-1:0] pipe_pend_write_address;
  logic [1:0][63:0]   pipe_pend_write_data;
  logic [1:0]         replay_pend_read_enable;
  logic [ENTRY_W-1:0] replay_pend_read_address;
  logic [1:0]         replay_pend_write_enable;
  logic [ENTRY_W-1:0] replay_pend_write_address;
  logic [1:0][63:0]   replay_pend_write_data;
  logic               replay_active;
  logic [1:0][63:0]   pend_read_data;
  logic [ENTRY_W-1:0] pend_read_address;
  logic [ENTRY_W-1:0] pend_write_address;
  logic [1:0][63:0]   pend_write_data;

  assign pend_read_address  = replay_active ? replay_pend_read_address : pipe_pend_read_address;
  assign pend_write_address = replay_active ? replay_pend_write_address : pipe_pend_write_address;
  assign pend_write_data    = replay_active ? replay_pend_write_data : pipe_pend_write_data;

  for (genvar m = 0; m < 2; m++) begin : g_pending
    csc_sram_1r1w u_sram (
      .clk           (clk),
      .read_enable   (pipe_pend_read_enable[m] || replay_pend_read_enable[m]),
      .read_address  (pend_read_address),
      .read_data     (pend_read_data[m]),
      .write_enable  (pipe_pend_write_enable[m] || replay_pend_write_enable[m]),
      .write_address (pend_write_address),
      .write_data    (pend_write_data[m])
    );
  end

  logic               park_read_enable;
  logic [ENTRY_W-1:0] park_read_address;
  logic [63:0]        park_read_data;
  logic               park_write_enable;
  logic [ENTRY_W-1:0] park_write_address;
  logic [63:0]        park_write_data;

  csc_sram_1r1w u_park (
    .clk           (clk),
    .read_enable   (park_read_enable),
    .read_address  (park_read_address),
    .read_data     (park_read_data),
    .write_enable  (park_write_enable),
    .write_address (park_write_address),
    .write_data    (park_write_data)
  );

  // --------------------------------------------------------------------------
  // Pipeline
  // --------------------------------------------------------------------------
  logic                     stop;
  logic                     idle;
  logic [SUBBANK_COUNT-1:0] msg_available;
  logic [SUBBANK_COUNT-1:0] pipe_msg_take;
  logic [SUBBANK_COUNT-1:0] msg_unused;
  logic [SUBBANK_COUNT-1:0] entry_return;
  logic [SUBBANK_COUNT-1:0] pipe_park_return;
  logic [SLOT_W-1:0]        evict_slot;
  logic                     evict_reserve;
  logic                     evict_write;
  logic [SLOT_W-1:0]        evict_write_slot;
  logic [DEST_W-1:0]        evict_write_dest;
  logic [LINE_W-1:0]        evict_write_line;
  logic                     clean_victim;
  logic                     late_sent;
  logic [SUBBANK_W-1:0]     late_sent_subbank;
  logic [SET_W-1:0]         late_sent_set;
  logic                     pipe_msg_valid;
  logic [BANK_W-1:0]        pipe_msg_bank;
  logic [MRSP_W-1:0]        pipe_msg_data;
  logic [BANKS-1:0]         pipe_msg_load;
  logic                     pipe_saturated;

  csc_miss_pipe #(
    .HEAD_W  (HEAD_W),
    .LOCAL_W (LOCAL_W),
    .SLOT_W  (SLOT_W),
    .BANK_W  (BANK_W)
  ) u_pipe (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_pop           (head_pop),
    .line_data          (line_data),
    .line_pop           (line_pop),
    .stop               (stop),
    .idle               (idle),
    .lookup_dest        (lookup_dest),
    .lookup_match       (lookup_match),
    .entry_busy         (entry_busy),
    .entry_filled       (entry_filled),
    .park_free          (park_free),
    .allocate           (allocate),
    .allocate_entry     (allocate_entry),
    .allocate_dest      (allocate_dest),
    .retire             (retire),
    .retire_entry       (retire_entry),
    .park_take          (park_take),
    .park_take_word     (park_take_word),
    .append             (append),
    .append_entry       (append_entry),
    .append_word        (append_word),
    .msg_available      (msg_available),
    .msg_take           (pipe_msg_take),
    .msg_unused         (msg_unused),
    .entry_return       (entry_return),
    .park_return        (pipe_park_return),
    .evict_slot         (evict_slot),
    .evict_reserve      (evict_reserve),
    .evict_write        (evict_write),
    .evict_write_slot   (evict_write_slot),
    .evict_write_dest   (evict_write_dest),
    .evict_write_line   (evict_write_line),
    .clean_victim       (clean_victim),
    .late_sent          (late_sent),
    .late_sent_subbank  (late_sent_subbank),
    .late_sent_set      (late_sent_set),
    .pend_read_enable   (pipe_pend_read_enable),
    .pend_read_address  (pipe_pend_read_address),
    .pend_read_data     (pend_read_data),
    .pend_write_enable  (pipe_pend_write_enable),
    .pend_write_address (pipe_pend_write_address),
    .pend_write_data    (pipe_pend_write_data),
    .park_write_enable  (park_write_enable),
    .park_write_address (park_write_address),
    .park_write_data    (park_write_data),
    .msg_valid          (pipe_msg_valid),
    .msg_bank           (pipe_msg_bank),
    .msg_data           (pipe_msg_data),
    .msg_load           (pipe_msg_load),
    .saturated          (pipe_saturated)
  );

  // --------------------------------------------------------------------------
  // Fill replay
  // --------------------------------------------------------------------------
  logic [SUBBANK_COUNT-1:0] replay_msg_take;
  logic [SUBBANK_COUNT-1:0] replay_park_return;
  logic                     replay_msg_valid;
  logic [BANK_W-1:0]        replay_msg_bank;
  logic [MRSP_W-1:0]        replay_msg_data;
  logic                     dropped;
  logic                     replay_saturated;

  csc_miss_replay #(
    .LOCAL_W (LOCAL_W),
    .BANK_W  (BANK_W)
  ) u_replay (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .bsf_valid          (bsf_valid),
    .bsf_data           (bsf_data),
    .bsf_credit         (bsf_credit),
    .fill_credit        (mrsp_fill_credit),
    .late_sent          (late_sent),
    .late_sent_subbank  (late_sent_subbank),
    .late_sent_set      (late_sent_set),
    .stop               (stop),
    .idle               (idle),
    .active             (replay_active),
    .fills_done         (fills_done),
    .entry_busy         (entry_busy),
    .entry_read_sent    (entry_read_sent),
    .entry_filled       (entry_filled),
    .entry_dest         (entry_dest),
    .entry_listed       (entry_listed),
    .entry_head         (entry_head),
    .entry_tail         (entry_tail),
    .park_next          (park_next),
    .fill_take          (fill_take),
    .fill_take_entry    (fill_take_entry),
    .park_give          (park_give),
    .park_give_word     (park_give_word),
    .msg_available      (msg_available),
    .msg_take           (replay_msg_take),
    .park_return        (replay_park_return),
    .park_read_enable   (park_read_enable),
    .park_read_address  (park_read_address),
    .park_read_data     (park_read_data),
    .pend_read_enable   (replay_pend_read_enable),
    .pend_read_address  (replay_pend_read_address),
    .pend_read_data     (pend_read_data),
    .pend_write_enable  (replay_pend_write_enable),
    .pend_write_address (replay_pend_write_address),
    .pend_write_data    (replay_pend_write_data),
    .msg_valid          (replay_msg_valid),
    .msg_bank           (replay_msg_bank),
    .msg_data           (replay_msg_data),
    .dropped            (dropped),
    .saturated          (replay_saturated)
  );

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  csc_miss_msg_credit u_msg_credit (
    .clk          (clk),
    .rst_n        (reset_n),
    .credit_pulse (msg_credit_in),
    .take_pipe    (pipe_msg_take),
    .take_replay  (replay_msg_take),
    .unused       (msg_unused),
    .available    (msg_available)
  );

  csc_miss_credit_return #(
    .WIDTH   (SUBBANK_COUNT),
    .TALLY_W (LOCAL_W + 2)
  ) u_entry_return (
    .clk      (clk),
    .rst_n    (reset_n),
    .return_a (entry_return),
    .return_b ('0),
    .pulse    (mreq_entry_credit)
  );

  csc_miss_credit_return #(
    .WIDTH   (SUBBANK_COUNT),
    .TALLY_W (LOCAL_W + 2)
  ) u_park_return (
    .clk      (clk),
    .rst_n    (reset_n),
    .return_a (pipe_park_return),
    .return_b (replay_park_return),
    .pulse    (mreq_park_credit)
  );

  // --------------------------------------------------------------------------
  // Messages to the banks
  // --------------------------------------------------------------------------
  logic              msg_valid;
  logic [BANK_W-1:0] msg_bank;
  logic [MRSP_W-1:0] msg_data;
  logic [BANKS-1:0]  msg_load;

  assign msg_valid = pipe_msg_valid || replay_msg_valid;
  assign msg_bank  = replay_active ? replay_msg_bank : pipe_msg_bank;
  assign msg_data  = replay_active ? replay_msg_data : pipe_msg_data;
  assign msg_load  = replay_msg_valid ? (BANKS'(1) << replay_msg_bank) : pipe_msg_load;

  // the pipeline is empty whenever the replay sends
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) !(pipe_msg_valid && replay_active));

  csc_miss_response #(
    .BANK_W (BANK_W)
  ) u_response (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .msg_valid  (msg_valid),
    .msg_bank   (msg_bank),
    .msg_data   (msg_data),
    .msg_load   (msg_load),
    .mrsp_valid (mrsp_valid),
    .mrsp_data  (mrsp_data)
  );

  // --------------------------------------------------------------------------
  // Backing-store commands
  // --------------------------------------------------------------------------
  logic write_fire;

  csc_miss_command #(
    .LOCAL_W (LOCAL_W),
    .SLOT_W  (SLOT_W)
  ) u_command (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .read_pending     (entry_read_pending),
    .read_sent        (entry_read_sent),
    .entry_dest       (entry_dest),
    .read_fire        (read_fire),
    .read_fire_entry  (read_fire_entry),
    .resend           (resend),
    .evict_slot       (evict_slot),
    .evict_reserve    (evict_reserve),
    .evict_write      (evict_write),
    .evict_write_slot (evict_write_slot),
    .evict_write_dest (evict_write_dest),
    .evict_write_line (evict_write_line),
    .clean_victim     (clean_victim),
    .bsc_valid        (bsc_valid),
    .bsc_data         (bsc_data),
    .bsc_credit       (bsc_credit),
    .write_fire       (write_fire)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  csc_miss_regs u_regs (
    .clk           (clk),
    .rst_n         (reset_n),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .dropped       (dropped),
    .saturated     (pipe_saturated || replay_saturated),
    .allocated     (allocate),
    .retired       (retire),
    .read_sent     (read_fire),
    .write_sent    (write_fire)
  );

endmodule
