// ============================================================================
// csc_tb_env.sv : bench parts, common test steps, resets and verdict
// ============================================================================

package csc_tb_env_pkg;

  import csc_pkg::*;
  import csc_tb_pkg::*;
  import csc_tb_store_pkg::*;
  import csc_tb_scoreboard_pkg::*;
  import csc_tb_source_pkg::*;
  import csc_tb_sink_pkg::*;

  class csc_tb_env;

    virtual csc_tb_if vif;
    csc_tb_store      store;
    csc_tb_scoreboard score;
    csc_tb_source     source;
    csc_tb_sink       sink;

    // -------------------------------------------------------------------------
    // Run settings
    // -------------------------------------------------------------------------
    real    clk_period   = 0.952;
    real    bs_period    = 1.25;
    real    bs_phase     = 0.31;
    string  test_name    = "random";
    string  case_list    = "";
    longint max_cycles   = 120000;
    int     stall_limit  = 6000;
    int     quiet_cycles = 120;

    // Each reset lasts at least 16 rising edges of both clocks. After rst_n,
    // ing_ready rises 128 to 160 cycles and the fabric credits are complete
    // by 164, counted from the first edge with rst_n high; the bench allows
    // one more cycle for its own sampling edge.
    int     reset_edges  = 16;
    int     ready_min    = 128;
    int     ready_max    = 161;
    int     credits_max  = 165;

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------
    longint cycle = 0;
    longint release_cycle = 0;
    int     errors = 0;
    string  first_error = "";
    bit     finished = 0;
    int     used_destinations[int];
    int     core_resets = 0;
    int     bs_resets = 0;
    int     tag_clear_cycles = 0;
    longint store_reads_at_release = 0;
    longint store_writes_at_release = 0;
    int     strays_at_release = 0;

    function new(virtual csc_tb_if vif);
      this.vif = vif;
      store  = new(vif);
      score  = new(store);
      source = new(vif, score);
      sink   = new(vif, score);
    endfunction

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------
    function void fail(input string text);
      errors++;
      if (first_error == "") begin
        first_error = text;
      end
      if (errors <= 40) begin
        $display("%0t MISMATCH %s", $realtime, text);
      end
    endfunction

    function int error_total();
      return errors + score.errors + source.errors + sink.errors + store.errors;
    endfunction

    function string error_first();
      if (first_error != "") return first_error;
      if (score.first_error != "") return score.first_error;
      if (source.first_error != "") return source.first_error;
      if (sink.first_error != "") return sink.first_error;
      return store.first_error;
    endfunction

    function void finish_run();
      if (finished) begin
        return;
      end
      finished = 1;
      $display("run %s: %0d cycles, %0d operations, %0d messages (%0d ELIG, %0d CFG_RSP)",
               test_name, cycle, score.ops_applied, score.messages_checked, score.elig_checked,
               score.cfg_checked);
      $display("run %s: %0d store reads, %0d writes, %0d saturating operations, %0d resets",
               test_name, store.reads, store.writes, score.saturations,
               core_resets + bs_resets);
      $display("FIGURE cycles %0d", cycle);
      if (error_total() > 0) begin
        $display("BENCH FAIL %0d errors, first: %s", error_total(), error_first());
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endfunction

    function void abort(input string text);
      fail(text);
      finish_run();
    endfunction

    // -------------------------------------------------------------------------
    // clk edge and watchdog
    // -------------------------------------------------------------------------
    function void clock_edge();
      cycle++;
      sink.sample(cycle);
      source.sample(cycle);
      source.drive();
      sink.drive();

      if (cycle > max_cycles) begin
        abort($sformatf("watchdog: %0d cycles without finishing", max_cycles));
      end
      if (vif.rst_n && (score.outstanding() > 0 || !source.empty() || !store.idle())) begin
        longint last;
        last = source.last_accept_cycle;
        if (sink.last_transfer_cycle > last) last = sink.last_transfer_cycle;
        if (release_cycle > last) last = release_cycle;
        if (!store.hold && cycle - last > stall_limit) begin
          abort($sformatf("watchdog: no transfer for %0d cycles with %0d messages due",
                          stall_limit, score.outstanding()));
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Destinations
    // -------------------------------------------------------------------------
    function void use_destination(input int dest);
      used_destinations[dest] = 1;
    endfunction

    // A destination that no operation has named yet, in the sub-bank and set.
    function int fresh_destination(input int subbank, input int set);
      for (int k = 0; k < 32; k++) begin
        int dest;
        dest = destination_at(subbank, set, k);
        if (dest < 0) begin
          break;
        end
        if (!used_destinations.exists(dest)) begin
          used_destinations[dest] = 1;
          return dest;
        end
      end
      fail($sformatf("no fresh destination in sub-bank %0d set %0d", subbank, set));
      return destination_at(subbank, set, 0);
    endfunction

    // True when the run's case list is empty or names the case.
    function bit selected(input string name);
      string list;
      string item;
      if (case_list == "") begin
        return 1;
      end
      list = {case_list, ","};
      item = "";
      for (int i = 0; i < list.len(); i++) begin
        if (list[i] == ",") begin
          if (item == name) begin
            return 1;
          end
          item = "";
        end else begin
          item = {item, string'(list[i])};
        end
      end
      return 0;
    endfunction

    function logic [11:0] bank_register(input int subbank, input logic [4:0] offset);
      return CFG_BANK_BASE + 12'((subbank / SUB_BANKS) * 64) + 12'((subbank % SUB_BANKS) * 32) +
             12'(offset);
    endfunction

    // -------------------------------------------------------------------------
    // Sending and waiting
    // -------------------------------------------------------------------------
    task wait_cycles(input int n);
      repeat (n) @(negedge vif.clk);
    endtask

    function void send(input int lane, input logic [47:0] data, input int tag = 0);
      if (lane >= LANES || data[47:45] inside {OP_REQUEST, OP_VOQ_READ, OP_VOQ_WRITE}) begin
        use_destination(int'(data[44:31]));
      end
      source.push(lane, data, tag);
    endfunction

    task wait_lane(input int lane, input int limit = 20000);
      int n;
      n = 0;
      while (source.depth(lane) != 0) begin
        @(negedge vif.clk);
        n++;
        if (n > limit) begin
          abort($sformatf("lane %0d took nothing for %0d cycles", lane, limit));
        end
      end
    endtask

    task send_wait(input int lane, input logic [47:0] data, input int tag = 0);
      send(lane, data, tag);
      wait_lane(lane);
    endtask

    task wait_sent(input int limit = 20000);
      int n;
      n = 0;
      while (!source.empty()) begin
        @(negedge vif.clk);
        n++;
        if (n > limit) begin
          abort($sformatf("sources still full after %0d cycles", limit));
        end
      end
    endtask

    // Waits until nothing is due, every credit is back and nothing has moved
    // for a while.
    task wait_idle(input int limit);
      int n;
      int idle;
      n = 0;
      idle = 0;
      while (idle < quiet_cycles) begin
        bit credits_back;
        @(negedge vif.clk);
        n++;
        credits_back = store.fill_credits == BS_FILL_CREDITS;
        for (int lane = 0; lane < LANES; lane++) begin
          credits_back &= source.fabric_credits[lane] == FAB_CREDITS;
        end
        if (source.empty() && score.outstanding() == 0 && store.idle() && !store.hold &&
            vif.elig_valid == '0 && vif.rst_n && vif.bs_rst_n && credits_back) begin
          idle++;
        end else begin
          idle = 0;
        end
        if (n > limit) begin
          abort($sformatf({"not quiet after %0d cycles: %0d messages due, store %0d fills, ",
                           "%s, fill credits %0d, fabric credits %0d %0d %0d %0d"},
                          limit, score.outstanding(), store.fills_waiting(),
                          choose(source.empty(), "sources empty", "sources waiting"),
                          store.fill_credits, source.fabric_credits[0],
                          source.fabric_credits[1], source.fabric_credits[2],
                          source.fabric_credits[3]));
        end
      end
    endtask

    // Brings the design to rest and checks every VOQ. No time bounds an ELIG,
    // so every VOQ with operations not yet closed by a message is read: its
    // VOQ_RSP can only leave after the ELIG messages before it.
    task wait_quiet(input int limit = 20000);
      int voqs[$];
      sink.set_mode(READY_ALL);
      wait_idle(limit);
      voqs.delete();
      foreach (score.records[v]) begin
        if (score.needs_closing(16'(v))) begin
          voqs.push_back(v);
        end
      end
      foreach (voqs[i]) begin
        while (source.queued(i % LANES) > 3) begin
          @(negedge vif.clk);
        end
        send(i % LANES, op_read(16'(voqs[i])));
      end
      if (voqs.size() > 0) begin
        wait_idle(limit);
      end
      score.quiet_check();
    endtask

    // Waits until the store holds answers to this many reads.
    task wait_store_reads(input int count, input int limit = 3000);
      int n;
      n = 0;
      while (store.fills_waiting() < count) begin
        @(negedge vif.clk);
        n++;
        if (n > limit) begin
          fail($sformatf("only %0d reads reached the store, %0d expected",
                         store.fills_waiting(), count));
          return;
        end
      end
    endtask

    // Counters are exact only after 200 cycles without a data transfer.
    task wait_rest();
      wait_quiet();
      while (cycle - source.last_data_cycle < 210 ||
             store.bs_cycle - store.last_fill_cycle < 170) begin
        @(negedge vif.clk);
      end
    endtask

    task cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                    output logic [31:0] value, input int lane);
      int tag;
      int n;
      tag = score.new_tag();
      source.push(lane, op_cfg(write, address, data), tag);
      n = 0;
      while (!score.cfg_result.exists(tag)) begin
        @(negedge vif.clk);
        n++;
        if (n > 20000) begin
          abort($sformatf("no CFG_RSP for an access of %h", address));
        end
      end
      value = score.cfg_result[tag];
    endtask

    task cfg_read(input logic [11:0] address, output logic [31:0] value, input int lane = 0);
      cfg_access(0, address, '0, value, lane);
    endtask

    task cfg_write(input logic [11:0] address, input logic [31:0] data, input int lane = 0);
      logic [31:0] value;
      cfg_access(1, address, data, value, lane);
    endtask

    // Reads every touched VOQ, lowest first, so that the responses compare
    // the whole reference with the design.
    task read_back(input int lane_count = LANES);
      int lane;
      int voqs[$];
      lane = 0;
      foreach (score.records[v]) begin
        if (!score.records[v].stale) begin
          voqs.push_back(v);
        end
      end
      foreach (voqs[i]) begin
        while (source.queued(lane) > 3) begin
          @(negedge vif.clk);
        end
        send(lane, op_read(16'(voqs[i])));
        lane = (lane + 1) % lane_count;
      end
      wait_quiet();
    endtask

    // At rest every data operation since the last core reset is counted once
    // as a hit or a miss of its sub-bank, no entry is in use and only the
    // store's stray fills went unmatched. Without a backing-store reset, the engine's command counts
    // equal what the store took.
    task check_counters();
      logic [31:0] hits;
      logic [31:0] misses;
      logic [31:0] value;
      wait_rest();
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        cfg_read(bank_register(s, BANK_HITS), hits, s % LANES);
        cfg_read(bank_register(s, BANK_MISSES), misses, (s + 1) % LANES);
        if (longint'(hits) + longint'(misses) != score.subbank_ops[s]) begin
          fail($sformatf("sub-bank %0d counts %0d hits and %0d misses for %0d operations", s,
                         hits, misses, score.subbank_ops[s]));
        end
      end
      cfg_read(CFG_MISS_BASE + 12'(MISS_ENTRIES_USED), value);
      if (value != 0) begin
        fail($sformatf("MISS_ENTRIES_USED %0d at rest", value));
      end
      cfg_read(CFG_MISS_BASE + 12'(MISS_DROPPED_FILLS), value);
      if (value != 32'(store.stray_fills - strays_at_release)) begin
        fail($sformatf("MISS_DROPPED_FILLS %0d after %0d stray fills", value,
                       store.stray_fills - strays_at_release));
      end
      if (score.saturations_since_reset == 0) begin
        cfg_read(CFG_MISS_BASE + 12'(MISS_SATURATED), value);
        if (value != 0) begin
          fail($sformatf("MISS_SATURATED %0d without a saturating operation", value));
        end
      end
      if (core_resets == 0 && bs_resets == 0) begin
        cfg_read(CFG_BS_DROPPED, value);
        if (value != 0) begin
          fail($sformatf("CFG_BS_DROPPED %0d without a reset", value));
        end
      end

      // without injected errors and saturation every error counter is zero
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        for (int r = 0; r <= int'(BANK_SATURATED); r++) begin
          bit expected_zero;
          expected_zero = (r == int'(BANK_SATURATED)) ? score.saturations_since_reset == 0
                                                      : !score.errors_armed;
          if (!expected_zero) begin
            continue;
          end
          cfg_read(bank_register(s, 5'(r)), value, (s + r) % LANES);
          if (value != 0) begin
            fail($sformatf("sub-bank %0d register %0d reads %0d with no error or saturation", s,
                           r, value));
          end
        end
      end

      if (bs_resets == 0) begin
        cfg_read(CFG_MISS_BASE + 12'(MISS_READS_SENT), value);
        if (longint'(value) != store.reads_received - store_reads_at_release) begin
          fail($sformatf("MISS_READS_SENT %0d, the store took %0d", value,
                         store.reads_received - store_reads_at_release));
        end
        cfg_read(CFG_MISS_BASE + 12'(MISS_WRITES_SENT), value);
        if (longint'(value) != store.writes_received - store_writes_at_release) begin
          fail($sformatf("MISS_WRITES_SENT %0d, the store took %0d", value,
                         store.writes_received - store_writes_at_release));
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------
    function real core_reset_ns();
      return reset_edges * ((clk_period > bs_period) ? clk_period : bs_period);
    endfunction

    function real bs_reset_ns();
      return core_reset_ns();
    endfunction

    // A reset edge in the same time step as a clock edge leaves the order of
    // the two to the simulator, so such a step is moved by a few ps.
    function bit near_edge(input real offset, input real half_period);
      real t;
      real remainder;
      t = $realtime - offset;
      remainder = t - half_period * $floor(t / half_period);
      return remainder < 0.003 || remainder > half_period - 0.003;
    endfunction

    task clear_of_edges();
      while (near_edge(0.0, clk_period / 2.0) || near_edge(bs_phase, bs_period / 2.0)) begin
        #(0.004ns);
      end
    endtask

    // Asserts rst_n now, wherever the clocks are, and releases it after the
    // length; the work that the reset loses is forgotten at once.
    task core_reset(input real length_ns);
      clear_of_edges();
      vif.rst_n = 1'b0;
      core_reset_asserted(length_ns);
    endtask

    task bs_reset(input real length_ns);
      clear_of_edges();
      vif.bs_rst_n = 1'b0;
      bs_reset_asserted(length_ns);
    endtask

    // The rest of a reset, once asserted here or by a test at a chosen point
    // of a clock edge
    task core_reset_asserted(input real length_ns);
      core_resets++;
      store.note_reset(1'b1, !vif.bs_rst_n);
      score.core_reset();
      source.flush();
      #(length_ns * 1ns);
      clear_of_edges();
      vif.rst_n = 1'b1;
      release_cycle = cycle;
      source.ready_rise_cycle = -1;
      source.credits_full_cycle = -1;
      store_reads_at_release = store.reads_received;
      store_writes_at_release = store.writes_received;
      strays_at_release = store.stray_fills;
    endtask

    task bs_reset_asserted(input real length_ns);
      bs_resets++;
      store.note_reset(!vif.rst_n, 1'b1);
      #(length_ns * 1ns);
      clear_of_edges();
      vif.bs_rst_n = 1'b1;
    endtask

    task both_reset(input real core_ns, input real bs_ns, input real bs_offset_ns);
      fork
        core_reset(core_ns);
        begin
          #(bs_offset_ns * 1ns);
          bs_reset(bs_ns);
        end
      join
    endtask

    // Waits for ing_ready and every fabric credit after rst_n ends, and
    // checks their times.
    task wait_ready();
      int n;
      int credits_cycles;
      n = 0;
      while (source.ready_rise_cycle < 0 || source.credits_full_cycle < 0) begin
        @(negedge vif.clk);
        n++;
        if (n > 2000) begin
          abort($sformatf("ing_ready %b and fabric credits %0d %0d %0d %0d, %0d cycles after reset",
                          vif.ing_ready, source.fabric_credits[0], source.fabric_credits[1],
                          source.fabric_credits[2], source.fabric_credits[3], n));
        end
      end
      tag_clear_cycles = int'(source.ready_rise_cycle - release_cycle - 1);
      credits_cycles = int'(source.credits_full_cycle - release_cycle - 1);
      if (tag_clear_cycles < ready_min || tag_clear_cycles > ready_max) begin
        fail($sformatf("ing_ready rose %0d cycles after rst_n, outside %0d to %0d",
                       tag_clear_cycles, ready_min, ready_max));
      end
      if (credits_cycles > credits_max) begin
        fail($sformatf("fabric credits complete %0d cycles after rst_n, more than %0d",
                       credits_cycles, credits_max));
      end
    endtask

  endclass

endpackage
