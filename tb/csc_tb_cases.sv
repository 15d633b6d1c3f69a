// ============================================================================
// csc_tb_cases.sv : directed cases for misses, store, output, ECC, config
// ============================================================================

package csc_tb_cases_pkg;

  import csc_pkg::*;
  import csc_tb_pkg::*;
  import csc_tb_sink_pkg::*;
  import csc_tb_env_pkg::*;
  import csc_tb_traffic_pkg::*;
  import csc_tb_store_pkg::*;

  class csc_tb_cases;

    csc_tb_env env;
    csc_tb_traffic traffic;

    // Bounds of the progress, rate and fairness cases
    int progress_limit    = 200;
    int rate_run          = 40;
    int miss_answer_limit = 4000;

    // Misses of the store reset case, in the order sent
    int backlog_first[19] = '{3688, 6744, 9430, 4419, 8053, 1456, 13338, 16197, 6183, 3436,
                              9984, 15851, 5099, 13830, 9839, 8687, 11116, 6887, 10561};
    int backlog_later[8]  = '{13382, 11613, 3480, 122, 13855, 3964, 1141, 14261};

    // Cases of the four-state reset race build, served by its probe
    bit    race_present = 0;
    string race_request = "";

    function new(csc_tb_env env, csc_tb_traffic traffic);
      this.env = env;
      this.traffic = traffic;
    endfunction

    // -------------------------------------------------------------------------
    // Common steps
    // -------------------------------------------------------------------------
    function logic [15:0] voq_of(input int dest, input int class_index);
      return {14'(dest), 2'(class_index)};
    endfunction

    // The first class of the destination's stored line that passes the test;
    // kind 0: enabled with a positive balance, 1: enabled, count > 0 and
    // balance <= 0.
    function int class_where(input int dest, input int kind);
      logic [LINE_W-1:0] line;
      line = env.store.line_of(DEST_W'(dest));
      for (int c = 0; c < CLASSES; c++) begin
        logic [27:0] state;
        state = line[STATE_W*c +: STATE_W];
        if (kind == 0 && state_enabled(state) && state_balance(state) > 0) return c;
        if (kind == 1 && state_enabled(state) && state_count(state) != 0 &&
            state_balance(state) <= 0) return c;
      end
      return -1;
    endfunction

    // Replaces one class of a destination's stored line; only before the
    // block has fetched the destination.
    task store_class(input int dest, input int class_index, input logic [27:0] state);
      logic [LINE_W-1:0] line;
      line = env.store.line_of(DEST_W'(dest));
      line[STATE_W*class_index +: STATE_W] = state;
      env.store.poke(dest, line);
    endtask


    task traffic_mix(input int request, input int read, input int write,
                     input int load);
      traffic.weight_request = request;
      traffic.weight_read = read;
      traffic.weight_write = write;
      traffic.weight_cfg = 0;
      traffic.weight_bad = 0;
      traffic.load_percent = load;
    endtask

    task store_defaults();
      env.store.hold = 0;
      env.store.reorder = 1;
      env.store.consume_percent = 100;
      env.store.latency_min = 4;
      env.store.latency_max = 40;
    endtask

    task read_register(input logic [11:0] address, output logic [31:0] value);
      env.cfg_read(address, value);
    endtask

    // =========================================================================
    // Misses
    // =========================================================================

    // R1: every lane misses on a few destinations of one bank
    task case_r1();
      $display("case r1: misses from every lane on few destinations of one bank");
      traffic.clear_pool();
      for (int i = 0; i < 2; i++) begin
        traffic.pool.push_back(env.fresh_destination(0, 20 + i));
        traffic.pool.push_back(env.fresh_destination(1, 20 + i));
      end
      traffic_mix(85, 5, 0, 100);
      env.store.hold = 1;
      traffic.run_traffic(150);
      env.store.hold = 0;
      traffic.run_traffic(250);
      env.wait_quiet();
    endtask

    // R2: reads of missed lines on every sub-bank while fills are held back
    task case_r2();
      $display("case r2: reads of missed lines with fills held back");
      traffic.clear_pool();
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        traffic.pool.push_back(env.fresh_destination(s, 22));
        traffic.pool.push_back(env.fresh_destination(s, 23));
      end
      traffic_mix(15, 85, 0, 100);
      env.store.hold = 1;
      traffic.run_traffic(250);
      env.store.hold = 0;
      traffic.run_traffic(80);
      env.wait_quiet();
    endtask

    // R3: long runs of merged misses to one destination
    task case_r3();
      $display("case r3: long merged runs on one missed destination");
      for (int rep = 0; rep < 3; rep++) begin
        longint start;
        longint taken;
        traffic.clear_pool();
        traffic.pool.push_back(env.fresh_destination((3 * rep) % SUBBANK_COUNT, 24 + rep));
        traffic_mix(100, 0, 0, 100);
        env.store.hold = 1;
        start = env.source.accepted_total;
        traffic.run_traffic(200);
        taken = env.source.accepted_total - start;
        if (taken < 100) begin
          env.fail($sformatf("only %0d operations on a missed line taken in 200 cycles", taken));
        end
        env.store.hold = 0;
        env.wait_quiet();
      end
    endtask

    // R6: saturation on a hit and on a merged run, and message order on a
    // missed line
    task case_r6();
      int          dest;
      int          c;
      logic [31:0] first_value;
      logic [31:0] last_value;
      logic [15:0] voq;
      logic [27:0] state;

      $display("case r6: saturation on a hit and on a merged run");

      // hits, in every sub-bank; the write to the limits is not counted
      for (int sb = 0; sb < SUBBANK_COUNT; sb++) begin
        dest = env.fresh_destination(sb, 25);
        env.send(0, op_write(voq_of(dest, 0), 1'b1, 1000, 32000));
        env.send(1, op_write(voq_of(dest, 1), 1'b1, 1020, 100));
        env.send(2, op_write(voq_of(dest, 2), 1'b1, 5, -32000));
        env.send(3, op_read(voq_of(dest, 3)));
        env.wait_quiet();
        for (int k = 0; k < CLASSES; k++) begin
          env.score.set_strict(voq_of(dest, k), 1);
        end
        env.wait_rest();
        read_register(env.bank_register(sb, BANK_SATURATED), first_value);
        env.send(4, op_grant(voq_of(dest, 0), 32767));
        env.send(5, op_grant(voq_of(dest, 0), 5000));
        env.send(0, op_request(voq_of(dest, 1), 100, 0));
        env.send(1, op_request(voq_of(dest, 2), 0, 32767));
        env.send(1, op_request(voq_of(dest, 1), -1023, 0));
        env.send(2, op_request(voq_of(dest, 1), -5, 0));
        env.send(3, op_write(voq_of(dest, 3), 1'b1, 1023, 32767));
        env.wait_rest();
        read_register(env.bank_register(sb, BANK_SATURATED), last_value);
        if (last_value - first_value != 5) begin
          env.fail($sformatf("BANK_SATURATED of sub-bank %0d rose by %0d for 5 saturating hits",
                             sb, last_value - first_value));
        end
      end

      // merged run, monotone so that merged and sequential results agree; one
      // run per VOQ
      dest = env.fresh_destination(3, 26);
      read_register(CFG_MISS_BASE + 12'(MISS_SATURATED), first_value);
      env.store.hold = 1;
      for (int k = 0; k < 4; k++) begin
        env.send(4 + k, op_grant(voq_of(dest, 0), 20000));
        env.send(k, op_request(voq_of(dest, 1), 400, 0));
      end
      for (int k = 0; k < 3; k++) begin
        env.send(k, op_request(voq_of(dest, 2), 0, 20000));
      end
      env.wait_sent();
      env.wait_store_reads(1);
      env.wait_cycles(50);
      env.store.hold = 0;
      env.wait_rest();
      read_register(CFG_MISS_BASE + 12'(MISS_SATURATED), last_value);
      if (last_value - first_value != 3) begin
        env.fail($sformatf("MISS_SATURATED rose by %0d for 3 saturating merged runs",
                           last_value - first_value));
      end

      // GRANT, VOQ_READ, REQUEST, VOQ_READ on a missed line: ELIG 1, VOQ_RSP,
      // ELIG 0, VOQ_RSP in that order
      dest = env.fresh_destination(4, 27);
      c = class_where(dest, 1);
      if (c < 0) begin
        c = 0;
        store_class(dest, 0, make_state(-20, 3, 1'b1));
      end
      voq = voq_of(dest, c);
      state = env.score.reference_state(voq);
      env.store.hold = 1;
      env.send_wait(4, op_grant(voq, 50 - int'(state_balance(state))));
      env.send_wait(0, op_read(voq));
      env.send_wait(0, op_request(voq, 0, 100));
      env.send_wait(0, op_read(voq));
      env.wait_store_reads(1);
      env.store.hold = 0;
      env.wait_quiet();
    endtask

    // A VOQ_WRITE that parks behind a merged grant: ELIG 1, ELIG 0 and
    // CREDIT_RETURN 5, as on a hit
    task case_parked_write();
      int dest;
      $display("case parked_write: a disabling write parked behind a merged grant");
      for (int rep = 0; rep < 2; rep++) begin
        dest = env.fresh_destination(5 + rep, 26);
        store_class(dest, 0, make_state(0, 1, 1'b1));
        env.store.hold = 1;
        env.send_wait(4, op_grant(voq_of(dest, 0), 5));
        env.send_wait(0, op_write(voq_of(dest, 0), 1'b0, 1, 0));
        if (rep == 1) begin
          env.send_wait(1, op_read(voq_of(dest, 0)));
        end
        env.wait_store_reads(1);
        env.store.hold = 0;
        env.wait_quiet();
      end
    endtask

    // R4: two fills to one set while the other way hits and late misses land
    task case_r4();
      $display("case r4: two fills to one set with late misses");
      for (int rep = 0; rep < 6; rep++) begin
        int s;
        int x;
        int d1;
        int d2;
        s = rep % SUBBANK_COUNT;
        x = env.fresh_destination(s, 30 + rep);
        env.send_wait(0, op_read(voq_of(x, 0)));
        env.wait_quiet();
        d1 = env.fresh_destination(s, 30 + rep);
        d2 = env.fresh_destination(s, 30 + rep);
        env.store.hold = 1;
        env.send(4, op_grant(voq_of(d1, 0), 30));
        env.send(5, op_grant(voq_of(d2, 0), 30));
        env.wait_store_reads(2);
        traffic.clear_pool();
        traffic.pool.push_back(x);
        traffic.pool.push_back(d1);
        traffic.pool.push_back(d2);
        traffic_mix(60, 25, 10, 100);
        fork
          traffic.run_traffic(120);
          begin
            env.wait_cycles(3 * rep);
            env.store.hold = 0;
          end
        join
        env.wait_quiet();
      end
    endtask

    // R5: reads and disabling writes just before and after the fill's issue
    task case_r5();
      $display("case r5: late reads and late disabling writes");
      for (int rep = 0; rep < 8; rep++) begin
        int dest;
        logic [15:0] voq;
        dest = env.fresh_destination(rep % SUBBANK_COUNT, 44);
        voq = voq_of(dest, rep % CLASSES);
        env.store.hold = 1;
        env.send_wait(4, op_grant(voq, 200));
        env.wait_store_reads(1);
        fork
          for (int k = 0; k < 48; k++) begin
            case (k % 4)
              0: env.send(0, op_read(voq));
              1: env.send(0, op_write(voq, 1'b0, 2, 40 + k));
              2: env.send(0, op_write(voq, 1'b1, 2, 300 + k));
              default: env.send(0, op_request(voq, 0, 7));
            endcase
            if (k % 3 == 0) begin
              env.send(4, op_grant(voq, 11));
            end
            env.wait_cycles(1);
          end
          begin
            env.wait_cycles(2 * rep);
            env.store.hold = 0;
          end
        join
        env.wait_quiet();
      end
    endtask

    // Waits for a READ beyond the count given, and ends the run when none comes.
    task wait_read_after(input longint reads_before, input int limit, input string what);
      int n;
      n = 0;
      while (env.store.reads_received == reads_before) begin
        @(negedge env.vif.clk);
        n++;
        if (n > limit) begin
          env.abort($sformatf("no READ in %0d cycles after %s", limit, what));
        end
      end
    endtask

    task wait_response(input int tag, input int limit, input string what);
      int n;
      n = 0;
      while (!env.score.response_of.exists(tag)) begin
        @(negedge env.vif.clk);
        n++;
        if (n > limit) begin
          env.abort($sformatf("no VOQ_RSP in %0d cycles after %s", limit, what));
        end
      end
    endtask

    // One VOQ_READ miss on an idle block gives one READ, the stored state and
    // one count in BANK_MISSES of its sub-bank, at either value of SUB_BANKS.
    task case_lone_miss();
      int          dest;
      int          subbank;
      int          tag;
      longint      reads_before;
      logic [31:0] value;
      logic [31:0] hits_before;
      logic [31:0] misses_before;
      logic [31:0] hits_after;
      logic [31:0] misses_after;

      $display("case lone_miss: one VOQ_READ miss, %0d sub-banks per bank", SUB_BANKS);
      dest = 297;
      if (env.used_destinations.exists(dest)) begin
        dest = env.fresh_destination(int'(subbank_of(DEST_W'(dest))), int'(set_of(DEST_W'(dest))));
      end
      env.use_destination(dest);
      subbank = int'(subbank_of(DEST_W'(dest)));
      env.cfg_read(CFG_STATUS, value);
      env.wait_rest();
      env.cfg_read(env.bank_register(subbank, BANK_HITS), hits_before);
      env.cfg_read(env.bank_register(subbank, BANK_MISSES), misses_before);

      reads_before = env.store.reads_received;
      tag = env.score.new_tag();
      env.send(1, op_read(voq_of(dest, 0)), tag);
      wait_read_after(reads_before, 3000, $sformatf("a VOQ_READ of destination %0d", dest));
      wait_response(tag, 3000, $sformatf("the READ of destination %0d", dest));
      env.wait_rest();
      if (env.store.reads_received - reads_before != 1) begin
        env.fail($sformatf("%0d READs for one miss of destination %0d",
                           env.store.reads_received - reads_before, dest));
      end

      env.cfg_read(env.bank_register(subbank, BANK_HITS), hits_after);
      env.cfg_read(env.bank_register(subbank, BANK_MISSES), misses_after);
      if (misses_after - misses_before != 1 || hits_after != hits_before) begin
        env.fail($sformatf("sub-bank %0d counted %0d misses and %0d hits for one miss", subbank,
                           misses_after - misses_before, hits_after - hits_before));
      end
    endtask

    task run_miss();
      store_defaults();
      if (env.selected("r1")) case_r1();
      if (env.selected("r2")) case_r2();
      if (env.selected("r3")) case_r3();
      if (env.selected("r6")) case_r6();
      if (env.selected("parked_write")) case_parked_write();
      if (env.selected("r4")) case_r4();
      if (env.selected("r5")) case_r5();
      if (env.selected("lone_miss")) case_lone_miss();
      store_defaults();
      env.read_back();
      env.check_counters();
    endtask

    // =========================================================================
    // Backing store
    // =========================================================================

    // Makes both ways of each set hold a dirty line.
    task dirty_sets(input int subbanks, input int first_set, input int sets);
      int lane;
      lane = 0;
      for (int s = 0; s < subbanks; s++) begin
        for (int i = 0; i < sets; i++) begin
          for (int w = 0; w < 2; w++) begin
            env.send(4 + lane, op_grant(voq_of(env.fresh_destination(s, first_set + i), w), 3));
            lane = (lane + 1) % LANES;
          end
        end
      end
      env.wait_quiet();
    endtask

    // Seventeen or more misses whose fills each evict a dirty line: the
    // write-backs must pass the reads that wait for a write-back slot.
    task case_writeback_pass();
      $display("case writeback_pass: write-backs pass reads waiting for a slot");
      dirty_sets(4, 60, 6);
      for (int round = 0; round < 2; round++) begin
        int lane;
        lane = 0;
        env.store.hold = (round == 0);
        for (int s = 0; s < 4; s++) begin
          for (int i = 0; i < 6; i++) begin
            env.send(lane, op_request(voq_of(env.fresh_destination(s, 60 + i), round), 1, 0));
            lane = (lane + 1) % LANES;
          end
        end
        if (round == 0) begin
          env.wait_store_reads(16, 600);
          env.wait_cycles(100);
          env.store.hold = 0;
        end
        env.wait_quiet();
      end
    endtask

    // R7: a slow store with a full command queue under dirty evictions
    task case_r7();
      $display("case r7: slow store with a full command queue");
      traffic.clear_pool();
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        for (int i = 0; i < 3; i++) begin
          for (int k = 0; k < 3; k++) begin
            traffic.pool.push_back(env.fresh_destination(s, 50 + i));
          end
        end
      end
      env.store.consume_percent = 8;
      env.store.latency_min = 30;
      env.store.latency_max = 120;
      traffic_mix(70, 15, 10, 80);
      traffic.run_traffic(1200);
      store_defaults();
      env.wait_quiet();
    endtask

    // Fills return together for one bank while its sub-banks fill mreq with
    // misses, the first of which makes a VOQ eligible.
    task case_credit_loop();
      int held[$];
      $display("case credit_loop: fills and misses compete for one bank's channels");
      for (int rep = 0; rep < 3; rep++) begin
        held.delete();
        for (int i = 0; i < 4; i++) begin
          int dest;
          dest = env.fresh_destination(i % 2, 70 + 4 * rep + i);
          store_class(dest, 0, make_state(100, 0, 1'b1));
          held.push_back(dest);
        end
        env.store.hold = 1;
        foreach (held[i]) begin
          env.send(4 + i, op_grant(voq_of(held[i], 1), 2));
        end
        env.wait_store_reads(4);
        env.send(0, op_request(voq_of(held[0], 0), 1, 0));
        traffic.clear_pool();
        foreach (held[i]) begin
          traffic.pool.push_back(held[i]);
        end
        for (int i = 0; i < 4; i++) begin
          traffic.pool.push_back(env.fresh_destination(i % 2, 86 + rep));
        end
        traffic_mix(80, 10, 5, 100);
        fork
          traffic.run_traffic(250);
          begin
            env.wait_cycles(20 + 10 * rep);
            env.store.hold = 0;
          end
        join
        env.wait_quiet();
      end
    endtask

    // Fills that answer no READ are dropped and counted, and the real fill
    // still completes its line.
    task case_stray_fill();
      $display("case stray_fill: fills that match no waiting entry");
      for (int rep = 0; rep < 2; rep++) begin
        int dest;
        dest = env.fresh_destination(2 + rep, 95);
        env.store.hold = 1;
        env.send_wait(4, op_grant(voq_of(dest, 1), 12));
        env.send_wait(0, op_read(voq_of(dest, 1)));
        env.wait_store_reads(1);
        env.store.inject_stray(rep == 0, env.fresh_destination(2 + rep, 95));
        env.wait_cycles(100);
        env.store.hold = 0;
        env.wait_quiet();
      end
    endtask

    // Every CAM entry of every sub-bank in use at once: 16 misses per
    // sub-bank wait while the store holds its fills, then all complete.
    task case_cam_full();
      int lane;
      $display("case cam_full: sixteen misses in every sub-bank");
      lane = 0;
      env.store.hold = 1;
      for (int k = 0; k < CAM_PER_SUBBANK; k++) begin
        for (int s = 0; s < SUBBANK_COUNT; s++) begin
          int dest;
          dest = env.fresh_destination(s, 100 + k);
          if (k % 2 == 0) begin
            env.send(4 + lane, op_grant(voq_of(dest, k % CLASSES), 100 + k));
          end else begin
            env.send(lane, op_request(voq_of(dest, k % CLASSES), 1, 20 + k));
          end
          lane = (lane + 1) % LANES;
        end
      end
      env.wait_sent();
      env.wait_store_reads(WRITEBACK_SLOTS);
      env.wait_cycles(100);
      env.store.hold = 0;
      env.wait_quiet();
    endtask

    // Misses spread over every sub-bank against a slow store: each read of a
    // missed line is answered within a bound.
    task case_miss_fairness();
      int tags[$];
      int subbanks[$];
      int worst[SUBBANK_COUNT];
      int lane;
      $display("case miss_fairness: misses of every sub-bank against a slow store");
      env.store.consume_percent = 25;
      env.store.latency_min = 40;
      env.store.latency_max = 60;
      lane = 0;
      for (int k = 0; k < 10; k++) begin
        for (int s = 0; s < SUBBANK_COUNT; s++) begin
          int tag;
          tag = env.score.new_tag();
          tags.push_back(tag);
          subbanks.push_back(s);
          env.send(lane, op_read(voq_of(env.fresh_destination(s, 126 - k % 2), k % CLASSES)), tag);
          lane = (lane + 1) % LANES;
        end
      end
      env.wait_quiet();
      store_defaults();
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        worst[s] = 0;
      end
      foreach (tags[i]) begin
        if (!env.score.latency_of.exists(tags[i])) begin
          env.fail($sformatf("read %0d of sub-bank %0d was never answered", i, subbanks[i]));
        end else if (env.score.latency_of[tags[i]] > worst[subbanks[i]]) begin
          worst[subbanks[i]] = env.score.latency_of[tags[i]];
        end
      end
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        $display("  sub-bank %0d: slowest miss answered in %0d cycles", s, worst[s]);
        if (worst[s] > miss_answer_limit) begin
          env.fail($sformatf("a miss of sub-bank %0d waited %0d cycles, more than %0d", s,
                             worst[s], miss_answer_limit));
        end
      end
    endtask

    // Every CAM entry used twice in a row: the second round allocates entries
    // as the first round's fills retire them, with merges into fresh entries.
    task case_cam_reuse();
      int lane;
      $display("case cam_reuse: CAM entries retired and allocated back to back");
      lane = 0;
      for (int round = 0; round < 2; round++) begin
        env.store.hold = (round == 0);
        env.store.latency_min = 2;
        env.store.latency_max = 6;
        for (int k = 0; k < CAM_PER_SUBBANK; k++) begin
          for (int s = 0; s < SUBBANK_COUNT; s++) begin
            int dest;
            logic [15:0] voq;
            dest = env.fresh_destination(s, 90 + k % 8);
            voq = voq_of(dest, (k + round) % CLASSES);
            env.send(4 + lane, op_grant(voq, 7 + k));
            env.send(lane, op_request(voq, 1, 3));
            if (k % 4 == round) begin
              env.send(lane, op_read(voq));
            end
            lane = (lane + 1) % LANES;
          end
        end
        if (round == 0) begin
          env.wait_sent();
          env.wait_store_reads(WRITEBACK_SLOTS);
          env.wait_cycles(60);
          env.store.hold = 0;
        end
      end
      env.wait_quiet();
      store_defaults();
    endtask

    // A READ sent again after a store reset keeps its write-back slot, so once
    // everything completes, 16 READs go out again. The first entry of
    // sub-bank 6 is retired and taken again by a miss that waits for a slot,
    // so that it waits beside the resent READ of the second entry.
    task case_resend_slot();
      int resent;
      int fresh;
      int lane;
      $display("case resend_slot: resent READ and fresh miss share the slots");

      // two misses of sub-bank 6, the first completes, the second waits
      env.store.hold = 1;
      env.send_wait(4, op_grant(voq_of(env.fresh_destination(6, 40), 0), 6));
      env.wait_store_reads(1);
      resent = env.fresh_destination(6, 41);
      env.send_wait(5, op_grant(voq_of(resent, 1), 7));
      env.wait_store_reads(2);
      env.store.freeze_destination(resent);
      env.store.hold = 0;
      while (env.store.fills_waiting() > 1) begin
        env.wait_cycles(1);
      end
      env.wait_cycles(150);

      // the other 15 slots from other sub-banks, then a miss that waits
      env.store.hold = 1;
      lane = 0;
      for (int k = 0; k < WRITEBACK_SLOTS - 1; k++) begin
        int s;
        s = k % (SUBBANK_COUNT - 1);
        s = (s >= 6) ? s + 1 : s;
        env.send(lane, op_request(voq_of(env.fresh_destination(s, 42 + k / SUBBANK_COUNT),
                                         k % CLASSES), 1, 2));
        lane = (lane + 1) % LANES;
      end
      env.wait_store_reads(WRITEBACK_SLOTS);
      fresh = env.fresh_destination(6, 44);
      env.send_wait(0, op_request(voq_of(fresh, 2), 2, 1));
      env.wait_cycles(60);

      // store reset with every slot held; the resent READs come back
      env.bs_reset(env.bs_reset_ns());
      env.wait_store_reads(WRITEBACK_SLOTS - 1);
      env.wait_cycles(40);
      env.store.hold = 0;
      env.wait_quiet();

      // three misses per sub-bank against held fills: 16 READs leave
      env.store.hold = 1;
      lane = 0;
      for (int k = 0; k < 3; k++) begin
        for (int s = 0; s < SUBBANK_COUNT; s++) begin
          env.send(4 + lane, op_grant(voq_of(env.fresh_destination(s, 45 + k), s % CLASSES),
                                      3 + k));
          lane = (lane + 1) % LANES;
        end
      end
      env.wait_store_reads(WRITEBACK_SLOTS);
      env.wait_cycles(100);
      if (env.store.fills_waiting() != WRITEBACK_SLOTS) begin
        env.fail($sformatf("%0d READs reached the store after a store reset, 16 slots expected",
                           env.store.fills_waiting()));
      end
      env.store.hold = 0;
      env.wait_quiet();
    endtask

    // A store reset while every write-back slot is held by a READ that the
    // store has not answered and eleven misses wait for a slot. After the
    // release each of the 27 misses sends one READ of the new generation, and
    // the misses still waiting for a slot must not keep the READs that hold
    // the slots from leaving. With these destinations every sub-bank that
    // holds a READ to send again also holds a miss waiting for its first.
    task case_resend_backlog();
      int     waiting[int];
      int     generation_before;
      int     generations[int];
      int     n;
      int     reads;
      longint reads_before;

      $display("case resend_backlog: store reset with 16 READs unanswered and 11 misses waiting");
      env.store.command_slots = 6;
      env.store.hold = 1;
      env.both_reset(env.core_reset_ns(), env.bs_reset_ns(), 0.0);
      env.wait_ready();

      // one miss a cycle, of which sixteen send their READ
      foreach (backlog_first[i]) begin
        env.send(i % LANES, op_read(voq_of(backlog_first[i], 0)));
        waiting[backlog_first[i]] = 1;
        env.wait_cycles(1);
      end
      env.wait_store_reads(WRITEBACK_SLOTS);
      env.wait_cycles(100);
      if (env.store.fills_waiting() != WRITEBACK_SLOTS) begin
        env.fail($sformatf("%0d READs reached the store with every write-back slot taken",
                           env.store.fills_waiting()));
      end
      foreach (backlog_later[i]) begin
        env.send(i % LANES, op_read(voq_of(backlog_later[i], 0)));
        waiting[backlog_later[i]] = 1;
        env.wait_cycles(1);
      end
      env.wait_cycles(30);
      generation_before = env.store.generation;

      // the store loses its READs and credits, then answers every READ at once
      env.store.command_log.delete();
      env.store.log_commands = 1;
      env.bs_reset(env.bs_reset_ns());
      env.store.hold = 0;
      env.store.latency_min = 1;
      env.store.latency_max = 1;
      reads_before = env.store.reads_received;
      n = 0;
      while (env.store.reads_received - reads_before < waiting.size()) begin
        @(negedge env.vif.clk);
        n++;
        if (n > 3000) begin
          env.abort($sformatf("%0d READs in 3000 cycles after the store reset, %0d due",
                              env.store.reads_received - reads_before, waiting.size()));
        end
      end
      env.wait_quiet();

      reads = 0;
      foreach (env.store.command_log[i]) begin
        command_t cmd;
        cmd = env.store.command_log[i];
        if (cmd.kind != BS_READ) begin
          continue;
        end
        reads++;
        generations[cmd.generation] = 1;
        if (!waiting.exists(cmd.dest)) begin
          env.fail($sformatf("READ of destination %0d after the store reset, which was not waiting",
                             cmd.dest));
        end else begin
          waiting.delete(cmd.dest);
        end
      end
      if (reads != $size(backlog_first) + $size(backlog_later) || waiting.size() != 0) begin
        env.fail($sformatf("%0d READs after the store reset, %0d misses without one", reads,
                           waiting.size()));
      end
      if (generations.size() != 1 || generations.exists(generation_before)) begin
        env.fail($sformatf("READs after the store reset carry %0d generations, the old one %0d",
                           generations.size(), generation_before));
      end
      env.store.log_commands = 0;
      env.store.command_log.delete();
    endtask

    // A store of 32 command slots and then one of 64: every slot is credited
    // after the block's first fill credit, and a miss still sends its READ.
    task case_store_slots();
      int slots[2] = '{32, 64};

      $display("case store_slots: stores of 32 and 64 command slots");
      foreach (slots[i]) begin
        int     dest;
        int     tag;
        int     n;
        longint reads_before;
        env.store.command_slots = slots[i];
        env.store.credits_wait = 1;
        env.bs_reset(env.bs_reset_ns());
        n = 0;
        while (env.store.credits_owed > 0) begin
          @(negedge env.vif.clk);
          n++;
          if (n > 1000) begin
            env.abort($sformatf("the store still owes %0d of %0d credits", env.store.credits_owed,
                                slots[i]));
          end
        end
        env.wait_cycles(10);

        dest = env.fresh_destination(2 + i, 62);
        reads_before = env.store.reads_received;
        tag = env.score.new_tag();
        env.send(2, op_read(voq_of(dest, 1)), tag);
        wait_read_after(reads_before, 1000, $sformatf("a miss with %0d command slots", slots[i]));
        wait_response(tag, 3000, $sformatf("a miss with %0d command slots", slots[i]));
        env.wait_quiet();
      end

      env.store.command_slots = 8;
      env.store.credits_wait = 0;
      env.bs_reset(env.bs_reset_ns());
      env.wait_quiet();
    endtask

    // Eight dirty victims wait in write-back slots 0 to 7 at once, and each
    // line comes back from the store as it was written. The store holds its
    // command credits, so the first eight READs take its slots and the next
    // eight fill the crossing, which leaves the engine no credit for a WRITE.
    task case_writeback_slots();
      int          dirty[$];
      int          tags[$];
      int          held;
      longint      writes_before;
      logic [31:0] sent_before;
      logic [31:0] sent_after;

      $display("case writeback_slots: eight victims held in the write-back slots");

      // both ways of eight sets dirty, each with its own class 1 balance
      for (int i = 0; i < 8; i++) begin
        for (int w = 0; w < 2; w++) begin
          int dest;
          dest = env.fresh_destination(2, 20 + i);
          dirty.push_back(dest);
          env.send((2 * i + w) % LANES,
                   op_write(voq_of(dest, 1), 1'b1, 3, 1000 + 37 * (2 * i + w)));
        end
      end
      env.wait_quiet();

      // one miss per set, then eight more in another sub-bank
      read_register(CFG_MISS_BASE + 12'(MISS_WRITES_SENT), sent_before);
      writes_before = env.store.writes_received;
      env.store.hold = 1;
      env.store.credits_hold = 1;
      for (int i = 0; i < 8; i++) begin
        int tag;
        tag = env.score.new_tag();
        tags.push_back(tag);
        env.send(i % LANES, op_read(voq_of(env.fresh_destination(2, 20 + i), 0)), tag);
      end
      env.wait_store_reads(8);
      for (int i = 0; i < 8; i++) begin
        env.send(i % LANES, op_read(voq_of(env.fresh_destination(6, 20 + i), 0)));
      end
      env.wait_cycles(100);

      // each fill evicts a dirty line, whose WRITE finds no credit
      env.store.hold = 0;
      foreach (tags[i]) begin
        wait_response(tags[i], 2000, "the release of the held fills");
      end
      env.wait_cycles(100);
      read_register(CFG_MISS_BASE + 12'(MISS_WRITES_SENT), sent_after);
      held = tags.size() - int'(sent_after - sent_before);
      if (held < 7) begin
        env.fail($sformatf("only %0d victims waited, %0d WRITEs left with the credits held",
                           held, sent_after - sent_before));
      end

      // the WRITEs leave, and every dirty line is read back
      env.store.credits_hold = 0;
      env.wait_quiet();
      if (env.store.writes_received - writes_before < tags.size()) begin
        env.fail($sformatf("%0d WRITEs reached the store for %0d dirty victims",
                           env.store.writes_received - writes_before, tags.size()));
      end
      foreach (dirty[i]) begin
        env.send(i % LANES, op_read(voq_of(dirty[i], 1)));
      end
      env.wait_quiet();
    endtask

    // Hands a case to the probe of the four-state reset race build.
    task run_race(input string name);
      if (!race_present) begin
        env.abort($sformatf("case %s needs the reset race probe of the four-state build", name));
      end
      race_request = name;
      while (race_request != "") begin
        @(negedge env.vif.clk);
      end
    endtask

    task run_store();
      store_defaults();
      if (env.selected("writeback_pass")) case_writeback_pass();
      if (env.selected("credit_loop")) case_credit_loop();
      if (env.selected("r7")) case_r7();
      if (env.selected("stray_fill")) case_stray_fill();
      if (env.selected("cam_full")) case_cam_full();
      if (env.selected("cam_reuse")) case_cam_reuse();
      if (env.selected("miss_fairness")) case_miss_fairness();
      if (env.selected("resend_slot")) case_resend_slot();
      if (env.selected("resend_backlog")) case_resend_backlog();
      if (env.selected("store_slots")) case_store_slots();
      if (env.selected("writeback_slots")) case_writeback_slots();

      // named only, since they run in the four-state race build alone
      if (env.case_list != "" && env.selected("store_race")) run_race("store_race");
      if (env.case_list != "" && env.selected("core_race")) run_race("core_race");
      store_defaults();
      env.read_back();
      env.check_counters();
    endtask

    // =========================================================================
    // Output
    // =========================================================================

    // R9: elig_ready low while disabling writes and fills produce messages
    task case_r9();
      int resident[$];
      int missed[$];
      $display("case r9: output stalled during disabling writes and fills");
      for (int round = 0; round < 2; round++) begin
        int lane;
        resident.delete();
        missed.delete();
        lane = 0;
        for (int s = 0; s < SUBBANK_COUNT; s++) begin
          for (int i = 0; i < 4; i++) begin
            int dest;
            dest = env.fresh_destination(s, 100 + 4 * round + i);
            resident.push_back(dest);
            for (int c = 0; c < CLASSES; c++) begin
              env.send(lane, op_write(voq_of(dest, c), 1'b1, 3, 500 + c));
              lane = (lane + 1) % LANES;
            end
          end
          missed.push_back(env.fresh_destination(s, 108 + round));
        end
        env.wait_quiet();

        if (round == 0) begin
          env.sink.set_mode(READY_MASK, 0, '0);
        end else begin
          env.sink.set_mode(READY_COMMON, 5);
        end

        // misses first, their fills held, so that the engine's messages
        // arrive when the disabling writes have filled the output buffers
        env.store.hold = 1;
        foreach (missed[i]) begin
          for (int c = 0; c < CLASSES; c++) begin
            env.send(4 + c, op_grant(voq_of(missed[i], c), 400));
            env.send(lane, op_read(voq_of(missed[i], c)));
            lane = (lane + 1) % LANES;
          end
        end
        env.wait_store_reads(missed.size());
        foreach (resident[i]) begin
          for (int c = 0; c < CLASSES; c++) begin
            env.send(lane, op_write(voq_of(resident[i], c), 1'b0, 3, 0));
            lane = (lane + 1) % LANES;
          end
        end
        env.wait_cycles(300);
        env.store.hold = 0;
        env.wait_cycles(300);
        env.wait_quiet();
      end
    endtask

    // Independent lane readies must not reverse two messages of one VOQ.
    task case_lane_order();
      logic [LANES-1:0] masks[5];
      logic [15:0]      voqs[$];
      $display("case lane_order: one lane stalled, eligibility toggling every cycle");
      masks[0] = 4'b1110;
      masks[1] = 4'b0111;
      masks[2] = 4'b1011;
      masks[3] = 4'b1101;
      masks[4] = 4'b0101;
      for (int s = 0; s < 4; s++) begin
        int dest;
        dest = env.fresh_destination(s, 112);
        voqs.push_back(voq_of(dest, s));
        env.send(s, op_write(voq_of(dest, s), 1'b1, 0, 500));
      end
      env.wait_quiet();
      foreach (voqs[i]) begin
        env.score.set_strict(voqs[i], 1);
      end
      for (int m = 0; m < 6; m++) begin
        if (m < 5) begin
          env.sink.set_mode(READY_MASK, 0, masks[m]);
        end else begin
          env.sink.set_mode(READY_LANES, 50);
        end
        for (int k = 0; k < 40; k++) begin
          foreach (voqs[i]) begin
            env.send(i, op_request(voqs[i], (k % 2 == 0) ? 1 : -1, 0));
          end
          env.wait_cycles(1);
        end
        env.wait_cycles(60);
        env.wait_quiet();
      end
    endtask

    // Random traffic against readies that stall lanes independently.
    task case_backpressure();
      $display("case backpressure: random traffic, independent lane readies");
      traffic.clear_pool();
      traffic.add_conflict_pool(1, 3, 114);
      traffic_mix(60, 25, 8, 90);
      env.sink.set_mode(READY_LANES, 35);
      traffic.run_traffic(600);
      env.sink.set_mode(READY_BURST, 50);
      traffic.run_traffic(600);
      env.wait_quiet();
    endtask

    // Hit destinations with every class enabled and no requests, two per
    // sub-bank, so that a REQUEST of delta +1 or -1 toggles eligibility.
    task warm_destinations(input int set, output int dests[$]);
      int lane;
      lane = 0;
      dests.delete();
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        for (int i = 0; i < 2; i++) begin
          int dest;
          dest = env.fresh_destination(s, set + i);
          dests.push_back(dest);
          for (int c = 0; c < CLASSES; c++) begin
            env.send(lane, op_write(voq_of(dest, c), 1'b1, 0, 500));
            lane = (lane + 1) % LANES;
          end
        end
      end
      env.wait_quiet();
    endtask

    function int lane_source(input int lane);
      return env.sink.source_of(env.vif.elig_data[PORT_W*lane +: PORT_W]);
    endfunction

    // Fails when a return-path source owes a message and has moved nothing
    // for longer than the bound while some output lane is ready.
    task watch_progress(ref bit running, input int bound);
      bit reported[SUBBANK_COUNT+1];
      foreach (reported[s]) begin
        reported[s] = 0;
      end
      while (running) begin
        @(negedge env.vif.clk);
        if (env.vif.elig_ready == '0) begin
          continue;
        end
        for (int s = 0; s <= SUBBANK_COUNT; s++) begin
          longint last;
          if (env.score.source_due[s] == 0 || reported[s]) begin
            continue;
          end
          last = env.sink.source_last_cycle[s];
          if (env.score.source_due_cycle[s] > last) begin
            last = env.score.source_due_cycle[s];
          end
          if (env.cycle - last > bound) begin
            reported[s] = 1;
            env.fail($sformatf("source %0d owes %0d messages and sent none for %0d cycles (elig_valid %b elig_ready %b, lane sources %0d %0d %0d %0d)",
                               s, env.score.source_due[s], bound, env.vif.elig_valid,
                               env.vif.elig_ready, lane_source(0), lane_source(1),
                               lane_source(2), lane_source(3)));
          end
        end
      end
    endtask

    // One output lane held low for thousands of cycles while every sub-bank
    // and the decoder send: every source keeps moving.
    task case_stalled_lane();
      int  dests[$];
      bit  running;
      $display("case stalled_lane: one lane stalled, every source sending");
      warm_destinations(116, dests);
      foreach (dests[i]) begin
        for (int c = 0; c < CLASSES; c++) begin
          env.score.set_strict(voq_of(dests[i], c), 1);
        end
      end
      for (int stalled = 0; stalled < 2; stalled++) begin
        env.sink.set_mode(READY_MASK, 0, ~(4'b0001 << (2 * stalled + 1)));
        running = 1;
        fork
          watch_progress(running, progress_limit);
          begin
            for (int k = 0; k < 1500; k++) begin
              for (int lane = 0; lane < LANES; lane++) begin
                int dest;
                int c;
                if (env.source.queued(lane) > 1) begin
                  continue;
                end
                dest = dests[random_range(0, dests.size() - 1)];
                c = random_range(0, CLASSES - 1);
                if (lane == 3 && k % 16 == 0) begin
                  env.send(lane, op_cfg(0, CFG_SCRATCH, '0));
                end else if (random_percent(55)) begin
                  env.send(lane, op_read(voq_of(dest, c)));
                end else begin
                  env.send(lane, op_request(voq_of(dest, c), 1 - 2 * (k % 2), 0));
                end
              end
              if (k % 3 == 0) begin
                env.send(4 + k % LANES, op_grant(voq_of(dests[random_range(0, dests.size() - 1)],
                                                        random_range(0, CLASSES - 1)), 1));
              end
              env.wait_cycles(1);
            end
            env.wait_sent();
            env.wait_cycles(300);
            running = 0;
          end
        join
        env.wait_quiet();
      end
      foreach (dests[i]) begin
        for (int c = 0; c < CLASSES; c++) begin
          env.score.set_strict(voq_of(dests[i], c), 0);
        end
      end
    endtask

    // A long run of messages from one sub-bank with every lane ready leaves
    // at the rate of one source, and all of it leaves after stalls.
    task case_source_rate();
      int     dests[$];
      longint first_cycle;
      longint last_cycle;
      longint start_count;
      int     sent;
      $display("case source_rate: message rate of one sub-bank");
      warm_destinations(118, dests);
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        for (int phase = 0; phase < 2; phase++) begin
          if (phase == 1) begin
            env.sink.set_mode(READY_BURST, 30);
          end
          start_count = env.sink.source_transfers[s];
          sent = 0;
          first_cycle = env.cycle;
          // disabling writes send ELIG and CREDIT_RETURN, enabling ones ELIG
          for (int k = 0; k < rate_run; k++) begin
            for (int lane = 0; lane < LANES; lane++) begin
              logic [15:0] voq;
              voq = voq_of(dests[2 * s + lane / 2], lane % 2);
              env.send(lane, op_write(voq, k % 2, 1, 500));
              sent += (k % 2 == 0 && k > 0) ? 2 : 1;
            end
          end
          if (phase == 1) begin
            env.wait_cycles(3 * rate_run / 2);
            env.sink.set_mode(READY_ALL);
          end
          while (env.sink.source_transfers[s] - start_count < sent) begin
            env.wait_cycles(1);
            if (env.cycle - first_cycle > 20 * sent) begin
              env.fail($sformatf("sub-bank %0d sent %0d of %0d messages", s,
                                 env.sink.source_transfers[s] - start_count, sent));
              break;
            end
          end
          last_cycle = env.cycle;
          if (phase == 0) begin
            $display("  sub-bank %0d: %0d messages in %0d cycles", s, sent,
                     last_cycle - first_cycle);
            if (2 * sent + 20 < last_cycle - first_cycle) begin
              env.fail($sformatf("sub-bank %0d sent %0d messages in %0d cycles, below one in two",
                                 s, sent, last_cycle - first_cycle));
            end
          end
          env.wait_quiet();
        end
      end
    endtask

    // Each ingress lane at full rate to every sub-bank in turn is never held,
    // and against a stalled sub-bank lane 3's ready falls before a FIFO overflows.
    task case_lane_room();
      int     dests[$];
      longint first_cycle;
      longint start_count;
      int     count;
      $display("case lane_room: ingress lanes at full rate, lane 3 against a held sub-bank");
      warm_destinations(120, dests);
      for (int lane = 0; lane < LANES; lane++) begin
        start_count = env.source.accepted[lane];
        count = 0;
        for (int k = 0; k < 240; k++) begin
          env.send(lane, op_request(voq_of(dests[(2 * k + k / SUBBANK_COUNT) % dests.size()],
                                           k % CLASSES), 0, 0));
          count++;
        end
        env.wait_cycles(2);
        first_cycle = env.cycle;
        env.wait_lane(lane);
        $display("  lane %0d: %0d operations taken in %0d cycles", lane, count,
                 env.cycle - first_cycle);
        if (env.cycle - first_cycle > count + 8) begin
          env.fail($sformatf("ingress lane %0d took %0d operations in %0d cycles", lane, count,
                             env.cycle - first_cycle));
        end
        env.wait_quiet();
      end

      // sub-bank 5 held by a stalled output
      for (int rep = 0; rep < 2; rep++) begin
        bit fell;
        env.sink.set_mode(READY_MASK, 0, '0);
        start_count = env.source.accepted[3];
        for (int k = 0; k < 64; k++) begin
          env.send(3, op_read(voq_of(dests[10 + k % 2], k % CLASSES)));
        end
        if (rep == 1) begin
          for (int k = 0; k < 16; k++) begin
            env.send(4 + k % LANES, op_grant(voq_of(dests[10 + k % 2], k % CLASSES), 1));
          end
        end
        fell = 0;
        for (int n = 0; n < 400; n++) begin
          env.wait_cycles(1);
          if (env.vif.ing_ready[3] !== 1'b1) begin
            fell = 1;
          end
        end
        if (!fell || env.source.accepted[3] - start_count >= 64) begin
          env.fail($sformatf("lane 3 took %0d operations for a stalled sub-bank, ready fell %0d",
                             env.source.accepted[3] - start_count, fell));
        end
        env.sink.set_mode(READY_ALL);
        env.wait_quiet();
      end
    endtask

    task run_output();
      store_defaults();
      if (env.selected("r9")) case_r9();
      if (env.selected("lane_order")) case_lane_order();
      if (env.selected("backpressure")) case_backpressure();
      if (env.selected("stalled_lane")) case_stalled_lane();
      if (env.selected("source_rate")) case_source_rate();
      if (env.selected("lane_room")) case_lane_room();
      env.read_back();
      env.check_counters();
    endtask

    // =========================================================================
    // Error correction
    // =========================================================================

    // R12: a single-bit error in a tag word is corrected and nothing is lost
    task case_r12();
      int          s;
      int          d1;
      int          d2;
      logic [31:0] first_value;
      logic [31:0] last_value;
      logic [31:0] inject;
      $display("case r12: single-bit tag error");
      s = 3;
      read_register(env.bank_register(s, BANK_TAG_CORRECTED), first_value);
      env.cfg_write(env.bank_register(s, BANK_ERR_INJECT), 32'h1);
      d1 = env.fresh_destination(s, 120);
      d2 = env.fresh_destination(s, 120);
      env.send_wait(4, op_grant(voq_of(d1, 0), 77));
      env.wait_quiet();
      env.send(5, op_grant(voq_of(d1, 1), 5));
      env.send(0, op_request(voq_of(d1, 2), 1, 3));
      env.send(1, op_read(voq_of(d1, 0)));
      env.send(2, op_read(voq_of(d1, 1)));
      env.wait_quiet();
      env.send(6, op_grant(voq_of(d2, 0), 9));
      env.send(3, op_read(voq_of(d1, 2)));
      env.wait_quiet();
      read_register(env.bank_register(s, BANK_TAG_CORRECTED), last_value);
      read_register(env.bank_register(s, BANK_ERR_INJECT), inject);
      if (last_value <= first_value) begin
        env.fail($sformatf("BANK_TAG_CORRECTED %0d after a tag error, was %0d", last_value,
                           first_value));
      end
      if (inject[0] != 1'b0) begin
        env.fail("BANK_ERR_INJECT still armed after the tag write");
      end
    endtask

    // A two-bit tag error invalidates the set instead of replaying forever.
    task case_tag_double();
      int          s;
      int          dest;
      logic [31:0] first_value;
      logic [31:0] last_value;
      $display("case tag_double: two-bit tag error");
      s = 5;
      read_register(env.bank_register(s, BANK_TAG_UNCORRECTABLE), first_value);
      env.cfg_write(env.bank_register(s, BANK_ERR_INJECT), 32'h5);
      dest = env.fresh_destination(s, 121);
      env.send_wait(4, op_grant(voq_of(dest, 0), 60));

      // the line's unwritten changes are lost with the tag word, so nothing
      // reads the VOQ before the reference is reloaded
      env.wait_idle(20000);
      env.score.reload_destination(dest);
      for (int c = 0; c < CLASSES; c++) begin
        env.send(c, op_read(voq_of(dest, c)));
      end
      env.wait_quiet();
      read_register(env.bank_register(s, BANK_TAG_UNCORRECTABLE), last_value);
      if (last_value <= first_value) begin
        env.fail($sformatf("BANK_TAG_UNCORRECTABLE %0d after a two-bit tag error, was %0d",
                           last_value, first_value));
      end

      // the set works again
      env.send(5, op_grant(voq_of(dest, 1), 8));
      env.send(0, op_read(voq_of(dest, 1)));
      env.send(6, op_grant(voq_of(env.fresh_destination(s, 121), 2), 8));
      env.wait_quiet();
    endtask

    // A single-bit error in a data word is corrected.
    task case_data_single();
      int          s;
      int          dest;
      logic [31:0] first_value;
      logic [31:0] last_value;
      $display("case data_single: single-bit data error");
      s = 6;
      read_register(env.bank_register(s, BANK_DATA_CORRECTED), first_value);
      env.cfg_write(env.bank_register(s, BANK_ERR_INJECT), 32'h3);
      dest = env.fresh_destination(s, 122);
      for (int c = 0; c < CLASSES; c++) begin
        env.send(4 + c, op_grant(voq_of(dest, c), 10 + c));
      end
      env.wait_quiet();
      for (int c = 0; c < CLASSES; c++) begin
        env.send(c, op_read(voq_of(dest, c)));
      end
      env.wait_quiet();
      read_register(env.bank_register(s, BANK_DATA_CORRECTED), last_value);
      if (last_value <= first_value) begin
        env.fail($sformatf("BANK_DATA_CORRECTED %0d after a data error, was %0d", last_value,
                           first_value));
      end
    endtask

    // A two-bit data error leaves the word's VOQs undefined until written.
    task case_data_double();
      int          s;
      int          dest;
      logic [31:0] first_value;
      logic [31:0] last_value;
      $display("case data_double: two-bit data error");
      s = 7;
      read_register(env.bank_register(s, BANK_DATA_UNCORRECTABLE), first_value);
      env.cfg_write(env.bank_register(s, BANK_ERR_INJECT), 32'h7);
      dest = env.fresh_destination(s, 123);
      for (int c = 0; c < CLASSES; c++) begin
        env.send(4 + c, op_grant(voq_of(dest, c), 20 + c));
      end
      env.wait_idle(20000);
      env.score.loosen_destination(dest);
      for (int c = 0; c < CLASSES; c++) begin
        env.send(c, op_write(voq_of(dest, c), 1'b1, 1 + c, 100 * c));
      end
      env.wait_quiet();
      for (int c = 0; c < CLASSES; c++) begin
        env.send(c, op_read(voq_of(dest, c)));
      end
      env.wait_quiet();
      read_register(env.bank_register(s, BANK_DATA_UNCORRECTABLE), last_value);
      if (last_value <= first_value) begin
        env.fail($sformatf("BANK_DATA_UNCORRECTABLE %0d after a two-bit data error, was %0d",
                           last_value, first_value));
      end
    endtask

    task run_ecc();
      store_defaults();
      if (env.selected("r12")) case_r12();
      if (env.selected("tag_double")) case_tag_double();
      if (env.selected("data_single")) case_data_single();
      if (env.selected("data_double")) case_data_double();
      env.read_back();
      env.check_counters();
    endtask

    // =========================================================================
    // Configuration
    // =========================================================================
    task run_config();
      logic [31:0] value;
      logic [31:0] first_value;
      logic [11:0] unmapped[$];
      int          bad;

      $display("case config: registers, unmapped addresses and bad types");

      // identity and status
      env.cfg_read(CFG_ID, value);
      env.cfg_read(CFG_STATUS, value);
      env.cfg_read(CFG_SCRATCH, value);

      // scratch on every lane, four packets in one cycle
      for (int lane = 0; lane < LANES; lane++) begin
        env.cfg_write(CFG_SCRATCH, 32'hA5A5_0000 | 32'(lane), lane);
        env.cfg_read(CFG_SCRATCH, value, lane);
      end
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        env.source.push(bit_index % LANES, op_cfg(1, CFG_SCRATCH, 32'h1 << bit_index));
        env.source.push((bit_index + 1) % LANES, op_cfg(0, CFG_SCRATCH, '0));
      end
      env.wait_quiet();

      // read-only registers ignore writes
      env.cfg_write(CFG_ID, 32'h0);
      env.cfg_write(CFG_STATUS, 32'h0);
      env.cfg_read(CFG_ID, value);

      // unmapped addresses read zero and keep nothing
      unmapped = '{12'h005, 12'h0FF, 12'h105, 12'h13F, 12'h140, 12'h1FF, 12'h208, 12'h21F,
                   12'h2FF, 12'h300, 12'h7FF, 12'hFFF};
      foreach (unmapped[i]) begin
        env.cfg_write(unmapped[i], 32'hFFFF_FFFF, i % LANES);
        env.cfg_read(unmapped[i], value, (i + 1) % LANES);
      end

      // every register of every partition answers
      for (int r = 0; r <= int'(MISS_WRITES_SENT); r++) begin
        env.cfg_read(CFG_MISS_BASE + 12'(r), value);
      end
      for (int s = 0; s < SUBBANK_COUNT; s++) begin
        for (int r = 0; r <= int'(BANK_MISSES); r++) begin
          env.cfg_read(env.bank_register(s, 5'(r)), value, s % LANES);
        end
      end
      env.cfg_read(CFG_BS_DROPPED, value);

      // the injection register holds what was written while disarmed
      env.cfg_write(env.bank_register(1, BANK_ERR_INJECT), 32'h6);
      env.cfg_read(env.bank_register(1, BANK_ERR_INJECT), value);
      if (value[2:0] != 3'b110) begin
        env.fail($sformatf("BANK_ERR_INJECT reads %h after writing 6", value));
      end
      env.cfg_write(env.bank_register(1, BANK_ERR_INJECT), 32'h0);

      // bad types on ingress are dropped and counted
      env.cfg_read(CFG_BAD_OPCODE, first_value);
      bad = 0;
      for (int k = 0; k < 9; k++) begin
        logic [47:0] data;
        data = {random32(), random32()};
        data[47:45] = (k % 3 == 0) ? OP_GRANT : ((k % 3 == 1) ? OP_RECLAIM : 3'd7);
        env.source.push(k % LANES, data);
        bad++;
      end
      env.wait_quiet();
      env.cfg_read(CFG_BAD_OPCODE, value);
      if (value != first_value + 32'(bad)) begin
        env.fail($sformatf("CFG_BAD_OPCODE %0d after %0d bad types, was %0d", value, bad,
                           first_value));
      end

      // configuration mixed with data under stalled output lanes
      traffic.clear_pool();
      traffic.add_conflict_pool(1, 2, 124);
      traffic_mix(50, 20, 5, 80);
      traffic.weight_cfg = 25;
      traffic.weight_bad = 3;
      env.sink.set_mode(READY_LANES, 40);
      traffic.run_traffic(800);
      traffic.weight_cfg = 0;
      traffic.weight_bad = 0;
      env.wait_quiet();
      env.read_back();
      env.check_counters();
    endtask

  endclass

endpackage
