// ============================================================================
// csc_miss_pipe.sv : mreq intake, entry lookup and pending-change pipeline
// ============================================================================

module csc_miss_pipe
  import csc_pkg::*;
#(
  parameter int HEAD_W  = 65,
  parameter int LOCAL_W = ENTRY_W - SUBBANK_W,
  parameter int SLOT_W  = 4,
  parameter int BANK_W  = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // mreq buffer heads
  input  logic [BANKS-1:0]                   head_valid,
  input  logic [BANKS-1:0][HEAD_W-1:0]       head_data,
  output logic [BANKS-1:0]                   head_pop,
  input  logic [BANKS-1:0][LINE_W-1:0]       line_data,
  output logic [BANKS-1:0]                   line_pop,

  // replay handshake
  input  logic                               stop,
  output logic                               idle,

  // entry table
  output logic [DEST_W-1:0]                  lookup_dest,
  input  logic [CAM_ENTRIES-1:0]             lookup_match,
  input  logic [CAM_ENTRIES-1:0]             entry_busy,
  input  logic [CAM_ENTRIES-1:0]             entry_filled,
  input  logic [PARK_WORDS-1:0]              park_free,
  output logic                               allocate,
  output logic [ENTRY_W-1:0]                 allocate_entry,
  output logic [DEST_W-1:0]                  allocate_dest,
  output logic                               retire,
  output logic [ENTRY_W-1:0]                 retire_entry,
  output logic                               park_take,
  output logic [ENTRY_W-1:0]                 park_take_word,
  output logic                               append,
  output logic [ENTRY_W-1:0]                 append_entry,
  output logic [ENTRY_W-1:0]                 append_word,

  // message credits
  input  logic [SUBBANK_COUNT-1:0]           msg_available,
  output logic [SUBBANK_COUNT-1:0]           msg_take,
  output logic [SUBBANK_COUNT-1:0]           msg_unused,

  // credits back to the banks
  output logic [SUBBANK_COUNT-1:0]           entry_return,
  output logic [SUBBANK_COUNT-1:0]           park_return,

  // write-back slots
  input  logic [SLOT_W-1:0]                  evict_slot,
  output logic                               evict_reserve,
  output logic                               evict_write,
  output logic [SLOT_W-1:0]                  evict_write_slot,
  output logic [DEST_W-1:0]                  evict_write_dest,
  output logic [LINE_W-1:0]                  evict_write_line,
  output logic                               clean_victim,

  // LATE sent
  output logic                               late_sent,
  output logic [SUBBANK_W-1:0]               late_sent_subbank,
  output logic [SET_W-1:0]                   late_sent_set,

  // pending-change macros
  output logic [1:0]                         pend_read_enable,
  output logic [ENTRY_W-1:0]                 pend_read_address,
  input  logic [1:0][63:0]                   pend_read_data,
  output logic [1:0]                         pend_write_enable,
  output logic [ENTRY_W-1:0]                 pend_write_address,
  output logic [1:0][63:0]                   pend_write_data,

  // parked-query macro, write port
  output logic                               park_write_enable,
  output logic [ENTRY_W-1:0]                 park_write_address,
  output logic [63:0]                        park_write_data,

  // messages to the banks
  output logic                               msg_valid,
  output logic [BANK_W-1:0]                  msg_bank,
  output logic [MRSP_W-1:0]                  msg_data,
  output logic [BANKS-1:0]                   msg_load,

  // events
  output logic                               saturated
);

  localparam int GROUP_SIZE = CAM_PER_SUBBANK;

  typedef enum logic [3:0] {
    WORK_NONE,
    WORK_ACCUMULATE,
    WORK_PARK_READ,
    WORK_PARK_CHANGE,
    WORK_PARK_STATE,
    WORK_LATE_APPLY,
    WORK_LATE_RESPOND,
    WORK_LATE_ELIGIBLE,
    WORK_LATE_WRITE,
    WORK_INSTALL,
    WORK_EVICT
  } work_t;

  // parked word kinds, shared with the replay
  localparam logic [1:0] PARK_KIND_READ   = 2'd0;
  localparam logic [1:0] PARK_KIND_CHANGE = 2'd1;
  localparam logic [1:0] PARK_KIND_STATE  = 2'd2;

  function automatic logic [SUBBANK_W-1:0] global_subbank(input logic [BANK_W-1:0] bank,
                                                          input logic            lane);
    if (SUB_BANKS > 1) begin
      return SUBBANK_W'(bank) * SUBBANK_W'(SUB_BANKS) + SUBBANK_W'(lane);
    end
    return SUBBANK_W'(bank);
  endfunction

  function automatic logic [LOCAL_W-1:0] onehot_index(input logic [GROUP_SIZE-1:0] bits);
    logic [LOCAL_W-1:0] index;
    index = '0;
    for (int i = 0; i < GROUP_SIZE; i++) begin
      if (bits[i]) begin
        index = index | LOCAL_W'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [LOCAL_W-1:0] lowest_index(input logic [GROUP_SIZE-1:0] bits);
    logic [LOCAL_W-1:0] index;
    index = '0;
    for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = LOCAL_W'(i);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Intake, banks round-robin, each bank strictly in order
  // --------------------------------------------------------------------------
  logic                    p1_valid;
  logic                    p1_ready;
  logic                    p1_advance;
  logic                    p2_valid;
  logic                    p2_ready;
  logic                    p2_commit;

  logic [BANKS-1:0]        intake_request;
  logic [BANKS-1:0]        intake_rr_grant;
  logic [BANKS-1:0]        intake_grant;
  logic [BANK_W-1:0]       intake_bank;
  logic [HEAD_W-1:0]       intake_head;
  logic                    intake_any;
  logic                    intake_first_half;
  logic                    p1_load;

  // A VOQ_WRITE runs as two steps; the bank stays locked between them so that
  // no replay can fall between its halves.
  logic                    lock_valid;
  logic [BANK_W-1:0]       lock_bank;

  assign intake_request = stop ? '0 : head_valid;

  csc_miss_rr #(
    .N (BANKS)
  ) u_intake_rr (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (intake_request),
    .grant         (intake_rr_grant),
    .advance       (p1_load && !lock_valid),
    .advance_grant (intake_rr_grant)
  );

  always_comb begin
    intake_grant = intake_rr_grant;
    if (lock_valid) begin
      intake_grant = BANKS'(1) << lock_bank;
    end
  end

  always_comb begin
    intake_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (intake_grant[b]) begin
        intake_bank = intake_bank | BANK_W'(b);
      end
    end
  end

  // each head decoded on its own, so the split does not wait for the bank mux
  logic [BANKS-1:0]        head_write;

  for (genvar b = 0; b < BANKS; b++) begin : g_head_write
    assign head_write[b] = (head_data[b][1:0] == MREQ_MISS) && (head_data[b][64:62] == OP_VOQ_WRITE);
  end

  assign intake_head       = head_data[intake_bank];
  assign intake_any        = lock_valid || (intake_rr_grant != '0);
  assign p1_load           = intake_any && p1_ready;
  assign intake_first_half = !lock_valid && ((head_write & intake_rr_grant) != '0);
  assign head_pop          = (p1_load && !intake_first_half) ? intake_grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      lock_bank  <= '0;
    end else if (p1_load) begin
      lock_valid <= intake_first_half;
      lock_bank  <= intake_bank;
    end
  end

  // --------------------------------------------------------------------------
  // P1 : CAM compare
  // --------------------------------------------------------------------------
  logic [BANK_W-1:0]       p1_bank;
  logic [SUBBANK_W-1:0]    p1_subbank;
  logic [1:0]              p1_kind;
  logic [DEST_W-1:0]       p1_dest;
  logic [PORT_W-1:0]       p1_op;
  logic                    p1_second;
  logic [GROUP_SIZE-1:0]   p1_match;
  logic                    p1_forward;

  logic [DEST_W-1:0]       p2_dest;

  assign p1_ready   = !p1_valid || p1_advance;
  assign p1_advance = p1_valid && p2_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (p1_load) begin
      p1_valid <= 1'b1;
    end else if (p1_advance) begin
      p1_valid <= 1'b0;
    end
  end

  logic p1_clk;

  csc_icg u_p1_icg (
    .clk       (clk),
    .enable    (p1_load),
    .scan_en   (scan_en),
    .gated_clk (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_bank    <= intake_bank;
    p1_subbank <= global_subbank(intake_bank, intake_head[2]);
    p1_kind    <= intake_head[1:0];
    p1_dest    <= intake_head[16:3];
    p1_op      <= intake_head[64:17];
    p1_second  <= lock_valid;
  end

  assign lookup_dest = p1_dest;
  assign p1_match    = lookup_match[p1_subbank * GROUP_SIZE +: GROUP_SIZE];

  // The op ahead commits its entry only as this one leaves P1.
  assign p1_forward  = p2_valid && (p2_dest == p1_dest);

  // --------------------------------------------------------------------------
  // P2 : decide
  // --------------------------------------------------------------------------
  logic [BANK_W-1:0]       p2_bank;
  logic [SUBBANK_W-1:0]    p2_subbank;
  logic [1:0]              p2_kind;
  logic [PORT_W-1:0]       p2_op;
  logic                    p2_second;
  logic [GROUP_SIZE-1:0]   p2_match;
  logic                    p2_forward;

  assign p2_ready  = !p2_valid || p2_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else if (p1_advance) begin
      p2_valid <= 1'b1;
    end else if (p2_commit) begin
      p2_valid <= 1'b0;
    end
  end

  logic p2_clk;

  csc_icg u_p2_icg (
    .clk       (clk),
    .enable    (p1_advance),
    .scan_en   (scan_en),
    .gated_clk (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_bank    <= p1_bank;
    p2_subbank <= p1_subbank;
    p2_kind    <= p1_kind;
    p2_dest    <= p1_dest;
    p2_op      <= p1_op;
    p2_second  <= p1_second;
    p2_match   <= p1_match;
    p2_forward <= p1_forward;
  end

  // last committed op, for the forward path
  logic                    last_has_entry;
  logic                    last_late;
  logic                    last_retired;
  logic [ENTRY_W-1:0]      last_entry;

  // EVICT seen since the sub-bank's last INSTALLED
  logic [SUBBANK_COUNT-1:0] evict_seen;

  logic [2:0]              p2_type;
  logic                    p2_class_high;
  logic                    p2_known;
  logic                    p2_parks;
  logic [GROUP_SIZE-1:0]   group_busy;
  logic [GROUP_SIZE-1:0]   group_filled;
  logic [GROUP_SIZE-1:0]   group_park_free;
  logic                    cam_hit;
  logic                    cam_late;
  logic                    forward_ok;
  logic                    resolved_hit;
  logic                    resolved_late;
  logic [ENTRY_W-1:0]      resolved_entry;
  logic [ENTRY_W-1:0]      free_entry;
  logic [ENTRY_W-1:0]      free_word;

  assign p2_type         = p2_op[47:45];
  assign p2_class_high   = p2_op[30];
  assign p2_known        = (p2_type == OP_REQUEST) || (p2_type == OP_GRANT)
                           || (p2_type == OP_VOQ_READ) || (p2_type == OP_VOQ_WRITE);
  assign p2_parks        = (p2_type == OP_VOQ_READ) || (p2_type == OP_VOQ_WRITE);

  assign group_busy      = entry_busy[p2_subbank * GROUP_SIZE +: GROUP_SIZE];
  assign group_filled    = entry_filled[p2_subbank * GROUP_SIZE +: GROUP_SIZE];
  assign group_park_free = park_free[p2_subbank * GROUP_SIZE +: GROUP_SIZE];

  assign cam_hit         = p2_match != '0;
  assign cam_late        = (p2_match & group_filled) != '0;
  assign forward_ok      = p2_forward && last_has_entry && !last_retired;
  assign resolved_hit    = forward_ok || cam_hit;
  assign resolved_late   = forward_ok ? last_late : cam_late;
  assign resolved_entry  = forward_ok ? last_entry : {p2_subbank, onehot_index(p2_match)};
  assign free_entry      = {p2_subbank, lowest_index(~group_busy)};
  assign free_word       = {p2_subbank, lowest_index(group_park_free)};

  work_t                   p2_work;
  logic                    p2_fresh;
  logic [ENTRY_W-1:0]      p2_entry;
  logic                    p2_allocate;
  logic                    p2_retire;
  logic                    p2_park_take;
  logic                    p2_entry_return;
  logic                    p2_park_return;
  logic                    p2_needs_message;
  logic                    p2_evict;
  logic                    p2_install;
  logic                    hold;

  always_comb begin
    p2_work          = WORK_NONE;
    p2_fresh         = 1'b0;
    p2_entry         = resolved_entry;
    p2_allocate      = 1'b0;
    p2_retire        = 1'b0;
    p2_park_take     = 1'b0;
    p2_entry_return  = 1'b0;
    p2_park_return   = 1'b0;
    p2_needs_message = 1'b0;
    p2_evict         = 1'b0;
    p2_install       = 1'b0;

    case (p2_kind)
      MREQ_MISS: begin
        if (!p2_known) begin
          p2_entry_return = !p2_second;
        end else if (!resolved_hit || !resolved_late) begin
          // first miss allocates, later ones merge into the pending change
          if (!resolved_hit) begin
            p2_fresh    = 1'b1;
            p2_allocate = 1'b1;
            p2_entry    = free_entry;
          end else begin
            p2_entry_return = !p2_second;
          end
          p2_park_take = p2_parks;
          if (p2_type == OP_VOQ_READ) begin
            p2_work = WORK_PARK_READ;
          end else if (p2_type == OP_VOQ_WRITE) begin
            p2_work = p2_second ? WORK_PARK_STATE : WORK_PARK_CHANGE;
          end else begin
            p2_work = WORK_ACCUMULATE;
          end
        end else begin
          // late miss, applied exactly to the filled line
          p2_entry_return  = !p2_second;
          p2_park_return   = p2_parks;
          p2_needs_message = 1'b1;
          if (p2_type == OP_VOQ_READ) begin
            p2_work = WORK_LATE_RESPOND;
          end else if (p2_type == OP_VOQ_WRITE) begin
            p2_work = p2_second ? WORK_LATE_WRITE : WORK_LATE_ELIGIBLE;
          end else begin
            p2_work = WORK_LATE_APPLY;
          end
        end
      end
      MREQ_EVICT: begin
        p2_work  = WORK_EVICT;
        p2_evict = 1'b1;
      end
      MREQ_INSTALLED: begin
        if (resolved_hit && resolved_late) begin
          p2_work         = WORK_INSTALL;
          p2_retire       = 1'b1;
          p2_entry_return = 1'b1;
          p2_install      = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Every late miss holds one output-FIFO credit until P4 knows its message.
  assign hold      = p2_valid && p2_needs_message && !msg_available[p2_subbank];
  assign p2_commit = p2_valid && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_has_entry <= 1'b0;
      last_late      <= 1'b0;
      last_retired   <= 1'b0;
      last_entry     <= '0;
    end else if (p2_commit) begin
      last_has_entry <= (p2_work != WORK_NONE) && (p2_work != WORK_EVICT);
      last_late      <= p2_needs_message || p2_install;
      last_retired   <= p2_retire;
      last_entry     <= p2_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_seen <= '0;
    end else if (p2_commit && p2_evict) begin
      evict_seen[p2_subbank] <= 1'b1;
    end else if (p2_commit && p2_install) begin
      evict_seen[p2_subbank] <= 1'b0;
    end
  end

  // table and credit updates at commit
  assign allocate       = p2_commit && p2_allocate;
  assign allocate_entry = p2_entry;
  assign allocate_dest  = p2_dest;
  assign retire         = p2_commit && p2_retire;
  assign retire_entry   = p2_entry;
  assign park_take      = p2_commit && p2_park_take;
  assign park_take_word = free_word;
  assign evict_reserve  = p2_commit && p2_evict;
  assign clean_victim   = p2_commit && p2_install && !evict_seen[p2_subbank];

  assign msg_take     = (p2_commit && p2_needs_message) ? (SUBBANK_COUNT'(1) << p2_subbank) : '0;
  assign entry_return = (p2_commit && p2_entry_return) ? (SUBBANK_COUNT'(1) << p2_subbank) : '0;
  assign park_return  = (p2_commit && p2_park_return) ? (SUBBANK_COUNT'(1) << p2_subbank) : '0;

  // macro access of each work
  logic                    p2_one_class;
  logic [1:0]              p2_class_macro;
  logic [1:0]              p2_read;
  logic [1:0]              p2_write;

  assign p2_one_class   = (p2_work == WORK_ACCUMULATE) || (p2_work == WORK_PARK_READ)
                          || (p2_work == WORK_PARK_CHANGE) || (p2_work == WORK_LATE_APPLY)
                          || (p2_work == WORK_LATE_RESPOND) || (p2_work == WORK_LATE_ELIGIBLE)
                          || (p2_work == WORK_LATE_WRITE);
  assign p2_class_macro = p2_class_high ? 2'b10 : 2'b01;

  always_comb begin
    p2_read = '0;
    if (p2_work == WORK_INSTALL) begin
      p2_read = 2'b11;
    end else if (p2_one_class && !p2_fresh) begin
      p2_read = p2_class_macro;
    end
  end

  always_comb begin
    p2_write = '0;
    if (p2_fresh) begin
      p2_write = 2'b11;
    end else if ((p2_work == WORK_ACCUMULATE) || (p2_work == WORK_PARK_READ)
                 || (p2_work == WORK_PARK_CHANGE) || (p2_work == WORK_LATE_APPLY)
                 || (p2_work == WORK_LATE_WRITE)) begin
      p2_write = p2_class_macro;
    end
  end

  // --------------------------------------------------------------------------
  // P3 : list append, macro read, EVICT line to its slot
  // --------------------------------------------------------------------------
  logic                    p3_valid;
  work_t                   p3_work;
  logic                    p3_fresh;
  logic [BANK_W-1:0]       p3_bank;
  logic [SUBBANK_W-1:0]    p3_subbank;
  logic [DEST_W-1:0]       p3_dest;
  logic [PORT_W-1:0]       p3_op;
  logic [ENTRY_W-1:0]      p3_entry;
  logic [ENTRY_W-1:0]      p3_word;
  logic [SLOT_W-1:0]       p3_slot;
  logic [1:0]              p3_read;
  logic [1:0]              p3_write;

  logic                    p4_valid;
  logic [ENTRY_W-1:0]      p4_entry;
  logic [1:0]              p4_write;
  logic                    p5_valid;
  logic [ENTRY_W-1:0]      p5_entry;
  logic [1:0]              p5_write;
  logic [1:0][63:0]        p5_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_commit;
    end
  end

  logic p3_clk;

  csc_icg u_p3_icg (
    .clk       (clk),
    .enable    (p2_commit),
    .scan_en   (scan_en),
    .gated_clk (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_work    <= p2_work;
    p3_fresh   <= p2_fresh;
    p3_bank    <= p2_bank;
    p3_subbank <= p2_subbank;
    p3_dest    <= p2_dest;
    p3_op      <= p2_op;
    p3_entry   <= p2_entry;
    p3_word    <= free_word;
    p3_slot    <= evict_slot;
    p3_read    <= p2_read;
    p3_write   <= p2_write;
  end

  assign append       = p3_valid && ((p3_work == WORK_PARK_READ) || (p3_work == WORK_PARK_CHANGE)
                                     || (p3_work == WORK_PARK_STATE));
  assign append_entry = p3_entry;
  assign append_word  = p3_word;

  assign pend_read_enable  = p3_valid ? p3_read : '0;
  assign pend_read_address = p3_entry;

  assign evict_write      = p3_valid && (p3_work == WORK_EVICT);
  assign evict_write_slot = p3_slot;
  assign evict_write_dest = p3_dest;
  assign evict_write_line = line_data[p3_bank];
  assign line_pop         = evict_write ? (BANKS'(1) << p3_bank) : '0;

  // The macro returns the old word when read in the cycle of its write, so
  // the two writes still ahead are forwarded.
  logic [1:0]              p3_bypass_near;
  logic [1:0]              p3_bypass_far;

  for (genvar m = 0; m < 2; m++) begin : g_bypass_flags
    assign p3_bypass_near[m] = p4_valid && p4_write[m] && (p4_entry == p3_entry);
    assign p3_bypass_far[m]  = p5_valid && p5_write[m] && (p5_entry == p3_entry);
  end

  // --------------------------------------------------------------------------
  // P4 : merge, park, late apply, LATE
  // --------------------------------------------------------------------------
  work_t                   p4_work;
  logic                    p4_fresh;
  logic [BANK_W-1:0]       p4_bank;
  logic [SUBBANK_W-1:0]    p4_subbank;
  logic [DEST_W-1:0]       p4_dest;
  logic [PORT_W-1:0]       p4_op;
  logic [ENTRY_W-1:0]      p4_word;
  logic [1:0]              p4_bypass_near;
  logic [1:0]              p4_bypass_far;

  logic [1:0][63:0]        p6_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  logic p4_clk;

  csc_icg u_p4_icg (
    .clk       (clk),
    .enable    (p3_valid),
    .scan_en   (scan_en),
    .gated_clk (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    p4_work        <= p3_work;
    p4_fresh       <= p3_fresh;
    p4_bank        <= p3_bank;
    p4_subbank     <= p3_subbank;
    p4_dest        <= p3_dest;
    p4_op          <= p3_op;
    p4_entry       <= p3_entry;
    p4_word        <= p3_word;
    p4_write       <= p3_write;
    p4_bypass_near <= p3_bypass_near;
    p4_bypass_far  <= p3_bypass_far;
  end

  // words with the writes in flight
  logic [1:0][63:0]        word;

  for (genvar m = 0; m < 2; m++) begin : g_word
    always_comb begin
      word[m] = pend_read_data[m];
      if (p4_bypass_near[m]) begin
        word[m] = p5_wdata[m];
      end else if (p4_bypass_far[m]) begin
        word[m] = p6_wdata[m];
      end
    end
  end

  logic [2:0]              p4_type;
  logic [1:0]              p4_class;
  logic [63:0]             base;
  logic [31:0]             half;
  logic [17:0]             op_change_balance;
  logic [11:0]             op_change_count;

  assign p4_type  = p4_op[47:45];
  assign p4_class = p4_op[30:29];

  // the destination comes from the message header
  logic op_unused;

  assign op_unused = ^{p4_op[44:31], p4_op[28:27]};
  assign base     = p4_fresh ? '0 : word[p4_class[1]];
  assign half     = p4_class[0] ? base[63:32] : base[31:0];

  // a grant or request as a change
  assign op_change_balance = (p4_type == OP_GRANT) ? {3'b000, p4_op[14:0]} : -{3'b000, p4_op[14:0]};
  assign op_change_count   = (p4_type == OP_REQUEST) ? {p4_op[26], p4_op[26:16]} : '0;

  logic [17:0]             sum_balance;
  logic [11:0]             sum_count;

  csc_miss_accumulate u_accumulate (
    .change_balance (half[17:0]),
    .change_count   (half[29:18]),
    .add_balance    (op_change_balance),
    .add_count      (op_change_count),
    .sum_balance    (sum_balance),
    .sum_count      (sum_count)
  );

  logic                    apply_write;
  logic [STATE_W-1:0]      apply_result;
  logic                    apply_eligible_changed;
  logic                    apply_credit_return;
  logic [15:0]             apply_credit_amount;
  logic                    apply_saturated;

  assign apply_write = (p4_work == WORK_LATE_ELIGIBLE) || (p4_work == WORK_LATE_WRITE);

  csc_miss_apply u_apply (
    .state            (half[STATE_W-1:0]),
    .write            (apply_write),
    .change_balance   (op_change_balance),
    .change_count     (op_change_count),
    .written          (p4_op[26:0]),
    .result           (apply_result),
    .eligible_changed (apply_eligible_changed),
    .credit_return    (apply_credit_return),
    .credit_amount    (apply_credit_amount),
    .saturated        (apply_saturated)
  );

  // new word
  logic [31:0]             new_half;
  logic [63:0]             new_word;
  logic [1:0][63:0]        p4_wdata;

  always_comb begin
    case (p4_work)
      WORK_ACCUMULATE:  new_half = {2'b00, sum_count, sum_balance};
      WORK_PARK_READ,
      WORK_PARK_CHANGE: new_half = '0;
      WORK_LATE_APPLY,
      WORK_LATE_WRITE:  new_half = {4'b0000, apply_result};
      default:          new_half = half;
    endcase
  end

  assign new_word    = p4_class[0] ? {new_half, base[31:0]} : {base[63:32], new_half};
  assign p4_wdata[0] = p4_class[1] ? '0 : new_word;
  assign p4_wdata[1] = p4_class[1] ? new_word : '0;

  // parked word
  logic                    p4_park;
  logic [63:0]             p4_park_data;

  assign p4_park = (p4_work == WORK_PARK_READ) || (p4_work == WORK_PARK_CHANGE)
                   || (p4_work == WORK_PARK_STATE);

  always_comb begin
    case (p4_work)
      WORK_PARK_READ:   p4_park_data = {30'd0, half[29:0], p4_class, PARK_KIND_READ};
      WORK_PARK_CHANGE: p4_park_data = {30'd0, half[29:0], p4_class, PARK_KIND_CHANGE};
      default:          p4_park_data = {33'd0, p4_op[26:0], p4_class, PARK_KIND_STATE};
    endcase
  end

  // messages
  logic                    p4_late;
  logic [VOQ_W-1:0]        p4_voq;
  logic [PORT_W-1:0]       p4_message;
  logic                    p4_message_valid;
  logic [LINE_W-1:0]       p4_line;
  logic                    p4_lane;

  assign p4_late = (p4_work == WORK_LATE_APPLY) || (p4_work == WORK_LATE_RESPOND)
                   || (p4_work == WORK_LATE_ELIGIBLE) || (p4_work == WORK_LATE_WRITE);
  assign p4_voq  = {p4_dest, p4_class};
  assign p4_lane = (SUB_BANKS > 1) ? p4_subbank[0] : 1'b0;

  always_comb begin
    case (p4_work)
      WORK_LATE_RESPOND: p4_message = {MSG_VOQ_RSP, p4_voq, 1'b0, half[STATE_W-1:0]};
      WORK_LATE_WRITE:   p4_message = {MSG_CREDIT_RETURN, p4_voq, 13'd0, apply_credit_amount};
      default:           p4_message = {MSG_ELIG, p4_voq, 28'd0, apply_result[27]};
    endcase
  end

  always_comb begin
    case (p4_work)
      WORK_LATE_APPLY,
      WORK_LATE_ELIGIBLE: p4_message_valid = apply_eligible_changed;
      WORK_LATE_RESPOND:  p4_message_valid = 1'b1;
      WORK_LATE_WRITE:    p4_message_valid = apply_credit_return;
      WORK_INSTALL:       p4_message_valid = 1'b1;
      default:            p4_message_valid = 1'b0;
    endcase
  end

  assign p4_line = {word[1][59:32], word[1][27:0], word[0][59:32], word[0][27:0]};

  assign msg_valid = p4_valid && p4_message_valid;
  assign msg_bank  = p4_bank;
  assign msg_data  = (p4_work == WORK_INSTALL) ? {p4_line, p4_dest, p4_lane, MRSP_LATE}
                                               : {64'd0, p4_message, p4_dest, p4_lane, MRSP_MSG};
  assign msg_load  = (p4_valid && (p4_late || (p4_work == WORK_INSTALL))) ? (BANKS'(1) << p4_bank) : '0;

  // unused credits go back one cycle later, off the path from the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_unused <= '0;
    end else begin
      msg_unused <= (p4_valid && p4_late && !p4_message_valid) ? (SUBBANK_COUNT'(1) << p4_subbank) : '0;
    end
  end

  assign late_sent         = p4_valid && (p4_work == WORK_INSTALL);
  assign late_sent_subbank = p4_subbank;
  assign late_sent_set     = set_of(p4_dest);

  assign saturated = p4_valid && (p4_work == WORK_LATE_APPLY) && apply_saturated;

  // --------------------------------------------------------------------------
  // P5 : macro writes
  // --------------------------------------------------------------------------
  logic                    p5_park;
  logic [ENTRY_W-1:0]      p5_word;
  logic [63:0]             p5_park_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
      p5_write <= '0;
      p5_park  <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
      p5_write <= p4_valid ? p4_write : '0;
      p5_park  <= p4_valid && p4_park;
    end
  end

  logic p5_clk;

  csc_icg u_p5_icg (
    .clk       (clk),
    .enable    (p4_valid),
    .scan_en   (scan_en),
    .gated_clk (p5_clk)
  );

  always_ff @(posedge p5_clk) begin
    p5_entry     <= p4_entry;
    p5_wdata     <= p4_wdata;
    p5_word      <= p4_word;
    p5_park_data <= p4_park_data;
  end

  assign pend_write_enable  = p5_write;
  assign pend_write_address = p5_entry;
  assign pend_write_data    = p5_wdata;

  assign park_write_enable  = p5_park;
  assign park_write_address = p5_word;
  assign park_write_data    = p5_park_data;

  // --------------------------------------------------------------------------
  // P6 : last written words
  // --------------------------------------------------------------------------
  // its entry match was taken in P3, while it was still in P5
  logic p6_clk;

  csc_icg u_p6_icg (
    .clk       (clk),
    .enable    (p5_write != '0),
    .scan_en   (scan_en),
    .gated_clk (p6_clk)
  );

  always_ff @(posedge p6_clk) begin
    p6_wdata <= p5_wdata;
  end

  assign idle = !(p1_valid || p2_valid || p3_valid || p4_valid || p5_valid || lock_valid);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Assertions judge nothing before the first reset, since a simulation may
  // start every register at random. The flag drives no logic.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(allocate && group_busy == '1));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(park_take && group_park_free == '0));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
                   !(p2_commit && (p2_kind == MREQ_INSTALLED) && !p2_install));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(p2_commit && (p2_kind == MREQ_MISS) && !p2_known));

endmodule
