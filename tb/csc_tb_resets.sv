// ============================================================================
// csc_tb_resets.sv : resets alone, together and across clock crossings
// ============================================================================

package csc_tb_resets_pkg;

  import csc_pkg::*;
  import csc_tb_pkg::*;
  import csc_tb_sink_pkg::*;
  import csc_tb_env_pkg::*;
  import csc_tb_traffic_pkg::*;

  localparam int CORE = 0;
  localparam int BS   = 1;
  localparam int BOTH = 2;

  class csc_tb_resets;

    csc_tb_env env;
    csc_tb_traffic traffic;

    function new(csc_tb_env env, csc_tb_traffic traffic);
      this.env = env;
      this.traffic = traffic;
    endfunction

    function string kind_name(input int kind);
      case (kind)
        CORE:    return "rst_n";
        BS:      return "bs_rst_n";
        default: return "both resets";
      endcase
    endfunction

    task reset_pool();
      traffic.clear_pool();
      traffic.add_conflict_pool(2, 3, 4);
      traffic.weight_request = 65;
      traffic.weight_read = 15;
      traffic.weight_write = 8;
      traffic.weight_cfg = 0;
      traffic.weight_bad = 0;
      traffic.load_percent = 70;
    endtask

    // Applies one reset at its length, at an arbitrary point of both clocks.
    task apply_reset(input int kind, input real core_ns, input real bs_ns);
      #(real'(random_range(10, 990)) / 1000.0 * env.clk_period * 1ns);
      case (kind)
        CORE: env.core_reset(core_ns);
        BS:   env.bs_reset(bs_ns);
        default: env.both_reset(core_ns, bs_ns,
                                real'(random_range(0, 1000)) / 1000.0 * env.bs_period);
      endcase
    endtask

    // After a core reset every VOQ holds what the store holds at the release.
    task recover(input int kind);
      if (kind != BS) begin
        env.wait_ready();
      end
    endtask

    // Mid-traffic: new operations stop just before a core reset, because they
    // are drawn against state that the reset throws away; the design still
    // holds misses, fills and messages in flight.
    task reset_in_traffic(input int kind, input real core_ns, input real bs_ns,
                          input int before_cycles);
      fork
        traffic.run_traffic(before_cycles + 2000);
        begin
          env.wait_cycles(before_cycles);
          if (kind != BS) begin
            traffic.stop = 1;
            env.wait_sent();
          end
          apply_reset(kind, core_ns, bs_ns);
          if (kind == BS) begin
            env.wait_cycles(200);
            traffic.stop = 1;
          end
        end
      join
      recover(kind);
    endtask

    // =========================================================================
    // Each reset alone, mid-traffic, with an access right after it
    // =========================================================================
    task run_alone();
      reset_pool();
      env.store.latency_min = 4;
      env.store.latency_max = 60;

      // rst_n alone: a transfer is offered at the edge after assertion and
      // another in the first cycle after release
      for (int rep = 0; rep < 3; rep++) begin
        int first;
        $display("reset: rst_n alone in traffic, round %0d", rep);
        fork
          traffic.run_traffic(300 + 97 * rep);
          begin
            env.wait_cycles(300 + 97 * rep);
            traffic.stop = 1;
          end
        join
        env.wait_sent();
        env.source.push(0, op_read({14'(env.fresh_destination(rep, 2)), 2'd1}));
        @(posedge env.vif.clk);
        #(0.3 * env.clk_period * 1ns);
        if (!env.source.on_port(0)) begin
          env.fail("no transfer offered when rst_n asserts");
        end
        env.core_reset(env.core_reset_ns() + real'(rep * 7) * env.clk_period);
        first = env.fresh_destination(rep + 1, 2);
        env.source.push(1, op_request({14'(first), 2'd0}, 1, 4));
        env.source.push(2, op_cfg(0, CFG_SCRATCH, '0));
        env.source.push(3, op_read({14'(first), 2'd0}));
        env.wait_ready();
        traffic.run_traffic(200);
        env.wait_quiet();
      end

      // bs_rst_n alone, with dirty evictions in flight and a store credit in the
      // first bs_clk cycle after release
      env.store.credit_delay = 0;
      for (int rep = 0; rep < 3; rep++) begin
        $display("reset: bs_rst_n alone in traffic, round %0d", rep);
        reset_in_traffic(BS, 0.0, env.bs_reset_ns() + real'(rep * 5) * env.bs_period,
                         250 + 61 * rep);
        env.wait_quiet();
      end
      env.store.credit_delay = 2;

      // rst_n with fills in flight: the old fills come back after the reset
      // and must match nothing, while the new ones match. The counts are odd
      // so that a counter bit that flips at every increment shows.
      $display("reset: rst_n with fills in flight");
      old_fills_case(5, 6);
      old_fills_case(13, 3);

      // An old fill must not match a new miss of its own destination after
      // the store's copy has changed: the line is rewritten and evicted
      // between the old READ and the new one.
      $display("reset: old fill against a changed line");
      stale_fill_case(5, 14);
      stale_fill_case(1, 15);

      // both together in traffic
      $display("reset: both resets in traffic");
      reset_in_traffic(BOTH, env.core_reset_ns() * 2.0, env.bs_reset_ns() * 2.0, 400);
      traffic.run_traffic(300);
      env.wait_quiet();
      env.read_back();
      env.check_counters();

      if (env.selected("generation_wrap")) generation_wrap_case(4011);
    endtask

    task old_fills_case(input int old_count, input int new_count);
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      int          held[$];
      env.store.hold = 1;
      for (int i = 0; i < old_count; i++) begin
        held.push_back(env.fresh_destination(i % SUBBANK_COUNT, 6 + i / SUBBANK_COUNT));
        env.send(4 + i % LANES, op_grant({14'(held[i]), 2'd0}, 25));
      end
      env.wait_sent();
      env.wait_store_reads(old_count);
      @(negedge env.vif.clk);
      env.core_reset(env.core_reset_ns());
      env.wait_ready();
      env.cfg_read(CFG_BS_DROPPED, dropped_before);
      for (int i = 0; i < new_count; i++) begin
        env.send(i % LANES, op_request({14'(env.fresh_destination(i % SUBBANK_COUNT, 8)),
                                       2'(i % CLASSES)}, 2, 1));
      end
      env.wait_sent();
      env.wait_store_reads(old_count + new_count);
      env.store.reorder = 0;
      env.store.hold = 0;
      env.wait_quiet();
      env.store.reorder = 1;
      env.cfg_read(CFG_BS_DROPPED, dropped_after);
      if (dropped_after - dropped_before != 32'(old_count)) begin
        env.fail($sformatf("CFG_BS_DROPPED rose by %0d for %0d fills of an old generation",
                           dropped_after - dropped_before, old_count));
      end
      foreach (held[i]) begin
        env.send(i % LANES, op_read({14'(held[i]), 2'd0}));
      end
      env.wait_quiet();
    endtask

    task stale_fill_case(input int s, input int set);
      int          dest;
      int          others[2];
      logic [31:0] dropped_first;
      logic [31:0] dropped_last;
      dest = env.fresh_destination(s, set);
      env.store.hold = 1;
      env.send_wait(4, op_grant({14'(dest), 2'd1}, 40));
      env.wait_store_reads(1);
      env.store.freeze_fills();
      env.store.hold = 0;
      env.wait_cycles(20);
      env.core_reset(env.core_reset_ns());
      env.wait_ready();
      env.cfg_read(CFG_BS_DROPPED, dropped_first);

      // new contents in the store, then the line leaves the cache
      env.send_wait(0, op_write({14'(dest), 2'd1}, 1'b1, 7, 1234));
      env.wait_quiet();
      for (int k = 0; k < 2; k++) begin
        others[k] = env.fresh_destination(s, set);
        env.send(4 + k, op_grant({14'(others[k]), 2'd0}, 3));
        env.wait_quiet();
      end

      // the old fill goes ahead of the new one
      env.store.hold = 1;
      env.store.reorder = 0;
      env.send_wait(1, op_read({14'(dest), 2'd1}));
      env.wait_store_reads(2);
      env.store.thaw_fills();
      env.store.hold = 0;
      env.wait_quiet();
      env.store.reorder = 1;
      env.cfg_read(CFG_BS_DROPPED, dropped_last);
      if (dropped_last == dropped_first) begin
        env.fail("an old fill was not counted in CFG_BS_DROPPED");
      end
    endtask

    // A READ that the store holds across 256 core resets, which bring an
    // 8-bit generation back to the value that the READ carries. Its fill,
    // the line before the first reset, must be dropped and counted, and the
    // VOQ must read as the store holds it. The new READ's generation is not
    // checked, since the block may skip values that old READs hold.
    task generation_wrap_case(input int dest);
      int          s;
      int          set;
      int          tag;
      logic [27:0]       written;
      logic [LINE_W-1:0] line;
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;

      $display("case generation_wrap: a READ held across 256 core resets");
      s = int'(subbank_of(DEST_W'(dest)));
      set = int'(set_of(DEST_W'(dest)));
      env.use_destination(dest);
      written = make_state(1234, 7, 1'b1);
      line = env.store.line_of(DEST_W'(dest));
      if (line[STATE_W-1:0] == written) begin
        env.abort($sformatf("destination %0d already holds the state that the case writes", dest));
      end

      // no line cached, then the READ that the store keeps
      env.core_reset(env.core_reset_ns());
      env.wait_ready();
      env.store.hold = 1;
      env.send_wait(0, op_read({14'(dest), 2'd0}));
      env.wait_store_reads(1);
      env.store.freeze_fills();
      env.store.hold = 0;
      env.wait_cycles(20);
      env.core_reset(env.core_reset_ns());
      env.wait_ready();

      // new contents, written back by two misses of the same sub-bank and set
      env.send_wait(0, op_write({14'(dest), 2'd0}, 1'b1, 7, 1234));
      env.wait_quiet();
      for (int k = 0; k < 2; k++) begin
        env.send(4 + k, op_grant({14'(env.fresh_destination(s, set)), 2'd0}, 3));
        env.wait_quiet();
      end
      line = env.store.stored_line(DEST_W'(dest));
      if (line[STATE_W-1:0] !== written) begin
        env.abort($sformatf("destination %0d was not written back before the resets", dest));
      end

      for (int r = 1; r < 256; r++) begin
        env.core_reset(env.core_reset_ns());
        env.wait_ready();
      end

      // the old fill first, then the new one
      env.wait_cycles(20);
      env.cfg_read(CFG_BS_DROPPED, dropped_before);
      env.store.accept_any_generation();
      env.store.hold = 1;
      env.store.reorder = 0;
      tag = env.score.new_tag();
      env.send_wait(1, op_read({14'(dest), 2'd0}), tag);
      env.wait_store_reads(2);
      env.store.thaw_fills();
      env.store.hold = 0;
      env.wait_quiet();
      env.store.reorder = 1;
      if (!env.score.response_of.exists(tag)) begin
        env.fail($sformatf("no VOQ_RSP of destination %0d after 256 core resets", dest));
      end else if (env.score.response_of[tag] !== written) begin
        env.fail($sformatf("destination %0d reads %s after 256 core resets, the store holds %s",
                           dest, state_text(env.score.response_of[tag]), state_text(written)));
      end
      env.wait_cycles(30);
      env.cfg_read(CFG_BS_DROPPED, dropped_after);
      if (dropped_after - dropped_before != 1) begin
        env.fail($sformatf("CFG_BS_DROPPED rose by %0d for one fill 256 core resets old",
                           dropped_after - dropped_before));
      end
    endtask

    // =========================================================================
    // Minimum lengths, from random states and across each clock crossing
    // =========================================================================

    // One sweep point: a reset asserted a given time after a transfer between
    // the clocks starts. Direction 0 follows a READ from clk to bs_clk, timed
    // from the operation's acceptance; direction 1 a fill from bs_clk to clk,
    // timed from the bs_clk edge that sends it.
    task crossing_point(input int kind, input int direction, input real delay_ns);
      int          dest;
      logic [15:0] voq;
      dest = env.fresh_destination(random_range(0, SUBBANK_COUNT - 1),
                                   10 + 8 * direction + random_range(0, 7));
      voq = {14'(dest), 2'(random_range(0, CLASSES - 1))};
      if (direction == 0) begin
        env.send(4, op_grant(voq, 17));
        while (env.source.depth(4) != 0) begin
          @(posedge env.vif.clk);
        end
      end else begin
        env.store.hold = 1;
        env.send_wait(4, op_grant(voq, 17));
        env.wait_store_reads(1);
        @(negedge env.vif.bs_clk);
        env.store.hold = 0;
        @(posedge env.vif.bs_clk);
      end
      if (kind < 0) begin
        env.wait_quiet();
        return;
      end
      #(delay_ns * 1ns);
      case (kind)
        CORE: env.core_reset(env.core_reset_ns());
        BS:   env.bs_reset(env.bs_reset_ns());
        default: env.both_reset(env.core_reset_ns(), env.bs_reset_ns(), 0.0);
      endcase
      env.store.hold = 0;
      recover(kind);
      env.send(0, op_read(voq));
      env.send(5, op_grant({voq[15:2], 2'(voq[1:0] + 1)}, 3));
      env.send(1, op_read({14'(env.fresh_destination(random_range(0, SUBBANK_COUNT - 1),
                                                     26 + random_range(0, 7))), 2'd2}));
      env.wait_quiet();
    endtask

    task run_minimum();
      int      steps;
      real     step_ns;
      real     start_ns[2];
      realtime sent;

      steps = 12;
      void'($value$plusargs("sweep_steps=%d", steps));
      step_ns = env.bs_period;
      env.quiet_cycles = 60;

      // minimum-length resets from wherever random traffic left the design
      reset_pool();
      for (int rep = 0; rep < 6; rep++) begin
        int kind;
        kind = rep % 3;
        $display("reset_min: %s at the minimum length in traffic", kind_name(kind));
        reset_in_traffic(kind, env.core_reset_ns(), env.bs_reset_ns(),
                         random_range(80, 400));
        traffic.run_traffic(150);
        env.wait_quiet();
      end

      // time from a grant's acceptance to its READ at the store, so that the
      // sweep ends just after the READ crosses
      sent = $realtime;
      crossing_point(-1, 0, 0.0);
      start_ns[0] = (env.store.last_command_ns - sent) - real'(steps - 3) * step_ns;
      if (start_ns[0] < 0.0) begin
        start_ns[0] = 0.0;
      end
      start_ns[1] = 0.0;
      $display("reset_min: sweep of the command crossing starts %.1f ns after the grant",
               start_ns[0]);

      // every cycle of a READ going out and of a fill coming in
      for (int kind = 0; kind < 3; kind++) begin
        for (int direction = 0; direction < 2; direction++) begin
          $display("reset_min: %s across the %s crossing, %0d points", kind_name(kind),
                   choose(direction == 0, "command", "fill"), steps);
          for (int k = 0; k < steps; k++) begin
            crossing_point(kind, direction, start_ns[direction] + real'(k) * step_ns + 0.137);
          end
        end
      end
      env.read_back();
      env.check_counters();
    endtask

  endclass

endpackage
