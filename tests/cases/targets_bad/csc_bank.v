// ============================================================================
// csc_bank.v : a few cells, far below the utilization target
// ============================================================================

module csc_bank (clk, d, q);
  input clk;
  input d;
  output q;

  wire n0;

  DFFHQNx1_ASAP7_75t_L flop0 (.CLK(clk), .D(d), .QN(n0));
  INVx1_ASAP7_75t_R inverter0 (.A(n0), .Y(q));
endmodule
