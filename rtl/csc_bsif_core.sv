// ============================================================================
// csc_bsif_core.sv : backing-store interface, core clock side
// ============================================================================

module csc_bsif_core
  import csc_pkg::*;
#(
  parameter int PTR_W = 4
) (
  input  logic                              clk,
  input  logic                              core_rst_n,

  // miss engine
  input  logic                              bsc_valid,
  input  logic [BSC_W-1:0]                  bsc_data,
  output logic                              bsc_credit,
  output logic                              bsf_valid,
  output logic [BSF_W-1:0]                  bsf_data,
  input  logic                              bsf_credit,
  output logic                              bsf_resend,
  output logic [CFG_DATA_W-1:0]             bs_dropped,

  // to the store side
  output logic                              core_in_reset,
  output logic [PTR_W-1:0]                  cmd_wptr_gray,
  output logic [ASYNC_FIFO_DEPTH*BSC_W-1:0] cmd_entries,
  output logic [ASYNC_FIFO_DEPTH-1:0]       cmd_void,
  output logic [PTR_W-1:0]                  fill_rptr_gray,
  output logic                              dropped_request,

  // from the store side
  input  logic                              store_sees_reset,
  input  logic                              store_in_reset,
  input  logic [PTR_W-1:0]                  cmd_rptr_gray,
  input  logic [PTR_W-1:0]                  fill_wptr_gray,
  input  logic [ASYNC_FIFO_DEPTH*BSF_W-1:0] fill_entries,
  input  logic [CFG_DATA_W-1:0]             dropped_hold,
  input  logic                              dropped_ack
);

  localparam int ADDR_W    = PTR_W - 1;
  localparam int HELD_W    = PTR_W + 1;
  localparam int BSF_CNT_W = $clog2(BSF_CREDITS + 1);
  localparam int MARK_W    = 3;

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
  // Synchronizers from bs_clk
  // --------------------------------------------------------------------------
  logic             store_ack;
  logic             store_reset_seen;
  logic             dropped_ack_seen;
  logic [PTR_W-1:0] cmd_rptr_sync;
  logic [PTR_W-1:0] fill_wptr_sync;

  csc_sync #(.WIDTH (1)) u_sync_ack (
    .clk (clk),
    .d   (store_sees_reset),
    .q   (store_ack)
  );

  csc_sync #(.WIDTH (1)) u_sync_store_reset (
    .clk (clk),
    .d   (store_in_reset),
    .q   (store_reset_seen)
  );

  csc_sync #(.WIDTH (1)) u_sync_dropped_ack (
    .clk (clk),
    .d   (dropped_ack),
    .q   (dropped_ack_seen)
  );

  csc_sync #(.WIDTH (PTR_W)) u_sync_cmd_rptr (
    .clk (clk),
    .d   (cmd_rptr_gray),
    .q   (cmd_rptr_sync)
  );

  csc_sync #(.WIDTH (PTR_W)) u_sync_fill_wptr (
    .clk (clk),
    .d   (fill_wptr_gray),
    .q   (fill_wptr_sync)
  );

  // --------------------------------------------------------------------------
  // Core reset handshake
  // --------------------------------------------------------------------------
  // The core side stays in flush until the store side has stopped seeing the
  // core reset. The command write pointer is cleared only once the store side
  // sees the reset, because the store side then ignores the pointer while it
  // settles and cannot deliver a half-seen command.
  //
  // The reset is asserted asynchronously. Registers that keep their value
  // across it see it only through core_reset_q, which decides once an edge
  // whether the reset came before that edge.
  logic flush;
  logic core_reset_q;
  logic flush_q;

  assign core_in_reset = !core_rst_n;
  assign flush         = !core_rst_n || store_ack;
  assign flush_q       = core_reset_q || store_ack;

  always_ff @(posedge clk) begin
    core_reset_q <= !core_rst_n;
  end

  // --------------------------------------------------------------------------
  // Backing-store reset: resend and void window
  // --------------------------------------------------------------------------
  // Every READ in the command crossing when the backing-store reset is seen,
  // and every READ taken afterwards until the engine has answered each
  // bsf_resend pulse with its mark, is void: the store side skips it. The
  // engine resends those READs after the mark.
  logic              store_reset_seen_q;
  logic              resend_now;
  logic [MARK_W-1:0] marks_due;
  logic              void_window;
  logic              cmd_write;
  logic [1:0]        cmd_kind;
  logic              mark_in;

  assign resend_now  = store_reset_seen_q && !store_reset_seen && !flush_q;
  assign void_window = store_reset_seen || store_reset_seen_q || (marks_due != '0);
  assign cmd_write   = bsc_valid && !flush_q;
  assign cmd_kind    = bsc_data[1:0];
  assign mark_in     = cmd_write && (cmd_kind == BS_MARK);

  always_ff @(posedge clk) begin
    store_reset_seen_q <= store_reset_seen;
    if (flush_q) begin
      bsf_resend <= 1'b0;
      marks_due  <= '0;
    end else begin
      bsf_resend <= resend_now;
      marks_due  <= marks_due + MARK_W'(resend_now) - MARK_W'(mark_in);
    end
  end

  // --------------------------------------------------------------------------
  // Command FIFO, write side
  // --------------------------------------------------------------------------
  logic [PTR_W-1:0] cmd_wptr;
  logic [PTR_W-1:0] cmd_wptr_next;

  always_comb begin
    cmd_wptr_next = cmd_wptr;
    if (core_reset_q && store_ack) begin
      cmd_wptr_next = '0;
    end else if (cmd_write) begin
      cmd_wptr_next = cmd_wptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    cmd_wptr      <= cmd_wptr_next;
    cmd_wptr_gray <= to_gray(cmd_wptr_next);
  end

  for (genvar e = 0; e < ASYNC_FIFO_DEPTH; e++) begin : g_cmd_entry
    logic here;
    logic held_read;

    assign here      = cmd_write && (cmd_wptr[ADDR_W-1:0] == ADDR_W'(e));
    assign held_read = (cmd_entries[e*BSC_W +: 2] == BS_READ);

    always_ff @(posedge clk) begin
      if (here) begin
        cmd_entries[e*BSC_W +: BSC_W] <= bsc_data;
      end
    end

    // A void bit only rises while the store side is in reset or sees an entry
    // that is already void, so it never changes under a read on bs_clk.
    always_ff @(posedge clk) begin
      if (here) begin
        cmd_void[e] <= void_window && (cmd_kind == BS_READ);
      end else if (store_reset_seen && held_read) begin
        cmd_void[e] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command credits
  // --------------------------------------------------------------------------
  // A credit goes back as soon as the crossing has room for every credit the
  // engine then holds; held counts those credits, and the crossing level is
  // taken from the delayed view of the read pointer.
  logic [PTR_W-1:0]  cmd_rptr_view;
  logic [PTR_W-1:0]  level;
  logic [HELD_W-1:0] held;
  logic              give;

  assign cmd_rptr_view = from_gray(cmd_rptr_sync);
  assign level         = cmd_wptr - cmd_rptr_view;
  assign give          = !flush && (held < HELD_W'(BSC_CREDITS)) && ((held + HELD_W'(level)) < HELD_W'(ASYNC_FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (flush) begin
      held       <= HELD_W'(BSC_CREDITS);
      bsc_credit <= 1'b0;
    end else begin
      held       <= held + HELD_W'(give) - HELD_W'(cmd_write);
      bsc_credit <= give;
    end
  end

  // --------------------------------------------------------------------------
  // Fill FIFO, read side
  // --------------------------------------------------------------------------
  // While either reset is seen the read pointer follows the write pointer,
  // which drops every fill in the crossing.
  logic [PTR_W-1:0]     fill_rptr;
  logic [PTR_W-1:0]     fill_rptr_next;
  logic [PTR_W-1:0]     fill_wptr_view;
  logic [BSF_CNT_W-1:0] bsf_count;
  logic                 fill_flush;
  logic                 send;

  assign fill_wptr_view = from_gray(fill_wptr_sync);
  assign fill_flush     = flush_q || store_reset_seen;
  assign send           = !fill_flush && (fill_rptr != fill_wptr_view) && (bsf_count != '0);

  always_comb begin
    fill_rptr_next = fill_rptr;
    if (fill_flush) begin
      fill_rptr_next = fill_wptr_view;
    end else if (send) begin
      fill_rptr_next = fill_rptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    fill_rptr      <= fill_rptr_next;
    fill_rptr_gray <= to_gray(fill_rptr_next);
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      bsf_valid <= 1'b0;
      bsf_count <= BSF_CNT_W'(BSF_CREDITS);
    end else begin
      bsf_valid <= send;
      bsf_count <= bsf_count + BSF_CNT_W'(bsf_credit) - BSF_CNT_W'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      bsf_data <= fill_entries[fill_rptr[ADDR_W-1:0]*BSF_W +: BSF_W];
    end
  end

  // --------------------------------------------------------------------------
  // Dropped fill count
  // --------------------------------------------------------------------------
  // The count lives on bs_clk. It is fetched by a request and acknowledge
  // pair, and dropped_hold is stable while the acknowledge is high.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dropped_request <= 1'b0;
    end else if (!dropped_request && !dropped_ack_seen) begin
      dropped_request <= 1'b1;
    end else if (dropped_request && dropped_ack_seen) begin
      dropped_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dropped_request && dropped_ack_seen) begin
      bs_dropped <= dropped_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Assertions judge nothing before the first reset, since a simulation may
  // start every register at random. The flag drives no logic.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // The engine sends nothing while the store side may still flush, which holds
  // because no miss can occur before the tag clear ends.
  quiet_check : assert property (@(posedge clk) disable iff (!checks_on || core_rst_n !== 1'b1)
    !(bsc_valid && store_ack));

  level_check : assert property (@(posedge clk) disable iff (!checks_on || flush !== 1'b0)
    !(cmd_write && (level == PTR_W'(ASYNC_FIFO_DEPTH))));

  held_check : assert property (@(posedge clk) disable iff (!checks_on || flush !== 1'b0)
    !(cmd_write && (held == '0)));

  bsf_check : assert property (@(posedge clk) disable iff (!checks_on || flush !== 1'b0)
    bsf_count <= BSF_CNT_W'(BSF_CREDITS));

endmodule
