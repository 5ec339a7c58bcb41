// Match table of open operations.
// Every operation holds an entry from match-and-reserve until it leaves the
// pipeline or, if it waits, until it is released and replayed. A new operation is
// compared with every entry in the cycle it issues: it chains behind the youngest
// entry of its IU, and a WRITE or UPDATE also behind the youngest WRITE or UPDATE
// of its merge slot, and runs only when those predecessors have left the table.
module l2p_match_table #(
  parameter DEPTH = 64,
  parameter INDEX_BITS = 6
) (
  input  wire                  clk,
  input  wire                  scan_en,
  input  wire                  unit_reset,
  input  wire                  flush,

  input  wire                  alloc,
  input  wire [29:0]           key_iu,
  input  wire                  key_is_wu,
  input  wire [1:0]            alloc_kind,
  input  wire [13:0]           alloc_tag,
  input  wire [31:0]           alloc_operand,
  output wire                  must_wait,
  output wire [INDEX_BITS-1:0] alloc_index,
  output reg                   can_alloc,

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

  output wire                  empty
);

  localparam [1:0] STATE_PIPE = 2'd0;
  localparam [1:0] STATE_FILL = 2'd1;
  localparam [1:0] STATE_SLOT = 2'd2;
  localparam [1:0] STATE_READY = 2'd3;
  localparam [2:0] FILL_ANY = 3'd4;
  localparam integer WAIT_LIMIT = DEPTH - 8;
  localparam [1:0] KIND_WRITE = 2'd1;
  localparam [1:0] KIND_UPDATE = 2'd2;

  wire table_clk;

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

  reg                   free_event;
  reg  [INDEX_BITS-1:0] free_event_index;
  reg  [DEPTH-1:0]      free_slot;
  reg  [DEPTH-1:0]      pick;
  reg                   pick_valid;
  reg  [INDEX_BITS:0]   valid_count;
  reg  [INDEX_BITS:0]   waiting_count;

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
  wire [DEPTH-1:0]      free_candidates;
  reg  [DEPTH-1:0]      free_first;
  reg  [DEPTH-1:0]      pick_first;
  reg  [INDEX_BITS-1:0] pred1_index;
  reg  [INDEX_BITS-1:0] pred2_index;
  reg  [INDEX_BITS-1:0] alloc_index_encoded;
  reg  [INDEX_BITS-1:0] pick_index;
  reg  [1:0]            pick_kind;
  reg  [13:0]           pick_tag;
  reg  [29:0]           pick_iu;
  reg  [31:0]           pick_operand;
  reg                   seen;
  reg  [INDEX_BITS:0]   waiting_count_next;
  reg  [INDEX_BITS:0]   valid_count_next;
  integer               i;

  l2p_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (unit_reset | alloc | free_event | ~can_alloc | (valid_count != {(INDEX_BITS+1){1'b0}})),
    .scan_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Compare port
  genvar g;
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : gen_compare
      localparam [INDEX_BITS-1:0] POSITION = g;

      assign freeing[g] = free_event && free_event_index == POSITION;
      assign wait_select[g] = wait_valid && wait_index == POSITION;
      assign iu_match[g] = valid[g] & ~freeing[g] & (iu[g] == key_iu);
      assign wu_match[g] = valid[g] & ~freeing[g] & key_is_wu & (kind[g] == KIND_WRITE || kind[g] == KIND_UPDATE) & (iu[g][9:0] == key_iu[9:0]);
      assign eligible[g] = valid[g] & (state[g] == STATE_READY) & ~pred1_valid[g] & ~pred2_valid[g];
    end
  endgenerate

  assign iu_tail_hit = iu_match & iu_tail;
  assign wu_tail_hit = wu_match & wu_tail;
  assign must_wait = (iu_tail_hit != {DEPTH{1'b0}}) | (wu_tail_hit != {DEPTH{1'b0}});

  always @* begin
    pred1_index = {INDEX_BITS{1'b0}};
    pred2_index = {INDEX_BITS{1'b0}};
    alloc_index_encoded = {INDEX_BITS{1'b0}};
    pick_index = {INDEX_BITS{1'b0}};
    for (i = 0; i < DEPTH; i = i + 1) begin
      pred1_index = pred1_index | ({INDEX_BITS{iu_tail_hit[i]}} & i[INDEX_BITS-1:0]);
      pred2_index = pred2_index | ({INDEX_BITS{wu_tail_hit[i]}} & i[INDEX_BITS-1:0]);
      alloc_index_encoded = alloc_index_encoded | ({INDEX_BITS{free_slot[i]}} & i[INDEX_BITS-1:0]);
      pick_index = pick_index | ({INDEX_BITS{pick[i]}} & i[INDEX_BITS-1:0]);
    end
  end

  assign alloc_index = alloc_index_encoded;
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
    .clk         (clk),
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

  // Free slot and replay pick, one cycle ahead
  assign free_candidates = ~valid & ~(alloc ? free_slot : {DEPTH{1'b0}});

  always @* begin
    free_first = {DEPTH{1'b0}};
    pick_first = {DEPTH{1'b0}};
    seen = 1'b0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      free_first[i] = free_candidates[i] & ~seen;
      seen = seen | free_candidates[i];
    end
    seen = 1'b0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      pick_first[i] = eligible[i] & ~loading[i] & ~seen;
      seen = seen | (eligible[i] & ~loading[i]);
    end
  end

  always @(posedge table_clk) begin
    if (unit_reset) begin
      free_slot <= {DEPTH{1'b0}};
      pick <= {DEPTH{1'b0}};
      pick_valid <= 1'b0;
    end else begin
      free_slot <= free_first;
      pick <= pick_first;
      pick_valid <= pick_first != {DEPTH{1'b0}};
    end
  end

  // Occupancy
  always @* begin
    valid_count_next = valid_count;
    if (alloc && !free_event)
      valid_count_next = valid_count + 1'b1;
    else if (free_event && !alloc)
      valid_count_next = valid_count - 1'b1;
    waiting_count_next = waiting_count + {{INDEX_BITS{1'b0}}, alloc & must_wait} + {{INDEX_BITS{1'b0}}, wait_valid} - {{INDEX_BITS{1'b0}}, load};
  end

  always @(posedge table_clk) begin
    if (unit_reset) begin
      valid_count <= {(INDEX_BITS+1){1'b0}};
      waiting_count <= {(INDEX_BITS+1){1'b0}};
      can_alloc <= 1'b0;
      free_event <= 1'b0;
    end else begin
      valid_count <= valid_count_next;
      waiting_count <= waiting_count_next;
      can_alloc <= free_first != {DEPTH{1'b0}} && waiting_count_next < WAIT_LIMIT[INDEX_BITS:0];
      free_event <= free_valid;
    end
    free_event_index <= free_index;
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

      l2p_clock_gate u_entry_gate (
        .clk         (clk),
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
          if (free_event && entry_pred1 == free_event_index)
            entry_pred1_valid <= 1'b0;
          if (free_event && entry_pred2 == free_event_index)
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

endmodule
