// ============================================================================
// csc_tb.sv : credit state cache top-level testbench
// ============================================================================

`timescale 1ns/1ps

module csc_tb;

  import csc_pkg::*;
  import csc_tb_pkg::*;
  import csc_tb_env_pkg::*;
  import csc_tb_traffic_pkg::*;
  import csc_tb_workload_pkg::*;
  import csc_tb_model_run_pkg::*;
  import csc_tb_cases_pkg::*;
  import csc_tb_cases_bank_pkg::*;
  import csc_tb_cases_miss_pkg::*;
  import csc_tb_resets_pkg::*;
  import csc_tb_protocol_pkg::*;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  csc_tb_if    u_if ();
  logic        scan_en = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  csc_top dut (
    .clk             (u_if.clk),
    .bs_clk          (u_if.bs_clk),
    .rst_n           (u_if.rst_n),
    .bs_rst_n        (u_if.bs_rst_n),
    .ing_valid       (u_if.ing_valid),
    .ing_data        (u_if.ing_data),
    .ing_ready       (u_if.ing_ready),
    .fab_valid       (u_if.fab_valid),
    .fab_data        (u_if.fab_data),
    .fab_credit      (u_if.fab_credit),
    .elig_valid      (u_if.elig_valid),
    .elig_data       (u_if.elig_data),
    .elig_ready      (u_if.elig_ready),
    .bs_evict_valid  (u_if.bs_evict_valid),
    .bs_evict_data   (u_if.bs_evict_data),
    .bs_evict_credit (u_if.bs_evict_credit),
    .bs_fill_valid   (u_if.bs_fill_valid),
    .bs_fill_data    (u_if.bs_fill_data),
    .bs_fill_credit  (u_if.bs_fill_credit),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench
  // ---------------------------------------------------------------------------
  csc_tb_env       env;
  csc_tb_traffic   traffic;
  csc_tb_workload  workload;
  csc_tb_model_run model_run;
  csc_tb_cases     cases;
  csc_tb_bank_cases bank_cases;
  csc_tb_miss_cases miss_cases;
  csc_tb_resets    resets;
  csc_tb_protocol  protocol;

  initial begin
    u_if.clk             = 1'b0;
    u_if.bs_clk          = 1'b0;
    u_if.rst_n           = 1'b0;
    u_if.bs_rst_n        = 1'b0;
    u_if.ing_valid       = '0;
    u_if.ing_data        = '0;
    u_if.fab_valid       = '0;
    u_if.fab_data        = '0;
    u_if.elig_ready      = '1;
    u_if.bs_evict_credit = 1'b0;
    u_if.bs_fill_valid   = 1'b0;
    u_if.bs_fill_data    = '0;
  end

  // The parts sample at each edge in a fixed order and then give the next
  // input values, which change after the edge. The first edge of each clock
  // is not judged: a simulator may only then apply a reset that was low
  // from time zero to registers that start with random values.
  bit clk_started = 0;
  bit bs_clk_started = 0;

  always @(posedge u_if.clk) begin
    if (env != null && !clk_started) begin
      clk_started = 1;
    end else if (env != null) begin
      env.clock_edge();
      u_if.ing_valid  <= env.source.next_ing_valid;
      u_if.ing_data   <= env.source.next_ing_data;
      u_if.fab_valid  <= env.source.next_fab_valid;
      u_if.fab_data   <= env.source.next_fab_data;
      u_if.elig_ready <= env.sink.next_elig_ready;
    end
  end

  always @(posedge u_if.bs_clk) begin
    if (env != null && !bs_clk_started) begin
      bs_clk_started = 1;
    end else if (env != null) begin
      env.store.clock_edge();
      u_if.bs_evict_credit <= env.store.next_evict_credit;
      u_if.bs_fill_valid   <= env.store.next_fill_valid;
      u_if.bs_fill_data    <= env.store.next_fill_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    int seed;

    env = new(u_if);
    traffic   = new(env);
    workload  = new(env, traffic);
    model_run = new(env);
    cases     = new(env, traffic);
    bank_cases = new(env);
    miss_cases = new(env);
    resets    = new(env, traffic);
    protocol  = new(env);

    seed = 1;
    void'($value$plusargs("period_ns=%f", env.clk_period));
    void'($value$plusargs("bs_period_ns=%f", env.bs_period));
    void'($value$plusargs("bs_phase_ns=%f", env.bs_phase));
    void'($value$plusargs("test=%s", env.test_name));
    void'($value$plusargs("cases=%s", env.case_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", env.max_cycles));
    void'($value$plusargs("reset_edges=%d", env.reset_edges));
    if ($test$plusargs("trace")) begin
      env.score.trace_messages = 1;
      env.store.trace_commands = 1;
    end
    $timeformat(-9, 3, " ns", 0);
    random_seed(seed);
    $display("run %s, seed %0d, clk %.3f ns, bs_clk %.3f ns", env.test_name, seed,
             env.clk_period, env.bs_period);

    fork
      forever begin
        #(env.clk_period / 2.0);
        u_if.clk = ~u_if.clk;
      end
      begin
        #(env.bs_phase);
        forever begin
          #(env.bs_period / 2.0);
          u_if.bs_clk = ~u_if.bs_clk;
        end
      end
    join_none

    // power-up: both resets together at the minimum length
    #(env.core_reset_ns());
    u_if.rst_n = 1'b1;
    u_if.bs_rst_n = 1'b1;
    env.release_cycle = env.cycle;
    env.wait_ready();
    $display("tag clear: ing_ready %0d cycles after rst_n", env.tag_clear_cycles);

    case (env.test_name)
      "workload":  workload.run();
      "model": begin
        model_run.run();
        bank_cases.run_model();
      end
      "random":    traffic.run_random();
      "miss": begin
        miss_cases.run_miss();
        cases.run_miss();
      end
      "store": begin
        miss_cases.run_store();
        cases.run_store();
      end
      "output":    cases.run_output();
      "ecc": begin
        cases.run_ecc();
        bank_cases.run_ecc();
      end
      "config":    cases.run_config();
      "reset":     resets.run_alone();
      "reset_min": resets.run_minimum();
      "protocol":  protocol.run();
      default:     env.fail($sformatf("unknown test %s", env.test_name));
    endcase

    if (env.score.ops_applied == 0 && env.test_name != "config") begin
      env.fail("no operation was applied");
    end
    env.finish_run();
  end

endmodule
