// ============================================================================
// csc_hub_fifo.sv : lane FIFO for one source lane and sub-bank
// ============================================================================

module csc_hub_fifo #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       write,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,

  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int CNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] wr_ptr;
  logic [CNT_W-1:0] count_next;

  assign count_next = count + CNT_W'(push) - CNT_W'(pop);

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(DEPTH - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Pointers and level
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      count  <= '0;
    end else begin
      if (pop) begin
        rd_ptr <= next_ptr(rd_ptr);
      end
      if (push) begin
        wr_ptr <= next_ptr(wr_ptr);
      end
      count <= count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  // The entry at wr_ptr is always free, so it may be written by an operation
  // that is then not pushed; this keeps the late push decision off the write
  // enable.
  always_ff @(posedge clk) begin
    if (write) begin
      entry[wr_ptr] <= push_data;
    end
  end

  assign head_data = entry[rd_ptr];

  // Assertions judge nothing before the first reset, since a simulation may
  // start every register at random. The flag drives no logic.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  write_check : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(push && !write));

  push_check : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(push && !pop && (count == CNT_W'(DEPTH))));

  pop_check : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(pop && (count == '0)));

endmodule
