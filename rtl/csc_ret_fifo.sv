// ============================================================================
// csc_ret_fifo.sv : message receive FIFO of one sub-bank
// ============================================================================

module csc_ret_fifo
  import csc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              msg_valid,
  input  logic [PORT_W-1:0] msg_data,
  output logic              msg_credit,

  input  logic              pop,
  output logic              head_valid,
  output logic [PORT_W-1:0] head_data
);

  localparam int PTR_W = (MSG_CREDITS > 1) ? $clog2(MSG_CREDITS) : 1;
  localparam int CNT_W = $clog2(MSG_CREDITS + 1);

  logic [PORT_W-1:0] entry [MSG_CREDITS];
  logic [PTR_W-1:0]  rd_ptr;
  logic [PTR_W-1:0]  wr_ptr;
  logic [CNT_W-1:0]  count;
  logic [CNT_W-1:0]  count_next;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(MSG_CREDITS - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  assign count_next = count + CNT_W'(msg_valid) - CNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr     <= '0;
      wr_ptr     <= '0;
      count      <= '0;
      head_valid <= 1'b0;
      msg_credit <= 1'b0;
    end else begin
      if (pop) begin
        rd_ptr <= next_ptr(rd_ptr);
      end
      if (msg_valid) begin
        wr_ptr <= next_ptr(wr_ptr);
      end
      count      <= count_next;
      head_valid <= (count_next != '0);
      msg_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (msg_valid) begin
      entry[wr_ptr] <= msg_data;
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

  // A bank sends only against a credit
  overflow_check : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(msg_valid && !pop && (count == CNT_W'(MSG_CREDITS))));

  pop_check : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(pop && !head_valid));

endmodule
