// ============================================================================
// csc_miss_mreq_buffer.sv : one bank's mreq input buffer
// ============================================================================

module csc_miss_mreq_buffer
  import csc_pkg::*;
#(
  parameter int HEAD_W = 65
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              mreq_valid,
  input  logic [MREQ_W-1:0] mreq_data,
  output logic              mreq_credit,

  output logic              head_valid,
  output logic [HEAD_W-1:0] head_data,
  input  logic              head_pop,

  output logic [LINE_W-1:0] line_data,
  input  logic              line_pop
);

  function automatic int index_width(input int count);
    int width;
    width = 1;
    while ((2 ** width) < count) begin
      width = width + 1;
    end
    return width;
  endfunction

  // The engine sends a FILL to a sub-bank only after the previous one's LATE
  // has issued, so at most this many EVICT lines wait here.
  localparam int LINE_DEPTH = SUB_BANKS * FILL_SLOTS;
  localparam int HEAD_PTR_W = index_width(MREQ_DEPTH);
  localparam int LINE_PTR_W = index_width(LINE_DEPTH);

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------
  logic              in_valid;
  logic [MREQ_W-1:0] in_data;
  logic              in_clk;

  csc_icg u_in_icg (
    .clk       (clk),
    .enable    (mreq_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= mreq_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mreq_valid;
    end
  end

  logic in_evict;

  assign in_evict = in_valid && (in_data[1:0] == MREQ_EVICT);

  // --------------------------------------------------------------------------
  // Message FIFO
  // --------------------------------------------------------------------------
  logic [MREQ_DEPTH-1:0][HEAD_W-1:0] head_slot;
  logic [HEAD_PTR_W-1:0]             head_write;
  logic [HEAD_PTR_W-1:0]             head_read;
  logic [HEAD_PTR_W:0]               head_count;

  for (genvar i = 0; i < MREQ_DEPTH; i++) begin : g_head
    logic slot_clk;

    csc_icg u_icg (
      .clk       (clk),
      .enable    (in_valid && (head_write == HEAD_PTR_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [HEAD_W-1:0] value;

    always_ff @(posedge slot_clk) begin
      value <= in_data[HEAD_W-1:0];
    end

    assign head_slot[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_write <= '0;
      head_read  <= '0;
      head_count <= '0;
    end else begin
      if (in_valid) begin
        head_write <= (head_write == HEAD_PTR_W'(MREQ_DEPTH - 1)) ? '0 : head_write + 1'b1;
      end
      if (head_pop) begin
        head_read <= (head_read == HEAD_PTR_W'(MREQ_DEPTH - 1)) ? '0 : head_read + 1'b1;
      end
      head_count <= head_count + (HEAD_PTR_W + 1)'(in_valid) - (HEAD_PTR_W + 1)'(head_pop);
    end
  end

  assign head_valid = head_count != '0;

  // the depth need not be a power of two
  always_comb begin
    head_data = '0;
    for (int i = 0; i < MREQ_DEPTH; i++) begin
      if (head_read == HEAD_PTR_W'(i)) begin
        head_data = head_slot[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // EVICT line FIFO
  // --------------------------------------------------------------------------
  logic [LINE_DEPTH-1:0][LINE_W-1:0] line_slot;
  logic [LINE_PTR_W-1:0]             line_write;
  logic [LINE_PTR_W-1:0]             line_read;
  logic [LINE_PTR_W:0]               line_count;

  for (genvar i = 0; i < LINE_DEPTH; i++) begin : g_line
    logic slot_clk;

    csc_icg u_icg (
      .clk       (clk),
      .enable    (in_evict && (line_write == LINE_PTR_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [LINE_W-1:0] value;

    always_ff @(posedge slot_clk) begin
      value <= in_data[MREQ_W-1:17];
    end

    assign line_slot[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write <= '0;
      line_read  <= '0;
      line_count <= '0;
    end else begin
      if (in_evict) begin
        line_write <= (line_write == LINE_PTR_W'(LINE_DEPTH - 1)) ? '0 : line_write + 1'b1;
      end
      if (line_pop) begin
        line_read <= (line_read == LINE_PTR_W'(LINE_DEPTH - 1)) ? '0 : line_read + 1'b1;
      end
      line_count <= line_count + (LINE_PTR_W + 1)'(in_evict) - (LINE_PTR_W + 1)'(line_pop);
    end
  end

  always_comb begin
    line_data = '0;
    for (int i = 0; i < LINE_DEPTH; i++) begin
      if (line_read == LINE_PTR_W'(i)) begin
        line_data = line_slot[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit back per message taken
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_credit <= 1'b0;
    end else begin
      mreq_credit <= head_pop;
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

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
                   !(in_valid && !head_pop && head_count == (HEAD_PTR_W + 1)'(MREQ_DEPTH)));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
                   !(in_evict && !line_pop && line_count == (LINE_PTR_W + 1)'(LINE_DEPTH)));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(head_pop && head_count == '0));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(line_pop && line_count == '0));

endmodule
