// Match table of open operations.
// Every operation holds an entry from match-and-reserve until it leaves the
// pipeline or, if it waits, until it is released and replayed. A new operation is
// compared with every entry in the cycle it issues: it chains behind the youngest
// entry of its IU, and a WRITE or UPDATE also behind the youngest WRITE or UPDATE
// of its merge slot, and runs only when those predecessors have left the table.
// The free entry and the next replay are both chosen a cycle ahead.
module l2p_match_table #(
  parameter DEPTH = 64,
  parameter INDEX_BITS = 6
) (
  input  wire                  clk,
  input  wire                  engine_clk,
  input  wire                  engine_stopped,
  input  wire                  scan_en,
  input  wire                  unit_reset,
  input  wire                  flush,

  input  wire                  alloc,
  input  wire [29:0]           key_iu,
  input  wire                  key_is_wu,
  input  wire [1:0]            alloc_kind,
  input  wire [13:0]           alloc_tag,
  input  wire [31:0]           alloc_operand,
  input  wire                  alloc_room_wait,
  output wire                  must_wait,
  output wire [INDEX_BITS-1:0] alloc_index,
  output reg                   can_alloc,
  output wire [2:0]            table_spare,

  input  wire                  free_valid,
  input  wire [INDEX_BITS-1:0] free_index,
  input  wire                  wait_valid,
  input  wire [INDEX_BITS-1:0] wait_index,
  input  wire                  wait_on_slot,
  input  wire [2:0]            wait_fill,
  input  wire                  fill_done_valid,
  input  wire [1:0]            fill_done_id,
  input  wire                  slot_release_valid,
  input  wire [9:0]            slot_release,

  output reg                   replay_valid,
  output reg  [1:0]            replay_kind,
  output reg  [13:0]           replay_tag,
  output reg  [29:0]           replay_iu,
  output reg  [31:0]           replay_operand,
  output reg  [INDEX_BITS-1:0] replay_index,
  input  wire                  replay_take,

  output wire                  empty,
  output wire                  parked
);

  localparam [1:0] STATE_PIPE = 2'd0;
  localparam [1:0] STATE_FILL = 2'd1;
  localparam [1:0] STATE_SLOT = 2'd2;
  localparam [1:0] STATE_READY = 2'd3;
  localparam [2:0] FILL_ANY = 3'd4;
  localparam integer TABLE_LIMIT = DEPTH - 1;
  localparam [1:0] KIND_WRITE = 2'd1;
  localparam [1:0] KIND_UPDATE = 2'd2;

  wire table_clk;
  wire table_enable;

  wire [DEPTH-1:0]      valid;
  wire [1:0]            state [0:DEPTH-1];
  wire [DEPTH-1:0]      pred1_valid;
  wire [DEPTH-1:0]      pred2_valid;
  wire [DEPTH-1:0]      iu_tail;
  wire [1:0]            kind [0:DEPTH-1];
  wire [13:0]           tag [0:DEPTH-1];
  wire [29:0]           iu [0:DEPTH-1];
  wire [31:0]           operand [0:DEPTH-1];
  wire [DEPTH-1:0]      wu_tail;
  wire [DEPTH-1:0]      entry_parked;

  reg  [DEPTH-1:0]      free_slot;
  reg                   free_held;
  reg  [INDEX_BITS-1:0] free_slot_index;
  reg  [DEPTH-1:0]      pick;
  reg                   pick_valid;
  reg  [INDEX_BITS:0]   valid_count;

  wire [DEPTH-1:0]      freeing;
  wire [DEPTH-1:0]      wait_select;
  wire [DEPTH-1:0]      iu_match;
  wire [DEPTH-1:0]      wu_match;
  wire [DEPTH-1:0]      iu_tail_hit;
  wire [DEPTH-1:0]      wu_tail_hit;
  wire [DEPTH-1:0]      eligible;
  wire [DEPTH-1:0]      alloc_select;
  wire                  load;
  wire [DEPTH-1:0]      loading;
  wire [DEPTH-1:0]      free_first;
  wire [INDEX_BITS-1:0] free_first_index;
  wire                  free_any;
  wire                  take_free;
  wire [DEPTH-1:0]      pick_first;
  wire [INDEX_BITS-1:0] pick_first_index;
  wire                  pick_any;
  wire                  take_pick;
  wire [INDEX_BITS-1:0] pred1_index;
  wire [INDEX_BITS-1:0] pred2_index;
  reg  [INDEX_BITS-1:0] pick_index;
  reg  [1:0]            pick_kind;
  reg  [13:0]           pick_tag;
  reg  [29:0]           pick_iu;
  reg  [31:0]           pick_operand;
  reg  [INDEX_BITS:0]   valid_count_next;
  wire                  has_slot_next;
  integer               i;

  assign table_enable = unit_reset | alloc | free_valid | ~can_alloc | (valid_count != {(INDEX_BITS+1){1'b0}});

  l2p_clock_gate u_table_gate (
    .clk         (engine_clk),
    .enable      (table_enable),
    .scan_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Compare port
  genvar g;
  genvar k;
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : gen_compare
      localparam [INDEX_BITS-1:0] POSITION = g;

      assign freeing[g] = free_valid && free_index == POSITION;
      assign wait_select[g] = wait_valid && wait_index == POSITION;
      assign iu_match[g] = valid[g] & ~freeing[g] & (iu[g] == key_iu);
      assign wu_match[g] = valid[g] & ~freeing[g] & key_is_wu & (kind[g] == KIND_WRITE || kind[g] == KIND_UPDATE) & (iu[g][9:0] == key_iu[9:0]);
      assign eligible[g] = valid[g] & (state[g] == STATE_READY) & ~pred1_valid[g] & ~pred2_valid[g];
    end
  endgenerate

  assign iu_tail_hit = iu_match & iu_tail;
  assign wu_tail_hit = wu_match & wu_tail;
  assign must_wait = (iu_tail_hit != {DEPTH{1'b0}}) | (wu_tail_hit != {DEPTH{1'b0}}) | alloc_room_wait;

  // Predecessor indices; at most one tail of each kind matches
  generate
    for (k = 0; k < INDEX_BITS; k = k + 1) begin : gen_encode
      wire [DEPTH-1:0] weight;
      for (g = 0; g < DEPTH; g = g + 1) begin : gen_weight
        localparam [INDEX_BITS-1:0] POSITION = g;
        assign weight[g] = POSITION[k];
      end
      assign pred1_index[k] = |(iu_tail_hit & weight);
      assign pred2_index[k] = |(wu_tail_hit & weight);
    end
  endgenerate

  assign alloc_select = free_slot & {DEPTH{alloc}};

  // Replay read port
  assign load = pick_valid & ~flush & (~replay_valid | replay_take);
  assign loading = pick & {DEPTH{load}};

  always @* begin
    pick_kind = 2'd0;
    pick_tag = 14'd0;
    pick_iu = 30'd0;
    pick_operand = 32'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      pick_kind = pick_kind | ({2{pick[i]}} & kind[i]);
      pick_tag = pick_tag | ({14{pick[i]}} & tag[i]);
      pick_iu = pick_iu | ({30{pick[i]}} & iu[i]);
      pick_operand = pick_operand | ({32{pick[i]}} & operand[i]);
    end
  end

  always @(posedge clk) begin
    if (unit_reset || flush) begin
      replay_valid <= 1'b0;
    end else if (load) begin
      replay_valid <= 1'b1;
    end else if (replay_take) begin
      replay_valid <= 1'b0;
    end
  end

  wire replay_clk;

  l2p_clock_gate u_replay_gate (
    .clk         (engine_clk),
    .enable      (load),
    .scan_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always @(posedge replay_clk) begin
    replay_kind <= pick_kind;
    replay_tag <= pick_tag;
    replay_iu <= pick_iu;
    replay_operand <= pick_operand;
    replay_index <= pick_index;
  end

  // Free entry and replay pick, one cycle ahead
  // Each search leaves out the entry held now, so the late alloc and load only
  // choose between the held entry and the search result. Both find the lowest
  // set bit in groups of eight, so the depth grows with the log of the table.
  localparam GROUPS = (DEPTH + 7) / 8;
  localparam [GROUPS*8-1:0] ENTRIES = {(GROUPS*8){1'b1}} >> (GROUPS*8 - DEPTH);

  wire [GROUPS*8-1:0] search_request [0:1];
  wire [DEPTH-1:0]    search_first [0:1];
  wire [INDEX_BITS-1:0] search_index [0:1];
  wire [1:0]          search_any;

  assign search_request[0] = ENTRIES & ~valid & ~free_slot;
  assign search_request[1] = ENTRIES & eligible & ~pick;

  genvar s;
  genvar j;
  generate
    for (s = 0; s < 2; s = s + 1) begin : gen_search
      wire [GROUPS*8-1:0] local_first;
      wire [GROUPS-1:0]   group_any;
      wire [GROUPS-1:0]   group_first;

      for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
        assign group_any[g] = |search_request[s][8*g +: 8];
        assign local_first[8*g] = search_request[s][8*g];
        for (j = 1; j < 8; j = j + 1) begin : gen_bit
          assign local_first[8*g + j] = search_request[s][8*g + j] & ~|search_request[s][8*g +: j];
        end
        if (g == 0) begin : gen_lowest
          assign group_first[g] = group_any[g];
        end else begin : gen_higher
          assign group_first[g] = group_any[g] & ~|group_any[g-1:0];
        end
      end

      for (g = 0; g < DEPTH; g = g + 1) begin : gen_first
        assign search_first[s][g] = local_first[g] & group_first[g / 8];
      end

      for (k = 0; k < INDEX_BITS; k = k + 1) begin : gen_index
        wire [DEPTH-1:0] weight;
        for (g = 0; g < DEPTH; g = g + 1) begin : gen_weight
          localparam [INDEX_BITS-1:0] POSITION = g;
          assign weight[g] = POSITION[k];
        end
        assign search_index[s][k] = |(search_first[s] & weight);
      end

      assign search_any[s] = |group_any;
    end
  endgenerate

  assign free_first = search_first[0];
  assign free_first_index = search_index[0];
  assign free_any = search_any[0];
  assign pick_first = search_first[1];
  assign pick_first_index = search_index[1];
  assign pick_any = search_any[1];

  assign take_free = alloc | ~free_held;
  assign alloc_index = free_slot_index;
  assign take_pick = load | ~pick_valid;

  always @(posedge table_clk) begin
    if (unit_reset) begin
      free_slot <= {DEPTH{1'b0}};
      free_held <= 1'b0;
      free_slot_index <= {INDEX_BITS{1'b0}};
      pick <= {DEPTH{1'b0}};
      pick_valid <= 1'b0;
      pick_index <= {INDEX_BITS{1'b0}};
    end else begin
      if (take_free) begin
        free_slot <= free_first;
        free_held <= free_any;
        free_slot_index <= free_first_index;
      end
      if (take_pick) begin
        pick <= pick_first;
        pick_valid <= pick_any;
        pick_index <= pick_first_index;
      end
    end
  end

  // Occupancy
  assign has_slot_next = take_free ? free_any : 1'b1;

  always @* begin
    valid_count_next = valid_count;
    if (alloc && !free_valid)
      valid_count_next = valid_count + 1'b1;
    else if (free_valid && !alloc)
      valid_count_next = valid_count - 1'b1;
  end

  always @(posedge table_clk) begin
    if (unit_reset) begin
      valid_count <= {(INDEX_BITS+1){1'b0}};
      can_alloc <= 1'b0;
    end else begin
      valid_count <= valid_count_next;
      can_alloc <= has_slot_next;
    end
  end

  // Entries
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : gen_entry
      wire                  entry_clk;
      reg                   entry_valid;
      reg  [1:0]            entry_state;
      reg                   entry_pred1_valid;
      reg  [INDEX_BITS-1:0] entry_pred1;
      reg                   entry_pred2_valid;
      reg  [INDEX_BITS-1:0] entry_pred2;
      reg                   entry_iu_tail;
      reg                   entry_wu_tail;
      reg  [2:0]            entry_fill;
      reg  [1:0]            entry_kind;
      reg  [13:0]           entry_tag;
      reg  [29:0]           entry_iu;
      reg  [31:0]           entry_operand;
      wire                  fill_release;
      wire                  slot_release_hit;

      assign valid[g] = entry_valid;
      assign state[g] = entry_state;
      assign pred1_valid[g] = entry_pred1_valid;
      assign pred2_valid[g] = entry_pred2_valid;
      assign iu_tail[g] = entry_iu_tail;
      assign wu_tail[g] = entry_wu_tail;
      assign kind[g] = entry_kind;
      assign tag[g] = entry_tag;
      assign iu[g] = entry_iu;
      assign operand[g] = entry_operand;
      assign entry_parked[g] = ~entry_valid | (entry_state == STATE_SLOT) | (entry_state == STATE_READY & (entry_pred1_valid | entry_pred2_valid));

      l2p_clock_gate u_entry_gate (
        .clk         (engine_clk),
        .enable      (alloc_select[g]),
        .scan_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_kind <= alloc_kind;
        entry_tag <= alloc_tag;
        entry_iu <= key_iu;
        entry_operand <= alloc_operand;
      end

      assign fill_release = fill_done_valid & (entry_fill == FILL_ANY || entry_fill[1:0] == fill_done_id);
      assign slot_release_hit = slot_release_valid & (entry_iu[9:0] == slot_release);

      always @(posedge table_clk) begin
        if (unit_reset) begin
          entry_valid <= 1'b0;
        end else if (alloc_select[g]) begin
          entry_valid <= 1'b1;
        end else if (freeing[g]) begin
          entry_valid <= 1'b0;
        end
      end

      always @(posedge table_clk) begin
        if (alloc_select[g]) begin
          entry_state <= must_wait ? STATE_READY : STATE_PIPE;
          entry_pred1_valid <= iu_tail_hit != {DEPTH{1'b0}};
          entry_pred1 <= pred1_index;
          entry_pred2_valid <= wu_tail_hit != {DEPTH{1'b0}};
          entry_pred2 <= pred2_index;
          entry_iu_tail <= 1'b1;
          entry_wu_tail <= key_is_wu;
        end else begin
          if (wait_select[g])
            entry_state <= wait_on_slot ? STATE_SLOT : STATE_FILL;
          else if (loading[g])
            entry_state <= STATE_PIPE;
          else if (entry_state == STATE_FILL && fill_release)
            entry_state <= STATE_READY;
          else if (entry_state == STATE_SLOT && slot_release_hit)
            entry_state <= STATE_READY;
          if (free_valid && entry_pred1 == free_index)
            entry_pred1_valid <= 1'b0;
          if (free_valid && entry_pred2 == free_index)
            entry_pred2_valid <= 1'b0;
          if (alloc && iu_match[g])
            entry_iu_tail <= 1'b0;
          if (alloc && wu_match[g])
            entry_wu_tail <= 1'b0;
        end
        if (wait_select[g])
          entry_fill <= wait_fill;
      end
    end
  endgenerate

  assign empty = valid_count == {(INDEX_BITS+1){1'b0}};

  // Every entry waits for a merge slot, directly or behind an entry that does.
  // A chain always ends at an entry with no predecessor, which here can only
  // be a slot waiter, so nothing in the table can move before a commit.
  assign parked = &entry_parked;

  // Entries below the limit of DEPTH - 1, up to seven, for the intake's room
  // rule. Only a new operation takes an entry, and the intake keeps the entries
  // held and the operations that it holds within the limit, so an operation
  // always finds a free entry in its first stage-1 cycle, where the search that
  // keeps the next free entry a cycle ahead still finds one.
  wire [INDEX_BITS:0] table_gap;

  assign table_gap = TABLE_LIMIT[INDEX_BITS:0] - valid_count;
  assign table_spare = (valid_count >= TABLE_LIMIT[INDEX_BITS:0]) ? 3'd0 :
                       (table_gap >= 7) ? 3'd7 :
                       table_gap[2:0];

  // Engine clock check
  always @(posedge clk) begin
    table_gate_clocked: assert (!(engine_stopped && table_enable));
    replay_gate_clocked: assert (!(engine_stopped && load));
    entry_gates_clocked: assert (!(engine_stopped && alloc_select != {DEPTH{1'b0}}));
  end

endmodule
