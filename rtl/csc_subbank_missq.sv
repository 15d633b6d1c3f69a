// ============================================================================
// csc_subbank_missq.sv : sub-bank queue of messages to the miss engine
// ============================================================================

// Holds MISS and fill records in pipeline order. Every operation reserves a
// slot here at issue, so a push at S4 never finds the queue full, and the
// engine's credits are spent only as messages leave.
module csc_subbank_missq
  import csc_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              push,
  input  logic              push_fill,
  input  logic [DEST_W-1:0] push_dest,
  input  logic [PORT_W-1:0] push_op,
  input  logic              pop,

  output logic              head_valid,
  output logic              head_fill,
  output logic [DEST_W-1:0] head_dest,
  output logic [PORT_W-1:0] head_op
);

  localparam int PTR_W  = $clog2(DEPTH);
  localparam int ITEM_W = 1 + DEST_W + PORT_W;

  logic [ITEM_W-1:0] entry [DEPTH];
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W:0]    count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      read_ptr  <= read_ptr + PTR_W'(pop);
      write_ptr <= write_ptr + PTR_W'(push);
      count     <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [ITEM_W-1:0] value;

    csc_icg u_icg (
      .clk       (clk),
      .enable    (push && write_ptr == PTR_W'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {push_fill, push_dest, push_op};
    end

    assign entry[i] = value;
  end

  // Assertions judge nothing before the first reset, since a simulation may
  // start every register at random. The flag drives no logic.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(push && !pop && count == (PTR_W+1)'(DEPTH)));

  assign head_valid = count != '0;
  assign head_fill  = entry[read_ptr][ITEM_W-1];
  assign head_dest  = entry[read_ptr][PORT_W +: DEST_W];
  assign head_op    = entry[read_ptr][PORT_W-1:0];

endmodule
