// ============================================================================
// csc_miss_command.sv : READ and WRITE commands, write-back slots
// ============================================================================

module csc_miss_command
  import csc_pkg::*;
#(
  parameter int LOCAL_W = ENTRY_W - SUBBANK_W,
  parameter int SLOT_W  = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // entry table
  input  logic [CAM_ENTRIES-1:0]               read_pending,
  input  logic [CAM_ENTRIES-1:0]               read_sent,
  input  logic [CAM_ENTRIES-1:0][DEST_W-1:0]   entry_dest,
  output logic                                 read_fire,
  output logic [ENTRY_W-1:0]                   read_fire_entry,
  input  logic                                 resend,

  // write-back slots
  output logic [SLOT_W-1:0]                    evict_slot,
  input  logic                                 evict_reserve,
  input  logic                                 evict_write,
  input  logic [SLOT_W-1:0]                    evict_write_slot,
  input  logic [DEST_W-1:0]                    evict_write_dest,
  input  logic [LINE_W-1:0]                    evict_write_line,
  input  logic                                 clean_victim,

  // commands to the backing-store interface
  output logic                                 bsc_valid,
  output logic [BSC_W-1:0]                     bsc_data,
  input  logic                                 bsc_credit,

  // events
  output logic                                 write_fire
);

  localparam int GROUPS     = SUBBANK_COUNT;
  localparam int GROUP_SIZE = CAM_PER_SUBBANK;
  localparam int CREDIT_W   = 4;
  localparam int RESERVED_W = SLOT_W + 1;

  function automatic logic [LOCAL_W-1:0] onehot_index(input logic [GROUP_SIZE-1:0] bits);
    logic [LOCAL_W-1:0] index;
    index = '0;
    for (int i = 0; i < GROUP_SIZE; i++) begin
      if (bits[i]) begin
        index = index | LOCAL_W'(i);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Command credits
  // --------------------------------------------------------------------------
  logic                credit_in;
  logic [CREDIT_W-1:0] credits;
  logic                credit_ok;
  logic                command_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= CREDIT_W'(BSC_CREDITS);
    end else begin
      credit_in <= bsc_credit;
      credits   <= credits + CREDIT_W'(credit_in) - CREDIT_W'(command_fire);
    end
  end

  assign credit_ok = credits != '0;

  // --------------------------------------------------------------------------
  // Write-back slots
  // --------------------------------------------------------------------------
  // A slot is held from its READ until the victim's WRITE leaves or the
  // victim is found clean; the physical slot is taken only by the EVICT.
  logic [WRITEBACK_SLOTS-1:0]              slot_valid;
  logic [WRITEBACK_SLOTS-1:0]              slot_ready;
  logic [WRITEBACK_SLOTS-1:0][DEST_W-1:0]  slot_dest;
  logic [WRITEBACK_SLOTS-1:0][LINE_W-1:0]  slot_line;
  logic [RESERVED_W-1:0]                   reserved;
  logic [WRITEBACK_SLOTS-1:0]              write_select;
  logic [SLOT_W-1:0]                       write_slot;
  logic                                    read_takes_slot;

  for (genvar i = 0; i < WRITEBACK_SLOTS; i++) begin : g_slot
    logic slot_clk;

    csc_icg u_icg (
      .clk       (clk),
      .enable    (evict_write && (evict_write_slot == SLOT_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [DEST_W-1:0] dest_value;
    logic [LINE_W-1:0] line_value;

    always_ff @(posedge slot_clk) begin
      dest_value <= evict_write_dest;
      line_value <= evict_write_line;
    end

    assign slot_dest[i] = dest_value;
    assign slot_line[i] = line_value;
  end

  always_comb begin
    evict_slot = '0;
    for (int i = WRITEBACK_SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        evict_slot = SLOT_W'(i);
      end
    end
  end

  always_comb begin
    write_slot = '0;
    for (int i = WRITEBACK_SLOTS - 1; i >= 0; i--) begin
      if (slot_ready[i]) begin
        write_slot = SLOT_W'(i);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resend mark
  // --------------------------------------------------------------------------
  // Every READ ahead of the mark is void in the top, so no READ may leave
  // between the resend and its mark; the resent READs follow the mark.
  localparam int MARK_W = 3;

  logic [MARK_W-1:0] marks_owed;
  logic              mark_waiting;
  logic              mark_fire;

  assign mark_waiting = marks_owed != '0;
  assign mark_fire    = mark_waiting && credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks_owed <= '0;
    end else begin
      marks_owed <= marks_owed + MARK_W'(resend) - MARK_W'(mark_fire);
    end
  end

  assign write_fire   = credit_ok && !mark_waiting && (slot_ready != '0);
  assign write_select = write_fire ? (WRITEBACK_SLOTS'(1) << write_slot) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_ready <= '0;
    end else begin
      slot_valid <= (slot_valid | (evict_reserve ? (WRITEBACK_SLOTS'(1) << evict_slot) : '0))
                    & ~write_select;
      slot_ready <= (slot_ready | (evict_write ? (WRITEBACK_SLOTS'(1) << evict_write_slot) : '0))
                    & ~write_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + RESERVED_W'(read_takes_slot) - RESERVED_W'(write_fire)
                - RESERVED_W'(clean_victim);
    end
  end

  // --------------------------------------------------------------------------
  // READ pick, stage A: one candidate per sub-bank group
  // --------------------------------------------------------------------------
  // An entry whose first READ needs a write-back slot is a candidate only
  // while a slot is free. Otherwise it would hold its group while every slot
  // is reserved, and the resends that hold slots, whose fills free them,
  // would never be picked.
  logic [GROUPS-1:0][GROUP_SIZE-1:0] candidate;
  logic [GROUPS-1:0]                 group_fire;
  logic [GROUPS-1:0]                 fired_last;
  logic                              slot_room;

  assign slot_room = reserved < RESERVED_W'(WRITEBACK_SLOTS);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_SIZE-1:0] pick;
    logic [GROUP_SIZE-1:0] ready;

    assign ready = read_pending[g * GROUP_SIZE +: GROUP_SIZE]
                   & (read_sent[g * GROUP_SIZE +: GROUP_SIZE] | {GROUP_SIZE{slot_room}});

    csc_miss_rr #(
      .N (GROUP_SIZE)
    ) u_rr (
      .clk           (clk),
      .rst_n         (rst_n),
      .request       (ready),
      .grant         (pick),
      .advance       (group_fire[g]),
      .advance_grant (candidate[g])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate[g] <= '0;
      end else begin
        candidate[g] <= pick;
      end
    end
  end

  // --------------------------------------------------------------------------
  // READ pick, stage B: one group, behind every WRITE
  // --------------------------------------------------------------------------
  // A group that fired last cycle sits out one cycle, because its candidate
  // was picked before that READ cleared its pending bit.
  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0] group_needs_slot;
  logic [GROUPS-1:0] group_eligible;
  logic [GROUPS-1:0] group_grant;
  logic              read_allowed;

  assign read_allowed = credit_ok && !mark_waiting && (slot_valid == '0);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_check
    assign group_valid[g]      = ((candidate[g] & read_pending[g * GROUP_SIZE +: GROUP_SIZE]) != '0)
                                 && !fired_last[g];
    assign group_needs_slot[g] = (candidate[g] & ~read_sent[g * GROUP_SIZE +: GROUP_SIZE]) != '0;
    assign group_eligible[g]   = group_valid[g] && (slot_room || !group_needs_slot[g]);
  end

  csc_miss_rr #(
    .N (GROUPS)
  ) u_group_rr (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (group_eligible),
    .grant         (group_grant),
    .advance       (read_fire),
    .advance_grant (group_grant)
  );

  logic [SUBBANK_W-1:0]  fire_group;
  logic [GROUP_SIZE-1:0] fire_candidate;

  always_comb begin
    fire_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_grant[g]) begin
        fire_group = fire_group | SUBBANK_W'(g);
      end
    end
  end

  assign fire_candidate  = candidate[fire_group];
  assign read_fire       = read_allowed && (group_eligible != '0);
  assign read_fire_entry = {fire_group, onehot_index(fire_candidate)};
  assign read_takes_slot = read_fire && group_needs_slot[fire_group];
  assign group_fire      = read_fire ? group_grant : '0;
  assign command_fire    = read_fire || write_fire || mark_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fired_last <= '0;
    end else begin
      fired_last <= group_fire;
    end
  end

  // --------------------------------------------------------------------------
  // Stage C: command register
  // --------------------------------------------------------------------------
  logic               c_valid;
  logic               c_mark;
  logic               c_write;
  logic [ENTRY_W-1:0] c_entry;
  logic [SLOT_W-1:0]  c_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= command_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (command_fire) begin
      c_mark  <= mark_fire;
      c_write <= write_fire;
      c_entry <= read_fire_entry;
      c_slot  <= write_slot;
    end
  end

  logic [BSC_W-1:0] command;
  logic             out_clk;

  always_comb begin
    if (c_mark) begin
      command = {(BSC_W - 2)'(0), BS_MARK};
    end else if (c_write) begin
      command = {slot_line[c_slot], slot_dest[c_slot], ENTRY_W'(0), BS_WRITE};
    end else begin
      command = {LINE_W'(0), entry_dest[c_entry], c_entry, BS_READ};
    end
  end

  csc_icg u_out_icg (
    .clk       (clk),
    .enable    (c_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    bsc_data <= command;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bsc_valid <= 1'b0;
    end else begin
      bsc_valid <= c_valid;
    end
  end

  // Assertions judge nothing before the first reset, since a simulation may
  // start every register at random. The flag drives no logic.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(evict_reserve && slot_valid == '1));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(clean_victim && reserved == '0));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(read_fire && write_fire) && !(mark_fire && (read_fire || write_fire)));

endmodule
