// ============================================================================
// csc_tb_cases_bank.sv : directed sub-bank cases for merge, ECC and counters
// ============================================================================

package csc_tb_cases_bank_pkg;

  import csc_pkg::*;
  import csc_tb_pkg::*;
  import csc_tb_env_pkg::*;

  class csc_tb_bank_cases;

    csc_tb_env env;

    // Sub-banks of the error and counter cases
    int error_subbanks = 2;

    // Cycles for a write to leave the line bypass before its word is read
    int settle_cycles = 16;

    // Register values read before the error cases
    logic [31:0] first_tag_corrected[SUBBANK_COUNT];
    logic [31:0] first_data_corrected[SUBBANK_COUNT];
    logic [31:0] first_data_uncorrectable[SUBBANK_COUNT];

    function new(csc_tb_env env);
      this.env = env;
    endfunction

    // -------------------------------------------------------------------------
    // Common steps
    // -------------------------------------------------------------------------
    function logic [15:0] voq_of(input int dest, input int class_index);
      return {14'(dest), 2'(class_index)};
    endfunction

    // Several register reads in flight at once, spread over the ingress lanes
    task read_registers(input logic [11:0] addresses[$], output logic [31:0] values[$]);
      int tags[$];
      foreach (addresses[i]) begin
        tags.push_back(env.score.new_tag());
        env.source.push(i % LANES, op_cfg(0, addresses[i], '0), tags[i]);
      end
      values.delete();
      foreach (tags[i]) begin
        int n;
        n = 0;
        while (!env.score.cfg_result.exists(tags[i])) begin
          @(negedge env.vif.clk);
          n++;
          if (n > 20000) begin
            env.abort($sformatf("no CFG_RSP for a read of %h", addresses[i]));
          end
        end
        values.push_back(env.score.cfg_result[tags[i]]);
      end
    endtask

    task check_register(input logic [11:0] address, input logic [31:0] value,
                        input logic [31:0] expected, input string name);
      if (value !== expected) begin
        env.fail($sformatf("%s (%h) reads %0d (%h), expected %0d", name, address, value, value,
                           expected));
      end
    endtask

    // =========================================================================
    // Eligibility at single-bit counts and balances
    // =========================================================================

    // Every count and every balance with one bit set, reached by the merge
    // from either side and by a write, on a cached line of each sub-bank.
    // The four VOQs of the line take the values in turn.
    task case_count_bits();
      int dests[SUBBANK_COUNT];
      int lane;

      $display("case count_bits: eligibility at every one-bit count and balance");

      // cache the lines
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        dests[s] = env.fresh_destination(s, 70);
        env.send(s % LANES, op_read(voq_of(dests[s], 0)));
      end
      env.wait_idle(20000);

      // Counts 1 to 512 with a positive balance, then balances 1 to 16384
      // with a count of one. Each sub-bank takes its own lane, because one
      // sub-bank issues one operation per cycle.
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        lane = s % LANES;
        for (int b = 0; b < COUNT_W; b++) begin
          logic [15:0] voq;
          voq = voq_of(dests[s], b % CLASSES);
          env.send(lane, op_write(voq, 1'b1, (1 << b) - 1, 50));
          env.send(lane, op_request(voq, 1, 0));
          env.send(lane, op_read(voq));
          env.send(lane, op_write(voq, 1'b1, (1 << b) + 1, 50));
          env.send(lane, op_request(voq, -1, 0));
          env.send(lane, op_read(voq));
          env.send(lane, op_write(voq, 1'b1, 1 << b, 50));
          env.send(lane, op_read(voq));
        end
        for (int b = 0; b < BALANCE_W - 1; b++) begin
          logic [15:0] voq;
          voq = voq_of(dests[s], (b + COUNT_W) % CLASSES);
          env.send(lane, op_write(voq, 1'b1, 1, (1 << b) + 1));
          env.send(lane, op_request(voq, 0, 1));
          env.send(lane, op_read(voq));
          env.send(lane, op_write(voq, 1'b1, 1, 1 << b));
          env.send(lane, op_read(voq));
        end
      end
      env.wait_quiet();
    endtask

    task run_model();
      if (env.selected("count_bits")) case_count_bits();
    endtask

    // =========================================================================
    // Error counters of sub-banks 0 and 1
    // =========================================================================

    task read_first_counts();
      logic [11:0] addresses[$];
      logic [31:0] values[$];
      for (int s = 0; s < error_subbanks; s++) begin
        addresses.push_back(env.bank_register(s, BANK_TAG_CORRECTED));
        addresses.push_back(env.bank_register(s, BANK_DATA_CORRECTED));
        addresses.push_back(env.bank_register(s, BANK_DATA_UNCORRECTABLE));
      end
      read_registers(addresses, values);
      for (int s = 0; s < error_subbanks; s++) begin
        first_tag_corrected[s]      = values[3 * s];
        first_data_corrected[s]     = values[3 * s + 1];
        first_data_uncorrectable[s] = values[3 * s + 2];
      end
    endtask

    // One two-bit error in half 0 and one single-bit error in half 1 of each
    // sub-bank, each found by exactly one operation.
    task case_data_counts(input int double_dests[], input int single_dests[]);
      $display("case data_counts: data errors in both halves counted once");

      // two bits into class 0's word
      for (int s = 0; s < error_subbanks; s++) begin
        env.cfg_write(env.bank_register(s, BANK_ERR_INJECT), 32'h7);
      end
      for (int s = 0; s < error_subbanks; s++) begin
        env.send(s, op_write(voq_of(double_dests[s], 0), 1'b1, 3, 40));
      end
      env.wait_sent();
      env.wait_cycles(settle_cycles);

      // one bit into class 2's word of another line
      for (int s = 0; s < error_subbanks; s++) begin
        env.cfg_write(env.bank_register(s, BANK_ERR_INJECT), 32'h3);
      end
      for (int s = 0; s < error_subbanks; s++) begin
        env.send(s, op_write(voq_of(single_dests[s], 2), 1'b1, 5, 60));
      end
      env.wait_sent();
      env.wait_cycles(settle_cycles);

      // The write to class 0 finds the two-bit error and rewrites the word.
      // Class 1 stays undefined until its own write, which follows at once
      // and takes the line from the bypass, so the error is counted once.
      for (int s = 0; s < error_subbanks; s++) begin
        env.score.loosen_destination(double_dests[s]);
        env.send(s, op_write(voq_of(double_dests[s], 0), 1'b1, 7, 70));
        env.send(s, op_write(voq_of(double_dests[s], 1), 1'b1, 9, 90));
        env.send(2 + s, op_read(voq_of(single_dests[s], 2)));
      end
      env.wait_quiet();
    endtask

    // A FILL that reads a tag word with a single-bit error is replayed from
    // the fill slot and installs once.
    task case_fill_tag(input int cached_dests[], input int double_dests[]);
      int missed_dests[$];

      $display("case fill_tag: single-bit tag error read by a FILL");
      env.store.hold = 1;
      for (int s = 0; s < error_subbanks; s++) begin
        missed_dests.push_back(env.fresh_destination(s, 90));
        env.send(LANES + s, op_grant(voq_of(missed_dests[s], 0), 5));
      end
      env.wait_sent();
      env.wait_store_reads(error_subbanks);

      // the next tag write of the set carries the error
      for (int s = 0; s < error_subbanks; s++) begin
        env.cfg_write(env.bank_register(s, BANK_ERR_INJECT), 32'h1);
      end
      for (int s = 0; s < error_subbanks; s++) begin
        env.send(LANES + s, op_grant(voq_of(cached_dests[s], 1), 3));
      end
      env.wait_sent();
      env.wait_cycles(settle_cycles);
      env.store.hold = 0;

      // the lines must be installed and usable
      while (!env.store.idle()) begin
        @(negedge env.vif.clk);
      end
      env.wait_cycles(4 * settle_cycles);
      for (int s = 0; s < error_subbanks; s++) begin
        env.send(s, op_read(voq_of(missed_dests[s], 0)));
        env.send(LANES + s, op_grant(voq_of(missed_dests[s], 1), 7));
        env.send(2 + s, op_read(voq_of(missed_dests[s], 1)));
        env.send(2 + s, op_read(voq_of(cached_dests[s], 1)));
        for (int c = 0; c < 2; c++) begin
          env.send(s, op_read(voq_of(double_dests[s], c)));
        end
      end
      env.wait_quiet();
    endtask

    // Exact counts at rest
    task check_error_counts();
      logic [11:0] addresses[$];
      logic [31:0] values[$];
      env.wait_rest();
      for (int s = 0; s < error_subbanks; s++) begin
        addresses.push_back(env.bank_register(s, BANK_TAG_CORRECTED));
        addresses.push_back(env.bank_register(s, BANK_DATA_CORRECTED));
        addresses.push_back(env.bank_register(s, BANK_DATA_UNCORRECTABLE));
      end
      read_registers(addresses, values);
      for (int s = 0; s < error_subbanks; s++) begin
        check_register(addresses[3 * s], values[3 * s], first_tag_corrected[s] + 1,
                       $sformatf("BANK_TAG_CORRECTED of sub-bank %0d", s));
        check_register(addresses[3 * s + 1], values[3 * s + 1], first_data_corrected[s] + 1,
                       $sformatf("BANK_DATA_CORRECTED of sub-bank %0d", s));
        check_register(addresses[3 * s + 2], values[3 * s + 2], first_data_uncorrectable[s] + 1,
                       $sformatf("BANK_DATA_UNCORRECTABLE of sub-bank %0d", s));
      end
    endtask

    // A core reset clears every counter, also those that counted just
    // before it.
    task case_reset_counts();
      logic [11:0] addresses[$];
      logic [31:0] values[$];

      $display("case reset_counts: counters read zero after a core reset");
      env.core_reset(env.core_reset_ns());
      env.wait_ready();
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        for (int r = 0; r <= int'(BANK_MISSES); r++) begin
          if (r != int'(BANK_ERR_INJECT)) begin
            addresses.push_back(env.bank_register(s, 5'(r)));
          end
        end
      end
      for (int r = 0; r <= int'(MISS_WRITES_SENT); r++) begin
        addresses.push_back(CFG_MISS_BASE + 12'(r));
      end
      read_registers(addresses, values);
      foreach (addresses[i]) begin
        check_register(addresses[i], values[i], 0, "counter after a core reset");
      end
    endtask

    task run_ecc();
      int double_dests[];
      int single_dests[];
      int cached_dests[];

      double_dests = new[error_subbanks];
      single_dests = new[error_subbanks];
      cached_dests = new[error_subbanks];
      read_first_counts();

      // cache the lines of the error cases
      for (int s = 0; s < error_subbanks; s++) begin
        double_dests[s] = env.fresh_destination(s, 80);
        single_dests[s] = env.fresh_destination(s, 81);
        cached_dests[s] = env.fresh_destination(s, 90);
        env.send(s, op_read(voq_of(double_dests[s], 0)));
        env.send(2 + s, op_read(voq_of(single_dests[s], 2)));
        env.send(s, op_read(voq_of(cached_dests[s], 0)));
      end
      env.wait_quiet();

      if (env.selected("data_counts")) case_data_counts(double_dests, single_dests);
      if (env.selected("fill_tag")) case_fill_tag(cached_dests, double_dests);
      if (env.selected("data_counts") && env.selected("fill_tag")) check_error_counts();
      if (env.selected("reset_counts")) case_reset_counts();
    endtask

  endclass

endpackage
