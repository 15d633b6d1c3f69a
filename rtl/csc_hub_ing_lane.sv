// ============================================================================
// csc_hub_ing_lane.sv : ingress lane port register, ready and packet hold
// ============================================================================

module csc_hub_ing_lane
  import csc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     lanes_open,

  input  logic                     ing_valid,
  input  logic [PORT_W-1:0]        ing_data,
  output logic                     ing_ready,

  // head of the lane, taken by the hub in the cycle after the transfer
  output logic [SUBBANK_COUNT-1:0] head_target,
  output logic                     head_bad,
  output logic [PORT_W-1:0]        head_data,
  input  logic                     room_one,
  input  logic                     room_two,

  // configuration packet parked for the decoder
  output logic                     hold_valid,
  output logic [PORT_W-1:0]        hold_data,
  input  logic                     hold_taken
);

  function automatic logic is_cfg(input logic [2:0] kind);
    return (kind == OP_CFG_WRITE) || (kind == OP_CFG_READ);
  endfunction

  function automatic logic is_data(input logic [2:0] kind);
    return (kind == OP_REQUEST) || (kind == OP_VOQ_READ) || (kind == OP_VOQ_WRITE);
  endfunction

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  // The kind and the sub-bank of an operation are decoded before the port
  // register, which keeps the hash out of the dispatch cycle.
  logic                 ready_q;
  logic                 arrive;
  logic [2:0]           kind;
  logic [SUBBANK_W-1:0] index;
  logic                 head_cfg;

  // The registered ready is forced low as soon as the reset is asserted.
  assign ing_ready = ready_q && port_rst_n;
  assign arrive    = ing_valid && ing_ready;
  assign kind      = ing_data[TYPE_LSB +: 3];
  assign index     = subbank_of(ing_data[VOQ_LSB+CLASS_W +: DEST_W]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_target <= '0;
      head_cfg    <= 1'b0;
      head_bad    <= 1'b0;
    end else begin
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        head_target[s] <= arrive && is_data(kind) && (index == SUBBANK_W'(s));
      end
      head_cfg <= arrive && is_cfg(kind);
      head_bad <= arrive && !is_data(kind) && !is_cfg(kind);
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      head_data <= ing_data;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration hold
  // --------------------------------------------------------------------------
  logic hold_next;

  assign hold_next = (hold_valid && !hold_taken) || head_cfg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_cfg) begin
      hold_data <= head_data;
    end
  end

  // --------------------------------------------------------------------------
  // Ready for the next cycle
  // --------------------------------------------------------------------------
  // A transfer accepted now reaches the lane FIFOs one cycle later, so ready
  // keeps room in every FIFO of the lane for the head, this cycle's arrival
  // and one more. A configuration packet closes the lane until the hold is
  // free again.
  logic fifo_ok;
  logic hold_ok;

  assign fifo_ok = arrive ? room_two : room_one;
  assign hold_ok = !hold_next && !(arrive && is_cfg(kind));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= lanes_open && fifo_ok && hold_ok;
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

  hold_check : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(head_cfg && hold_valid && !hold_taken));

endmodule
