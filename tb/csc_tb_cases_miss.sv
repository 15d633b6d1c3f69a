// ============================================================================
// csc_tb_cases_miss.sv : directed miss-engine cases for slots and credits
// ============================================================================

package csc_tb_cases_miss_pkg;

  import csc_pkg::*;
  import csc_tb_pkg::*;
  import csc_tb_sink_pkg::*;
  import csc_tb_env_pkg::*;

  class csc_tb_miss_cases;

    csc_tb_env env;

    // Sub-banks of the read-order and message-credit cases
    int pick_subbanks[2] = '{1, 5};

    // Write-backs that wait in their slots while the store takes nothing
    int queued_writes = 8;

    function new(csc_tb_env env);
      this.env = env;
    endfunction

    // -------------------------------------------------------------------------
    // Common steps
    // -------------------------------------------------------------------------
    function logic [15:0] voq_of(input int dest, input int class_index);
      return {14'(dest), 2'(class_index)};
    endfunction

    task wait_fills_below(input int count, input int limit = 3000);
      int n;
      n = 0;
      while (env.store.fills_waiting() > count) begin
        @(negedge env.vif.clk);
        n++;
        if (n > limit) begin
          env.fail($sformatf("%0d fills still wait at the store, %0d expected",
                             env.store.fills_waiting(), count));
          return;
        end
      end
    endtask

    task wait_commands(input int count, input int limit = 3000);
      int n;
      n = 0;
      while (env.store.commands.size() < count) begin
        @(negedge env.vif.clk);
        n++;
        if (n > limit) begin
          env.fail($sformatf("%0d commands wait at the store, %0d expected",
                             env.store.commands.size(), count));
          return;
        end
      end
    endtask

    // =========================================================================
    // READ order after a retired entry
    // =========================================================================

    // Seven misses per sub-bank take entries 0 to 6 one after another, so the
    // next READ pick starts above entry 6. Entry 4 alone completes and is
    // taken again by a new miss, which the pick must find below its start.
    // Every miss must give exactly one READ.
    task case_read_order();
      int dests[2][7];
      int fresh[2];
      longint reads_before;
      int expected;

      $display("case read_order: a retired entry taken again below the READ pick");
      env.store.hold = 1;
      for (int e = 0; e < 7; e++) begin
        foreach (pick_subbanks[i]) begin
          dests[i][e] = env.fresh_destination(pick_subbanks[i], 10 + e);
          env.send(LANES + i, op_grant(voq_of(dests[i][e], e % CLASSES), 5 + e));
        end
        env.wait_store_reads(2 * (e + 1));
      end

      // only entry 4 of each sub-bank completes
      foreach (pick_subbanks[i]) begin
        for (int e = 0; e < 7; e++) begin
          if (e != 4) begin
            env.store.freeze_destination(dests[i][e]);
          end
        end
      end
      env.store.hold = 0;
      wait_fills_below(12);
      env.wait_cycles(100);

      reads_before = env.store.reads_received;
      foreach (pick_subbanks[i]) begin
        fresh[i] = env.fresh_destination(pick_subbanks[i], 0);
        env.send(i, op_request(voq_of(fresh[i], 2), 1, 4));
      end
      env.wait_sent();
      env.wait_cycles(80);
      expected = 2;
      if (env.store.reads_received - reads_before != expected) begin
        env.fail($sformatf("%0d READs reached the store for %0d misses",
                           env.store.reads_received - reads_before, expected));
      end

      env.store.thaw_fills();
      env.wait_quiet();
    endtask

    // =========================================================================
    // Write-backs queued in their slots
    // =========================================================================

    // Both ways of one set per sub-bank hold a dirty line with classes 1
    // and 3 touched, so a later read-back compares those words of each
    // written line.
    task dirty_lines(input int set, output int victims[$]);
      int lane;
      lane = 0;
      victims.delete();
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          int dest;
          dest = env.fresh_destination(s, set);
          victims.push_back(dest);
          for (int c = 1; c < CLASSES; c += 2) begin
            env.send(LANES + lane, op_grant(voq_of(dest, c), 11 + 3 * c + w));
            lane = (lane + 1) % LANES;
          end
        end
      end
      env.wait_quiet();
    endtask

    // Two misses per sub-bank go to a set whose ways both hold dirty lines,
    // and the store stops taking commands after it has taken their 16 READs.
    // The first fill of each set evicts at once, and those WRITEs with eight
    // more READs fill the command path. The second fills then evict into
    // slots 0 to 7, which drain in order once the store takes commands
    // again.
    task case_slot_queue();
      int victims[$];
      int missed[$];
      int waiting[$];

      $display("case slot_queue: eight dirty victims queued in the write-back slots");
      dirty_lines(30, victims);

      // sixteen misses on the dirty sets, their fills held
      env.store.hold = 1;
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        for (int i = 0; i < 2; i++) begin
          int dest;
          dest = env.fresh_destination(s, 30);
          missed.push_back(dest);
          env.send(i, op_request(voq_of(dest, (s + i) % CLASSES), 1, 2));
        end
      end
      env.wait_store_reads(WRITEBACK_SLOTS);
      env.wait_cycles(20);
      env.store.consume_percent = 0;

      // misses in the last set that wait for a slot, then the first half of
      // the fills
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        waiting.push_back(env.fresh_destination(s, SETS - 1));
        env.send(2 + s % 2, op_request(voq_of(waiting[s], 3), 2, 1));
      end
      foreach (missed[i]) begin
        if (i % 2 == 1) begin
          env.store.freeze_destination(missed[i]);
        end
      end
      env.store.hold = 0;
      wait_fills_below(WRITEBACK_SLOTS - queued_writes);
      wait_commands(queued_writes);
      env.wait_cycles(60);

      // the other half evicts into the slots
      env.store.thaw_fills();
      wait_fills_below(0);
      env.wait_cycles(200);
      env.store.consume_percent = 100;
      env.wait_quiet();
    endtask

    task run_store();
      if (env.selected("read_order")) case_read_order();
      if (env.selected("slot_queue")) case_slot_queue();
    endtask

    // =========================================================================
    // Engine messages against a full output FIFO
    // =========================================================================

    // With the output stalled, a sub-bank fills its output FIFO with hits
    // while twelve reads of one missed line wait in the engine. The fill's
    // replay may place only the lent slots, and every response must leave
    // once the output runs again. The engine replays one fill at a time, so
    // the sub-banks take their turns.
    task case_engine_slots();
      int hit_dests[2];
      int miss_dests[2];

      $display("case engine_slots: replay responses against a full output FIFO");
      foreach (pick_subbanks[i]) begin
        hit_dests[i] = env.fresh_destination(pick_subbanks[i], 20);
        miss_dests[i] = env.fresh_destination(pick_subbanks[i], 21);
        env.send(1 + i, op_read(voq_of(hit_dests[i], 0)));
      end
      env.wait_quiet();

      env.store.hold = 1;
      foreach (pick_subbanks[i]) begin
        for (int k = 0; k < 12; k++) begin
          env.send(1 + i, op_read(voq_of(miss_dests[i], k % CLASSES)));
        end
      end
      env.wait_sent();
      env.wait_store_reads(2);
      env.wait_cycles(40);

      foreach (pick_subbanks[i]) begin
        env.sink.set_mode(READY_MASK, 0, '0);
        for (int k = 0; k < 24; k++) begin
          env.send(1 + i, op_read(voq_of(hit_dests[i], k % CLASSES)));
        end
        env.wait_cycles(40);

        // this sub-bank's fill alone
        env.store.thaw_fills();
        foreach (miss_dests[j]) begin
          if (j != i) begin
            env.store.freeze_destination(miss_dests[j]);
          end
        end
        env.store.hold = 0;
        env.wait_cycles(120);
        env.sink.set_mode(READY_ALL);
        env.wait_cycles(60);
      end
      env.store.thaw_fills();
      env.wait_quiet();
    endtask

    task run_miss();
      if (env.selected("engine_slots")) case_engine_slots();
    endtask

  endclass

endpackage
