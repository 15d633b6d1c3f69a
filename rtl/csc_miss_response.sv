// ============================================================================
// csc_miss_response.sv : mrsp output registers, one per bank
// ============================================================================

module csc_miss_response
  import csc_pkg::*;
#(
  parameter int BANK_W = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     msg_valid,
  input  logic [BANK_W-1:0]        msg_bank,
  input  logic [MRSP_W-1:0]        msg_data,
  input  logic [BANKS-1:0]         msg_load,

  output logic [BANKS-1:0]         mrsp_valid,
  output logic [BANKS*MRSP_W-1:0]  mrsp_data
);

  // The data clock is enabled early, from the kind of work, and the valid bit
  // alone waits for the message decision.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic data_clk;

    csc_icg u_icg (
      .clk       (clk),
      .enable    (msg_load[b]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    logic [MRSP_W-1:0] value;

    always_ff @(posedge data_clk) begin
      value <= msg_data;
    end

    assign mrsp_data[b * MRSP_W +: MRSP_W] = value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mrsp_valid[b] <= 1'b0;
      end else begin
        mrsp_valid[b] <= msg_valid && (msg_bank == BANK_W'(b));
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

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(msg_valid && !msg_load[msg_bank]));

endmodule
