// ============================================================================
// csc_subbank_opq.sv : sub-bank input queue from the hub
// ============================================================================

// The hub sends only against op_credit, so a push never finds the queue full.
module csc_subbank_opq
  import csc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              push,
  input  logic [PORT_W-1:0] push_data,
  input  logic              pop,

  output logic [2:0]        count,
  output logic [PORT_W-1:0] head,
  output logic [PORT_W-1:0] next
);

  localparam int DEPTH = OP_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  logic [PORT_W-1:0] entry [DEPTH];
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  next_ptr;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      read_ptr  <= read_ptr + PTR_W'(pop);
      write_ptr <= write_ptr + PTR_W'(push);
      count     <= count + 3'(push) - 3'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_ptr == PTR_W'(i)) begin
        entry[i] <= push_data;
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

  // The hub holds at most OP_CREDITS operations.
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(push && !pop && count == 3'(DEPTH)));

  assign next_ptr = read_ptr + 1'b1;
  assign head     = entry[read_ptr];
  assign next     = entry[next_ptr];

endmodule
