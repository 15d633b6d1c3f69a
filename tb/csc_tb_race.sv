// ============================================================================
// csc_tb_race.sv : reset assertions on a crossing's clock edge
// ============================================================================

`timescale 1ns/1ps

// The sign-off bench may not reach inside the design, so this file is not in
// its list. The four-state race runs add it, with the backing-store interface
// elaborated so that an unknown select gives unknown bits wherever its arms
// differ, as gates do. A plain simulation of the source takes the else arm
// and hides the race.
module csc_tb_race;

  import csc_pkg::*;
  import csc_tb_pkg::*;
  import csc_tb_store_pkg::*;
  import csc_tb_env_pkg::*;

  typedef struct {
    logic [1:0]        kind;
    int                entry;
    int                dest;
    logic [LINE_W-1:0] line;
  } handed_t;

  csc_tb_env env;
  bit        decision = 0;

  // ---------------------------------------------------------------------------
  // Commands handed to the crossing and transfers on the port
  // ---------------------------------------------------------------------------
  bit        logging = 0;
  handed_t   handed[$];
  int        port_transfers = 0;
  realtime   last_bs_edge = 0;

  always @(posedge csc_tb.u_if.clk) begin
    if (logging && csc_tb.dut.u_bsif.bsc_valid === 1'b1) begin
      handed_t cmd;
      logic [BSC_W-1:0] data;
      data = csc_tb.dut.u_bsif.bsc_data;
      cmd.kind  = data[1:0];
      cmd.entry = int'(data[8:2]);
      cmd.dest  = int'(data[22:9]);
      cmd.line  = data[23 +: LINE_W];
      if (cmd.kind != BS_MARK) begin
        handed.push_back(cmd);
      end
    end
  end

  always @(posedge csc_tb.u_if.bs_clk) begin
    last_bs_edge = $realtime;
    if (logging && csc_tb.u_if.bs_evict_valid === 1'b1) begin
      port_transfers++;
    end
  end

  task start_logs();
    handed.delete();
    port_transfers = 0;
    logging = 1;
    env.store.command_log.delete();
    env.store.log_commands = 1;
  endtask

  task stop_logs();
    logging = 0;
    env.store.log_commands = 0;
  endtask

  function int count_kind(input logic [1:0] kind);
    int n;
    n = 0;
    foreach (handed[i]) begin
      n += int'(handed[i].kind == kind);
    end
    return n;
  endfunction

  function bit same(input handed_t a, input command_t b);
    if (a.kind != b.kind || a.dest != b.dest) return 0;
    if (a.kind == BS_READ) return a.entry == b.entry;
    return a.line === b.line;
  endfunction

  function string command_text(input logic [1:0] kind, input int dest);
    return $sformatf("%s of destination %0d", choose(kind == BS_READ, "READ", "WRITE"), dest);
  endfunction

  // ---------------------------------------------------------------------------
  // Settling of unknown registers
  // ---------------------------------------------------------------------------
  // A flop that took the racing reset as data settles at 0 or 1 on its own.
  // The deciding register settles at the run's value just after the racing
  // edge. Any other register of the interface that is still unknown just
  // after a later edge of its clock settles at 0 then: a register that the
  // reset clears is known again by that edge, so those that settle are the
  // ones that the reset keeps, and the synchronizers that caught one of
  // them. Registers unknown before the race, never written since power-up,
  // are left as they are.
  localparam byte CENSUS = 0;
  localparam byte DECIDE = 1;
  localparam byte SETTLE = 2;

  bit    unknown_before[string];
  string settled[$];

  function automatic logic [2047:0] settle_bits(input logic [2047:0] value, input bit high);
    bit [2047:0] known;
    known = high ? ~value : value;
    return high ? ~known : known;
  endfunction

  task settle(input byte mode, input string domain, input string decider, input bit value);
    `include "csc_tb_race_settle.svh"
  endtask

  task settle_report(input byte mode, input string domain, input string decider);
    settled.delete();
    settle(mode, domain, decider, decision);
    foreach (settled[i]) begin
      $display("%0t   race: %s unknown, settles at %0d", $realtime, settled[i],
               (settled[i] == decider) ? int'(decision) : 0);
    end
  endtask

  task census();
    unknown_before.delete();
    settle(CENSUS, "", "", 1'b0);
  endtask

  // Settles each domain just after each edge of its clock until the time
  // given.
  task settle_until(input realtime stop);
    fork
      while ($realtime < stop) begin
        @(posedge csc_tb.u_if.clk);
        #(0.001ns);
        settle_report(SETTLE, "u_core", "");
      end
      while ($realtime < stop) begin
        @(posedge csc_tb.u_if.bs_clk);
        #(0.001ns);
        settle_report(SETTLE, "u_store", "");
      end
    join
  endtask

  // Fails on any register of the interface still unknown in the cycles
  // after the race.
  task watch_unknowns(input int cycles);
    repeat (cycles) begin
      @(negedge csc_tb.u_if.bs_clk);
      settled.delete();
      settle(SETTLE, "u_core", "", 1'b0);
      settle(SETTLE, "u_store", "", 1'b0);
      if (settled.size() != 0) begin
        env.fail($sformatf("%s still unknown at %0t", settled[0], $realtime));
        return;
      end
    end
  endtask

  // After the racing edge: the deciding register at once, then every
  // register by its clock for four bs_clk cycles, then the watch.
  task settle_race(input string decider);
    settle_report(DECIDE, "", decider);
    fork
      begin
        settle_until($realtime + 4.0 * env.bs_period);
        watch_unknowns(20);
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // bs_rst_n within the sampling window of a bs_clk edge
  // ---------------------------------------------------------------------------
  // The edge ends the transfer of the given command on the port. The store
  // takes the command at that edge, and the interface sees its reset unknown
  // for 5 ps on each side of the edge.
  task store_edge(input int transfer, output bit found);
    realtime edge_time;
    found = 0;
    for (int n = 0; n < 20000 && !found; n++) begin
      @(negedge csc_tb.u_if.bs_clk);
      if (port_transfers >= transfer) begin
        break;
      end
      found = port_transfers == transfer - 1 && csc_tb.u_if.bs_evict_valid === 1'b1;
    end
    if (!found) begin
      env.abort($sformatf("transfer %0d never came on the port, %0d did", transfer, port_transfers));
      return;
    end
    if (csc_tb.u_if.bs_evict_data[1:0] != BS_WRITE) begin
      env.abort($sformatf("transfer %0d is not a WRITE", transfer));
      return;
    end

    edge_time = $realtime + env.bs_period / 2.0;
    #((edge_time - $realtime - 0.006) * 1ns);
    census();
    #(0.001ns);
    force csc_tb.dut.u_bsif.bs_side_rst_n = 1'bx;
    env.store.take_unknown = 1;
    #(0.006ns);
    settle_race("u_store.bs_reset_q");
    #(0.003ns);
    csc_tb.u_if.bs_rst_n = 1'b0;
    #(0.001ns);
    release csc_tb.dut.u_bsif.bs_side_rst_n;
  endtask

  // ---------------------------------------------------------------------------
  // rst_n within the sampling window of a clk edge
  // ---------------------------------------------------------------------------
  // The edge writes a command into the crossing at a pointer step that
  // clears a bit of the Gray copy, into a slot that already holds an older
  // command, with a bs_clk edge 50 to 800 ps later. The bs_clk side sees the
  // assertion up to one clk period late, as the reset paths allow, so its
  // copy of the core reset stays low until 0.9 ns after the edge.
  function bit gray_falls(input int pointer);
    logic [3:0] now;
    logic [3:0] next;
    now = 4'(pointer) ^ (4'(pointer) >> 1);
    next = 4'(pointer + 1) ^ (4'(pointer + 1) >> 1);
    return (now & ~next) != '0;
  endfunction

  task core_edge(output bit found);
    realtime edge_time;
    realtime next_bs;
    found = 0;
    for (int n = 0; n < 20000 && !found; n++) begin
      @(negedge csc_tb.u_if.clk);
      edge_time = $realtime + env.clk_period / 2.0;
      next_bs = last_bs_edge;
      while (next_bs <= edge_time) begin
        next_bs += env.bs_period;
      end
      found = csc_tb.dut.u_bsif.bsc_valid === 1'b1 && csc_tb.dut.u_bsif.bsc_data[1:0] == BS_READ &&
              handed.size() >= ASYNC_FIFO_DEPTH && gray_falls(handed.size() % 16) &&
              next_bs - edge_time >= 0.05 && next_bs - edge_time <= 0.8;
    end
    if (!found) begin
      env.abort("no command written into the crossing at a usable clk edge");
      return;
    end

    #((edge_time - $realtime - 0.006) * 1ns);
    census();
    #(0.001ns);
    force csc_tb.dut.u_bsif.core_rst_n = 1'bx;
    force csc_tb.dut.u_bsif.core_in_reset = 1'b0;
    #(0.006ns);
    settle_race("u_core.core_reset_q");
    #(0.003ns);
    csc_tb.u_if.rst_n = 1'b0;
    #(0.001ns);
    release csc_tb.dut.u_bsif.core_rst_n;
    fork
      begin
        #((edge_time + 0.9 - $realtime) * 1ns);
        release csc_tb.dut.u_bsif.core_in_reset;
      end
    join_none
  endtask

  // =========================================================================
  // Store side
  // =========================================================================

  // Two sets of every sub-bank hold dirty lines in both ways, and a miss in
  // each of those sets waits with its READ unanswered, so 48 READs leave
  // after both resets. The store then takes nothing while the fills evict 16
  // dirty lines, and bs_rst_n falls on the edge that ends the eighth WRITE,
  // where the read pointer steps from 7 to 8. Every WRITE must arrive, in
  // order, and only that one may arrive twice.
  task store_race_case(input int first_set);
    int      lane;
    int      writes[$];
    int      received[$];
    int      position;
    bit      found;
    bit      repeated;
    handed_t race_write;
    int      n;
    longint  writes_before;

    $display("case store_race: bs_rst_n on the edge that ends the eighth WRITE, bs_reset_q at %0d",
             decision);
    env.store.command_slots = 2;
    env.both_reset(env.core_reset_ns(), env.bs_reset_ns(), 0.0);
    env.wait_ready();
    start_logs();
    writes_before = env.store.writes_received;

    // dirty lines
    lane = 0;
    for (int s = 0; s < SUBBANK_COUNT; s++) begin
      for (int i = 0; i < 2; i++) begin
        for (int w = 0; w < WAYS; w++) begin
          int dest;
          dest = env.fresh_destination(s, first_set + i);
          env.send(4 + lane, op_grant({14'(dest), 2'(w)}, 5 + w));
          lane = (lane + 1) % LANES;
        end
      end
    end
    env.wait_quiet();

    // misses whose fills evict them
    env.store.hold = 1;
    for (int s = 0; s < SUBBANK_COUNT; s++) begin
      for (int i = 0; i < 2; i++) begin
        env.send(lane, op_request({14'(env.fresh_destination(s, first_set + i)), 2'd2}, 1, 2));
        lane = (lane + 1) % LANES;
      end
    end
    env.wait_store_reads(WRITEBACK_SLOTS);
    env.wait_cycles(20);
    if (port_transfers != 3 * WRITEBACK_SLOTS) begin
      env.abort($sformatf("%0d commands before the WRITEs, %0d expected", port_transfers,
                          3 * WRITEBACK_SLOTS));
    end
    env.store.consume_percent = 0;
    env.store.hold = 0;
    env.wait_cycles(300);
    env.store.consume_percent = 100;

    // the race
    store_edge(3 * WRITEBACK_SLOTS + 8, found);
    race_write = handed[3 * WRITEBACK_SLOTS + 7];
    env.bs_reset_asserted(env.bs_reset_ns());

    // every WRITE handed over reaches the store, and nothing more comes
    n = 0;
    while (n < 5000 && (count_kind(BS_WRITE) < WRITEBACK_SLOTS ||
                        env.store.writes_received - writes_before < WRITEBACK_SLOTS)) begin
      @(negedge env.vif.clk);
      n++;
    end
    env.wait_cycles(300);
    foreach (handed[i]) begin
      if (handed[i].kind == BS_WRITE) begin
        writes.push_back(i);
      end
    end
    foreach (env.store.command_log[i]) begin
      if (env.store.command_log[i].kind == BS_WRITE) begin
        received.push_back(i);
      end
    end

    position = 0;
    repeated = 0;
    foreach (received[i]) begin
      command_t got;
      got = env.store.command_log[received[i]];
      if (position < writes.size() && same(handed[writes[position]], got)) begin
        position++;
      end else if (!repeated && position > 0 && same(race_write, got) &&
                   same(handed[writes[position - 1]], got)) begin
        repeated = 1;
      end else begin
        env.fail($sformatf("WRITE %0d at the store is the %s, %s expected", i,
                           command_text(got.kind, got.dest),
                           (position < writes.size()) ?
                           command_text(BS_WRITE, handed[writes[position]].dest) : "none"));
        break;
      end
    end
    if (position < writes.size()) begin
      env.fail($sformatf("%0d of %0d WRITEs reached the store, the first missing is the %s",
                         position, writes.size(), command_text(BS_WRITE, handed[writes[position]].dest)));
    end
    $display("  %0d WRITEs handed over, %0d received, the raced one %s", writes.size(),
             received.size(), choose(repeated, "twice", "once"));
    stop_logs();
    env.wait_quiet();
    env.store.command_slots = 8;
  endtask

  // =========================================================================
  // Core side
  // =========================================================================

  // Misses one at a time, each READ crossing alone, until rst_n falls on the
  // edge that writes a command into the crossing. Every command that the
  // store receives must be one handed over, whole and in order.
  task core_race_case(input int first_set);
    bit found;
    bit fired;
    int position;

    $display("case core_race: rst_n on the edge that writes a command, core_reset_q at %0d",
             decision);
    env.both_reset(env.core_reset_ns(), env.bs_reset_ns(), 0.0);
    env.wait_ready();
    start_logs();

    fired = 0;
    fork
      begin
        core_edge(found);
        fired = 1;
      end
      for (int k = 0; k < 48 && !fired; k++) begin
        env.send(4 + k % LANES, op_grant({14'(env.fresh_destination(k % SUBBANK_COUNT,
                                                                   first_set + k / SUBBANK_COUNT)),
                                          2'(k % CLASSES)}, 9));
        env.wait_cycles(40);
      end
    join
    env.core_reset_asserted(env.core_reset_ns());
    env.wait_ready();
    env.wait_cycles(100);

    position = 0;
    foreach (env.store.command_log[i]) begin
      command_t got;
      got = env.store.command_log[i];
      while (position < handed.size() && !same(handed[position], got)) begin
        position++;
      end
      if (position == handed.size()) begin
        env.fail($sformatf("command %0d at the store, the %s entry %0d, was never handed over", i,
                           command_text(got.kind, got.dest), got.entry));
        break;
      end
      position++;
    end
    $display("  %0d commands handed over, %0d received", handed.size(),
             env.store.command_log.size());
    stop_logs();
    env.wait_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // Service of the race cases
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("race_value=%d", decision));
    while (csc_tb.cases == null) begin
      #1ns;
    end
    env = csc_tb.env;
    csc_tb.cases.race_present = 1;
    forever begin
      @(negedge csc_tb.u_if.clk);
      case (csc_tb.cases.race_request)
        "store_race": store_race_case(70);
        "core_race":  core_race_case(80);
        default: continue;
      endcase
      csc_tb.cases.race_request = "";
    end
  end

endmodule

bind csc_tb csc_tb_race u_race ();
