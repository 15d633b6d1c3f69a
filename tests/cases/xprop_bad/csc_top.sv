// ============================================================================
// csc_top.sv : top ports with a credit register that has no reset
// ============================================================================

module csc_top (
  input  logic          clk,
  input  logic          bs_clk,
  input  logic          rst_n,
  input  logic          bs_rst_n,
  input  logic [3:0]    ing_valid,
  input  logic [191:0]  ing_data,
  output logic [3:0]    ing_ready,
  input  logic [3:0]    fab_valid,
  input  logic [191:0]  fab_data,
  output logic [3:0]    fab_credit,
  output logic [3:0]    elig_valid,
  output logic [191:0]  elig_data,
  input  logic [3:0]    elig_ready,
  output logic          bs_evict_valid,
  output logic [159:0]  bs_evict_data,
  input  logic          bs_evict_credit,
  input  logic          bs_fill_valid,
  input  logic [159:0]  bs_fill_data,
  output logic          bs_fill_credit,
  input  logic          scan_en,
  input  logic [12:0]   scan_in,
  output logic [12:0]   scan_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_ready  <= '0;
      fab_credit <= '0;
      elig_valid <= '0;
    end else begin
      ing_ready  <= '1;
      fab_credit <= fab_valid;
      elig_valid <= ing_valid & ing_ready;
    end
  end

  always_ff @(posedge clk) begin
    elig_data <= ing_data;
  end

  always_ff @(posedge bs_clk) begin
    if (!bs_rst_n) begin
      bs_evict_valid <= 1'b0;
    end else begin
      bs_evict_valid <= bs_evict_credit;
    end
  end

  // The credit counts fills but is never cleared, so it stays unknown.
  logic [1:0] fills;

  always_ff @(posedge bs_clk) begin
    fills          <= fills + 2'(bs_fill_valid);
    bs_fill_credit <= fills[1];
  end

  assign bs_evict_data = '0;
  assign scan_out      = scan_in;

endmodule
