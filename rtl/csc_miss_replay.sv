// ============================================================================
// csc_miss_replay.sv : fill match, parked-list replay and FILL
// ============================================================================

module csc_miss_replay
  import csc_pkg::*;
#(
  parameter int LOCAL_W = ENTRY_W - SUBBANK_W,
  parameter int BANK_W  = 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // fills from the backing-store interface
  input  logic                                 bsf_valid,
  input  logic [BSF_W-1:0]                     bsf_data,
  output logic                                 bsf_credit,

  // fill-slot credits from the banks
  input  logic [SUBBANK_COUNT-1:0]             fill_credit,

  // LATE sent by the pipeline
  input  logic                                 late_sent,
  input  logic [SUBBANK_W-1:0]                 late_sent_subbank,
  input  logic [SET_W-1:0]                     late_sent_set,

  // pipeline handshake
  output logic                                 stop,
  input  logic                                 idle,
  output logic                                 active,
  output logic                                 fills_done,

  // entry table
  input  logic [CAM_ENTRIES-1:0]               entry_busy,
  input  logic [CAM_ENTRIES-1:0]               entry_read_sent,
  input  logic [CAM_ENTRIES-1:0]               entry_filled,
  input  logic [CAM_ENTRIES-1:0][DEST_W-1:0]   entry_dest,
  input  logic [CAM_ENTRIES-1:0]               entry_listed,
  input  logic [CAM_ENTRIES-1:0][LOCAL_W-1:0]  entry_head,
  input  logic [CAM_ENTRIES-1:0][LOCAL_W-1:0]  entry_tail,
  input  logic [PARK_WORDS-1:0][LOCAL_W-1:0]   park_next,
  output logic                                 fill_take,
  output logic [ENTRY_W-1:0]                   fill_take_entry,
  output logic                                 park_give,
  output logic [ENTRY_W-1:0]                   park_give_word,

  // credits
  input  logic [SUBBANK_COUNT-1:0]             msg_available,
  output logic [SUBBANK_COUNT-1:0]             msg_take,
  output logic [SUBBANK_COUNT-1:0]             park_return,

  // macros
  output logic                                 park_read_enable,
  output logic [ENTRY_W-1:0]                   park_read_address,
  input  logic [63:0]                          park_read_data,
  output logic [1:0]                           pend_read_enable,
  output logic [ENTRY_W-1:0]                   pend_read_address,
  input  logic [1:0][63:0]                     pend_read_data,
  output logic [1:0]                           pend_write_enable,
  output logic [ENTRY_W-1:0]                   pend_write_address,
  output logic [1:0][63:0]                     pend_write_data,

  // messages to the banks
  output logic                                 msg_valid,
  output logic [BANK_W-1:0]                    msg_bank,
  output logic [MRSP_W-1:0]                    msg_data,

  // events
  output logic                                 dropped,
  output logic                                 saturated
);

  function automatic int index_width(input int count);
    int width;
    width = 1;
    while ((2 ** width) < count) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int FIFO_PTR_W = index_width(BSF_CREDITS);
  localparam int FILL_W     = 2;

  localparam logic [1:0] PARK_KIND_READ  = 2'd0;
  localparam logic [1:0] PARK_KIND_STATE = 2'd2;

  typedef enum logic [3:0] {
    REPLAY_IDLE,
    REPLAY_LOOK,
    REPLAY_CHECK,
    REPLAY_WAIT,
    REPLAY_DRAIN,
    REPLAY_PARK_READ,
    REPLAY_PARK_APPLY,
    REPLAY_SEND,
    REPLAY_PEND_READ,
    REPLAY_PEND_CAPTURE,
    REPLAY_PEND_APPLY,
    REPLAY_FINISH
  } replay_t;

  replay_t state;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  logic                     in_valid;
  logic [BSF_W-1:0]         in_data;
  logic                     in_clk;
  logic [SUBBANK_COUNT-1:0] fill_credit_in;

  csc_icg u_in_icg (
    .clk       (clk),
    .enable    (bsf_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= bsf_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      fill_credit_in <= '0;
    end else begin
      in_valid       <= bsf_valid;
      fill_credit_in <= fill_credit;
    end
  end

  // --------------------------------------------------------------------------
  // Fill FIFO, one place per bsf credit
  // --------------------------------------------------------------------------
  logic [BSF_CREDITS-1:0][BSF_W-1:0] fifo_slot;
  logic [FIFO_PTR_W-1:0]             fifo_write;
  logic [FIFO_PTR_W-1:0]             fifo_read;
  logic [FIFO_PTR_W:0]               fifo_count;
  logic                              fifo_pop;
  logic [BSF_W-1:0]                  fill;

  for (genvar i = 0; i < BSF_CREDITS; i++) begin : g_fifo
    logic slot_clk;

    csc_icg u_icg (
      .clk       (clk),
      .enable    (in_valid && (fifo_write == FIFO_PTR_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [BSF_W-1:0] value;

    always_ff @(posedge slot_clk) begin
      value <= in_data;
    end

    assign fifo_slot[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
      bsf_credit <= 1'b0;
    end else begin
      if (in_valid) begin
        fifo_write <= (fifo_write == FIFO_PTR_W'(BSF_CREDITS - 1)) ? '0 : fifo_write + FIFO_PTR_W'(1);
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == FIFO_PTR_W'(BSF_CREDITS - 1)) ? '0 : fifo_read + FIFO_PTR_W'(1);
      end
      fifo_count <= fifo_count + (FIFO_PTR_W + 1)'(in_valid) - (FIFO_PTR_W + 1)'(fifo_pop);
      bsf_credit <= fifo_pop;
    end
  end

  assign fill = fifo_slot[fifo_read];

  logic [ENTRY_W-1:0]   fill_entry;
  logic [DEST_W-1:0]    fill_dest;
  logic [LINE_W-1:0]    fill_line;
  logic [SUBBANK_W-1:0] fill_subbank;

  assign fill_entry   = fill[6:0];
  assign fill_dest    = fill[20:7];
  assign fill_line    = fill[132:21];
  assign fill_subbank = fill_entry[ENTRY_W-1:LOCAL_W];

  // --------------------------------------------------------------------------
  // Fill-slot credits and sets waiting for LATE
  // --------------------------------------------------------------------------
  logic [SUBBANK_COUNT-1:0][FILL_W-1:0]               fill_credits;
  logic [SUBBANK_COUNT-1:0][FILL_SLOTS-1:0]           waiting_valid;
  logic [SUBBANK_COUNT-1:0][FILL_SLOTS-1:0][SET_W-1:0] waiting_set;
  logic                                               fill_send;
  logic [SUBBANK_W-1:0]                               replay_subbank;
  logic [DEST_W-1:0]                                  replay_dest;

  for (genvar s = 0; s < SUBBANK_COUNT; s++) begin : g_fill_credit
    logic send_here;

    assign send_here = fill_send && (replay_subbank == SUBBANK_W'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_credits[s] <= '0;
      end else begin
        fill_credits[s] <= fill_credits[s] + FILL_W'(fill_credit_in[s]) - FILL_W'(send_here);
      end
    end

    // first free place takes the new set; LATE clears the place holding its set
    logic [FILL_SLOTS-1:0] place_free;
    logic [FILL_SLOTS-1:0] place_take;

    assign place_free = ~waiting_valid[s];

    always_comb begin
      place_take = '0;
      for (int k = FILL_SLOTS - 1; k >= 0; k--) begin
        if (place_free[k]) begin
          place_take = FILL_SLOTS'(1) << k;
        end
      end
    end

    for (genvar k = 0; k < FILL_SLOTS; k++) begin : g_place
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          waiting_valid[s][k] <= 1'b0;
        end else if (send_here && place_take[k]) begin
          waiting_valid[s][k] <= 1'b1;
        end else if (late_sent && (late_sent_subbank == SUBBANK_W'(s))
                     && (waiting_set[s][k] == late_sent_set)) begin
          waiting_valid[s][k] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (send_here && place_take[k]) begin
          waiting_set[s][k] <= set_of(replay_dest);
        end
      end
    end
  end

  logic set_waiting;

  always_comb begin
    set_waiting = 1'b0;
    for (int k = 0; k < FILL_SLOTS; k++) begin
      if (waiting_valid[fill_subbank][k] && (waiting_set[fill_subbank][k] == set_of(fill_dest))) begin
        set_waiting = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Match
  // --------------------------------------------------------------------------
  logic              look_busy;
  logic              look_read_sent;
  logic              look_filled;
  logic [DEST_W-1:0] look_dest;
  logic              match;

  always_ff @(posedge clk) begin
    look_busy      <= entry_busy[fill_entry];
    look_read_sent <= entry_read_sent[fill_entry];
    look_filled    <= entry_filled[fill_entry];
    look_dest      <= entry_dest[fill_entry];
  end

  assign match = look_busy && look_read_sent && !look_filled && (look_dest == fill_dest);

  // --------------------------------------------------------------------------
  // Replay registers
  // --------------------------------------------------------------------------
  logic [ENTRY_W-1:0]            replay_entry;
  logic [BANK_W-1:0]             replay_bank;
  logic                          replay_lane;
  logic [CLASSES-1:0][STATE_W-1:0] line;
  logic [LOCAL_W-1:0]            word;
  logic [LOCAL_W-1:0]            last_word;
  logic                          last;
  logic [1:0]                    pend_class;
  logic [1:0][63:0]              pend_word;
  logic                          first_valid;
  logic [PORT_W-1:0]             first_message;
  logic                          second_valid;
  logic [PORT_W-1:0]             second_message;
  logic                          pend_phase;

  assign replay_subbank = replay_entry[ENTRY_W-1:LOCAL_W];

  // --------------------------------------------------------------------------
  // Apply one parked word or one class's remaining change
  // --------------------------------------------------------------------------
  logic [1:0]              park_kind;
  logic [1:0]              apply_class;
  logic [29:0]             apply_payload;
  logic [31:0]             pend_half;
  logic                    apply_write;
  logic [STATE_W-1:0]      apply_result;
  logic                    apply_eligible_changed;
  logic                    apply_credit_return;
  logic [15:0]             apply_credit_amount;
  logic                    apply_saturated;
  logic [VOQ_W-1:0]        apply_voq;

  logic data_unused;

  assign data_unused   = ^{park_read_data[63:34], pend_half[31:30]};
  assign park_kind     = park_read_data[1:0];
  assign pend_half     = pend_class[0] ? pend_word[pend_class[1]][63:32] : pend_word[pend_class[1]][31:0];
  assign apply_class   = (state == REPLAY_PARK_APPLY) ? park_read_data[3:2] : pend_class;
  assign apply_payload = (state == REPLAY_PARK_APPLY) ? park_read_data[33:4] : pend_half[29:0];
  assign apply_write   = (state == REPLAY_PARK_APPLY) && (park_kind == PARK_KIND_STATE);
  assign apply_voq     = {replay_dest, apply_class};

  csc_miss_apply u_apply (
    .state            (line[apply_class]),
    .write            (apply_write),
    .change_balance   (apply_payload[17:0]),
    .change_count     (apply_payload[29:18]),
    .written          (apply_payload[26:0]),
    .result           (apply_result),
    .eligible_changed (apply_eligible_changed),
    .credit_return    (apply_credit_return),
    .credit_amount    (apply_credit_amount),
    .saturated        (apply_saturated)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic send_first;
  logic send_second;
  logic take;

  assign take        = (state == REPLAY_DRAIN) && idle;
  assign send_first  = (state == REPLAY_SEND) && first_valid && msg_available[replay_subbank];
  assign send_second = (state == REPLAY_SEND) && !first_valid && second_valid
                       && msg_available[replay_subbank];
  assign fill_send   = state == REPLAY_FINISH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REPLAY_IDLE;
    end else begin
      case (state)
        REPLAY_IDLE: begin
          if (fifo_count != '0) begin
            state <= REPLAY_LOOK;
          end
        end
        REPLAY_LOOK: begin
          state <= REPLAY_CHECK;
        end
        REPLAY_CHECK: begin
          state <= match ? REPLAY_WAIT : REPLAY_IDLE;
        end
        REPLAY_WAIT: begin
          if ((fill_credits[fill_subbank] != '0) && !set_waiting) begin
            state <= REPLAY_DRAIN;
          end
        end
        REPLAY_DRAIN: begin
          if (idle) begin
            state <= entry_listed[fill_entry] ? REPLAY_PARK_READ : REPLAY_PEND_READ;
          end
        end
        REPLAY_PARK_READ: begin
          state <= REPLAY_PARK_APPLY;
        end
        REPLAY_PARK_APPLY: begin
          state <= REPLAY_SEND;
        end
        REPLAY_SEND: begin
          if (!first_valid && !second_valid) begin
            if (pend_phase) begin
              state <= (pend_class == 2'd0) ? REPLAY_FINISH : REPLAY_PEND_APPLY;
            end else begin
              state <= last ? REPLAY_PEND_READ : REPLAY_PARK_READ;
            end
          end
        end
        REPLAY_PEND_READ: begin
          state <= REPLAY_PEND_CAPTURE;
        end
        REPLAY_PEND_CAPTURE: begin
          state <= REPLAY_PEND_APPLY;
        end
        REPLAY_PEND_APPLY: begin
          state <= REPLAY_SEND;
        end
        REPLAY_FINISH: begin
          state <= REPLAY_IDLE;
        end
        default: begin
          state <= REPLAY_IDLE;
        end
      endcase
    end
  end

  // take: line, entry and list from the table
  always_ff @(posedge clk) begin
    if (take) begin
      replay_entry <= fill_entry;
      replay_dest  <= fill_dest;
      replay_bank  <= BANK_W'(fill_subbank / SUBBANK_W'(SUB_BANKS));
      replay_lane  <= (SUB_BANKS > 1) ? fill_subbank[0] : 1'b0;
      word         <= entry_head[fill_entry];
      last_word    <= entry_tail[fill_entry];
    end else if (state == REPLAY_PARK_READ) begin
      word <= park_next[{replay_subbank, word}];
    end
  end

  always_ff @(posedge clk) begin
    if (state == REPLAY_PARK_READ) begin
      last <= word == last_word;
    end
  end

  // line and messages
  always_ff @(posedge clk) begin
    if (take) begin
      line <= fill_line;
    end else if ((state == REPLAY_PARK_APPLY) || (state == REPLAY_PEND_APPLY)) begin
      line[apply_class] <= apply_result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else if ((state == REPLAY_PARK_APPLY) || (state == REPLAY_PEND_APPLY)) begin
      first_valid  <= apply_eligible_changed;
      second_valid <= (state == REPLAY_PARK_APPLY)
                      && ((park_kind == PARK_KIND_READ) || (apply_write && apply_credit_return));
    end else if (send_first) begin
      first_valid <= 1'b0;
    end else if (send_second) begin
      second_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == REPLAY_PARK_APPLY) || (state == REPLAY_PEND_APPLY)) begin
      first_message <= {MSG_ELIG, apply_voq, 28'd0, apply_result[27]};
      if (park_kind == PARK_KIND_READ) begin
        second_message <= {MSG_VOQ_RSP, apply_voq, 1'b0, apply_result};
      end else begin
        second_message <= {MSG_CREDIT_RETURN, apply_voq, 13'd0, apply_credit_amount};
      end
    end
  end

  // remaining changes, one class a turn
  always_ff @(posedge clk) begin
    if (take) begin
      pend_phase <= 1'b0;
    end else if (state == REPLAY_PEND_CAPTURE) begin
      pend_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == REPLAY_PEND_CAPTURE) begin
      pend_word  <= pend_read_data;
      pend_class <= 2'd0;
    end else if (state == REPLAY_PEND_APPLY) begin
      pend_class <= pend_class + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign fifo_pop        = ((state == REPLAY_CHECK) && !match) || take;
  assign dropped         = (state == REPLAY_CHECK) && !match;
  assign stop            = (state == REPLAY_DRAIN) || active;
  assign active          = (state == REPLAY_PARK_READ) || (state == REPLAY_PARK_APPLY)
                           || (state == REPLAY_SEND) || (state == REPLAY_PEND_READ)
                           || (state == REPLAY_PEND_CAPTURE) || (state == REPLAY_PEND_APPLY)
                           || (state == REPLAY_FINISH);

  assign fills_done      = (state == REPLAY_IDLE) && (fifo_count == '0) && !in_valid;

  assign fill_take       = take;
  assign fill_take_entry = fill_entry;
  assign park_give       = state == REPLAY_PARK_READ;
  assign park_give_word  = {replay_subbank, word};
  assign park_return     = park_give ? (SUBBANK_COUNT'(1) << replay_subbank) : '0;

  assign park_read_enable   = state == REPLAY_PARK_READ;
  assign park_read_address  = {replay_subbank, word};
  assign pend_read_enable   = (state == REPLAY_PEND_READ) ? 2'b11 : 2'b00;
  assign pend_read_address  = replay_entry;
  assign pend_write_enable  = fill_send ? 2'b11 : 2'b00;
  assign pend_write_address = replay_entry;
  assign pend_write_data[0] = {4'd0, line[1], 4'd0, line[0]};
  assign pend_write_data[1] = {4'd0, line[3], 4'd0, line[2]};

  assign msg_take  = (send_first || send_second) ? (SUBBANK_COUNT'(1) << replay_subbank) : '0;
  assign msg_valid = send_first || send_second || fill_send;
  assign msg_bank  = replay_bank;

  always_comb begin
    if (fill_send) begin
      msg_data = {line, replay_dest, replay_lane, MRSP_FILL};
    end else if (send_first) begin
      msg_data = {64'd0, first_message, replay_dest, replay_lane, MRSP_MSG};
    end else begin
      msg_data = {64'd0, second_message, replay_dest, replay_lane, MRSP_MSG};
    end
  end

  assign saturated = ((state == REPLAY_PARK_APPLY) || (state == REPLAY_PEND_APPLY)) && apply_saturated;

  // Assertions judge nothing before the first reset, since a simulation may
  // start every register at random. The flag drives no logic.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
                   !(in_valid && !fifo_pop && fifo_count == (FIFO_PTR_W + 1)'(BSF_CREDITS)));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(fill_send && fill_credits[replay_subbank] == '0));

endmodule
