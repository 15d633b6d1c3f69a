// ============================================================================
// part.v : partition with a register path of eight inverters
// ============================================================================

module part (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;

  wire launch;
  wire [7:0] stage;

  DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(in_data), .QN(launch));
  INVx1_ASAP7_75t_R inverter0 (.A(launch), .Y(stage[0]));
  INVx1_ASAP7_75t_R inverter1 (.A(stage[0]), .Y(stage[1]));
  INVx1_ASAP7_75t_R inverter2 (.A(stage[1]), .Y(stage[2]));
  INVx1_ASAP7_75t_R inverter3 (.A(stage[2]), .Y(stage[3]));
  INVx1_ASAP7_75t_R inverter4 (.A(stage[3]), .Y(stage[4]));
  INVx1_ASAP7_75t_R inverter5 (.A(stage[4]), .Y(stage[5]));
  INVx1_ASAP7_75t_R inverter6 (.A(stage[5]), .Y(stage[6]));
  INVx1_ASAP7_75t_R inverter7 (.A(stage[6]), .Y(stage[7]));
  DFFHQNx1_ASAP7_75t_L last (.CLK(clk), .D(stage[7]), .QN(out_data));
endmodule
