// ============================================================================
// csc_miss_msg_credit.sv : output-FIFO credits lent by the banks
// ============================================================================

module csc_miss_msg_credit
  import csc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [SUBBANK_COUNT-1:0] credit_pulse,
  input  logic [SUBBANK_COUNT-1:0] take_pipe,
  input  logic [SUBBANK_COUNT-1:0] take_replay,
  input  logic [SUBBANK_COUNT-1:0] unused,
  output logic [SUBBANK_COUNT-1:0] available
);

  localparam int TALLY_W = 4;

  logic [SUBBANK_COUNT-1:0][TALLY_W-1:0] count;

  for (genvar s = 0; s < SUBBANK_COUNT; s++) begin : g_subbank
    assign available[s] = count[s] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[s] <= '0;
      end else begin
        count[s] <= count[s] + TALLY_W'(credit_pulse[s]) + TALLY_W'(unused[s])
                  - TALLY_W'(take_pipe[s]) - TALLY_W'(take_replay[s]);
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

    // credits are conserved, so the count never passes the lent slots
    assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) count[s] <= TALLY_W'(ENGINE_MSG_SLOTS));
  end

endmodule
