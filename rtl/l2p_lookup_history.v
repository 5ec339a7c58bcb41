// Lookup history.
// A lookup that must wait behind an open operation of its IU takes one of four
// entries. A commit of that IU fills each empty entry of the IU with the address
// and pending sub-units as they were before the commit, a WRITE or UPDATE of the
// IU answered OK or BUSY empties them again, and the replayed lookup answers from
// its entry when it is filled. The entry is freed a cycle after that answer.
module l2p_lookup_history #(
  parameter INDEX_BITS = 6
) (
  input  wire                  clk,
  input  wire                  engine_clk,
  input  wire                  engine_stopped,
  input  wire                  scan_en,
  input  wire                  unit_reset,

  input  wire                  lookup_alloc,
  input  wire                  must_wait,
  input  wire [INDEX_BITS-1:0] alloc_index,
  input  wire [29:0]           alloc_iu,

  input  wire                  s2_valid,
  input  wire [29:0]           s2_iu,
  input  wire [INDEX_BITS-1:0] s2_index,

  input  wire                  s3_active,
  input  wire                  s3_commit,
  input  wire                  commit_match,
  input  wire                  write_answered,
  input  wire                  lookup_answered,
  input  wire [31:0]           record_address,
  input  wire [15:0]           record_pending,
  output wire                  answer_valid,
  output reg  [31:0]           answer_address,
  output reg  [15:0]           answer_pending,

  output wire [2:0]            spare
);

  reg  [3:0]            taken;
  reg  [3:0]            filled;
  reg  [3:0]            freeing;
  reg  [3:0]            s3_match;
  reg  [3:0]            s3_own;
  wire [INDEX_BITS-1:0] owner [0:3];
  wire [29:0]           iu [0:3];
  wire [31:0]           address [0:3];
  wire [15:0]           pending [0:3];

  wire [3:0] free_first;
  wire [3:0] take_select;
  wire [3:0] fill_select;
  wire [3:0] fill_load;
  wire [3:0] match_next;
  wire [3:0] own_next;
  wire       state_enable;
  wire       state_clk;
  wire       compare_clk;
  integer    i;

  // Same-cycle pick of the lowest free entry
  assign free_first[0] = ~taken[0];
  assign free_first[1] = ~taken[1] & taken[0];
  assign free_first[2] = ~taken[2] & &taken[1:0];
  assign free_first[3] = ~taken[3] & &taken[2:0];
  assign take_select = free_first & {4{lookup_alloc}};

  // Stage-2 compare, registered for stage 3
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_compare
      assign match_next[g] = taken[g] & (iu[g] == s2_iu);
      assign own_next[g] = taken[g] & (owner[g] == s2_index);
    end
  endgenerate

  l2p_clock_gate u_compare_gate (
    .clk         (engine_clk),
    .enable      (s2_valid),
    .scan_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always @(posedge compare_clk) begin
    s3_match <= match_next;
    s3_own <= own_next;
  end

  // Entry state
  // An entry that is still empty takes the record in the commit's stage 3, so
  // the wide registers load from flops alone and only filled waits for the
  // commit's own check.
  assign fill_select = s3_match & taken & ~filled;
  assign fill_load = fill_select & {4{s3_commit}};
  assign state_enable = unit_reset | lookup_alloc | s3_active | (freeing != 4'd0);

  l2p_clock_gate u_state_gate (
    .clk         (engine_clk),
    .enable      (state_enable),
    .scan_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always @(posedge state_clk) begin
    if (unit_reset) begin
      taken <= 4'd0;
      filled <= 4'd0;
      freeing <= 4'd0;
    end else begin
      for (i = 0; i < 4; i = i + 1) begin
        if (freeing[i])
          taken[i] <= 1'b0;
        else if (take_select[i] && must_wait)
          taken[i] <= 1'b1;
        if (take_select[i])
          filled[i] <= 1'b0;
        else if (commit_match && fill_select[i])
          filled[i] <= 1'b1;
        else if (write_answered && s3_match[i])
          filled[i] <= 1'b0;
      end
      freeing <= s3_own & {4{lookup_answered}};
    end
  end

  // Entry contents
  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_entry
      wire                  take_clk;
      wire                  fill_clk;
      reg  [INDEX_BITS-1:0] entry_owner;
      reg  [29:0]           entry_iu;
      reg  [31:0]           entry_address;
      reg  [15:0]           entry_pending;

      assign owner[g] = entry_owner;
      assign iu[g] = entry_iu;
      assign address[g] = entry_address;
      assign pending[g] = entry_pending;

      l2p_clock_gate u_take_gate (
        .clk         (engine_clk),
        .enable      (take_select[g]),
        .scan_enable (scan_en),
        .gated_clk   (take_clk)
      );

      always @(posedge take_clk) begin
        entry_owner <= alloc_index;
        entry_iu <= alloc_iu;
      end

      l2p_clock_gate u_fill_gate (
        .clk         (engine_clk),
        .enable      (fill_load[g]),
        .scan_enable (scan_en),
        .gated_clk   (fill_clk)
      );

      always @(posedge fill_clk) begin
        entry_address <= record_address;
        entry_pending <= record_pending;
      end
    end
  endgenerate

  // Answer of the lookup in stage 3
  assign answer_valid = (s3_own & filled) != 4'd0;

  always @* begin
    answer_address = 32'd0;
    answer_pending = 16'd0;
    for (i = 0; i < 4; i = i + 1) begin
      answer_address = answer_address | ({32{s3_own[i]}} & address[i]);
      answer_pending = answer_pending | ({16{s3_own[i]}} & pending[i]);
    end
  end

  // Free entries, counting the one freed at this edge
  assign spare = {2'd0, ~taken[0]} + {2'd0, ~taken[1]} + {2'd0, ~taken[2]} + {2'd0, ~taken[3]} + {2'd0, freeing != 4'd0};

  // Engine clock check, and an entry for every lookup that waits
  always @(posedge clk) begin
    state_gate_clocked: assert (!(engine_stopped && state_enable));
    compare_gate_clocked: assert (!(engine_stopped && s2_valid));
    take_gates_clocked: assert (!(engine_stopped && take_select != 4'd0));
    fill_gates_clocked: assert (!(engine_stopped && fill_load != 4'd0));
    entry_for_wait: assert (!(!unit_reset && lookup_alloc && must_wait && taken == 4'hF));
  end

endmodule
