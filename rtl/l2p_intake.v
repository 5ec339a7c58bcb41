// Operation port, skid buffer and decode.
// The port is captured by plain flops every cycle, and an accepted operation either
// issues from that register in the next cycle or moves into a two-entry skid buffer,
// so op_ready comes straight from a flop. The issue candidate is the skid head when
// the skid holds anything, else the port register. A commit is held back while a
// lookup of its IU that was accepted before its completion still waits here.
module l2p_intake (
  input  wire        clk,
  input  wire        engine_clk,
  input  wire        engine_stopped,
  input  wire        scan_en,
  input  wire        unit_reset,
  input  wire        flush,
  input  wire        accepting,
  input  wire        commit_coming,
  input  wire        completion_late,
  input  wire        stage_hold,
  input  wire [29:0] commit_iu,
  input  wire        commit_take,
  input  wire [7:0]  completions_waiting,
  input  wire        journal_near,
  input  wire [2:0]  bank_load0,
  input  wire [2:0]  bank_load1,
  input  wire [2:0]  bank_load2,
  input  wire [2:0]  bank_load3,
  input  wire [2:0]  history_spare,
  input  wire [2:0]  table_spare,
  output wire        commit_hold,
  input  wire        op_valid,
  output reg         op_ready,
  input  wire [95:0] op_data,
  output wire        candidate_valid,
  output wire        candidate_delayed,
  output wire        candidate_first,
  output wire [1:0]  candidate_kind,
  output wire [13:0] candidate_tag,
  output wire [29:0] candidate_iu,
  output wire [31:0] candidate_operand,
  input  wire        candidate_issue,
  output wire        empty,
  output reg         count_lookup,
  output reg         count_write,
  output reg         count_update
);

  localparam [1:0] KIND_LOOKUP = 2'd0;
  localparam [1:0] KIND_WRITE = 2'd1;
  localparam [1:0] KIND_UPDATE = 2'd2;
  localparam [1:0] KIND_INVALID = 2'd3;

  wire port_clk;
  wire skid_clk;

  reg        port_valid;
  reg        ready_seen;
  reg [95:0] port_data;

  reg [77:0] skid_data [0:1];
  reg [7:0]  skid_before [0:1];
  reg [1:0]  skid_count;
  reg        skid_head;

  wire [3:0]  port_opcode;
  wire [15:0] port_mask;
  reg  [1:0]  port_kind;
  wire [77:0] port_decoded;
  wire        port_taken;
  wire        port_accepted;
  wire        push;
  wire        pop;
  reg  [1:0]  skid_count_next;
  wire [77:0] candidate;

  // Port capture
  l2p_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (op_valid),
    .scan_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge clk) begin
    port_valid <= op_valid;
    if (unit_reset)
      ready_seen <= 1'b0;
    else
      ready_seen <= op_ready;
  end

  always @(posedge port_clk) begin
    port_data <= op_data;
  end

  // Decode
  assign port_opcode = port_data[95:92];
  assign port_mask = port_data[77:62];

  always @* begin
    case (port_opcode)
      4'h1: port_kind = KIND_LOOKUP;
      4'h2: port_kind = (port_mask != 16'd0) ? KIND_WRITE : KIND_INVALID;
      4'h3: port_kind = KIND_UPDATE;
      default: port_kind = KIND_INVALID;
    endcase
  end

  assign port_taken = port_valid & ready_seen;
  assign port_accepted = port_taken & ~flush;
  assign port_decoded = {port_kind, port_data[91:78], port_data[61:32], (port_kind == KIND_WRITE) ? {16'd0, port_mask} : port_data[31:0]};

  // Skid buffer
  assign candidate = (skid_count != 2'd0) ? skid_data[skid_head] : port_decoded;
  assign candidate_valid = (skid_count != 2'd0) | port_accepted;
  assign candidate_delayed = skid_count != 2'd0;
  assign candidate_kind = candidate[77:76];
  assign candidate_tag = candidate[75:62];
  assign candidate_iu = candidate[61:32];
  assign candidate_operand = candidate[31:0];

  assign pop = candidate_issue & (skid_count != 2'd0);
  assign push = port_accepted & ~(candidate_issue & (skid_count == 2'd0));

  always @* begin
    skid_count_next = skid_count;
    if (push && !pop)
      skid_count_next = skid_count + 2'd1;
    else if (pop && !push)
      skid_count_next = skid_count - 2'd1;
  end

  l2p_clock_gate u_skid_gate (
    .clk         (engine_clk),
    .enable      (push),
    .scan_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data[skid_head ^ skid_count[0]] <= port_decoded;
  end

  // Completions ahead of each waiting operation
  // An entry counts the completions accepted before its operation that have not
  // reached stage 1 yet. At zero, the commit in stage 1 belongs to a completion
  // accepted after the operation, so a lookup of the same IU must go first.
  wire [7:0] port_before;
  wire [1:0] skid_live;
  wire [1:0] skid_blocks;
  integer    e;

  assign port_before = completions_waiting - {7'd0, commit_take & (completions_waiting != 8'd0)};
  assign skid_live[0] = (skid_count == 2'd2) | ((skid_count == 2'd1) & ~skid_head);
  assign skid_live[1] = (skid_count == 2'd2) | ((skid_count == 2'd1) & skid_head);

  always @(posedge clk) begin
    for (e = 0; e < 2; e = e + 1) begin
      if (push && (skid_head ^ skid_count[0]) == e[0])
        skid_before[e] <= port_before;
      else if (commit_take && skid_before[e] != 8'd0)
        skid_before[e] <= skid_before[e] - 8'd1;
    end
  end

  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : gen_hold
      assign skid_blocks[k] = skid_live[k] & (skid_before[k] == 8'd0) & (skid_data[k][77:76] == KIND_LOOKUP) & (skid_data[k][61:32] == commit_iu);
    end
  endgenerate

  assign commit_hold = skid_blocks != 2'b00;

  always @(posedge clk) begin
    if (unit_reset || flush) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (pop)
        skid_head <= ~skid_head;
    end
  end

  // Room for writes
  // A WRITE or UPDATE taken now is checked against its bank's load before it
  // reaches the port register, so the opcode and bank come from op_data. At a
  // load of three the port stays closed until the intake has issued all that it
  // holds, and at two the write takes its first slot ahead of commits, installs
  // and replays. The opcode alone is decoded, so a WRITE with mask 0 counts too.
  wire [3:0] intake_writes;
  wire [2:0] transfer_load;
  wire [2:0] bank_load;
  wire       transfer_write;
  wire       transfer_update;
  wire       room_short;
  wire       room_hold_next;
  reg        room_hold;
  reg        port_first;

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : gen_intake_writes
      localparam [1:0] BANK = w;

      assign intake_writes[w] = (port_accepted && (port_kind == KIND_WRITE || port_kind == KIND_UPDATE) && port_data[33:32] == BANK) ||
                                (skid_live[0] && (skid_data[0][77:76] == KIND_WRITE || skid_data[0][77:76] == KIND_UPDATE) && skid_data[0][33:32] == BANK) ||
                                (skid_live[1] && (skid_data[1][77:76] == KIND_WRITE || skid_data[1][77:76] == KIND_UPDATE) && skid_data[1][33:32] == BANK);
    end
  endgenerate

  assign bank_load = (op_data[33:32] == 2'd0) ? bank_load0 :
                     (op_data[33:32] == 2'd1) ? bank_load1 :
                     (op_data[33:32] == 2'd2) ? bank_load2 :
                     bank_load3;
  assign transfer_load = bank_load + {2'd0, intake_writes[op_data[33:32]]};
  assign transfer_update = op_valid & op_ready & (op_data[95:92] == 4'h3);
  assign transfer_write = (op_valid & op_ready & (op_data[95:92] == 4'h2)) | transfer_update;
  assign room_short = (transfer_write & (transfer_load >= 3'd3)) | (transfer_update & journal_near);
  assign room_hold_next = room_short | (room_hold & (skid_count_next != 2'd0));

  always @(posedge clk) begin
    if (unit_reset || flush) begin
      room_hold <= 1'b0;
      port_first <= 1'b0;
    end else begin
      room_hold <= room_hold_next;
      port_first <= transfer_write & (transfer_load == 3'd2);
    end
  end

  assign candidate_first = port_first & port_accepted & (skid_count == 2'd0);

  // History room
  // Every operation in the intake counts as a lookup that takes a history entry
  // in stage 1, and so does the one that may be taken now and the one after it.
  // The allocation hangs on must_wait and the free on the stage-3 decision, both
  // too late for op_ready, so the term stays one of flops. It holds the intake
  // together with the stage-1 holds.
  wire [2:0] intake_count;
  wire       history_room;
  wire       table_room;
  wire       intake_hold;

  assign intake_count = {1'b0, skid_count} + {2'd0, port_accepted};
  assign history_room = {1'b0, history_spare} >= {1'b0, intake_count} + {3'd0, op_ready} + 4'd1;

  // Match table room
  // Each operation in the intake, the one that may be taken now and the one
  // after it count as match table entries, with the entries held, against the
  // table's limit. Only a new operation takes an entry, so every operation
  // accepted finds a free entry in its first stage-1 cycle, and a commit held
  // for a lookup in the intake never waits for the table to drain.
  assign table_room = {1'b0, table_spare} >= {1'b0, intake_count} + {3'd0, op_ready} + 4'd1;
  assign intake_hold = stage_hold | ~history_room | ~table_room;

  // An operation accepted now may need a skid entry two cycles on, so we assume
  // one arrives whenever op_ready is high. We also drop op_ready for one cycle
  // ahead of each commit that is about to reach stage 1, so the commit finds the
  // port register empty instead of delaying an accepted operation, and while a
  // completion five or more cycles old still waits, since an operation that has
  // lost a slot goes ahead of commits and must not pass one that it should see.
  always @(posedge clk) begin
    if (unit_reset || !accepting)
      op_ready <= 1'b0;
    else
      op_ready <= (({1'b0, skid_count_next} + {1'b0, op_ready}) <= 3'd1) & ~commit_coming & ~completion_late & ~intake_hold & ~room_hold_next;
  end

  always @(posedge clk) begin
    if (unit_reset) begin
      count_lookup <= 1'b0;
      count_write <= 1'b0;
      count_update <= 1'b0;
    end else begin
      count_lookup <= port_taken & (port_kind == KIND_LOOKUP);
      count_write <= port_taken & (port_kind == KIND_WRITE);
      count_update <= port_taken & (port_kind == KIND_UPDATE);
    end
  end

  assign empty = (skid_count == 2'd0) & ~port_accepted;

  // Engine clock check
  always @(posedge clk) begin
    skid_gate_clocked: assert (!(engine_stopped && push));
  end

endmodule
