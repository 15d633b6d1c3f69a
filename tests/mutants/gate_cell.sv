// ============================================================================
// gate_cell.sv : clock-gate cell model for the bound-check runs
// ============================================================================

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic state;

  always_latch begin
    if (!CLK) begin
      state = ENA | SE;
    end
  end

  assign GCLK = CLK & state;

endmodule
