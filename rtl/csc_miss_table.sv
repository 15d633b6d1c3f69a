// ============================================================================
// csc_miss_table.sv : CAM entries, parked-word lists and free words
// ============================================================================

module csc_miss_table
  import csc_pkg::*;
#(
  parameter int LOCAL_W = ENTRY_W - SUBBANK_W
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // lookup by destination
  input  logic [DEST_W-1:0]                    lookup_dest,
  output logic [CAM_ENTRIES-1:0]               lookup_match,

  // decide stage
  input  logic                                 allocate,
  input  logic [ENTRY_W-1:0]                   allocate_entry,
  input  logic [DEST_W-1:0]                    allocate_dest,
  input  logic                                 retire,
  input  logic [ENTRY_W-1:0]                   retire_entry,
  input  logic                                 park_take,
  input  logic [ENTRY_W-1:0]                   park_take_word,

  // list append, one stage later
  input  logic                                 append,
  input  logic [ENTRY_W-1:0]                   append_entry,
  input  logic [ENTRY_W-1:0]                   append_word,

  // READ commands
  input  logic                                 read_fire,
  input  logic [ENTRY_W-1:0]                   read_fire_entry,
  input  logic                                 resend,

  // fill replay
  input  logic                                 fill_take,
  input  logic [ENTRY_W-1:0]                   fill_take_entry,
  input  logic                                 park_give,
  input  logic [ENTRY_W-1:0]                   park_give_word,

  // state
  output logic [CAM_ENTRIES-1:0]               busy,
  output logic [CAM_ENTRIES-1:0]               filled,
  output logic [CAM_ENTRIES-1:0]               read_pending,
  output logic [CAM_ENTRIES-1:0]               read_sent,
  output logic [CAM_ENTRIES-1:0][DEST_W-1:0]   dest,
  output logic [CAM_ENTRIES-1:0]               listed,
  output logic [CAM_ENTRIES-1:0][LOCAL_W-1:0]  head,
  output logic [CAM_ENTRIES-1:0][LOCAL_W-1:0]  tail,
  output logic [PARK_WORDS-1:0]                park_free,
  output logic [PARK_WORDS-1:0][LOCAL_W-1:0]   park_next
);

  // --------------------------------------------------------------------------
  // Destination CAM
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < CAM_ENTRIES; e++) begin : g_entry
    logic dest_clk;

    csc_icg u_icg (
      .clk       (clk),
      .enable    (allocate && (allocate_entry == ENTRY_W'(e))),
      .scan_en   (scan_en),
      .gated_clk (dest_clk)
    );

    logic [DEST_W-1:0] value;

    always_ff @(posedge dest_clk) begin
      value <= allocate_dest;
    end

    assign dest[e] = value;

    assign lookup_match[e] = busy[e] && (dest[e] == lookup_dest);
  end

  // --------------------------------------------------------------------------
  // Entry state bits
  // --------------------------------------------------------------------------
  logic [CAM_ENTRIES-1:0] allocate_select;
  logic [CAM_ENTRIES-1:0] retire_select;
  logic [CAM_ENTRIES-1:0] fire_select;
  logic [CAM_ENTRIES-1:0] take_select;
  logic [CAM_ENTRIES-1:0] append_select;
  logic [CAM_ENTRIES-1:0] busy_next;
  logic [CAM_ENTRIES-1:0] filled_next;
  logic [CAM_ENTRIES-1:0] read_pending_next;
  logic [CAM_ENTRIES-1:0] read_sent_next;
  logic [CAM_ENTRIES-1:0] listed_next;

  assign allocate_select = allocate ? (CAM_ENTRIES'(1) << allocate_entry) : '0;
  assign retire_select   = retire ? (CAM_ENTRIES'(1) << retire_entry) : '0;
  assign fire_select     = read_fire ? (CAM_ENTRIES'(1) << read_fire_entry) : '0;
  assign take_select     = fill_take ? (CAM_ENTRIES'(1) << fill_take_entry) : '0;
  assign append_select   = append ? (CAM_ENTRIES'(1) << append_entry) : '0;

  assign busy_next      = (busy | allocate_select) & ~retire_select;
  assign filled_next    = (filled | take_select) & ~allocate_select & ~retire_select;
  assign read_sent_next = (read_sent | fire_select) & ~allocate_select & ~retire_select;
  assign listed_next    = (listed | append_select) & ~allocate_select & ~retire_select & ~take_select;

  // A resend in the cycle of a READ still sends that READ again.
  always_comb begin
    read_pending_next = (read_pending | allocate_select) & ~fire_select & ~take_select & ~retire_select;
    if (resend) begin
      read_pending_next = read_pending_next | (busy_next & read_sent_next & ~filled_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= '0;
      filled       <= '0;
      read_pending <= '0;
      read_sent    <= '0;
      listed       <= '0;
    end else begin
      busy         <= busy_next;
      filled       <= filled_next;
      read_pending <= read_pending_next;
      read_sent    <= read_sent_next;
      listed       <= listed_next;
    end
  end

  // --------------------------------------------------------------------------
  // Parked-word lists
  // --------------------------------------------------------------------------
  // Words of an entry come from its own sub-bank's group, so links are local.
  logic [SUBBANK_W-1:0] append_group;
  logic [LOCAL_W-1:0]   append_local;
  logic [LOCAL_W-1:0]   append_tail;
  logic [ENTRY_W-1:0]   link_word;
  logic                 append_linked;

  assign append_group  = append_entry[ENTRY_W-1:LOCAL_W];
  assign append_local  = append_word[LOCAL_W-1:0];
  assign append_tail   = tail[append_entry];
  assign link_word     = {append_group, append_tail};
  assign append_linked = listed[append_entry];

  always_ff @(posedge clk) begin
    if (append) begin
      tail[append_entry] <= append_local;
      if (!append_linked) begin
        head[append_entry] <= append_local;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append && append_linked) begin
      park_next[link_word] <= append_local;
    end
  end

  // --------------------------------------------------------------------------
  // Free parked words
  // --------------------------------------------------------------------------
  logic [PARK_WORDS-1:0] park_take_select;
  logic [PARK_WORDS-1:0] park_give_select;

  assign park_take_select = park_take ? (PARK_WORDS'(1) << park_take_word) : '0;
  assign park_give_select = park_give ? (PARK_WORDS'(1) << park_give_word) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_free <= '1;
    end else begin
      park_free <= (park_free & ~park_take_select) | park_give_select;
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

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(allocate && busy[allocate_entry]));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(park_take && !park_free[park_take_word]));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(append && append_group != append_word[ENTRY_W-1:LOCAL_W]));

endmodule
