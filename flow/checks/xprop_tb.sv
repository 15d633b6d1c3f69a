// ============================================================================
// xprop_tb.sv : control outputs known after reset, from all X
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_HALF_NS    = 0.476;
  localparam real BS_CLK_HALF_NS = 0.625;
  localparam int  RESET_EDGES    = 16;
  localparam int  AFTER_RELEASE  = 200;

  logic           clk;
  logic           bs_clk;
  logic           rst_n;
  logic           bs_rst_n;
  logic [3:0]     ing_valid;
  logic [191:0]   ing_data;
  wire  [3:0]     ing_ready;
  logic [3:0]     fab_valid;
  logic [191:0]   fab_data;
  wire  [3:0]     fab_credit;
  wire  [3:0]     elig_valid;
  wire  [191:0]   elig_data;
  logic [3:0]     elig_ready;
  wire            bs_evict_valid;
  wire  [159:0]   bs_evict_data;
  logic           bs_evict_credit;
  logic           bs_fill_valid;
  logic [159:0]   bs_fill_data;
  wire            bs_fill_credit;
  logic           scan_en;
  logic [12:0]    scan_in;
  wire  [12:0]    scan_out;

  csc_top dut (.*);

  // --------------------------------------------------------------------------
  // Clocks and stimulus
  // --------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    bs_clk = 1'b0;
    forever #(BS_CLK_HALF_NS) bs_clk = ~bs_clk;
  end

  // Every input is known and idle; the design itself starts from X.
  initial begin
    rst_n           = 1'b0;
    bs_rst_n        = 1'b0;
    ing_valid       = '0;
    ing_data        = '0;
    fab_valid       = '0;
    fab_data        = '0;
    elig_ready      = '1;
    bs_evict_credit = 1'b0;
    bs_fill_valid   = 1'b0;
    bs_fill_data    = '0;
    scan_en         = 1'b0;
    scan_in         = '0;
  end

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------
  // Both resets stay low for the minimum length in both clocks, then rise
  // together away from either clock's rising edge.
  logic checking;
  logic done;

  initial begin
    checking = 1'b0;
    done     = 1'b0;
    fork
      repeat (RESET_EDGES) @(posedge clk);
      repeat (RESET_EDGES) @(posedge bs_clk);
    join
    checking = 1'b1;
    @(negedge clk);
    rst_n    = 1'b1;
    bs_rst_n = 1'b1;
    $display("XPROP release at %0t ps", $time);
    repeat (AFTER_RELEASE) @(posedge clk);
    @(negedge clk);
    done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------
  int  clk_samples;
  int  bs_samples;
  int  unknown   [5];
  time first     [5];
  int  high      [5];
  string names   [5] = '{"ing_ready", "fab_credit", "elig_valid", "bs_evict_valid", "bs_fill_credit"};

  initial begin
    clk_samples = 0;
    bs_samples  = 0;
    for (int i = 0; i < 5; i++) begin
      unknown[i] = 0;
      first[i]   = 0;
      high[i]    = 0;
    end
  end

  task automatic sample(int index, logic [3:0] value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first[index] = $time;
      unknown[index]++;
    end
    else if (value != '0) begin
      high[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking && !done) begin
      clk_samples++;
      sample(0, ing_ready);
      sample(1, fab_credit);
      sample(2, elig_valid);
    end
  end

  always @(negedge bs_clk) begin
    if (checking && !done) begin
      bs_samples++;
      sample(3, {3'b000, bs_evict_valid});
      sample(4, {3'b000, bs_fill_credit});
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  initial begin
    wait (done);
    for (int i = 0; i < 5; i++) begin
      $display("XPROP %s samples %0d unknown %0d first %0t high %0d", names[i],
               i < 3 ? clk_samples : bs_samples, unknown[i], first[i], high[i]);
    end
    $display("XPROP DONE");
    $finish;
  end

endmodule
