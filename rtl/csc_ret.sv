// ============================================================================
// csc_ret.sv : message receive FIFOs, return arbiter and output lanes
// ============================================================================

module csc_ret
  import csc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,

  input  logic [SUBBANK_COUNT-1:0]        msg_valid,
  input  logic [SUBBANK_COUNT*PORT_W-1:0] msg_data,
  output logic [SUBBANK_COUNT-1:0]        msg_credit,

  input  logic                            cfg_msg_valid,
  input  logic                            cfg_msg_arriving,
  input  logic [PORT_W-1:0]               cfg_msg_data,
  output logic                            cfg_msg_taken,

  output logic [LANES-1:0]                elig_valid,
  output logic [LANES*PORT_W-1:0]         elig_data,
  input  logic [LANES-1:0]                elig_ready
);

  localparam int SOURCES = SUBBANK_COUNT + 1;

  // --------------------------------------------------------------------------
  // Sources: sub-banks, then the configuration decoder
  // --------------------------------------------------------------------------
  logic [SOURCES-1:0] source_valid;
  logic [PORT_W-1:0]  source_data [SOURCES];
  logic [SOURCES-1:0] grant;

  for (genvar s = 0; s < SUBBANK_COUNT; s++) begin : g_subbank
    csc_ret_fifo u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .msg_valid  (msg_valid[s]),
      .msg_data   (msg_data[s*PORT_W +: PORT_W]),
      .msg_credit (msg_credit[s]),
      .pop        (grant[s]),
      .head_valid (source_valid[s]),
      .head_data  (source_data[s])
    );
  end

  assign source_valid[SUBBANK_COUNT] = cfg_msg_valid;
  assign source_data[SUBBANK_COUNT]  = cfg_msg_data;
  assign cfg_msg_taken               = grant[SUBBANK_COUNT];

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  // A source with a message still in any output lane waits, so that the
  // messages of one source never pass each other on independent lanes. The
  // request of each source is registered: it is set for the next cycle when
  // the source will hold a message, was not granted now and keeps no message
  // in a lane after this edge.
  logic [SOURCES-1:0] keeping [LANES];
  logic [SOURCES-1:0] kept;
  logic [SOURCES-1:0] filled;
  logic [SOURCES-1:0] request;
  logic [LANES-1:0]   room;
  logic [LANES-1:0]   stalled;
  logic [SOURCES-1:0] select [LANES];

  always_comb begin
    kept = '0;
    for (int k = 0; k < LANES; k++) begin
      kept = kept | keeping[k];
    end
  end

  assign filled = source_valid | {cfg_msg_arriving, msg_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= filled & ~grant & ~kept;
    end
  end

  csc_ret_arbiter #(
    .SOURCES (SOURCES),
    .OUTPUTS (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .room    (room),
    .stalled (stalled),
    .select  (select),
    .grant   (grant)
  );

  // Assertions judge nothing before the first reset, since a simulation may
  // start every register at random. The flag drives no logic.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  request_check : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    (request & ~source_valid) == '0);

  // --------------------------------------------------------------------------
  // Moves between lanes
  // --------------------------------------------------------------------------
  // A skid message behind a stalled register would hold back its source for
  // as long as that lane stalls. Once a register has stalled at STALL_EDGES
  // edges in a row, its skid message moves to the register of another lane as
  // that register advances. Giver and target come from registers, so
  // elig_ready reaches only the control bits of a move. Shorter stalls move
  // nothing, because a move away from a lane that turns ready leaves its
  // register empty for a cycle.
  localparam int STALL_EDGES = 4;
  localparam int STALL_W     = $clog2(STALL_EDGES + 1);

  logic [LANES-1:0]   out_valid;
  logic [LANES-1:0]   skid_valid;
  logic [PORT_W-1:0]  skid_data [LANES];
  logic [SOURCES-1:0] skid_source [LANES];
  logic [LANES-1:0]   ready_q;
  logic [STALL_W-1:0] stall_count [LANES];
  logic [LANES-1:0]   blocked;
  logic [LANES-1:0]   turn;
  logic [LANES-1:0]   stuck;
  logic [LANES-1:0]   after_turn;
  logic [LANES-1:0]   giver;
  logic [LANES-1:0]   candidate;
  logic [LANES-1:0]   target;
  logic               moving;
  logic [PORT_W-1:0]  move_data;
  logic [SOURCES-1:0] move_source;

  // Lane history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= elig_ready;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_history
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stall_count[k] <= '0;
      end else if (!out_valid[k] || elig_ready[k]) begin
        stall_count[k] <= '0;
      end else if (stall_count[k] != STALL_W'(STALL_EDGES)) begin
        stall_count[k] <= stall_count[k] + 1'b1;
      end
    end

    assign stalled[k] = (stall_count[k] != '0);
    assign blocked[k] = (stall_count[k] == STALL_W'(STALL_EDGES));
  end

  // An empty register takes a message only when its lane was ready at the
  // last edge, so a lane whose receiver holds elig_ready low is given no
  // message and holds back no source. A message placed on a lane that then
  // stalls waits in the register, and a second one in the skid entry.
  assign room = ~skid_valid & (out_valid | ready_q);

  // Giver: the first stuck skid entry from the turn on
  assign stuck      = skid_valid & blocked;
  assign after_turn = stuck & ~(turn - LANES'(1));
  assign giver      = (after_turn != '0) ? (after_turn & (~after_turn + LANES'(1)))
                                         : (stuck & (~stuck + LANES'(1)));

  // Target: the lowest lane with an empty skid entry that was ready in the
  // last cycle. The move is taken from elig_ready itself rather than the
  // lanes' advance, which loads every data enable.
  assign candidate = ~skid_valid & ready_q;
  assign target    = (stuck != '0) ? (candidate & (~candidate + LANES'(1))) : '0;
  assign moving    = (target & (~out_valid | elig_ready)) != '0;

  always_comb begin
    move_data   = '0;
    move_source = '0;
    for (int k = 0; k < LANES; k++) begin
      move_data   = move_data | (skid_data[k] & {PORT_W{giver[k]}});
      move_source = move_source | (skid_source[k] & {SOURCES{giver[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= LANES'(1);
    end else if (moving) begin
      turn <= {giver[LANES-2:0], giver[LANES-1]};
    end
  end

  // --------------------------------------------------------------------------
  // Output lanes
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [PORT_W-1:0] lane_data;

    always_comb begin
      lane_data = '0;
      for (int j = 0; j < SOURCES; j++) begin
        lane_data = lane_data | (source_data[j] & {PORT_W{select[k][j]}});
      end
    end

    csc_ret_lane #(
      .SOURCES (SOURCES)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .port_rst_n  (port_rst_n),
      .push        (select[k] != '0),
      .push_data   (lane_data),
      .push_source (select[k]),
      .keeping     (keeping[k]),
      .target      (target[k]),
      .give        (giver[k] && moving),
      .move_data   (move_data),
      .move_source (move_source),
      .out_valid   (out_valid[k]),
      .skid_valid  (skid_valid[k]),
      .skid_data   (skid_data[k]),
      .skid_source (skid_source[k]),
      .elig_valid  (elig_valid[k]),
      .elig_data   (elig_data[k*PORT_W +: PORT_W]),
      .elig_ready  (elig_ready[k])
    );
  end

endmodule
