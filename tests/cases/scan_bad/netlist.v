// ============================================================================
// netlist.v : two scan chains, one flop with its scan enable tied low
// ============================================================================

module chain_case (clk, scan_en, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input [3:0] d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q0_bar;
 wire q1;
 wire q2;
 wire q3;
 wire tied_low;

 SDFHx1_ASAP7_75t_L flop0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 INVx1_ASAP7_75t_R inverter0 (.A(q0), .Y(q0_bar));
 SDFHx1_ASAP7_75t_SL flop1 (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(q0_bar), .QN(q1));
 BUFx2_ASAP7_75t_R buffer1 (.A(q1), .Y(scan_out[0]));

 // The second flop of chain 1 captures its functional input in shift.
 TIELOx1_ASAP7_75t_R tie (.L(tied_low));
 SDFHx1_ASAP7_75t_R flop2 (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
 SDFHx1_ASAP7_75t_R flop3 (.CLK(clk), .D(d[3]), .SE(tied_low), .SI(q2), .QN(q3));
 assign scan_out[1] = q3;

endmodule
