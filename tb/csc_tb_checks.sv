// ============================================================================
// csc_tb_checks.sv : bench checks bound into the design
// ============================================================================

`timescale 1ns/1ps

// The sign-off bench may not reach inside the design, so this file is not in
// its list. The runs of check-bound-checks add it to the same bench.

// ----------------------------------------------------------------------------
// Gated clock edges
// ----------------------------------------------------------------------------
// Bound to the clock-gate cell, since the csc_icg wrapper's ports do not show
// the cell's clock pin. The core clock is taken from the bench, because a
// fault on that pin would move both of the pin's edges alike. Every clock
// gate is on the core clock.
module csc_tb_gate_check (
  input logic GCLK
);

  always @(posedge GCLK) begin
    if (csc_tb.clk_started && csc_tb.u_if.clk !== 1'b1) begin
      $error("gated clock rose while clk is low");
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L csc_tb_gate_check u_gate_check (.GCLK (GCLK));

// The checks below judge nothing before their module's first reset, since a
// simulation may start every register at random.

// ----------------------------------------------------------------------------
// Sub-bank message lane
// ----------------------------------------------------------------------------
// A message that waits in a sub-bank's output queue must leave in every cycle
// in which the lane holds a credit of the top's receive FIFO.
module csc_tb_lane_check (
  input logic       clk,
  input logic       rst_n,
  input logic       stored,
  input logic [2:0] credits,
  input logic       send
);

  bit armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (armed && rst_n === 1'b1 && stored === 1'b1 && credits != 3'd0 && send !== 1'b1) begin
      $error("lane holds %0d credits and sends none of its waiting messages", credits);
    end
  end

endmodule

bind csc_subbank_outq csc_tb_lane_check u_lane_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .stored  (stored),
  .credits (credits),
  .send    (send)
);

// ----------------------------------------------------------------------------
// Fill reserves of the mreq channel
// ----------------------------------------------------------------------------
// A sub-bank may issue a FILL only against its own reserve of the engine's
// buffer. A FILL that waited on another sub-bank's reserve would only be
// late, and the fill latency is not specified at the ports.
module csc_tb_reserve_check
  import csc_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic [1:0]           reserve [SUB_BANKS],
  input logic [SUB_BANKS-1:0] reserve_ready
);

  bit armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (armed && rst_n === 1'b1) begin
      for (int s = 0; s < SUB_BANKS; s++) begin
        if (reserve_ready[s] !== (reserve[s] == 2'(MREQ_FILL_SLOTS))) begin
          $error("sub-bank %0d reads a fill reserve of %0d credits as ready %b", s, reserve[s], reserve_ready[s]);
        end
      end
    end
  end

endmodule

bind csc_bank_mreq csc_tb_reserve_check u_reserve_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .reserve       (reserve),
  .reserve_ready (reserve_ready)
);

// ----------------------------------------------------------------------------
// Fills
// ----------------------------------------------------------------------------
// A destination has one miss entry at a time, so a fill that goes on past S2
// never found its own destination in the tags. The victim check of the
// lookup relies on this. A tag word with an error cancels the fill at S2,
// whatever its compare gave.
module csc_tb_fill_check (
  input logic clk,
  input logic rst_n,
  input logic valid,
  input logic fill,
  input logic hit,
  input logic tag_error
);

  bit armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (armed && rst_n === 1'b1 && valid === 1'b1 && fill === 1'b1 && tag_error === 1'b0 && hit !== 1'b0) begin
      $error("a fill found its own destination in the tags");
    end
  end

endmodule

bind csc_subbank csc_tb_fill_check u_fill_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .valid     (s2_valid),
  .fill      (s2_fill),
  .hit       (s2_hit),
  .tag_error (s2_tag_error)
);

// ----------------------------------------------------------------------------
// Round-robin grants
// ----------------------------------------------------------------------------
// An arbiter grants at most one place, and only a place that requests. Two
// places granted at once would join their indices into a third.
module csc_tb_rr_check #(
  parameter int N = 4
) (
  input logic         clk,
  input logic         rst_n,
  input logic [N-1:0] request,
  input logic [N-1:0] grant
);

  bit armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (armed && rst_n === 1'b1 && (!$onehot0(grant) || (grant & ~request) != '0)) begin
      $error("arbiter grants %b for requests %b", grant, request);
    end
  end

endmodule

bind csc_miss_rr csc_tb_rr_check #(.N (N)) u_rr_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .request (request),
  .grant   (grant)
);
