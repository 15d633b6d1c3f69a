// ============================================================================
// csc_ret_lane.sv : output lane register with one skid entry
// ============================================================================

module csc_ret_lane
  import csc_pkg::*;
#(
  parameter int SOURCES = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,

  input  logic               push,
  input  logic [PORT_W-1:0]  push_data,
  input  logic [SOURCES-1:0] push_source,
  output logic [SOURCES-1:0] keeping,

  input  logic               target,
  input  logic               give,
  input  logic [PORT_W-1:0]  move_data,
  input  logic [SOURCES-1:0] move_source,
  output logic               out_valid,
  output logic               skid_valid,
  output logic [PORT_W-1:0]  skid_data,
  output logic [SOURCES-1:0] skid_source,

  output logic               elig_valid,
  output logic [PORT_W-1:0]  elig_data,
  input  logic               elig_ready
);

  logic [SOURCES-1:0] out_source;
  logic               advance;

  // The registered valid is forced low as soon as the reset is asserted
  assign elig_valid = out_valid && port_rst_n;
  assign advance    = !out_valid || elig_ready;

  // --------------------------------------------------------------------------
  // Control and source tags (a tag is zero while its entry is empty)
  // --------------------------------------------------------------------------
  // A target has an empty skid entry. When its register advances it takes
  // the message moved from another lane, and a push goes to its skid entry.
  // A skid message that moves away is not loaded into its own register, even
  // when that register advances.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      skid_valid  <= 1'b0;
      out_source  <= '0;
      skid_source <= '0;
    end else if (advance) begin
      if (skid_valid) begin
        out_valid   <= !give;
        out_source  <= give ? '0 : skid_source;
        skid_valid  <= 1'b0;
        skid_source <= '0;
      end else if (target) begin
        out_valid   <= 1'b1;
        out_source  <= move_source;
        skid_valid  <= push;
        skid_source <= push_source;
      end else begin
        out_valid  <= push;
        out_source <= push_source;
      end
    end else if (give) begin
      skid_valid  <= 1'b0;
      skid_source <= '0;
    end else if (push) begin
      skid_valid  <= 1'b1;
      skid_source <= push_source;
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------
  // The data registers load whenever their entry may take a message, not only
  // on a push, so that the late grant stays off their clock-gate enables. An
  // empty entry may therefore change while its valid is low. The skid entry's
  // enable uses registered state only, because elig_ready arrives late.
  always_ff @(posedge clk) begin
    if (advance) begin
      elig_data <= (skid_valid || target) ? (skid_valid ? skid_data : move_data) : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && (out_valid || target)) begin
      skid_data <= push_data;
    end
  end

  // Sources whose messages stay in a lane after this edge, apart from a
  // message pushed now. A message moved to another lane is still counted
  // here, by the lane that gives it.
  assign keeping = advance ? skid_source : (out_source | skid_source);

  // Assertions judge nothing before the first reset, since a simulation may
  // start every register at random. The flag drives no logic.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  push_check : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(push && skid_valid));

  target_check : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(target && (skid_valid || give)));

  give_check : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(give && !skid_valid));

endmodule
