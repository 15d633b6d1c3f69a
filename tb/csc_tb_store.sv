// ============================================================================
// csc_tb_store.sv : backing-store model on bs_clk
// ============================================================================

package csc_tb_store_pkg;

  import csc_pkg::*;
  import csc_tb_pkg::*;

  typedef struct {
    logic [1:0]        kind;
    int                entry;
    int                generation;
    int                dest;
    logic [LINE_W-1:0] line;
  } command_t;

  typedef struct {
    int                entry;
    int                generation;
    int                dest;
    logic [LINE_W-1:0] line;
    longint            ready;
    bit                frozen;
    bit                forced;
  } fill_t;

  class csc_tb_store;

    virtual csc_tb_if vif;

    // -------------------------------------------------------------------------
    // Settings, changed by the tests
    // -------------------------------------------------------------------------
    int command_slots   = 8;
    int consume_percent = 100;
    int latency_min     = 4;
    int latency_max     = 40;
    bit reorder         = 1;
    bit hold            = 0;
    int credit_delay    = 2;
    bit zero_contents   = 0;
    bit trace_commands  = 0;
    bit credits_wait    = 0;   // command credits wait for the block's first fill credit
    bit credits_hold    = 0;   // command credits stay back while set
    bit log_commands    = 0;

    // -------------------------------------------------------------------------
    // Link state
    // -------------------------------------------------------------------------
    logic [LINE_W-1:0] memory[int];
    command_t          commands[$];
    fill_t             fills[$];
    int                credits_owed = 0;
    int                credits_held = 0;
    int                fill_credits = 0;
    int                credit_countdown = 0;
    bit                was_in_reset = 1;
    longint            bs_cycle = 0;
    longint            reads = 0;
    longint            writes = 0;
    longint            fills_sent = 0;
    longint            reads_received = 0;
    longint            writes_received = 0;
    longint            last_fill_cycle = 0;
    int                stray_fills = 0;
    longint            last_activity = 0;
    realtime           last_command_ns = 0;
    int                release_edges = -1;
    int                release_pulses = 0;
    int                errors = 0;
    string             first_error = "";
    command_t          command_log[$];
    bit                block_ready = 0;
    bit                take_unknown = 0;

    // next values of the store's outputs, driven by the top
    logic              next_evict_credit = 1'b0;
    logic              next_fill_valid = 1'b0;
    logic [BS_W-1:0]   next_fill_data = '0;

    // Link generation seen on READ commands: one value between resets, a
    // new one after a reset of either side alone, 0 or 1 after both.
    localparam byte GEN_FREE     = 0;
    localparam byte GEN_SAME     = 1;
    localparam byte GEN_NEXT     = 2;
    localparam byte GEN_POWER_UP = 3;
    byte               generation_rule = GEN_POWER_UP;
    int                generation = 0;
    int                advances = 0;
    int                old_generation = -1;
    longint            old_generation_until = 0;

    function new(virtual csc_tb_if vif);
      this.vif = vif;
    endfunction

    function void error(input string text);
      errors++;
      if (first_error == "") begin
        first_error = text;
      end
      if (errors <= 20) begin
        $display("%0t MISMATCH store: %s", $realtime, text);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Lines
    // -------------------------------------------------------------------------
    function logic [LINE_W-1:0] stored_line(input logic [DEST_W-1:0] dest);
      if (memory.exists(int'(dest))) begin
        return memory[int'(dest)];
      end
      return zero_contents ? '0 : initial_line(dest);
    endfunction

    // The latest contents, counting writes that wait in the command buffer.
    function logic [LINE_W-1:0] line_of(input logic [DEST_W-1:0] dest);
      for (int i = commands.size() - 1; i >= 0; i--) begin
        if (commands[i].kind == BS_WRITE && commands[i].dest == int'(dest)) begin
          return commands[i].line;
        end
      end
      return stored_line(dest);
    endfunction

    // Only for a destination that the block has never fetched.
    function void poke(input int dest, input logic [LINE_W-1:0] line);
      memory[dest] = line;
    endfunction

    // Frozen fills stay back, whatever hold says, until they are thawed.
    function void freeze_fills();
      foreach (fills[i]) begin
        fills[i].frozen = 1;
      end
    endfunction

    function void freeze_destination(input int dest);
      foreach (fills[i]) begin
        if (fills[i].dest == dest) begin
          fills[i].frozen = 1;
        end
      end
    endfunction

    function void thaw_fills();
      foreach (fills[i]) begin
        fills[i].frozen = 0;
      end
    endfunction

    function int frozen_fills();
      int n;
      n = 0;
      foreach (fills[i]) begin
        n += int'(fills[i].frozen);
      end
      return n;
    endfunction

    // A fill that answers no READ: the entry and generation of the oldest
    // waiting fill with another destination, or its destination with the
    // next entry. It leaves even while fills are held.
    function void inject_stray(input bit other_destination, input int dest);
      fill_t fill;
      fill = fills[0];
      if (other_destination) begin
        fill.dest = dest;
      end else begin
        fill.entry = (fill.entry + 1) % CAM_ENTRIES;
      end
      fill.line = {random32(), random32(), random32(), random32()};
      fill.ready = bs_cycle;
      fill.frozen = 0;
      fill.forced = 1;
      fills.push_back(fill);
      stray_fills++;
    endfunction

    function bit idle();
      return commands.size() == 0 && fills.size() == frozen_fills();
    endfunction

    function int fills_waiting();
      return fills.size();
    endfunction

    // every VOQ of a written line must carry its own eligibility
    function void check_line(input int dest, input logic [LINE_W-1:0] line);
      for (int c = 0; c < CLASSES; c++) begin
        logic [27:0] state;
        state = line[STATE_W*c +: STATE_W];
        if (state_eligible(state) != (state_enabled(state) && state_count(state) != 0 &&
                                      state_balance(state) > 0)) begin
          error($sformatf("WRITE of destination %h holds class %0d with %s", dest, c,
                          state_text(state)));
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Generation
    // -------------------------------------------------------------------------
    // Called when a reset is asserted. A READ already crossing when the core
    // reset starts may still arrive with the old generation.
    function void note_reset(input bit core, input bit backing);
      if (core && backing) begin
        generation_rule = GEN_POWER_UP;
        old_generation = -1;
      end else if (generation_rule == GEN_SAME) begin
        old_generation = generation;
        old_generation_until = bs_cycle + (core ? 8 : 0);
        advances = 1;
        generation_rule = GEN_NEXT;
      end else if (generation_rule == GEN_NEXT) begin
        advances++;
      end else begin
        generation_rule = GEN_FREE;
      end
    endfunction

    function void check_generation(input int value);
      if (value == old_generation && bs_cycle <= old_generation_until) begin
        return;
      end
      case (generation_rule)
        GEN_SAME: begin
          if (value != generation) begin
            error($sformatf("READ with generation %0d, the link's is %0d", value, generation));
          end
        end
        GEN_NEXT: begin
          if (value != ((generation + advances) % 256)) begin
            error($sformatf("READ with generation %0d after a reset alone, expected %0d",
                            value, (generation + advances) % 256));
          end
        end
        GEN_POWER_UP: begin
          if (value > 1) begin
            error($sformatf("READ with generation %0d after both resets, expected 0 or 1",
                            value));
          end
        end
        default: ;
      endcase
      generation = value;
      generation_rule = GEN_SAME;
    endfunction

    // The next READ may carry any generation, and sets the link's.
    function void accept_any_generation();
      generation_rule = GEN_FREE;
    endfunction

    // -------------------------------------------------------------------------
    // Work
    // -------------------------------------------------------------------------
    function void take_command();
      command_t cmd;
      fill_t    fill;
      cmd = commands.pop_front();
      credits_owed++;
      if (cmd.kind == BS_WRITE) begin
        check_line(cmd.dest, cmd.line);
        memory[cmd.dest] = cmd.line;
        writes++;
      end else begin
        fill.entry = cmd.entry;
        fill.generation = cmd.generation;
        fill.dest = cmd.dest;
        fill.line = stored_line(DEST_W'(cmd.dest));
        fill.ready = bs_cycle + longint'(random_range(latency_min, latency_max));
        fill.frozen = 0;
        fill.forced = 0;
        fills.push_back(fill);
        reads++;
      end
    endfunction

    // A link reset loses no accepted command: writes land at once, and reads
    // are dropped because the block sends them again.
    function void link_reset();
      while (commands.size() > 0) begin
        command_t cmd;
        cmd = commands.pop_front();
        if (cmd.kind == BS_WRITE) begin
          check_line(cmd.dest, cmd.line);
          memory[cmd.dest] = cmd.line;
          writes++;
        end
      end
      fills.delete();
      credits_held = 0;
      credits_owed = command_slots;
      fill_credits = 0;
      credit_countdown = credit_delay;
    endfunction

    function int pick_fill();
      int ready[$];
      foreach (fills[i]) begin
        if (fills[i].frozen || (hold && !fills[i].forced)) begin
          continue;
        end
        if (fills[i].ready <= bs_cycle) begin
          ready.push_back(i);
        end else if (!reorder) begin
          break;
        end
      end
      if (ready.size() == 0) begin
        return -1;
      end
      if (!reorder) begin
        return ready[0];
      end
      return ready[random_range(0, ready.size() - 1)];
    endfunction

    function void receive(input logic [BS_W-1:0] data);
      command_t cmd;
      cmd.kind       = data[1:0];
      cmd.entry      = int'(data[8:2]);
      cmd.generation = int'(data[16:9]);
      cmd.dest       = int'(data[30:17]);
      cmd.line       = data[142:31];
      last_activity  = bs_cycle;
      last_command_ns = $realtime;
      if (credits_held == 0) begin
        error("command without a credit");
      end else begin
        credits_held--;
      end
      if (!(cmd.kind inside {BS_READ, BS_WRITE})) begin
        error($sformatf("command kind %0d", cmd.kind));
        return;
      end
      commands.push_back(cmd);
      if (log_commands) begin
        command_log.push_back(cmd);
      end
      if (data[159:143] != '0) begin
        error("command bits [159:143] not zero");
      end
      if (cmd.kind == BS_WRITE) begin
        writes_received++;
        if (data[16:2] != '0) begin
          error($sformatf("WRITE of %h carries entry %0d and generation %0d", cmd.dest,
                          cmd.entry, cmd.generation));
        end
      end else begin
        reads_received++;
        if (data[142:31] != '0) begin
          error($sformatf("READ of %h carries a line", cmd.dest));
        end
        check_generation(cmd.generation);
      end
      if (trace_commands) begin
        $display("%0t   store %s dest=%h entry=%0d gen=%0d", $realtime,
                 choose(cmd.kind == BS_READ, "READ", "WRITE"), cmd.dest, cmd.entry, cmd.generation);
      end
    endfunction

    // -------------------------------------------------------------------------
    // bs_clk edge
    // -------------------------------------------------------------------------
    function void clock_edge();
      bs_cycle++;
      next_evict_credit = 1'b0;
      next_fill_valid   = 1'b0;
      next_fill_data    = '0;

      if (!vif.bs_rst_n) begin
        if (vif.bs_fill_credit !== 1'b0 || vif.bs_evict_valid !== 1'b0) begin
          error("bs_fill_credit or bs_evict_valid high during bs_rst_n");
        end
        if (!was_in_reset) begin
          link_reset();
        end
        was_in_reset = 1;
        return;
      end

      if (was_in_reset) begin
        credit_countdown = credit_delay;
        credits_owed = command_slots - commands.size();
        credits_held = 0;
        fill_credits = 0;
        release_edges = 0;
        release_pulses = 0;
        block_ready = 0;
      end
      was_in_reset = 0;

      // four fill credits within 16 bs_clk cycles of the release
      if (release_edges >= 0) begin
        release_edges++;
        if (vif.bs_fill_credit === 1'b1) begin
          release_pulses++;
        end
        if (release_pulses >= BS_FILL_CREDITS) begin
          release_edges = -1;
        end else if (release_edges > 17) begin
          error($sformatf("%0d fill credits in the 16 bs_clk cycles after bs_rst_n",
                          release_pulses));
          release_edges = -1;
        end
      end

      // block to store, where an unknown valid counts as a command at the one
      // edge on which a test has placed a reset assertion
      if (($isunknown(vif.bs_evict_valid) && !take_unknown) || $isunknown(vif.bs_fill_credit)) begin
        error("bs_evict_valid or bs_fill_credit unknown");
      end
      if (vif.bs_evict_valid === 1'b1 || (take_unknown && $isunknown(vif.bs_evict_valid))) begin
        receive(vif.bs_evict_data);
      end
      take_unknown = 0;
      block_ready |= (vif.bs_fill_credit === 1'b1);
      if (vif.bs_fill_credit === 1'b1) begin
        fill_credits++;
        if (fill_credits > BS_FILL_CREDITS) begin
          error($sformatf("%0d fill credits, more than %0d", fill_credits, BS_FILL_CREDITS));
        end
      end

      // store work
      if (commands.size() > 0 && random_percent(consume_percent)) begin
        take_command();
      end
      if (credit_countdown > 0) begin
        credit_countdown--;
      end else if (credits_owed > 0 && (block_ready || !credits_wait) && !credits_hold) begin
        next_evict_credit = 1'b1;
        credits_owed--;
        credits_held++;
      end
      if (fill_credits > 0) begin
        int index;
        index = pick_fill();
        if (index >= 0) begin
          fill_t fill;
          logic [BS_W-1:0] data;
          fill = fills[index];
          fills.delete(index);
          // bits above the line are ignored, so they carry noise
          data = {random32(), random32(), random32(), random32(), random32()};
          data[6:0]    = 7'(fill.entry);
          data[14:7]   = 8'(fill.generation);
          data[28:15]  = 14'(fill.dest);
          data[140:29] = fill.line;
          next_fill_valid = 1'b1;
          next_fill_data  = data;
          fill_credits--;
          fills_sent++;
          last_activity = bs_cycle;
          last_fill_cycle = bs_cycle;
          if (trace_commands) begin
            $display("%0t   store fill dest=%h entry=%0d gen=%0d", $realtime, fill.dest,
                     fill.entry, fill.generation);
          end
        end
      end
    endfunction

  endclass

endpackage
