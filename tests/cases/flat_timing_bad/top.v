// ============================================================================
// top.v : top with one partition between two registers
// ============================================================================

module top (clk, a, y);
  input clk;
  input a;
  output y;

  wire to_part;
  wire from_part;

  DFFHQNx1_ASAP7_75t_L sender (.CLK(clk), .D(a), .QN(to_part));
  part u_part (.clk(clk), .in_data(to_part), .out_data(from_part));
  DFFHQNx1_ASAP7_75t_L receiver (.CLK(clk), .D(from_part), .QN(y));
endmodule
