// ============================================================================
// csc_hub_fab_lane.sv : fabric lane port register and credits
// ============================================================================

module csc_hub_fab_lane
  import csc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     lanes_open,

  input  logic                     fab_valid,
  input  logic [PORT_W-1:0]        fab_data,
  output logic                     fab_credit,

  // head of the lane, taken by the hub in the cycle after the transfer
  output logic [SUBBANK_COUNT-1:0] head_target,
  output logic [PORT_W-1:0]        head_data,
  input  logic                     dispatch_now,
  input  logic [2:0]               dispatched
);

  localparam int CREDIT_W = $clog2(FAB_CREDITS + 1);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  // The sub-bank is decoded before the port register, which keeps the hash
  // out of the dispatch cycle.
  logic                 arrive;
  logic [SUBBANK_W-1:0] index;
  logic [VOQ_W-1:0]     voq;
  logic [GRANT_W-1:0]   credits;

  assign arrive = fab_valid && port_rst_n;
  assign index  = subbank_of(fab_data[VOQ_LSB+CLASS_W +: DEST_W]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_target <= '0;
    end else begin
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        head_target[s] <= arrive && (index == SUBBANK_W'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      voq     <= fab_data[VOQ_LSB +: VOQ_W];
      credits <= fab_data[GRANT_W-1:0];
    end
  end

  // A grant's type field and the bits between VOQ and credits are ignored
  logic unused_fabric_bits;
  assign unused_fabric_bits = ^{fab_data[PORT_W-1:VOQ_LSB+VOQ_W], fab_data[VOQ_LSB-1:GRANT_W]};

  assign head_data = {OP_GRANT, voq, (VOQ_LSB - GRANT_W)'(0), credits};

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  // A credit returns when a grant of this lane leaves the hub for its
  // sub-bank, so the lane never holds more than FAB_CREDITS grants in the hub
  // and every lane FIFO can take it. The pulse is sent in the cycle of the
  // dispatch, which keeps the loop at three cycles, while the count of owed
  // credits follows the registered dispatches; owed is -1 in the cycle after
  // a pulse that was sent ahead of its count. The lane starts owing
  // FAB_CREDITS and sends them once the lanes open.
  logic signed [CREDIT_W:0] owed;
  logic signed [CREDIT_W:0] pending;
  logic                     send;
  logic                     credit_q;

  assign pending = owed + $signed({1'b0, CREDIT_W'(dispatched)});
  assign send    = lanes_open && ((pending > 0) || dispatch_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed     <= (CREDIT_W + 1)'(FAB_CREDITS);
      credit_q <= 1'b0;
    end else begin
      owed     <= pending - $signed((CREDIT_W + 1)'(send));
      credit_q <= send;
    end
  end

  assign fab_credit = credit_q && port_rst_n;

  // Assertions judge nothing before the first reset, since a simulation may
  // start every register at random. The flag drives no logic.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  owed_check : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    (owed >= -1) && (owed <= (CREDIT_W + 1)'(FAB_CREDITS)));

endmodule
