// ============================================================================
// csc_subbank.sv : sub-bank pipeline, tag and data macros
// ============================================================================

module csc_subbank
  import csc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // operations from the hub
  input  logic                op_valid,
  input  logic [PORT_W-1:0]   op_data,
  output logic                op_credit,

  // messages to the return arbiter
  output logic                msg_valid,
  output logic [PORT_W-1:0]   msg_data,
  input  logic                msg_credit,

  // from the miss engine
  input  logic                engine_valid,
  input  logic [1:0]          engine_kind,
  input  logic [DEST_W-1:0]   engine_dest,
  input  logic [LINE_W-1:0]   engine_line,
  output logic                engine_msg_credit,
  output logic                engine_fill_credit,

  // to the miss engine
  output logic                miss_valid,
  output logic                miss_fill,
  output logic [DEST_W-1:0]   miss_dest,
  output logic [PORT_W-1:0]   miss_op,
  input  logic                miss_pop,
  output logic                evict_needed,
  output logic [DEST_W-1:0]   evict_dest,
  output logic [LINE_W-1:0]   evict_line,
  input  logic                reserve_ready,
  output logic                reserve_take,
  input  logic                entry_credit,
  input  logic                park_credit,

  // configuration and status
  input  logic [2:0]          inject,
  output logic                inject_fire,
  output logic                count_hit,
  output logic                count_miss,
  output logic                count_saturated,
  output logic                count_tag_corrected,
  output logic                count_tag_uncorrectable,
  output logic [1:0]          count_data_corrected,
  output logic [1:0]          count_data_uncorrectable
);

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------
  localparam int DEST_LSB    = VOQ_LSB + CLASS_W;
  localparam int TAG_W       = WAYS * (DEST_W + 2) + 1;
  localparam int CHECK_W     = 6;
  localparam int TAG_CODE_W  = TAG_W + CHECK_W + 1;
  localparam int HALF_W      = 2 * STATE_W;
  localparam int WORD_DATA_W = HALF_W + 1;
  localparam int WORD_W      = WORD_DATA_W + CHECK_W + 1;
  localparam int MISSQ_DEPTH = 4;
  localparam int PIPE_SLOTS  = OUT_FIFO_DEPTH - ENGINE_MSG_SLOTS;
  localparam int FILL_W      = $clog2(FILL_SLOTS + 1);
  localparam int ENTRY_CNT_W = $clog2(CAM_PER_SUBBANK + 1);
  localparam int PARK_CNT_W  = $clog2(PARK_PER_SUBBANK + 1);

  localparam logic [1:0] FROM_QUEUE  = 2'd0;
  localparam logic [1:0] FROM_REPLAY = 2'd1;
  localparam logic [1:0] FROM_SLOT   = 2'd2;

  localparam logic [1:0] SLOT_EMPTY   = 2'd0;
  localparam logic [1:0] SLOT_FILL    = 2'd1;
  localparam logic [1:0] SLOT_INSTALL = 2'd2;
  localparam logic [1:0] SLOT_LATE    = 2'd3;

  // --------------------------------------------------------------------------
  // Tag clear after reset
  // --------------------------------------------------------------------------
  logic [SET_W:0] clear_count;
  logic           ready;
  logic           clear_last;

  assign ready      = clear_count[SET_W];
  assign clear_last = clear_count == {1'b0, {SET_W{1'b1}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (!ready) begin
      clear_count <= clear_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Declarations shared across stages
  // --------------------------------------------------------------------------
  // S1, read edge and issue decision
  logic                s1_valid;
  logic [1:0]          s1_source;
  logic                s1_second;
  logic [PORT_W-1:0]   s1_op;
  logic                s1_fill;
  logic                s1_late;

  // S2, tag compared and way selected
  logic                s2_valid;
  logic [1:0]          s2_source;
  logic [PORT_W-1:0]   s2_op;
  logic                s2_fill;
  logic                s2_late;
  logic                s2_normal;
  logic                s2_request;
  logic                s2_read;
  logic                s2_write;
  logic                s2_grant;
  logic                s2_hit;
  logic                s2_way;
  logic                s2_evict;
  logic [DEST_W-1:0]   s2_victim_dest;
  logic [DEST_W-1:0]   s2_data_dest;
  logic [TAG_W-1:0]    s2_new_tag;
  logic [TAG_W-1:0]    s2_tag_data;
  logic [CHECK_W-1:0]  s2_tag_syndrome;
  logic                s2_tag_parity;
  logic                s2_tag_error;
  logic [WORD_W-1:0]   s2_word [2];
  logic [1:0]          s2_worst;
  logic [1:0]          s2_park;

  // S3, corrected and bypassed base line
  logic                s3_valid;
  logic                s3_fix;
  logic                s3_line_valid;
  logic [PORT_W-1:0]   s3_op;
  logic                s3_fill;
  logic                s3_late;
  logic                s3_normal;
  logic                s3_read;
  logic                s3_write;
  logic                s3_modify;
  logic                s3_hit;
  logic                s3_way;
  logic                s3_evict;
  logic [DEST_W-1:0]   s3_victim_dest;
  logic [TAG_W-1:0]    s3_new_tag;
  logic [LINE_W-1:0]   s3_base_line;
  logic [STATE_W-1:0]  s3_base_state;
  logic [CLASSES-1:0]  s3_class_hot;
  logic [CLASSES-1:0]  s3_select;
  logic                s3_keep;
  logic                s3_pass;
  logic [BALANCE_W:0]  s3_balance_addend;
  logic [COUNT_W+1:0]  s3_count_addend;
  logic [STATE_W-1:0]  s3_written;
  logic [1:0]          s3_worst;
  logic [1:0]          s3_park;
  logic                s3_tag_single;
  logic [1:0]          s3_data_single;
  logic [1:0]          s3_data_double;

  // S4 merge result
  logic                s4_valid;
  logic                s4_fix;
  logic                s4_line_valid;
  logic [PORT_W-1:0]   s4_op;
  logic                s4_fill;
  logic                s4_late;
  logic                s4_normal;
  logic                s4_read;
  logic                s4_write;
  logic                s4_modify;
  logic                s4_hit;
  logic                s4_way;
  logic [TAG_W-1:0]    s4_new_tag;
  logic [LINE_W-1:0]   s4_line;
  logic [STATE_W-1:0]  s4_old;
  logic [STATE_W-1:0]  s4_new;
  logic                s4_saturated;
  logic [1:0]          s4_worst;
  logic [1:0]          s4_park;
  logic                s4_tag_single;
  logic [1:0]          s4_data_single;
  logic [1:0]          s4_data_double;

  // S5 and S6, written but not yet readable
  logic                s5_tag_valid;
  logic                s5_line_valid;
  logic [DEST_W-1:0]   s5_dest;
  logic [TAG_W-1:0]    s5_new_tag;
  logic [LINE_W-1:0]   s5_line;
  logic                s6_line_valid;
  logic [DEST_W-1:0]   s6_dest;
  logic [LINE_W-1:0]   s6_line;

  // replay buffer, fill slot
  logic                replay_valid;
  logic [PORT_W-1:0]   replay_op;
  logic [1:0]          slot_state;
  logic                slot_busy;
  logic                slot_reserved;
  logic [DEST_W-1:0]   slot_dest;
  logic [LINE_W-1:0]   slot_line;

  // issue credits
  logic [ENTRY_CNT_W-1:0] entry_count;
  logic [PARK_CNT_W-1:0]  park_count;
  logic [2:0]             missq_free;
  logic [3:0]             out_free;

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------
  logic              queue_pop;
  logic [2:0]        queue_count;
  logic [PORT_W-1:0] queue_head;
  logic [PORT_W-1:0] queue_next;

  csc_subbank_opq u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (op_valid),
    .push_data (op_data),
    .pop       (queue_pop),
    .count     (queue_count),
    .head      (queue_head),
    .next      (queue_next)
  );

  // --------------------------------------------------------------------------
  // Pick for the next read edge
  // --------------------------------------------------------------------------
  // The pick uses registered state only and assumes that the operation now
  // in S1 issues. When it does not, the next S1 is not the oldest and is
  // held in turn, and the oldest is read again a cycle later. The set index
  // of a new operation goes from the port straight to the read address.
  logic              s1_head;
  logic              pick_replay;
  logic              slot_ready;
  logic              pick_slot;
  logic              pick_second;
  logic              pick_port;
  logic              pick_valid;
  logic [1:0]        pick_source;
  logic [PORT_W-1:0] pick_op;
  logic [PORT_W-1:0] slot_op;

  assign s1_head     = s1_valid && s1_source == FROM_QUEUE && !s1_second;
  assign pick_replay = replay_valid && !(s1_valid && s1_source == FROM_REPLAY);
  assign slot_ready  = !slot_busy && (slot_state == SLOT_LATE || (slot_state == SLOT_FILL && (slot_reserved || reserve_ready)));
  assign pick_slot   = !pick_replay && slot_ready && !(s1_valid && s1_source == FROM_SLOT);
  assign pick_second = s1_head;
  assign pick_port   = queue_count == {2'b00, pick_second};
  assign pick_valid  = ready && (pick_replay || pick_slot || !pick_port || op_valid);
  assign slot_op     = {3'b000, slot_dest, {DEST_LSB{1'b0}}};

  always_comb begin
    if (pick_replay) begin
      pick_op     = replay_op;
      pick_source = FROM_REPLAY;
    end else if (pick_slot) begin
      pick_op     = slot_op;
      pick_source = FROM_SLOT;
    end else if (pick_port) begin
      pick_op     = op_data;
      pick_source = FROM_QUEUE;
    end else if (pick_second) begin
      pick_op     = queue_next;
      pick_source = FROM_QUEUE;
    end else begin
      pick_op     = queue_head;
      pick_source = FROM_QUEUE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_source <= FROM_QUEUE;
      s1_second <= 1'b0;
      s1_fill   <= 1'b0;
      s1_late   <= 1'b0;
    end else begin
      s1_valid  <= pick_valid;
      s1_source <= pick_source;
      s1_second <= pick_second && !queue_pop;
      s1_fill   <= pick_slot && slot_state == SLOT_FILL;
      s1_late   <= pick_slot && slot_state == SLOT_LATE;
    end
  end

  always_ff @(posedge clk) begin
    s1_op <= pick_op;
  end

  // --------------------------------------------------------------------------
  // Macros: tag, then data 2*way+half
  // --------------------------------------------------------------------------
  logic [63:0]       tag_read;
  logic              tag_write_enable;
  logic [SET_W-1:0]  tag_write_address;
  logic [63:0]       tag_write_data;
  logic [WORD_W-1:0] data_read [4];
  logic [3:0]        data_write_enable;
  logic [WORD_W-1:0] data_write_data [2];
  logic [SET_W-1:0]  read_address;
  logic [SET_W-1:0]  s4_set;

  assign read_address = pick_op[DEST_LSB +: SET_W];

  csc_sram_1r1w u_tag (
    .clk           (clk),
    .read_enable   (ready),
    .read_address  (read_address),
    .read_data     (tag_read),
    .write_enable  (tag_write_enable),
    .write_address (tag_write_address),
    .write_data    (tag_write_data)
  );

  for (genvar m = 0; m < 4; m++) begin : g_data
    csc_sram_1r1w u_data (
      .clk           (clk),
      .read_enable   (ready),
      .read_address  (read_address),
      .read_data     (data_read[m]),
      .write_enable  (data_write_enable[m]),
      .write_address (s4_set),
      .write_data    (data_write_data[m % 2])
    );
  end

  // ==========================================================================
  // S1 cycle: tag compare, way select, issue
  // ==========================================================================
  logic [2:0]          s1_type;
  logic [DEST_W-1:0]   s1_dest;
  logic [SET_W-1:0]    s1_set;
  logic                s1_normal;
  logic                s1_request;
  logic                s1_read;
  logic                s1_write;
  logic                s1_grant;

  assign s1_type    = s1_op[TYPE_LSB +: 3];
  assign s1_dest    = s1_op[DEST_LSB +: DEST_W];
  assign s1_set     = s1_dest[SET_W-1:0];
  assign s1_normal  = !s1_fill && !s1_late;
  assign s1_request = s1_normal && s1_type == OP_REQUEST;
  assign s1_read    = s1_normal && s1_type == OP_VOQ_READ;
  assign s1_write   = s1_normal && s1_type == OP_VOQ_WRITE;
  assign s1_grant   = s1_normal && s1_type == OP_GRANT;

  // Tag state of older operations by set, youngest first. A read in the
  // cycle of a write to the same word returns the old word, so the operation
  // written at this edge (S5) is a source too.
  logic             tag_match2;
  logic             tag_match3;
  logic             tag_match4;
  logic             tag_match5;
  logic             tag_bypassed;
  logic [TAG_W-1:0] bypass_tag;
  logic [TAG_W-1:0] tag_used;

  assign tag_match2   = s2_valid && s2_op[DEST_LSB +: SET_W] == s1_set;
  assign tag_match3   = s3_valid && s3_op[DEST_LSB +: SET_W] == s1_set;
  assign tag_match4   = s4_valid && s4_set == s1_set;
  assign tag_match5   = s5_tag_valid && s5_dest[SET_W-1:0] == s1_set;
  assign tag_bypassed = tag_match2 || tag_match3 || tag_match4 || tag_match5;

  always_comb begin
    if (tag_match2) begin
      bypass_tag = s2_new_tag;
    end else if (tag_match3) begin
      bypass_tag = s3_new_tag;
    end else if (tag_match4) begin
      bypass_tag = s4_new_tag;
    end else begin
      bypass_tag = s5_new_tag;
    end
  end

  assign tag_used = tag_bypassed ? bypass_tag : tag_read[TAG_W-1:0];

  // compare and update
  logic              s1_hit;
  logic              s1_way;
  logic              s1_evict;
  logic [DEST_W-1:0] s1_victim_dest;
  logic [TAG_W-1:0]  s1_new_tag;

  csc_subbank_lookup u_lookup (
    .tag         (tag_used),
    .dest        (s1_dest),
    .fill        (s1_fill),
    .modify      (s1_request || s1_write || s1_grant || s1_late),
    .hit         (s1_hit),
    .way         (s1_way),
    .evict       (s1_evict),
    .victim_dest (s1_victim_dest),
    .new_tag     (s1_new_tag)
  );

  // Tag syndrome beside the compare, acted on a cycle later. The unused top
  // bits of the macro word are written as zero and join the parity, so a flip
  // there is scrubbed like a parity bit error.
  logic [CHECK_W-1:0] tag_syndrome;
  logic               tag_code_parity;
  logic               tag_parity;

  csc_ecc_syndrome #(
    .DATA_W  (TAG_W),
    .CHECK_W (CHECK_W)
  ) u_tag_syndrome (
    .code         (tag_read[TAG_CODE_W-1:0]),
    .syndrome     (tag_syndrome),
    .parity_error (tag_code_parity)
  );

  assign tag_parity = tag_code_parity ^ (^tag_read[63:TAG_CODE_W]);

  // Issue holds. A tag error holds every issue for one cycle, not only
  // those to its set, which keeps the replay buffer at one entry.
  logic [1:0] s1_worst;
  logic [1:0] s1_park;
  logic       order_ok;
  logic       normal_ok;
  logic       fill_ok;
  logic       resource_ok;
  logic       late_wait;
  logic       tag_cancel;
  logic       confirm;

  assign s1_worst = s1_write ? 2'd2 : ((s1_request || s1_read || s1_grant) ? 2'd1 : 2'd0);
  assign s1_park  = s1_write ? 2'd2 : (s1_read ? 2'd1 : 2'd0);

  assign order_ok    = s1_source != FROM_QUEUE || (!s1_second && !replay_valid);
  assign normal_ok   = entry_count != '0 && park_count >= PARK_CNT_W'(s1_park) && missq_free != '0 && out_free >= {2'b00, s1_worst};
  assign fill_ok     = missq_free != '0 && (slot_reserved || reserve_ready);
  assign resource_ok = s1_normal ? normal_ok : (!s1_fill || fill_ok);
  assign late_wait   = s1_normal && slot_state != SLOT_EMPTY && slot_dest == s1_dest;
  assign tag_cancel  = s2_valid && s2_tag_error;
  assign confirm     = s1_valid && order_ok && resource_ok && !late_wait && !tag_cancel;

  assign queue_pop    = confirm && s1_source == FROM_QUEUE;
  assign reserve_take = confirm && s1_fill && !slot_reserved;

  // S2 registers
  logic s2_clk;

  csc_icg u_icg_s2 (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= confirm;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_source       <= s1_source;
    s2_op           <= s1_op;
    s2_fill         <= s1_fill;
    s2_late         <= s1_late;
    s2_normal       <= s1_normal;
    s2_request      <= s1_request;
    s2_read         <= s1_read;
    s2_write        <= s1_write;
    s2_grant        <= s1_grant;
    s2_hit          <= s1_hit;
    s2_way          <= s1_way;
    s2_evict        <= s1_evict;
    s2_victim_dest  <= s1_victim_dest;
    s2_data_dest    <= s1_fill ? s1_victim_dest : s1_dest;
    s2_new_tag      <= s1_new_tag;
    s2_tag_data     <= tag_read[TAG_W-1:0];
    s2_tag_syndrome <= tag_syndrome;
    s2_tag_parity   <= tag_parity;
    s2_tag_error    <= (tag_syndrome != '0 || tag_parity) && !tag_bypassed;
    s2_word[0]      <= s1_way ? data_read[2] : data_read[0];
    s2_word[1]      <= s1_way ? data_read[3] : data_read[1];
    s2_worst        <= s1_worst;
    s2_park         <= s1_park;
  end

  // ==========================================================================
  // S2 cycle: SEC-DED correct, tag replay, line bypass
  // ==========================================================================
  logic [TAG_W-1:0] tag_corrected;
  logic             tag_single;
  logic             tag_double;
  logic             s2_fix;

  csc_ecc_correct #(
    .DATA_W  (TAG_W),
    .CHECK_W (CHECK_W)
  ) u_tag_correct (
    .data         (s2_tag_data),
    .syndrome     (s2_tag_syndrome),
    .parity_error (s2_tag_parity),
    .corrected    (tag_corrected),
    .single_error (tag_single),
    .double_error (tag_double)
  );

  // An uncorrectable tag word is replaced by both ways invalid.
  assign s2_fix = s2_valid && s2_tag_error;

  // data words
  logic [LINE_W-1:0] line_read;
  logic [1:0]        word_single;
  logic [1:0]        word_double;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [CHECK_W-1:0]     syndrome;
    logic                   parity;
    logic [WORD_DATA_W-1:0] corrected;
    logic                   double_error;

    csc_ecc_syndrome #(
      .DATA_W  (WORD_DATA_W),
      .CHECK_W (CHECK_W)
    ) u_syndrome (
      .code         (s2_word[h]),
      .syndrome     (syndrome),
      .parity_error (parity)
    );

    csc_ecc_correct #(
      .DATA_W  (WORD_DATA_W),
      .CHECK_W (CHECK_W)
    ) u_correct (
      .data         (s2_word[h][WORD_DATA_W-1:0]),
      .syndrome     (syndrome),
      .parity_error (parity),
      .corrected    (corrected),
      .single_error (word_single[h]),
      .double_error (double_error)
    );

    // the spare bit is written as zero, so a one there is a miscorrection
    assign word_double[h]                = double_error || corrected[HALF_W];
    assign line_read[h*HALF_W +: HALF_W] = corrected[HALF_W-1:0];
  end

  // Line data of older operations by destination. Distance 1 is taken in
  // the merge loop and distances 2 to 4 are chosen here.
  logic              line_match1;
  logic              line_match2;
  logic              line_match3;
  logic              line_match4;
  logic              line_bypassed;
  logic [LINE_W-1:0] base_line;

  assign line_match1   = s3_line_valid && s3_op[DEST_LSB +: DEST_W] == s2_data_dest;
  assign line_match2   = s4_line_valid && s4_op[DEST_LSB +: DEST_W] == s2_data_dest;
  assign line_match3   = s5_line_valid && s5_dest == s2_data_dest;
  assign line_match4   = s6_line_valid && s6_dest == s2_data_dest;
  assign line_bypassed = line_match1 || line_match2 || line_match3 || line_match4;

  always_comb begin
    if (line_match2) begin
      base_line = s4_line;
    end else if (line_match3) begin
      base_line = s5_line;
    end else if (line_match4) begin
      base_line = s6_line;
    end else begin
      base_line = line_read;
    end
  end

  // operand precompute
  logic [CLASS_W-1:0]  s2_class;
  logic [CLASSES-1:0]  s2_class_hot;
  logic [26:0]         s2_payload;
  logic                s2_select1;
  logic [STATE_W-1:0]  s2_written;
  logic [BALANCE_W:0]  s2_balance_addend;
  logic [COUNT_W+1:0]  s2_count_addend;
  logic                s2_line_valid;
  logic                s2_data_used;

  assign s2_class     = s2_op[VOQ_LSB +: CLASS_W];
  assign s2_class_hot = CLASSES'(1) << s2_class;
  assign s2_payload   = s2_op[26:0];
  assign s2_select1   = line_match1 && !s2_late;

  assign s2_written[BALANCE_W-1:0]       = s2_payload[15:0];
  assign s2_written[BALANCE_W +: COUNT_W] = s2_payload[25:16];
  assign s2_written[26]                  = s2_payload[26];
  assign s2_written[27]                  = s2_payload[26] && s2_payload[25:16] != '0 && !s2_payload[15] && s2_payload[15:0] != '0;

  always_comb begin
    s2_balance_addend = '0;
    s2_count_addend   = '0;
    if (s2_grant) begin
      s2_balance_addend = {2'b00, s2_payload[14:0]};
    end
    if (s2_request) begin
      s2_balance_addend = -{2'b00, s2_payload[14:0]};
      s2_count_addend   = {s2_payload[26], s2_payload[26:16]};
    end
  end

  assign s2_line_valid = s2_valid && !s2_tag_error && (s2_fill || s2_hit);
  // Errors count on every word read for a hit, a victim or a LATE, unless a
  // younger copy was forwarded. A LATE counts the words it overwrites, so an
  // error injected into a fill's write is seen.
  assign s2_data_used  = s2_valid && !s2_tag_error && !line_bypassed && ((!s2_fill && s2_hit) || s2_evict);

  // S3 registers
  logic s3_clk;

  csc_icg u_icg_s3 (
    .clk       (clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid      <= 1'b0;
      s3_fix        <= 1'b0;
      s3_line_valid <= 1'b0;
    end else begin
      s3_valid      <= s2_valid;
      s3_fix        <= s2_fix;
      s3_line_valid <= s2_line_valid;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_op             <= s2_op;
    s3_fill           <= s2_fill;
    s3_late           <= s2_late;
    s3_normal         <= s2_normal;
    s3_read           <= s2_read;
    s3_write          <= s2_write;
    s3_modify         <= s2_request || s2_write || s2_grant;
    s3_hit            <= s2_hit;
    s3_way            <= s2_way;
    s3_evict          <= s2_evict;
    s3_victim_dest    <= s2_victim_dest;
    s3_new_tag        <= s2_tag_error ? (tag_double ? '0 : tag_corrected) : s2_new_tag;
    s3_base_line      <= base_line;
    s3_base_state     <= base_line[s2_class*STATE_W +: STATE_W];
    s3_class_hot      <= s2_class_hot;
    s3_select         <= s2_select1 ? s2_class_hot : '0;
    s3_keep           <= !s2_select1;
    s3_pass           <= !s2_select1;
    s3_balance_addend <= s2_balance_addend;
    s3_count_addend   <= s2_count_addend;
    s3_written        <= s2_written;
    s3_worst          <= s2_worst;
    s3_park           <= s2_park;
    s3_tag_single     <= tag_single;
    s3_data_single    <= s2_data_used ? word_single : 2'b00;
    s3_data_double    <= s2_data_used ? word_double : 2'b00;
  end

  // replay buffer
  // A FILL or LATE can issue while a cancelled operation waits here. When its
  // own tag word is bad it retries from the fill slot, so it never loads the
  // buffer over the waiting operation.
  logic replay_load;
  logic replay_clk;

  assign replay_load = s2_fix && s2_source != FROM_SLOT;

  csc_icg u_icg_replay (
    .clk       (clk),
    .enable    (replay_load),
    .scan_en   (scan_en),
    .gated_clk (replay_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (replay_load) begin
      replay_valid <= 1'b1;
    end else if (confirm && s1_source == FROM_REPLAY) begin
      replay_valid <= 1'b0;
    end
  end

  always_ff @(posedge replay_clk) begin
    replay_op <= s2_op;
  end

  // ==========================================================================
  // S3 cycle: merge loop
  // ==========================================================================
  // Loop: S4 line, bypass select, saturating add, eligibility, S4 line. The
  // selects are registered one-hot so that the bypass is a single AND-OR.
  // s3_pass is a copy of s3_keep for the wide pass-through, so the loop
  // select keeps a small load.
  logic [STATE_W-1:0] base_state;
  logic [LINE_W-1:0]  pass_line;
  logic [STATE_W-1:0] new_state;
  logic               saturated;
  logic [LINE_W-1:0]  merged_line;

  always_comb begin
    base_state = s3_keep ? s3_base_state : '0;
    for (int c = 0; c < CLASSES; c++) begin
      base_state = base_state | (s3_select[c] ? s4_line[c*STATE_W +: STATE_W] : '0);
    end
  end

  assign pass_line = s3_pass ? s3_base_line : s4_line;

  csc_subbank_merge u_merge (
    .base           (base_state),
    .balance_addend (s3_balance_addend),
    .count_addend   (s3_count_addend),
    .write          (s3_write),
    .written        (s3_written),
    .hold           (!s3_modify),
    .state          (new_state),
    .saturated      (saturated)
  );

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    always_comb begin
      if (s3_normal && s3_class_hot[c]) begin
        merged_line[c*STATE_W +: STATE_W] = new_state;
      end else if (s3_fill || s3_late) begin
        merged_line[c*STATE_W +: STATE_W] = slot_line[c*STATE_W +: STATE_W];
      end else begin
        merged_line[c*STATE_W +: STATE_W] = pass_line[c*STATE_W +: STATE_W];
      end
    end
  end

  // S4 registers
  logic s4_clk;

  csc_icg u_icg_s4 (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid      <= 1'b0;
      s4_fix        <= 1'b0;
      s4_line_valid <= 1'b0;
    end else begin
      s4_valid      <= s3_valid;
      s4_fix        <= s3_fix;
      s4_line_valid <= s3_line_valid;
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_op          <= s3_op;
    s4_fill        <= s3_fill;
    s4_late        <= s3_late;
    s4_normal      <= s3_normal;
    s4_read        <= s3_read;
    s4_write       <= s3_write;
    s4_modify      <= s3_modify;
    s4_hit         <= s3_hit;
    s4_way         <= s3_way;
    s4_new_tag     <= s3_new_tag;
    s4_line        <= merged_line;
    s4_old         <= base_state;
    s4_new         <= new_state;
    s4_saturated   <= saturated;
    s4_worst       <= s3_worst;
    s4_park        <= s3_park;
    s4_tag_single  <= s3_tag_single;
    s4_data_single <= s3_data_single;
    s4_data_double <= s3_data_double;
  end

  // victim line for EVICT, after the bypass
  logic evict_clk;
  logic evict_load;

  assign evict_load = s3_valid && !s3_fix && s3_fill;

  csc_icg u_icg_evict (
    .clk       (clk),
    .enable    (evict_load),
    .scan_en   (scan_en),
    .gated_clk (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    evict_needed <= s3_evict;
    evict_dest   <= s3_victim_dest;
    evict_line   <= pass_line;
  end

  // ==========================================================================
  // S4 cycle: encode, write, messages, miss decision
  // ==========================================================================
  logic                s4_active;
  logic                s4_known;
  logic                hit_op;
  logic                miss_push;
  logic                fill_push;
  logic [VOQ_W-1:0]    s4_voq;

  assign s4_set    = s4_op[DEST_LSB +: SET_W];
  assign s4_voq    = s4_op[VOQ_LSB +: VOQ_W];
  assign s4_active = s4_valid && !s4_fix;
  assign s4_known  = s4_normal && s4_op[TYPE_LSB + 2] == 1'b0;
  assign hit_op    = s4_active && s4_known && s4_hit;
  assign miss_push = s4_active && s4_known && !s4_hit;
  assign fill_push = s4_active && s4_fill;

  // ELIG before CREDIT_RETURN
  logic              elig_change;
  logic              credit_return;
  logic              response;
  logic [PORT_W-1:0] elig_message;
  logic [PORT_W-1:0] return_message;
  logic [PORT_W-1:0] response_message;
  logic [1:0]        pipe_valid;
  logic [PORT_W-1:0] pipe_first;
  logic [1:0]        pipe_pushed;
  logic              pipe_sent;

  assign elig_change   = hit_op && s4_old[27] != s4_new[27];
  assign credit_return = hit_op && s4_write && s4_old[26] && !s4_new[26] && !s4_old[BALANCE_W-1] && s4_old[BALANCE_W-1:0] != '0;
  assign response      = hit_op && s4_read;

  assign elig_message     = {MSG_ELIG, s4_voq, 28'd0, s4_new[27]};
  assign return_message   = {MSG_CREDIT_RETURN, s4_voq, 13'd0, s4_old[BALANCE_W-1:0]};
  assign response_message = {MSG_VOQ_RSP, s4_voq, 1'b0, s4_new};

  assign pipe_first  = elig_change ? elig_message : (response ? response_message : return_message);
  assign pipe_valid  = {elig_change && credit_return, elig_change || response || credit_return};
  assign pipe_pushed = 2'(pipe_valid[0]) + 2'(pipe_valid[1]);

  csc_subbank_outq u_outq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pipe_valid     (pipe_valid),
    .pipe_first     (pipe_first),
    .pipe_second    (return_message),
    .engine_valid   (engine_valid && engine_kind == MRSP_MSG),
    .engine_message (engine_line[PORT_W-1:0]),
    .msg_valid      (msg_valid),
    .msg_data       (msg_data),
    .msg_credit     (msg_credit),
    .engine_credit  (engine_msg_credit),
    .pipe_sent      (pipe_sent)
  );

  // miss engine queue
  csc_subbank_missq #(
    .DEPTH (MISSQ_DEPTH)
  ) u_missq (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (miss_push || fill_push),
    .push_fill  (fill_push),
    .push_dest  (s4_op[DEST_LSB +: DEST_W]),
    .push_op    (s4_op),
    .pop        (miss_pop),
    .head_valid (miss_valid),
    .head_fill  (miss_fill),
    .head_dest  (miss_dest),
    .head_op    (miss_op)
  );

  // error injection flips bit 0, and bit 1 for a double error
  logic [1:0]            inject_bits;
  logic                  tag_write_pipe;
  logic                  inject_tag;
  logic [1:0]            write_half;
  logic                  inject_data;

  assign inject_bits    = {inject[2], 1'b1};
  assign tag_write_pipe = s4_valid && (s4_fix || (s4_active && (s4_hit || s4_fill)));
  assign inject_tag     = inject[0] && !inject[1] && tag_write_pipe;

  // A half with a corrected error is written back, so it is counted once. A
  // LATE that finds no line (its way wiped by an uncorrectable tag word)
  // writes nothing, so the destination reads as the store holds it.
  for (genvar h = 0; h < 2; h++) begin : g_write_half
    assign write_half[h] = s4_active && ((hit_op && s4_modify && s4_op[VOQ_LSB + 1] == h[0]) || (hit_op && s4_data_single[h]) || s4_fill || (s4_late && s4_hit));
  end

  assign inject_data = inject[0] && inject[1] && write_half != 2'b00;
  assign inject_fire = ready && (inject_tag || inject_data);

  // tag write, or the tag clear after reset
  logic [TAG_CODE_W-1:0] tag_code;

  csc_ecc_encode #(
    .DATA_W  (TAG_W),
    .CHECK_W (CHECK_W)
  ) u_tag_encode (
    .data (s4_new_tag),
    .code (tag_code)
  );

  assign tag_write_enable  = !ready || tag_write_pipe;
  assign tag_write_address = ready ? s4_set : clear_count[SET_W-1:0];
  assign tag_write_data    = ready ? {{(64-TAG_CODE_W){1'b0}}, tag_code ^ {{(TAG_CODE_W-2){1'b0}}, inject_tag ? inject_bits : 2'b00}} : '0;

  // data write of the changed half, or both halves for FILL and LATE
  for (genvar h = 0; h < 2; h++) begin : g_encode
    logic [WORD_W-1:0] code;
    logic              flip;

    csc_ecc_encode #(
      .DATA_W  (WORD_DATA_W),
      .CHECK_W (CHECK_W)
    ) u_encode (
      .data ({1'b0, s4_line[h*HALF_W +: HALF_W]}),
      .code (code)
    );

    // only the lower written half takes the injected error
    assign flip               = inject_data && (h == 0 || !write_half[0]);
    assign data_write_data[h] = code ^ {{(WORD_W-2){1'b0}}, flip ? inject_bits : 2'b00};

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      assign data_write_enable[2*w+h] = write_half[h] && s4_way == w[0];
    end
  end

  // S5 and S6 registers
  logic s5_clk;
  logic s6_clk;

  csc_icg u_icg_s5 (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  csc_icg u_icg_s6 (
    .clk       (clk),
    .enable    (s5_line_valid),
    .scan_en   (scan_en),
    .gated_clk (s6_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_tag_valid  <= 1'b0;
      s5_line_valid <= 1'b0;
      s6_line_valid <= 1'b0;
    end else begin
      s5_tag_valid  <= s4_valid;
      s5_line_valid <= s4_line_valid;
      s6_line_valid <= s5_line_valid;
    end
  end

  always_ff @(posedge s5_clk) begin
    s5_dest    <= s4_op[DEST_LSB +: DEST_W];
    s5_new_tag <= s4_new_tag;
    s5_line    <= s4_line;
  end

  always_ff @(posedge s6_clk) begin
    s6_dest <= s5_dest;
    s6_line <= s5_line;
  end

  // ==========================================================================
  // Fill slot
  // ==========================================================================
  // One FILL per sub-bank until its LATE has passed the tag check. Every
  // operation on the slot's destination waits at issue meanwhile.
  logic       slot_clk;
  logic       slot_load;
  logic       slot_done;
  logic [FILL_W-1:0] fill_owed;

  assign slot_load = engine_valid && (engine_kind == MRSP_FILL || engine_kind == MRSP_LATE);
  assign slot_done = s2_valid && s2_source == FROM_SLOT && !s2_tag_error;

  csc_icg u_icg_slot (
    .clk       (clk),
    .enable    (slot_load),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_line <= engine_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state    <= SLOT_EMPTY;
      slot_busy     <= 1'b0;
      slot_reserved <= 1'b0;
      slot_dest     <= '0;
    end else begin
      if (confirm && s1_source == FROM_SLOT) begin
        slot_busy <= 1'b1;
      end else if (s2_valid && s2_source == FROM_SLOT) begin
        slot_busy <= 1'b0;
      end
      if (reserve_take) begin
        slot_reserved <= 1'b1;
      end
      if (slot_done) begin
        slot_state <= s2_fill ? SLOT_INSTALL : SLOT_EMPTY;
      end
      if (engine_valid && engine_kind == MRSP_FILL) begin
        slot_state    <= SLOT_FILL;
        slot_dest     <= engine_dest;
        slot_reserved <= 1'b0;
      end
      if (engine_valid && engine_kind == MRSP_LATE) begin
        slot_state <= SLOT_LATE;
      end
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

  // The engine sends FILL only against the fill credit, and LATE only after
  // INSTALLED.
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(engine_valid && engine_kind == MRSP_FILL && slot_state != SLOT_EMPTY));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(engine_valid && engine_kind == MRSP_LATE && (slot_state != SLOT_INSTALL || engine_dest != slot_dest)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_owed          <= FILL_W'(FILL_SLOTS);
      engine_fill_credit <= 1'b0;
    end else begin
      fill_owed          <= fill_owed - FILL_W'(fill_owed != '0) + FILL_W'(slot_done && s2_late);
      engine_fill_credit <= fill_owed != '0;
    end
  end

  // ==========================================================================
  // Issue credits
  // ==========================================================================
  // Taken at issue for the worst case, given back at the end of S4 for what
  // the operation did not use.
  logic       take_entry;
  logic [1:0] take_park;
  logic       take_missq;
  logic [1:0] take_out;
  logic       give_entry;
  logic [1:0] give_park;
  logic       give_missq;
  logic [1:0] give_out;

  assign take_entry = confirm && s1_normal;
  assign take_park  = confirm ? s1_park : 2'd0;
  assign take_missq = confirm && (s1_normal || s1_fill);
  assign take_out   = confirm ? s1_worst : 2'd0;
  assign give_entry = s4_valid && s4_normal && !miss_push;
  assign give_park  = give_entry ? s4_park : 2'd0;
  assign give_missq = s4_valid && (s4_normal || s4_fill) && !miss_push && !fill_push;
  assign give_out   = s4_valid ? s4_worst : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= ENTRY_CNT_W'(CAM_PER_SUBBANK);
      park_count  <= PARK_CNT_W'(PARK_PER_SUBBANK);
      missq_free  <= 3'(MISSQ_DEPTH);
      out_free    <= 4'(PIPE_SLOTS);
    end else begin
      entry_count <= entry_count - ENTRY_CNT_W'(take_entry) + ENTRY_CNT_W'(give_entry) + ENTRY_CNT_W'(entry_credit);
      park_count  <= park_count - PARK_CNT_W'(take_park) + PARK_CNT_W'(give_park) + PARK_CNT_W'(park_credit);
      missq_free  <= missq_free - 3'(take_missq) + 3'(give_missq) + 3'(miss_pop);
      out_free    <= out_free - 4'(take_out) + 4'(give_out) - 4'(pipe_pushed) + 4'(pipe_sent);
    end
  end

  // Operation credits, OP_CREDITS after the tag clear and then one per issue.
  // An issue pulses op_credit at the next edge, because the loop through the
  // hub takes four cycles and OP_CREDITS covers exactly that.
  logic [2:0] op_owed;
  logic       op_send;

  assign op_send = queue_pop || op_owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_owed   <= '0;
      op_credit <= 1'b0;
    end else begin
      op_owed   <= op_owed + 3'(queue_pop) - 3'(op_send) + (clear_last ? 3'(OP_CREDITS) : 3'd0);
      op_credit <= op_send;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_hit                <= 1'b0;
      count_miss               <= 1'b0;
      count_saturated          <= 1'b0;
      count_tag_corrected      <= 1'b0;
      count_tag_uncorrectable  <= 1'b0;
      count_data_corrected     <= 2'b00;
      count_data_uncorrectable <= 2'b00;
    end else begin
      count_hit                <= hit_op;
      count_miss               <= miss_push;
      count_saturated          <= hit_op && s4_saturated;
      count_tag_corrected      <= s4_valid && s4_fix && s4_tag_single;
      count_tag_uncorrectable  <= s4_valid && s4_fix && !s4_tag_single;
      count_data_corrected     <= s4_valid ? s4_data_single : 2'b00;
      count_data_uncorrectable <= s4_valid ? s4_data_double : 2'b00;
    end
  end

endmodule
