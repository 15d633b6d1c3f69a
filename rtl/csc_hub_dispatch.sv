// ============================================================================
// csc_hub_dispatch.sv : lane FIFOs and oldest-first dispatch, one sub-bank
// ============================================================================

module csc_hub_dispatch
  import csc_pkg::*;
#(
  parameter int LEVEL_W = $clog2(LANE_FIFO_DEPTH + 1)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // lane heads, fabric lanes already in operation format
  input  logic [SOURCE_LANES*PORT_W-1:0]  lane_data,
  input  logic [SOURCE_LANES-1:0]         lane_request,
  output logic [SOURCE_LANES*LEVEL_W-1:0] fifo_level,
  output logic [SOURCE_LANES-1:0]         dispatch_now,
  output logic [SOURCE_LANES-1:0]         dispatched,

  // operation lane to the sub-bank
  output logic                            op_valid,
  output logic [PORT_W-1:0]               op_data,
  input  logic                            op_credit,
  output logic                            credited
);

  localparam int FAB_W       = VOQ_W + GRANT_W;
  localparam int REQ_W       = 27;
  localparam int ING_W       = 2 + VOQ_W + REQ_W;
  localparam int ORDER_DEPTH = SOURCE_LANES * LANE_FIFO_DEPTH;
  localparam int ORDER_PTR_W = $clog2(ORDER_DEPTH) + 1;
  localparam int CREDIT_W    = $clog2(OP_CREDITS + 1);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // current_mask holds the lanes of the oldest cycle that still have an
  // operation waiting; it is non-zero exactly when any lane FIFO is occupied.
  // Every queued mask names at least one FIFO entry and the lane FIFOs never
  // overflow, so the queue needs no full check.
  logic [SOURCE_LANES-1:0] current_mask;
  logic                    order_busy;
  logic [SOURCE_LANES-1:0] order_queue [ORDER_DEPTH];
  logic [ORDER_PTR_W-1:0]  queue_rd;
  logic [ORDER_PTR_W-1:0]  queue_wr;
  logic [CREDIT_W-1:0]     credit_count;
  logic                    credit_ok;

  // --------------------------------------------------------------------------
  // Lane FIFOs
  // --------------------------------------------------------------------------
  logic [SOURCE_LANES-1:0] fifo_push;
  logic [SOURCE_LANES-1:0] fifo_pop;
  logic [PORT_W-1:0]       fifo_head [SOURCE_LANES];

  // Ingress operations (REQUEST, VOQ_READ, VOQ_WRITE) never use bit 47 or
  // bits 28:27, which are stored and sent as zero on both paths.
  logic [PORT_W-1:0] lane_op [SOURCE_LANES];

  for (genvar l = 0; l < SOURCE_LANES; l++) begin : g_lane
    if (l < LANES) begin : g_ingress
      logic [PORT_W-1:0] op;
      logic [ING_W-1:0]  head;

      assign op = lane_data[l*PORT_W +: PORT_W];

      assign lane_op[l] = {1'b0, op[TYPE_LSB +: 2], op[VOQ_LSB +: VOQ_W], 2'b00, op[REQ_W-1:0]};

      csc_hub_fifo #(
        .WIDTH (ING_W),
        .DEPTH (LANE_FIFO_DEPTH)
      ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .write     (lane_request[l]),
        .push      (fifo_push[l]),
        .push_data ({op[TYPE_LSB +: 2], op[VOQ_LSB +: VOQ_W], op[REQ_W-1:0]}),
        .pop       (fifo_pop[l]),
        .head_data (head),
        .count     (fifo_level[l*LEVEL_W +: LEVEL_W])
      );

      assign fifo_head[l] = {1'b0, head[ING_W-1 -: 2], head[REQ_W +: VOQ_W], 2'b00, head[REQ_W-1:0]};

      logic unused_op_bits;
      assign unused_op_bits = ^{op[PORT_W-1], op[VOQ_LSB-1 -: 2]};
    end else begin : g_fabric
      // Fabric operations keep only VOQ and credits
      logic [FAB_W-1:0] head;

      csc_hub_fifo #(
        .WIDTH (FAB_W),
        .DEPTH (LANE_FIFO_DEPTH)
      ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .write     (lane_request[l]),
        .push      (fifo_push[l]),
        .push_data ({lane_data[l*PORT_W+VOQ_LSB +: VOQ_W], lane_data[l*PORT_W +: GRANT_W]}),
        .pop       (fifo_pop[l]),
        .head_data (head),
        .count     (fifo_level[l*LEVEL_W +: LEVEL_W])
      );

      assign fifo_head[l] = {OP_GRANT, head[GRANT_W +: VOQ_W], (VOQ_LSB - GRANT_W)'(0), head[GRANT_W-1:0]};

      assign lane_op[l] = lane_data[l*PORT_W +: PORT_W];
    end
  end

  // --------------------------------------------------------------------------
  // Oldest-first select with the empty-path bypass
  // --------------------------------------------------------------------------
  function automatic logic [SOURCE_LANES-1:0] lowest(input logic [SOURCE_LANES-1:0] mask);
    logic [SOURCE_LANES-1:0] pick;
    logic                    found;
    pick  = '0;
    found = 1'b0;
    for (int i = 0; i < SOURCE_LANES; i++) begin
      if (mask[i] && !found) begin
        pick[i] = 1'b1;
        found   = 1'b1;
      end
    end
    return pick;
  endfunction

  logic [SOURCE_LANES-1:0] queue_pick;
  logic [SOURCE_LANES-1:0] bypass_pick;
  logic [SOURCE_LANES-1:0] pick;
  logic [SOURCE_LANES-1:0] fifo_select;
  logic [SOURCE_LANES-1:0] lane_select;
  logic                    fire;
  logic [PORT_W-1:0]       selected;

  assign queue_pick  = lowest(current_mask);
  assign bypass_pick = lowest(lane_request);
  assign pick        = order_busy ? queue_pick : bypass_pick;
  assign fire        = credit_ok && (order_busy || (lane_request != '0));

  // One flat AND-OR over FIFO heads and lane heads, so that the early queue
  // select and the late bypass select each drive only their own inputs
  assign fifo_select = order_busy ? queue_pick : '0;
  assign lane_select = order_busy ? '0 : bypass_pick;

  always_comb begin
    selected = '0;
    for (int l = 0; l < SOURCE_LANES; l++) begin
      selected = selected | (fifo_head[l] & {PORT_W{fifo_select[l]}}) | (lane_op[l] & {PORT_W{lane_select[l]}});
    end
  end

  // --------------------------------------------------------------------------
  // Lane FIFO writes and reads
  // --------------------------------------------------------------------------
  logic [SOURCE_LANES-1:0] bypassed;
  logic [SOURCE_LANES-1:0] push_mask;

  assign bypassed     = (fire && !order_busy) ? bypass_pick : '0;
  assign push_mask    = lane_request & ~bypassed;
  assign fifo_push    = push_mask;
  assign fifo_pop     = (fire && order_busy) ? queue_pick : '0;
  assign dispatch_now = fire ? pick : '0;

  // --------------------------------------------------------------------------
  // Order queue of lane masks
  // --------------------------------------------------------------------------
  logic [SOURCE_LANES-1:0] current_after;
  logic [SOURCE_LANES-1:0] current_next;
  logic                    queue_empty;
  logic                    queue_pop;
  logic                    queue_push;

  // The pointers carry a wrap bit, so the queue is empty when they are equal
  assign queue_empty   = (queue_rd == queue_wr);
  assign current_after = order_busy ? (current_mask & ~fifo_pop) : '0;

  always_comb begin
    queue_pop    = 1'b0;
    queue_push   = 1'b0;
    current_next = current_after;
    if (current_after == '0) begin
      if (!queue_empty) begin
        current_next = order_queue[queue_rd[ORDER_PTR_W-2:0]];
        queue_pop    = 1'b1;
        queue_push   = (push_mask != '0);
      end else begin
        current_next = push_mask;
      end
    end else begin
      queue_push = (push_mask != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_mask <= '0;
      order_busy   <= 1'b0;
      queue_rd     <= '0;
      queue_wr     <= '0;
    end else begin
      current_mask <= current_next;
      order_busy   <= (current_next != '0);
      if (queue_pop) begin
        queue_rd <= queue_rd + 1'b1;
      end
      if (queue_push) begin
        queue_wr <= queue_wr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      order_queue[queue_wr[ORDER_PTR_W-2:0]] <= push_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Operation credits and tag clear
  // --------------------------------------------------------------------------
  logic [CREDIT_W-1:0] credit_next;

  assign credit_next = credit_count + CREDIT_W'(op_credit) - CREDIT_W'(fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
      credit_ok    <= 1'b0;
      credited     <= 1'b0;
    end else begin
      credit_count <= credit_next;
      credit_ok    <= (credit_next != '0);
      if (op_credit) begin
        credited <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid   <= 1'b0;
      dispatched <= '0;
    end else begin
      op_valid   <= fire;
      dispatched <= dispatch_now;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      op_data <= selected;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Assertions judge nothing before the first reset, since a simulation may
  // start every register at random. The flag drives no logic.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  credit_check : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    credit_count <= CREDIT_W'(OP_CREDITS));

  queue_check : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(queue_push && !queue_pop && ((queue_wr - queue_rd) == ORDER_PTR_W'(ORDER_DEPTH))));

endmodule
