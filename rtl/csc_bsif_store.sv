// ============================================================================
// csc_bsif_store.sv : backing-store interface, bs_clk side
// ============================================================================

module csc_bsif_store
  import csc_pkg::*;
#(
  parameter int PTR_W = 4
) (
  input  logic                              bs_clk,
  input  logic                              bs_side_rst_n,

  // backing-store ports
  output logic                              bs_evict_valid,
  output logic [BS_W-1:0]                   bs_evict_data,
  input  logic                              bs_evict_credit,
  input  logic                              bs_fill_valid,
  input  logic [BS_W-1:0]                   bs_fill_data,
  output logic                              bs_fill_credit,

  // from the core side
  input  logic                              core_in_reset,
  input  logic [PTR_W-1:0]                  cmd_wptr_gray,
  input  logic [ASYNC_FIFO_DEPTH*BSC_W-1:0] cmd_entries,
  input  logic [ASYNC_FIFO_DEPTH-1:0]       cmd_void,
  input  logic [PTR_W-1:0]                  fill_rptr_gray,
  input  logic                              dropped_request,

  // to the core side
  output logic                              store_sees_reset,
  output logic                              store_in_reset,
  output logic [PTR_W-1:0]                  cmd_rptr_gray,
  output logic [PTR_W-1:0]                  fill_wptr_gray,
  output logic [ASYNC_FIFO_DEPTH*BSF_W-1:0] fill_entries,
  output logic [CFG_DATA_W-1:0]             dropped_hold,
  output logic                              dropped_ack
);

  localparam int ADDR_W      = PTR_W - 1;
  localparam int EVICT_CNT_W = $clog2(ASYNC_FIFO_DEPTH + 1) + 1;
  localparam int FILL_CNT_W  = PTR_W + 1;
  localparam int FILL_IN_W   = 29 + LINE_W;
  localparam int OLD_GENS    = 4;
  localparam int OUT_W       = ENTRY_W + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    for (int i = 0; i < PTR_W; i++) begin
      value[i] = ^(gray >> i);
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Resets seen on bs_clk
  // --------------------------------------------------------------------------
  // The reset is asserted asynchronously. Registers that keep their value
  // across it see it only through bs_reset_q, which decides once an edge
  // whether the reset came before that edge.
  logic             bs_reset;
  logic             bs_reset_q;
  logic             bs_reset_qq;
  logic             core_seen;
  logic             core_seen_q;
  logic             request_seen;
  logic [PTR_W-1:0] cmd_wptr_sync;
  logic [PTR_W-1:0] fill_rptr_sync;

  assign bs_reset         = !bs_side_rst_n;
  assign store_in_reset   = bs_reset;
  assign store_sees_reset = core_seen;

  csc_sync #(.WIDTH (1)) u_sync_core_reset (
    .clk (bs_clk),
    .d   (core_in_reset),
    .q   (core_seen)
  );

  csc_sync #(.WIDTH (1)) u_sync_dropped_request (
    .clk (bs_clk),
    .d   (dropped_request),
    .q   (request_seen)
  );

  csc_sync #(.WIDTH (PTR_W)) u_sync_cmd_wptr (
    .clk (bs_clk),
    .d   (cmd_wptr_gray),
    .q   (cmd_wptr_sync)
  );

  csc_sync #(.WIDTH (PTR_W)) u_sync_fill_rptr (
    .clk (bs_clk),
    .d   (fill_rptr_gray),
    .q   (fill_rptr_sync)
  );

  always_ff @(posedge bs_clk) begin
    bs_reset_q  <= bs_reset;
    bs_reset_qq <= bs_reset_q;
    core_seen_q <= core_seen;
  end

  // --------------------------------------------------------------------------
  // Generation
  // --------------------------------------------------------------------------
  // Cleared while both resets are seen together. It advances when a core
  // reset is first seen outside a backing-store reset, and when the
  // backing-store reset ends while no core reset is seen.
  //
  // The store may hold a READ across any number of core resets, so the
  // generations of READs still unanswered at a core reset are kept with
  // their counts, and the generation skips them. With every record in use,
  // the core reset waits in retire_wait, sending no command, until a record
  // frees or the READs of the current generation are answered.
  logic [GEN_W-1:0]                generation;
  logic [OUT_W-1:0]                current_out;
  logic [OUT_W-1:0]                current_next;
  logic [OLD_GENS-1:0]             old_valid;
  logic [OLD_GENS-1:0][GEN_W-1:0]  old_gen;
  logic [OLD_GENS-1:0][OUT_W-1:0]  old_out;
  logic [OLD_GENS-1:0]             old_match;
  logic [OLD_GENS-1:0]             old_fill;
  logic [$clog2(OLD_GENS)-1:0]     old_free;
  logic                            old_room;
  logic                            collide;
  logic                            retire_event;
  logic                            retire_wait;
  logic                            retire;
  logic                            read_out;
  logic                            fill_valid_in;
  logic [GEN_W-1:0]                fill_generation;
  logic                            fill_current;

  for (genvar k = 0; k < OLD_GENS; k++) begin : g_old_match
    assign old_match[k] = old_valid[k] && (old_gen[k] == generation);
    assign old_fill[k]  = fill_valid_in && old_valid[k] && (old_gen[k] == fill_generation);
  end

  always_comb begin
    old_free = '0;
    for (int k = OLD_GENS - 1; k >= 0; k--) begin
      if (!old_valid[k]) begin
        old_free = $clog2(OLD_GENS)'(k);
      end
    end
  end

  assign old_room     = old_valid != '1;
  assign collide      = old_match != '0;
  assign fill_current = fill_valid_in && (fill_generation == generation) && !collide;
  assign current_next = current_out + OUT_W'(read_out) - OUT_W'(fill_current && (current_out != '0));
  assign retire_event = core_seen && !core_seen_q && !bs_reset_q;
  assign retire       = (retire_event || retire_wait) && (old_room || (current_next == '0));

  always_ff @(posedge bs_clk) begin
    if (bs_reset_q && core_seen) begin
      generation <= '0;
    end else if (retire || (collide && !retire_wait) || (bs_reset_qq && !bs_reset_q && !core_seen)) begin
      generation <= generation + 1'b1;
    end
  end

  always_ff @(posedge bs_clk) begin
    if (bs_reset_q) begin
      current_out <= '0;
      retire_wait <= 1'b0;
    end else begin
      current_out <= retire ? '0 : current_next;
      retire_wait <= (retire_event || retire_wait) && !retire;
    end
  end

  for (genvar k = 0; k < OLD_GENS; k++) begin : g_old
    logic take_record;

    assign take_record = retire && (current_next != '0) && (old_free == $clog2(OLD_GENS)'(k));

    always_ff @(posedge bs_clk) begin
      if (bs_reset_q) begin
        old_valid[k] <= 1'b0;
      end else if (take_record) begin
        old_valid[k] <= 1'b1;
      end else if (old_fill[k] && (old_out[k] == OUT_W'(1))) begin
        old_valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge bs_clk) begin
      if (take_record) begin
        old_gen[k] <= generation;
        old_out[k] <= current_next;
      end else if (old_fill[k]) begin
        old_out[k] <= old_out[k] - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command FIFO, read side
  // --------------------------------------------------------------------------
  // Each entry taken from the crossing holds the output slot for one cycle,
  // either as a command on the port or, for a resend mark or a void READ,
  // skipped without using a store credit. cmd_rptr counts the entries whose
  // slot cycle completed outside a backing-store reset and is the pointer the
  // core side sees; it moves by at most one a cycle, one edge after the slot
  // cycle, once bs_reset_q has decided whether the reset came before its end.
  // cmd_read runs one entry ahead while the slot is busy and falls back to
  // cmd_rptr on a backing-store reset, so the command in the slot is taken
  // again.
  logic [PTR_W-1:0]       cmd_wptr_view;
  logic [PTR_W-1:0]       cmd_rptr;
  logic [PTR_W-1:0]       cmd_rptr_next;
  logic [PTR_W-1:0]       cmd_read;
  logic                   evict_credit_q;
  logic [EVICT_CNT_W-1:0] evict_credits;
  logic [BSC_W-1:0]       command;
  logic                   skip;
  logic                   available;
  logic                   take;
  logic                   send;
  logic                   slot_busy;
  logic                   slot_was_busy;
  logic                   evict_valid_q;

  assign cmd_wptr_view = from_gray(cmd_wptr_sync);
  assign command       = cmd_entries[cmd_read[ADDR_W-1:0]*BSC_W +: BSC_W];
  assign skip          = cmd_void[cmd_read[ADDR_W-1:0]] || ((command[1:0] != BS_READ) && (command[1:0] != BS_WRITE));

  // Nothing is taken in the cycles in which the generation advances, so every
  // READ carries the generation that its fill is checked against.
  assign available = !bs_reset_q && !bs_reset_qq && !core_seen && !collide && !retire_wait
                     && (cmd_read != cmd_wptr_view);
  assign take      = available && (skip || (evict_credits != '0));
  assign send      = take && !skip;
  assign read_out  = send && (command[1:0] == BS_READ);

  always_comb begin
    cmd_rptr_next = cmd_rptr;
    if (core_seen) begin
      cmd_rptr_next = cmd_wptr_view;
    end else if (slot_was_busy && !bs_reset_q) begin
      cmd_rptr_next = cmd_rptr + 1'b1;
    end
  end

  always_ff @(posedge bs_clk) begin
    slot_was_busy <= slot_busy;
    cmd_rptr      <= cmd_rptr_next;
    cmd_rptr_gray <= to_gray(cmd_rptr_next);
    if (core_seen) begin
      cmd_read <= cmd_wptr_view;
    end else if (bs_reset_q) begin
      cmd_read <= cmd_rptr_next;
    end else if (take) begin
      cmd_read <= cmd_read + 1'b1;
    end
  end

  // The count saturates, so slots above its range stay unused
  always_ff @(posedge bs_clk) begin
    if (bs_reset) begin
      evict_credit_q <= 1'b0;
      evict_credits  <= '0;
    end else begin
      evict_credit_q <= bs_evict_credit;
      evict_credits  <= evict_credits + EVICT_CNT_W'(evict_credit_q && (evict_credits != '1)) - EVICT_CNT_W'(send);
    end
  end

  always_ff @(posedge bs_clk) begin
    if (bs_reset || core_seen) begin
      slot_busy     <= 1'b0;
      evict_valid_q <= 1'b0;
    end else begin
      slot_busy     <= take;
      evict_valid_q <= send;
    end
  end

  assign bs_evict_valid = evict_valid_q && bs_side_rst_n;

  // The generation is stamped on a READ as it leaves. A READ carries no
  // line, and a WRITE no entry or generation.
  logic is_read;

  assign is_read = (command[1:0] == BS_READ);

  always_ff @(posedge bs_clk) begin
    if (send) begin
      bs_evict_data <= {
        (BS_W - 31 - LINE_W)'(0),
        is_read ? LINE_W'(0) : command[23 +: LINE_W],
        command[9 +: DEST_W],
        is_read ? generation : GEN_W'(0),
        is_read ? command[2 +: ENTRY_W] : ENTRY_W'(0),
        command[1:0]
      };
    end
  end

  // --------------------------------------------------------------------------
  // Fill input
  // --------------------------------------------------------------------------
  logic                 fill_in_valid;
  logic [FILL_IN_W-1:0] fill_in;
  logic                 arrive;
  logic                 current;
  logic                 accept;
  logic                 drop;

  assign arrive          = bs_fill_valid && !bs_reset;
  assign fill_valid_in   = fill_in_valid;
  assign fill_generation = fill_in[7 +: GEN_W];
  assign current         = fill_current && !retire_wait;
  assign accept          = fill_in_valid && !core_seen && current;
  assign drop            = fill_in_valid && !accept;

  always_ff @(posedge bs_clk) begin
    if (bs_reset) begin
      fill_in_valid <= 1'b0;
    end else begin
      fill_in_valid <= arrive;
    end
  end

  always_ff @(posedge bs_clk) begin
    if (bs_fill_valid) begin
      fill_in <= bs_fill_data[FILL_IN_W-1:0];
    end
  end

  logic unused_fill_bits;
  assign unused_fill_bits = ^bs_fill_data[BS_W-1:FILL_IN_W];

  // --------------------------------------------------------------------------
  // Fill FIFO, write side
  // --------------------------------------------------------------------------
  // The write pointer is cleared while the core reset is seen; the core side
  // is then in flush and ignores it until it has settled. After a
  // backing-store reset the core side empties the crossing instead.
  logic [PTR_W-1:0] fill_wptr;
  logic [PTR_W-1:0] fill_wptr_next;

  always_comb begin
    fill_wptr_next = fill_wptr;
    if (core_seen) begin
      fill_wptr_next = '0;
    end else if (accept) begin
      fill_wptr_next = fill_wptr + 1'b1;
    end
  end

  always_ff @(posedge bs_clk) begin
    fill_wptr      <= fill_wptr_next;
    fill_wptr_gray <= to_gray(fill_wptr_next);
  end

  for (genvar e = 0; e < ASYNC_FIFO_DEPTH; e++) begin : g_fill_entry
    always_ff @(posedge bs_clk) begin
      if (accept && (fill_wptr[ADDR_W-1:0] == ADDR_W'(e))) begin
        fill_entries[e*BSF_W +: BSF_W] <= {fill_in[29 +: LINE_W], fill_in[15 +: DEST_W], fill_in[0 +: ENTRY_W]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill credits
  // --------------------------------------------------------------------------
  // A credit is given while the credits held by the store, the fill in the
  // input register and the FIFO level stay below BS_FILL_CREDITS, which is
  // one credit per fill consumed or dropped. granted falls one cycle after
  // the fill arrives, to keep the port off the counter; the fill is counted
  // twice in that cycle, which only delays a credit. The level is not used
  // while a core reset is seen, when every fill is dropped.
  logic [PTR_W-1:0]      level;
  logic [FILL_CNT_W-1:0] granted;
  logic [FILL_CNT_W-1:0] promised;
  logic                  give;
  logic                  credit_q;

  assign level    = core_seen ? '0 : (fill_wptr - from_gray(fill_rptr_sync));
  assign promised = granted + FILL_CNT_W'(level) + FILL_CNT_W'(fill_in_valid);
  assign give     = !bs_reset && (promised < FILL_CNT_W'(BS_FILL_CREDITS));

  always_ff @(posedge bs_clk) begin
    if (bs_reset) begin
      granted  <= '0;
      credit_q <= 1'b0;
    end else begin
      granted  <= granted + FILL_CNT_W'(give) - FILL_CNT_W'(fill_in_valid);
      credit_q <= give;
    end
  end

  assign bs_fill_credit = credit_q && bs_side_rst_n;

  // --------------------------------------------------------------------------
  // Dropped fills
  // --------------------------------------------------------------------------
  // Every dropped fill is counted, saturating. The increment is written as a
  // lookahead so that no carry ripples through the 32 bits.
  logic [CFG_DATA_W-1:0] dropped;
  logic [CFG_DATA_W-1:0] dropped_plus_one;

  always_comb begin
    for (int i = 0; i < CFG_DATA_W; i++) begin
      dropped_plus_one[i] = dropped[i] ^ ((dropped | (CFG_DATA_W'('1) << i)) == '1);
    end
  end

  always_ff @(posedge bs_clk) begin
    if (bs_reset) begin
      dropped <= '0;
    end else if (drop && (dropped != '1)) begin
      dropped <= dropped_plus_one;
    end
  end

  // The hold register changes only while the acknowledge is low
  always_ff @(posedge bs_clk) begin
    if (bs_reset) begin
      dropped_ack <= 1'b0;
    end else if (request_seen && !dropped_ack) begin
      dropped_ack <= 1'b1;
    end else if (!request_seen && dropped_ack) begin
      dropped_ack <= 1'b0;
    end
  end

  always_ff @(posedge bs_clk) begin
    if (!bs_reset_q && request_seen && !dropped_ack) begin
      dropped_hold <= dropped;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Assertions judge nothing before the first reset, since a simulation may
  // start every register at random. The flag drives no logic.
  logic checks_on = 1'b0;

  always_ff @(posedge bs_clk) begin
    if (!bs_side_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  fill_check : assert property (@(posedge bs_clk) disable iff (!checks_on || core_seen !== 1'b0)
    !(accept && (level == PTR_W'(ASYNC_FIFO_DEPTH))));

  record_check : assert property (@(posedge bs_clk) disable iff (!checks_on || bs_reset_q !== 1'b0)
    !(read_out && (current_out == OUT_W'(CAM_ENTRIES))));

  store_credit_check : assert property (@(posedge bs_clk) disable iff (!checks_on || bs_reset !== 1'b0)
    !(arrive && (granted == FILL_CNT_W'(fill_in_valid))));

endmodule
