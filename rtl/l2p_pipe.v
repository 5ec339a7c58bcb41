// Lookup pipeline control.
// Each cycle one slot issues at stage 1: a commit, a fill install, a replay or a
// new operation, in that order of priority, and a WRITE, UPDATE or install also
// reserves the slot four cycles later for its tag macro write. Stage 2 is the macro
// read, and stage 3 combines the cache, merge record, fill state and lookup history
// into the decision, the response and the merge request of the operation. Stage 4 carries
// out the rest (record and tag writes, map write, fill and match table updates),
// and stage 3 sees those writes through bypasses.
module l2p_pipe #(
  parameter INDEX_BITS = 6
) (
  input  wire                  clk,
  input  wire                  engine_clk,
  input  wire                  engine_stopped,
  input  wire                  scan_en,
  input  wire                  unit_reset,
  input  wire                  running,
  input  wire                  draining,
  input  wire                  armed,

  input  wire                  candidate_valid,
  input  wire                  candidate_delayed,
  input  wire                  candidate_first,
  input  wire [1:0]            candidate_kind,
  input  wire [13:0]           candidate_tag,
  input  wire [29:0]           candidate_iu,
  input  wire [31:0]           candidate_operand,
  output wire                  candidate_issue,

  output wire                  alloc,
  input  wire                  must_wait,
  output wire                  room_wait,
  input  wire [INDEX_BITS-1:0] alloc_index,
  input  wire                  can_alloc,

  input  wire                  replay_valid,
  input  wire [1:0]            replay_kind,
  input  wire [13:0]           replay_tag,
  input  wire [29:0]           replay_iu,
  input  wire [31:0]           replay_operand,
  input  wire [INDEX_BITS-1:0] replay_index,
  output wire                  replay_take,

  input  wire                  commit_valid,
  input  wire                  commit_hold,
  input  wire [29:0]           commit_iu,
  input  wire [1:0]            commit_seq,
  input  wire [31:0]           commit_address,
  output wire                  commit_take,
  output wire                  intake_hold,

  input  wire                  install_valid,
  input  wire [1:0]            install_id,
  input  wire [27:0]           install_line,
  output wire                  install_take,

  input  wire                  tag_write_pending,
  input  wire [2:0]            response_occupancy,
  input  wire [3:0]            merge_occupancy,
  input  wire [7:0]            map_count,
  input  wire [7:0]            completions_owed,
  output wire                  completion_room,
  output wire                  journal_near,
  output wire [2:0]            bank_load0,
  output wire [2:0]            bank_load1,
  output wire [2:0]            bank_load2,
  output wire [2:0]            bank_load3,
  input  wire [1:0]            buffer_count0,
  input  wire [1:0]            buffer_count1,
  input  wire [1:0]            buffer_count2,
  input  wire [1:0]            buffer_count3,

  output wire                  s1_read_tags,
  output wire                  s1_read_data,
  output wire                  s1_read_merge,
  output wire [9:0]            s1_slot,
  output wire [9:0]            s2_slot,
  output reg                   s2_valid,
  output reg  [29:0]           s2_iu,
  output reg  [INDEX_BITS-1:0] s2_index,
  output wire                  s3_active,
  output wire                  s3_commit,
  output wire                  s3_install,
  output reg  [29:0]           s3_iu,
  output reg                   s3_slot_forward,
  output reg                   s3_set_forward,
  output reg                   s3_line_forward,
  output reg  [29:0]           s4_iu,
  output reg                   install,
  output reg  [1:0]            install_done_id,

  input  wire [55:0]           record,
  input  wire [31:0]           bitmap,
  input  wire                  cache_hit,
  input  wire [31:0]           cache_word,
  input  wire                  displaced_present,
  input  wire                  line_fill_hit,
  input  wire [1:0]            line_fill_id,
  input  wire                  displaced_fill_hit,
  input  wire [1:0]            displaced_fill_id,
  input  wire                  fill_free,
  input  wire [1:0]            fill_free_id,

  output wire                  history_fill,
  output wire                  history_unfill,
  output wire                  history_answered,
  output wire [31:0]           history_record_address,
  output wire [15:0]           history_record_pending,
  input  wire                  history_valid,
  input  wire [31:0]           history_address,
  input  wire [15:0]           history_pending,

  output reg                   cache_touch,
  output reg                   cache_invalidate,
  output reg                   fill_alloc,
  output wire [1:0]            fill_alloc_id,
  output reg                   buffer_write,
  output reg  [55:0]           buffer_record,
  output reg  [33:0]           buffer_bitmap,
  output reg                   buffer_record_write,
  output wire                  merge_push,
  output wire [79:0]           merge_request,
  output reg                   map_write,
  output wire [61:0]           map_write_entry,
  output wire                  response_push,
  output wire [63:0]           response,

  output reg                   table_free,
  output reg  [INDEX_BITS-1:0] table_index,
  output reg                   table_wait,
  output reg                   table_wait_slot,
  output reg  [2:0]            table_wait_fill,
  output wire                  fill_done_valid,
  output wire [1:0]            fill_done_id,
  output reg                   slot_release_valid,
  output wire [9:0]            slot_release,
  output wire                  commit_retire,

  output reg                   count_commit,
  output reg                   count_drop,
  output wire                  busy
);

  localparam [1:0] KIND_LOOKUP = 2'd0;
  localparam [1:0] KIND_WRITE = 2'd1;
  localparam [1:0] KIND_UPDATE = 2'd2;
  localparam [1:0] KIND_INVALID = 2'd3;
  localparam [1:0] SLOT_OP = 2'd1;
  localparam [1:0] SLOT_COMMIT = 2'd2;
  localparam [1:0] SLOT_FILL = 2'd3;
  localparam [1:0] RECORD_INFLIGHT = 2'd1;
  localparam [1:0] RECORD_COMMITTED = 2'd2;
  localparam [1:0] STATUS_OK = 2'd0;
  localparam [1:0] STATUS_BUSY = 2'd1;
  localparam [1:0] STATUS_REFUSED = 2'd2;
  localparam [1:0] STATUS_INVALID = 2'd3;
  localparam [2:0] RESPONSE_CAPACITY = 3'd5;
  localparam [3:0] MERGE_CAPACITY = 4'd9;
  localparam [8:0] JOURNAL_CAPACITY = 9'd128;
  localparam [2:0] FILL_ANY = 3'd4;

  // Stage registers
  wire [29:0]           s1_iu;
  reg  [1:0]            s2_type;
  reg  [1:0]            s2_kind;
  reg  [13:0]           s2_tag;
  reg  [31:0]           s2_operand;
  reg  [1:0]            s2_seq;
  reg                   s3_valid;
  reg  [1:0]            s3_type;
  reg  [1:0]            s3_kind;
  reg  [13:0]           s3_tag;
  reg  [31:0]           s3_operand;
  reg  [1:0]            s3_seq;
  reg  [INDEX_BITS-1:0] s3_index;
  reg                   s4_valid;
  reg  [3:0]            reserved;
  reg  [10:0]           collected_slots;

  // Slot selection
  wire                 operational;
  wire                 bubble;
  wire [3:0]           buffer_full;
  wire [2:0]           buffer_held [0:3];
  wire [3:0]           bank_next;
  wire [3:0]           s2_buffer_use;
  wire [3:0]           s3_buffer_use;
  wire [3:0]           s4_buffer_use;
  wire                 s2_response;
  wire                 s3_response;
  wire                 s2_write;
  wire                 s3_write;
  wire                 s2_update;
  wire                 s3_update;
  wire [3:0]           merge_claims;
  wire [8:0]           map_claims;
  wire [8:0]           owed;
  wire                 response_ok;
  wire                 merge_ok_write;
  wire                 map_ok;
  wire                 hold_first;
  wire                 commit_wants_slot;
  wire                 commit_ready;
  wire                 replay_ready;
  wire                 new_ready;
  wire                 issue_commit;
  wire                 issue_install;
  wire                 issue_replay;
  wire                 issue_new;
  wire                 issue_op;
  wire                 bubble_open;
  wire                 new_allowed;
  wire                 replay_allowed;
  wire                 install_allowed;
  wire                 delayed_first;
  wire                 slot_near;
  wire                 fresh_first;
  wire                 source_waiting;
  wire                 source_passed_next;
  reg                  source_passed;
  reg  [3:0]           source_wait;
  wire [3:0]           source_wait_next;
  wire [3:0]           buffer_entries;
  wire                 commit_issuable;
  wire                 commit_steal;
  wire                 new_clear;
  wire                 replay_clear;
  wire                 select_commit;
  wire                 select_install;
  wire                 select_replay;
  wire [1:0]           op_kind;
  wire [1:0]           s1_type;
  wire                 s1_continues;
  wire                 s2_load;
  wire                 op_writes;

  function automatic kind_writes;
    input [1:0] kind;
    begin
      kind_writes = kind == KIND_WRITE || kind == KIND_UPDATE;
    end
  endfunction

  function automatic kind_ready;
    input [1:0] kind;
    input [1:0] bank;
    input [3:0] full;
    input       response_space;
    input       merge_space;
    input       map_space;
    begin
      case (kind)
        KIND_WRITE: kind_ready = response_space & merge_space & ~full[bank];
        KIND_UPDATE: kind_ready = response_space & map_space & ~full[bank];
        default: kind_ready = response_space;
      endcase
    end
  endfunction

  assign operational = running | draining;
  assign bubble = reserved[3];

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_buffer_use
      localparam [1:0] BANK = b;

      assign s2_buffer_use[b] = s2_valid && (s2_type == SLOT_COMMIT || (s2_type == SLOT_OP && (s2_kind == KIND_WRITE || s2_kind == KIND_UPDATE))) && s2_iu[1:0] == BANK;
      assign s3_buffer_use[b] = s3_valid && (s3_type == SLOT_COMMIT || (s3_type == SLOT_OP && (s3_kind == KIND_WRITE || s3_kind == KIND_UPDATE))) && s3_iu[1:0] == BANK;
      assign s4_buffer_use[b] = buffer_write && s4_iu[1:0] == BANK;
    end
  endgenerate

  // A bank write buffer has three slots, and every slot in flight that may write
  // the bank holds one of them.
  assign buffer_held[0] = {1'b0, buffer_count0} + {2'b0, s2_buffer_use[0]} + {2'b0, s3_buffer_use[0]} + {2'b0, s4_buffer_use[0]};
  assign buffer_held[1] = {1'b0, buffer_count1} + {2'b0, s2_buffer_use[1]} + {2'b0, s3_buffer_use[1]} + {2'b0, s4_buffer_use[1]};
  assign buffer_held[2] = {1'b0, buffer_count2} + {2'b0, s2_buffer_use[2]} + {2'b0, s3_buffer_use[2]} + {2'b0, s4_buffer_use[2]};
  assign buffer_held[3] = {1'b0, buffer_count3} + {2'b0, s2_buffer_use[3]} + {2'b0, s3_buffer_use[3]} + {2'b0, s4_buffer_use[3]};

  assign buffer_full[0] = buffer_held[0] >= 3'd3;
  assign buffer_full[1] = buffer_held[1] >= 3'd3;
  assign buffer_full[2] = buffer_held[2] >= 3'd3;
  assign buffer_full[3] = buffer_held[3] >= 3'd3;

  // Bank load for the intake's room rule
  // Places held, plus the commit queue head and a replayed WRITE or UPDATE that
  // could take the next one. All of it comes from flops, because the sum goes
  // on to the op_ready flop.
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : gen_bank_next
      localparam [1:0] BANK = n;

      assign bank_next[n] = (commit_valid && commit_iu[1:0] == BANK) || (replay_valid && kind_writes(replay_kind) && replay_iu[1:0] == BANK);
    end
  endgenerate

  assign bank_load0 = buffer_held[0] + {2'b0, bank_next[0]};
  assign bank_load1 = buffer_held[1] + {2'b0, bank_next[1]};
  assign bank_load2 = buffer_held[2] + {2'b0, bank_next[2]};
  assign bank_load3 = buffer_held[3] + {2'b0, bank_next[3]};

  // Queue credits
  // Completions that are owed a commit hold one write-through place each, and
  // a follow-up place each up to the number of slots with collected writes, so a
  // commit never waits for either queue. A completion leaves the count in the
  // stage 3 cycle that pushes its request. A WRITE or UPDATE issued now also
  // leaves room for a completion that the port may take in the next cycle.
  assign s2_response = s2_valid & (s2_type == SLOT_OP);
  assign s3_response = s3_valid & (s3_type == SLOT_OP);
  assign s2_write = s2_valid & (s2_type == SLOT_OP) & (s2_kind == KIND_WRITE);
  assign s3_write = s3_valid & (s3_type == SLOT_OP) & (s3_kind == KIND_WRITE);
  assign s2_update = s2_valid & (s2_type == SLOT_OP) & (s2_kind == KIND_UPDATE);
  assign s3_update = s3_valid & (s3_type == SLOT_OP) & (s3_kind == KIND_UPDATE);

  assign merge_claims = merge_occupancy + {3'd0, s2_write} + {3'd0, s3_write};
  assign map_claims = {1'b0, map_count} + {8'd0, s2_update} + {8'd0, s3_update} + {8'd0, map_write};
  assign owed = {1'b0, completions_owed};


  assign response_ok = ({1'b0, response_occupancy} + {3'd0, s2_response} + {3'd0, s3_response}) < {1'b0, RESPONSE_CAPACITY};
  assign merge_ok_write = ({5'd0, merge_claims} + owed + 9'd2 <= {5'd0, MERGE_CAPACITY}) | ({8'd0, merge_claims} + {1'b0, collected_slots} + 12'd1 <= {8'd0, MERGE_CAPACITY});
  assign map_ok = map_claims + owed + 9'd2 <= JOURNAL_CAPACITY;
  assign journal_near = map_claims + owed > 9'd122;
  assign completion_room = (({5'd0, merge_claims} + owed + 9'd1 <= {5'd0, MERGE_CAPACITY}) | ({8'd0, merge_claims} + {1'b0, collected_slots} <= {8'd0, MERGE_CAPACITY})) &
                           (map_claims + owed + 9'd1 <= JOURNAL_CAPACITY);

  // Writes short of a queue place
  // A new WRITE short of a merge request place, or UPDATE short of a journal
  // place, takes its match table entry as a waiter and replays once the place
  // is there. Commits free these places, so the intake must never wait for them
  // behind a lookup that holds a commit back, and the hits behind the write go on.
  assign room_wait = (candidate_kind == KIND_WRITE & ~merge_ok_write) | (candidate_kind == KIND_UPDATE & ~map_ok);

  // Commit held for an older lookup
  // The intake keeps a match table entry for every operation that it holds, so
  // the head waits only for response queue room or bank buffer room, and no
  // commit frees either. The commit therefore waits for the lookup in every case.
  assign hold_first = commit_hold;
  assign commit_wants_slot = commit_valid & ~hold_first;
  assign commit_ready = ~buffer_full[commit_iu[1:0]];
  assign replay_ready = kind_ready(replay_kind, replay_iu[1:0], buffer_full, response_ok, merge_ok_write, map_ok);
  assign new_ready = can_alloc & kind_ready(candidate_kind, candidate_iu[1:0], buffer_full, response_ok, 1'b1, 1'b1);

  // An operation that already lost a slot goes ahead of every commit, install and
  // replay, so no operation loses two. The port register's operation also goes
  // first when a reserved slot comes in one of the next two cycles, since it would
  // otherwise lose its slot now and meet the reserved one as the skid head.
  // Lookups may still use a reserved slot when the tag write buffer is empty.
  assign bubble_open = ~bubble | ~tag_write_pending;
  assign new_allowed = candidate_valid & new_ready & (~bubble | (bubble_open & ~kind_writes(candidate_kind)));
  assign replay_allowed = replay_valid & replay_ready & (~bubble | (bubble_open & ~kind_writes(replay_kind)));
  assign install_allowed = install_valid & ~bubble;

  // A commit held back by a bank buffer that holds entries keeps its bank unread
  // in this cycle, so that buffer drains. When only slots in flight hold the
  // buffer, the commit simply waits. The steal never holds back an operation
  // that goes first, since that one may already have lost a slot or be about
  // to meet a reserved one, and a second loss would break the hit bound.
  assign buffer_entries = {buffer_count3 != 2'd0, buffer_count2 != 2'd0, buffer_count1 != 2'd0, buffer_count0 != 2'd0};
  assign commit_issuable = commit_wants_slot & commit_ready;
  assign commit_steal = commit_wants_slot & ~commit_ready & buffer_entries[commit_iu[1:0]];
  assign new_clear = ~(commit_steal & (candidate_iu[1:0] == commit_iu[1:0]) & ~(candidate_delayed | slot_near | candidate_first));
  assign replay_clear = ~(commit_steal & (replay_iu[1:0] == commit_iu[1:0]));
  assign slot_near = reserved[2] | reserved[1];
  assign delayed_first = running & new_allowed & new_clear & (candidate_delayed | slot_near | candidate_first);
  assign fresh_first = delayed_first & ~candidate_delayed;

  assign select_commit = commit_issuable & ~delayed_first;
  assign select_install = ~select_commit & ~delayed_first & install_allowed;
  assign select_replay = ~select_commit & ~delayed_first & ~install_allowed & replay_valid;

  assign issue_commit = operational & select_commit;
  assign issue_install = running & select_install;
  assign issue_replay = running & select_replay & replay_allowed & replay_clear;
  assign issue_new = running & new_allowed & new_clear & (delayed_first | (~select_commit & ~install_allowed & ~replay_valid));
  assign issue_op = issue_replay | issue_new;

  assign commit_take = issue_commit;

  // Intake hold
  // The intake takes nothing in the cycle before a reserved slot, so no operation
  // meets one as its first slot. An install or replay passed by the port register
  // keeps the intake closed until it has issued. Once installs or replays have
  // waited eight cycles in a row, the intake stays closed until none waits, since
  // an install that issues would otherwise restart the count of a replay behind it.
  assign source_waiting = (install_valid & ~issue_install) | (replay_valid & ~issue_replay);
  assign source_passed_next = (source_passed | (fresh_first & (install_allowed | replay_valid))) & source_waiting;
  assign source_wait_next = ~source_waiting ? 4'd0 :
                            (source_wait == 4'd15) ? source_wait :
                            source_wait + 4'd1;
  assign intake_hold = reserved[1] | source_passed_next | source_wait_next[3];
  assign install_take = issue_install;
  assign replay_take = issue_replay;
  assign candidate_issue = issue_new;
  assign alloc = issue_new;

  // The macro address follows the source that owns the slot, and the credit checks
  // only gate the enables.
  assign op_kind = select_replay ? replay_kind : candidate_kind;
  assign s1_iu = select_commit ? commit_iu : select_install ? {install_line, 2'b00} : select_replay ? replay_iu : candidate_iu;
  assign s1_type = select_commit ? SLOT_COMMIT : select_install ? SLOT_FILL : SLOT_OP;
  assign s1_slot = s1_iu[9:0];
  assign s2_slot = s2_iu[9:0];
  assign s1_read_tags = issue_install | issue_op;
  assign s1_read_data = issue_op & (op_kind == KIND_LOOKUP || op_kind == KIND_WRITE);
  assign s1_read_merge = issue_commit | issue_op;
  assign s1_continues = issue_commit | issue_install | issue_replay | (issue_new & ~must_wait);
  assign op_writes = kind_writes(op_kind);

  always @(posedge clk) begin
    if (unit_reset) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      reserved <= 4'd0;
      source_passed <= 1'b0;
      source_wait <= 4'd0;
    end else begin
      source_passed <= source_passed_next;
      source_wait <= source_wait_next;
      s2_valid <= s1_continues;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      reserved <= {reserved[2:0], issue_install | (issue_op & op_writes & ~(issue_new & must_wait))};
    end
  end

  wire s2_clk;
  wire s3_clk;
  wire s4_clk;

  // The stage-2 registers load whenever a source offers a slot. Everything
  // that reads them is qualified by s2_valid, so the enable can come straight
  // from the sources' valid flags instead of the slot decision, which reached
  // the gate's enable 56.1 ps late at SS on the routed block (signoff-2).
  assign s2_load = commit_valid | install_valid | replay_valid | candidate_valid;

  l2p_clock_gate u_s2_gate (
    .clk         (engine_clk),
    .enable      (s2_load),
    .scan_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  l2p_clock_gate u_s3_gate (
    .clk         (engine_clk),
    .enable      (s2_valid),
    .scan_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  l2p_clock_gate u_s4_gate (
    .clk         (engine_clk),
    .enable      (s3_valid),
    .scan_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always @(posedge s2_clk) begin
    s2_type <= s1_type;
    s2_kind <= op_kind;
    s2_iu <= s1_iu;
    s2_tag <= select_replay ? replay_tag : candidate_tag;
    s2_operand <= select_commit ? commit_address : select_replay ? replay_operand : candidate_operand;
    s2_seq <= select_commit ? commit_seq : install_id;
    s2_index <= select_replay ? replay_index : alloc_index;
  end

  // The compares with the slot ahead are made here, so stage 3 only selects its
  // bypasses.
  always @(posedge s3_clk) begin
    s3_type <= s2_type;
    s3_kind <= s2_kind;
    s3_iu <= s2_iu;
    s3_tag <= s2_tag;
    s3_operand <= s2_operand;
    s3_seq <= s2_seq;
    s3_index <= s2_index;
    s3_slot_forward <= s2_iu[9:0] == s3_iu[9:0];
    s3_set_forward <= s2_iu[9:2] == s3_iu[9:2];
    s3_line_forward <= s2_iu[29:2] == s3_iu[29:2];
  end

  assign s3_active = s3_valid;
  assign s3_commit = s3_valid & (s3_type == SLOT_COMMIT);
  assign s3_install = s3_valid & (s3_type == SLOT_FILL);

  // Stage 3 record state
  wire [1:0]  record_state;
  wire [1:0]  record_seq;
  wire [19:0] record_tag;
  wire [31:0] record_address;
  wire [15:0] collected;
  wire [15:0] in_flight;
  wire        own;
  wire        own_in_flight;
  wire        own_committed;
  wire        other_in_flight;
  wire        other_committed;
  wire [15:0] own_pending;
  wire [15:0] write_mask;
  wire [1:0]  next_seq;
  wire [1:0]  follow_seq;

  assign record_state = record[55:54];
  assign record_seq = record[53:52];
  assign record_tag = record[51:32];
  assign record_address = record[31:0];
  assign collected = bitmap[31:16];
  assign in_flight = bitmap[15:0];
  assign own = (record_state == RECORD_INFLIGHT || record_state == RECORD_COMMITTED) && record_tag == s3_iu[29:10];
  assign own_in_flight = own & (record_state == RECORD_INFLIGHT);
  assign own_committed = own & (record_state == RECORD_COMMITTED);
  assign other_in_flight = ~own & (record_state == RECORD_INFLIGHT);
  assign other_committed = ~own & (record_state == RECORD_COMMITTED);
  assign own_pending = own_in_flight ? (collected | in_flight) : 16'd0;
  assign write_mask = s3_operand[15:0];
  assign next_seq = record_seq + 2'd1;
  assign follow_seq = s3_seq + 2'd1;

  // Stage 3 decision
  wire op_slot;
  wire commit_slot;
  wire install_slot;
  wire is_lookup;
  wire is_write;
  wire is_update;
  wire is_invalid;
  wire write_refused;
  wire write_collect;
  wire write_from_record;
  wire slot_wait;
  wire displaced_wait;
  wire write_from_cache;
  wire lookup_from_history;
  wire lookup_from_record;
  wire lookup_from_cache;
  wire miss;
  wire update_busy;
  wire update_set;
  wire commit_match;
  wire commit_follow;
  wire commit_final;
  wire new_merge;
  wire [31:0] old_address;
  reg  [1:0]  status;
  reg  [15:0] pending;
  reg  [31:0] address;

  assign op_slot = s3_valid & (s3_type == SLOT_OP);
  assign commit_slot = s3_valid & (s3_type == SLOT_COMMIT);
  assign commit_retire = commit_slot;
  assign install_slot = s3_install;
  assign is_lookup = op_slot & (s3_kind == KIND_LOOKUP);
  assign is_write = op_slot & (s3_kind == KIND_WRITE);
  assign is_update = op_slot & (s3_kind == KIND_UPDATE);
  assign is_invalid = op_slot & (s3_kind == KIND_INVALID);

  assign lookup_from_history = is_lookup & history_valid;
  assign lookup_from_record = is_lookup & ~history_valid & own;
  assign lookup_from_cache = is_lookup & ~history_valid & ~own & cache_hit;
  assign write_refused = is_write & ~armed;
  assign write_collect = is_write & armed & own_in_flight;
  assign write_from_record = is_write & armed & own_committed;
  assign slot_wait = ((is_write & armed) | is_update) & other_in_flight;
  assign displaced_wait = ((is_write & armed & ~own) | (is_update & ~own)) & other_committed & displaced_fill_hit;
  assign write_from_cache = is_write & armed & ~own & ~other_in_flight & ~displaced_wait & cache_hit;
  assign miss = (is_lookup & ~history_valid & ~own & ~cache_hit) | (is_write & armed & ~own & ~other_in_flight & ~displaced_wait & ~cache_hit);
  assign update_busy = is_update & own_in_flight;
  assign update_set = is_update & ~own_in_flight & ~other_in_flight & ~displaced_wait;
  assign commit_match = commit_slot & armed & own_in_flight & record_seq == s3_seq;
  assign commit_follow = commit_match & (collected != 16'd0) & ~draining;
  assign commit_final = commit_match & ~commit_follow;
  assign new_merge = write_from_record | write_from_cache;
  assign old_address = write_from_record ? record_address : cache_word;

  always @* begin
    status = STATUS_OK;
    pending = 16'd0;
    address = 32'd0;
    if (is_invalid) begin
      status = STATUS_INVALID;
    end else if (lookup_from_history) begin
      pending = history_pending;
      address = history_address;
    end else if (write_refused) begin
      status = STATUS_REFUSED;
    end else if (update_busy) begin
      status = STATUS_BUSY;
      pending = own_pending;
      address = record_address;
    end else if (update_set) begin
      address = s3_operand;
    end else if (write_collect) begin
      pending = collected | in_flight | write_mask;
      address = record_address;
    end else if (new_merge) begin
      pending = write_mask;
      address = old_address;
    end else if (lookup_from_record) begin
      pending = own_pending;
      address = record_address;
    end else begin
      address = cache_word;
    end
  end

  // Stage 3 results
  // The response and the merge request leave from stage 3, which keeps the hit
  // latency at four cycles and sends a merge no later than its response. Every
  // other action waits for stage 4.
  wire        op_effects;
  wire        answered;
  wire        waits;
  wire        record_write;
  wire [55:0] written_record;
  wire [33:0] written_bitmap;

  assign op_effects = ~draining;
  assign answered = is_invalid | write_refused | update_busy | update_set | write_collect | new_merge | lookup_from_history | lookup_from_record | lookup_from_cache;
  assign waits = slot_wait | displaced_wait | miss;

  assign response_push = answered & op_effects;
  assign response = {status, s3_tag, pending, address};
  assign merge_push = (new_merge & op_effects) | commit_follow;
  assign merge_request = commit_follow ? {follow_seq, collected, s3_iu, s3_operand} : {next_seq, write_mask, s3_iu, old_address};

  // Lookup history
  // A commit fills the empty entries of its IU with the state before it, and a
  // WRITE or UPDATE that takes effect empties them, since the lookups behind it
  // must see the commit and its effect.
  assign history_fill = commit_match;
  assign history_unfill = (write_collect | new_merge | update_busy | update_set) & op_effects;
  assign history_answered = lookup_from_history | lookup_from_record | lookup_from_cache;
  assign history_record_address = record_address;
  assign history_record_pending = collected | in_flight;

  // The record passed on is the whole record of the slot, written or not, so it
  // can stand in for the bank buffer in the bypass.
  assign record_write = new_merge | update_set | commit_match;
  assign written_record = commit_follow ? {RECORD_INFLIGHT, follow_seq, s3_iu[29:10], s3_operand} :
                          commit_final ? {RECORD_COMMITTED, s3_seq, s3_iu[29:10], s3_operand} :
                          update_set ? {RECORD_COMMITTED, record_seq, s3_iu[29:10], s3_operand} :
                          new_merge ? {RECORD_INFLIGHT, next_seq, s3_iu[29:10], old_address} :
                          record;
  assign written_bitmap = commit_follow ? {RECORD_INFLIGHT, 16'd0, collected} :
                          (commit_final | update_set) ? {RECORD_COMMITTED, 32'd0} :
                          write_collect ? {RECORD_INFLIGHT, collected | write_mask, in_flight} :
                          {RECORD_INFLIGHT, 16'd0, write_mask};

  // Stage 4
  always @(posedge clk) begin
    if (unit_reset) begin
      table_free <= 1'b0;
      table_wait <= 1'b0;
      fill_alloc <= 1'b0;
      cache_touch <= 1'b0;
      cache_invalidate <= 1'b0;
      install <= 1'b0;
      buffer_write <= 1'b0;
      map_write <= 1'b0;
      slot_release_valid <= 1'b0;
      count_commit <= 1'b0;
      count_drop <= 1'b0;
    end else begin
      table_free <= answered;
      table_wait <= waits;
      fill_alloc <= miss & ~line_fill_hit & fill_free & op_effects;
      cache_touch <= (lookup_from_cache | write_from_cache) & op_effects;
      cache_invalidate <= (write_from_cache | update_set) & other_committed & displaced_present & op_effects;
      install <= install_slot;
      buffer_write <= ((write_collect | new_merge | update_set) & op_effects) | commit_match;
      map_write <= (update_set & op_effects) | commit_match;
      slot_release_valid <= commit_final;
      count_commit <= commit_match;
      count_drop <= commit_slot & ~commit_match;
    end
  end

  always @(posedge s4_clk) begin
    s4_iu <= s3_iu;
    table_index <= s3_index;
    table_wait_slot <= slot_wait;
    table_wait_fill <= displaced_wait ? {1'b0, displaced_fill_id} : line_fill_hit ? {1'b0, line_fill_id} : fill_free ? {1'b0, fill_free_id} : FILL_ANY;
    install_done_id <= s3_seq;
    buffer_record_write <= record_write;
    buffer_record <= written_record;
    buffer_bitmap <= written_bitmap;
  end

  assign map_write_entry = {s4_iu, buffer_record[31:0]};
  assign fill_alloc_id = table_wait_fill[1:0];
  assign fill_done_valid = install;
  assign fill_done_id = install_done_id;
  assign slot_release = s4_iu[9:0];

  // Slots with collected writes, each owed at most one follow-up
  // It changes in stage 3 with the merge request queue, so a collecting WRITE is
  // counted in one of the two in every cycle.
  always @(posedge clk) begin
    if (unit_reset)
      collected_slots <= 11'd0;
    else
      collected_slots <= collected_slots + {10'd0, write_collect & op_effects & (collected == 16'd0)} - {10'd0, commit_match & (collected != 16'd0)};
  end

  assign busy = s2_valid | s3_valid | s4_valid;

  // Match table room: the intake's room rule leaves an entry and room to wait
  // for every operation that it holds, so a new operation never waits for one.
  always @(posedge clk) begin
    candidate_entry: assert (unit_reset || !candidate_valid || can_alloc);
  end

  // Engine clock check
  always @(posedge clk) begin
    s2_gate_clocked: assert (!(engine_stopped && s2_load));
    s3_gate_clocked: assert (!(engine_stopped && s2_valid));
    s4_gate_clocked: assert (!(engine_stopped && s3_valid));
  end

endmodule
