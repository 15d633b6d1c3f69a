// ============================================================================
// csc_subbank_outq.sv : sub-bank output FIFO and message lane
// ============================================================================

// Takes up to two pipeline messages and one engine message a cycle. When the
// FIFO is empty the first message goes straight to the lane register.
module csc_subbank_outq
  import csc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        pipe_valid,
  input  logic [PORT_W-1:0] pipe_first,
  input  logic [PORT_W-1:0] pipe_second,
  input  logic              engine_valid,
  input  logic [PORT_W-1:0] engine_message,

  output logic              msg_valid,
  output logic [PORT_W-1:0] msg_data,
  input  logic              msg_credit,

  output logic              engine_credit,
  output logic              pipe_sent
);

  localparam int DEPTH  = OUT_FIFO_DEPTH;
  localparam int PTR_W  = $clog2(DEPTH);
  localparam int ITEM_W = PORT_W + 1;

  // --------------------------------------------------------------------------
  // Push list, pipeline messages first
  // --------------------------------------------------------------------------
  logic [ITEM_W-1:0] push_item [3];
  logic [1:0]        push_count;

  always_comb begin
    push_item[0] = {1'b0, pipe_first};
    push_item[1] = {1'b0, pipe_second};
    push_item[2] = {1'b1, engine_message};
    if (!pipe_valid[0]) begin
      push_item[0] = {1'b1, engine_message};
    end else if (!pipe_valid[1]) begin
      push_item[1] = {1'b1, engine_message};
    end
  end

  assign push_count = 2'(pipe_valid[0]) + 2'(pipe_valid[1]) + 2'(engine_valid);

  // --------------------------------------------------------------------------
  // Send against lane credits
  // --------------------------------------------------------------------------
  logic [ITEM_W-1:0] entry [DEPTH];
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W:0]    count;
  logic [2:0]        credits;
  logic              stored;
  logic              send;
  logic              bypass;
  logic [ITEM_W-1:0] send_item;
  logic [1:0]        store_count;
  logic [ITEM_W-1:0] store_item [4];

  assign stored    = count != '0;
  assign send      = credits != '0 && (stored || push_count != '0);
  assign bypass    = send && !stored;
  assign send_item = stored ? entry[read_ptr] : push_item[0];
  assign pipe_sent = send && !send_item[PORT_W];

  assign store_count = push_count - 2'(bypass);

  always_comb begin
    store_item[0] = push_item[0];
    store_item[1] = push_item[1];
    store_item[2] = push_item[2];
    store_item[3] = '0;
    if (bypass) begin
      store_item[0] = push_item[1];
      store_item[1] = push_item[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
      credits   <= 3'(MSG_CREDITS);
    end else begin
      read_ptr  <= read_ptr + PTR_W'(send && stored);
      write_ptr <= write_ptr + PTR_W'(store_count);
      count     <= count + (PTR_W+1)'(store_count) - (PTR_W+1)'(send && stored);
      credits   <= credits - 3'(send) + 3'(msg_credit);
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

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) count <= (PTR_W+1)'(DEPTH));

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [PTR_W-1:0] offset;
    logic             write;
    logic             entry_clk;
    logic [ITEM_W-1:0] value;

    assign offset = PTR_W'(i) - write_ptr;
    assign write  = {{(PTR_W-2){1'b0}}, store_count} > offset;

    csc_icg u_icg (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= store_item[offset[1:0]];
    end

    assign entry[i] = value;
  end

  // --------------------------------------------------------------------------
  // Lane register
  // --------------------------------------------------------------------------
  logic lane_clk;

  csc_icg u_icg_lane (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    msg_data <= send_item[PORT_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid <= 1'b0;
    end else begin
      msg_valid <= send;
    end
  end

  // --------------------------------------------------------------------------
  // Engine slot credits
  // --------------------------------------------------------------------------
  // Each engine message that leaves frees one of the slots lent to the engine.
  logic [2:0] engine_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_owed   <= 3'(ENGINE_MSG_SLOTS);
      engine_credit <= 1'b0;
    end else begin
      engine_owed   <= engine_owed - 3'(engine_owed != '0) + 3'(send && send_item[PORT_W]);
      engine_credit <= engine_owed != '0;
    end
  end

endmodule
