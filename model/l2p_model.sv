// Transaction-level reference model of the map engine, as seen at its ports
package l2p_model_pkg;

  localparam bit [3:0] OP_LOOKUP = 4'h1;
  localparam bit [3:0] OP_WRITE = 4'h2;
  localparam bit [3:0] OP_UPDATE = 4'h3;

  localparam bit [1:0] ST_OK = 2'd0;
  localparam bit [1:0] ST_BUSY = 2'd1;
  localparam bit [1:0] ST_REFUSED = 2'd2;
  localparam bit [1:0] ST_INVALID = 2'd3;

  localparam int CNT_LOOKUPS = 0;
  localparam int CNT_WRITES = 1;
  localparam int CNT_UPDATES = 2;
  localparam int CNT_FILLS = 3;
  localparam int CNT_MERGES = 4;
  localparam int CNT_COMMITS = 5;
  localparam int CNT_DROPPED = 6;
  localparam int CNT_AXI_ERRORS = 7;
  localparam int COUNTERS = 8;

  localparam int VISIBLE_CYCLES = 6;

  typedef struct packed {
    bit [3:0] opcode;
    bit [13:0] tag;
    bit [15:0] mask;
    bit [29:0] iu;
    bit [31:0] address;
  } op_word_t;

  typedef struct packed {
    bit [1:0] status;
    bit [13:0] tag;
    bit [15:0] pending;
    bit [31:0] address;
  } rsp_word_t;

  typedef struct {
    op_word_t word;
    longint accepted;
    bit chained;
    bit armed;
    bit expect_hit;
    int gap;
    int serial;
  } op_t;

  typedef struct packed {
    bit [31:0] current;
    bit inflight;
    bit [15:0] inflight_mask;
    bit [15:0] collected;
  } unit_state_t;

  // Failure reporting
  bit bench_failed = 0;
  longint bench_cycle = 0;

  function automatic void bench_fail(string reason);
    if (!bench_failed)
      $display("BENCH FAIL cycle %0d (%0.3f ns): %s", bench_cycle, $realtime, reason);
    bench_failed = 1;
    $finish;
  endfunction

  // Map contents that firmware loads before enabling the engine. Every address
  // the bench hands out later has bit 31 set, so it never equals one of these.
  function automatic bit [31:0] map_initial(bit [29:0] iu);
    bit [31:0] h;
    h = {2'b00, iu} * 32'h9E37_79B1 + 32'h7F4A_7C15;
    return {2'b01, h[29:0]};
  endfunction

  int unsigned fresh_count = 0;

  function automatic bit [31:0] fresh_address();
    bit [30:0] h;
    fresh_count++;
    h = 31'(fresh_count * 32'h2545_F491);
    return {1'b1, h};
  endfunction

  class unit_record;
    unit_state_t state;
    longint commit_cycle[$];
    bit [31:0] commit_address[$];
    bit [13:0] open_tags[$];
    bit port_inflight;
    bit [1:0] port_seq;
    bit [47:0] expected_requests[$];
    bit [47:0] observed_requests[$];
    bit [31:0] expected_writes[$];
    bit [31:0] observed_writes[$];
    bit [31:0] abandoned_updates[$];
    bit written;
    bit [31:0] last_written;

    function new(bit [31:0] address);
      state = '0;
      state.current = address;
      port_inflight = 0;
      port_seq = 0;
      written = 0;
      last_written = 0;
    endfunction
  endclass

  class l2p_model;
    unit_record units[bit [29:0]];
    op_t open_ops[bit [13:0]];
    bit [1:0] slot_seq[bit [9:0]];
    bit slot_busy[bit [9:0]];
    bit armed;
    bit in_reset;
    bit [39:0] map_base;
    longint count[COUNTERS];
    // Map writes of commits and answered UPDATEs since the core was last ready
    longint journal_writes;
    int open_updates;
    int visible_max;
    bit verbose;
    // Lookups that a test judges itself against the ordering rules; the
    // model then lets them see any commit, so that the test can report them all
    bit judged_by_test[int];

    function new();
      armed = 0;
      in_reset = 1;
      map_base = 0;
      visible_max = -1;
      open_updates = 0;
      verbose = 0;
      journal_writes = 0;
      foreach (count[i]) count[i] = 0;
    endfunction

    function unit_record unit(bit [29:0] iu);
      bit [31:0] address;
      if (!units.exists(iu)) begin
        address = map_initial(iu);
        units[iu] = new(address);
      end
      return units[iu];
    endfunction

    function bit [1:0] last_slot_seq(bit [9:0] slot);
      return slot_seq.exists(slot) ? slot_seq[slot] : 2'd0;
    endfunction

    // A completion for this IU and sequence could meet a merge that the engine
    // holds but has not yet sent, so the bench must never make one up.
    function bit completion_unsafe(bit [29:0] iu, bit [1:0] seq);
      unit_record u;
      u = unit(iu);
      if (u.port_inflight && u.port_seq == seq) return 1;
      return seq == 2'(last_slot_seq(iu[9:0]) + 2'd1);
    endfunction

    static function bit is_valid_op(op_word_t w);
      return w.opcode == OP_LOOKUP || w.opcode == OP_UPDATE || (w.opcode == OP_WRITE && w.mask != 0);
    endfunction

    static function bit [15:0] pending_of(unit_state_t s);
      return s.inflight ? (s.inflight_mask | s.collected) : 16'h0;
    endfunction

    static function rsp_word_t predict(unit_state_t s, op_t op);
      rsp_word_t e;
      e = '0;
      e.tag = op.word.tag;
      case (op.word.opcode)
        OP_LOOKUP: begin
          e.status = ST_OK;
          e.pending = pending_of(s);
          e.address = s.current;
        end
        OP_WRITE: begin
          if (!op.armed) begin
            e.status = ST_REFUSED;
          end else begin
            e.status = ST_OK;
            e.pending = s.inflight ? (s.inflight_mask | s.collected | op.word.mask) : op.word.mask;
            e.address = s.current;
          end
        end
        OP_UPDATE: begin
          if (s.inflight) begin
            e.status = ST_BUSY;
            e.pending = pending_of(s);
            e.address = s.current;
          end else begin
            e.status = ST_OK;
            e.address = op.word.address;
          end
        end
        default: e.status = ST_INVALID;
      endcase
      return e;
    endfunction

    static function bit step_commit(inout unit_state_t s, input bit [31:0] address);
      if (!s.inflight) return 0;
      s.current = address;
      if (s.collected != 0) begin
        s.inflight_mask = s.collected;
        s.collected = 0;
      end else begin
        s.inflight = 0;
        s.inflight_mask = 0;
      end
      return 1;
    endfunction

    function void match_writes(bit [29:0] iu, unit_record u);
      bit [31:0] e;
      bit [31:0] o;
      while (u.expected_writes.size() != 0 && u.observed_writes.size() != 0) begin
        e = u.expected_writes.pop_front();
        o = u.observed_writes.pop_front();
        if (e != o)
          bench_fail($sformatf("IU %h: map write of %h where %h was expected", iu, o, e));
      end
    endfunction

    function void match_requests(bit [29:0] iu, unit_record u);
      bit [47:0] e;
      bit [47:0] o;
      while (u.expected_requests.size() != 0 && u.observed_requests.size() != 0) begin
        e = u.expected_requests.pop_front();
        o = u.observed_requests.pop_front();
        if (e != o)
          bench_fail($sformatf("IU %h: merge request with mask %h and old address %h where mask %h and old address %h were expected",
                               iu, o[47:32], o[31:0], e[47:32], e[31:0]));
      end
    endfunction

    function void apply_commit(bit [29:0] iu, unit_record u);
      bit [31:0] address;
      bit [15:0] collected;
      address = u.commit_address.pop_front();
      void'(u.commit_cycle.pop_front());
      collected = u.state.collected;
      if (!step_commit(u.state, address))
        bench_fail($sformatf("IU %h: a completion committed while no merge of the IU should be in flight", iu));
      u.expected_writes.push_back(address);
      if (collected != 0) u.expected_requests.push_back({collected, address});
      match_writes(iu, u);
      match_requests(iu, u);
    endfunction

    // Front end

    function void accept_op(op_t op);
      unit_record u;
      if (in_reset) bench_fail($sformatf("operation with tag %h accepted while the core is in reset", op.word.tag));
      if (open_ops.exists(op.word.tag)) bench_fail($sformatf("bench reused open tag %h", op.word.tag));
      if (op.word.opcode == OP_LOOKUP) count[CNT_LOOKUPS]++;
      if (op.word.opcode == OP_UPDATE) begin
        count[CNT_UPDATES]++;
        open_updates++;
      end
      op.armed = armed;
      op.chained = 0;
      if (is_valid_op(op.word)) begin
        u = unit(op.word.iu);
        op.chained = u.open_tags.size() != 0;
        u.open_tags.push_back(op.word.tag);
      end
      open_ops[op.word.tag] = op;
    endfunction

    // Checks one response and returns the operation that it answers. Operations on
    // one IU are judged in acceptance order, and each may see any number of
    // that IU's commits that the visibility window allows; the response's
    // address tells which, because every committed address is unique.
    function op_t take_response(rsp_word_t r);
      op_t op;
      unit_record u;
      unit_state_t s;
      rsp_word_t e;
      rsp_word_t first;
      int n;
      int kmin;
      int kmax;
      int chosen;
      bit relaxed;
      if (!open_ops.exists(r.tag)) bench_fail($sformatf("response %h carries tag %h, which no open operation has", r, r.tag));
      op = open_ops[r.tag];
      open_ops.delete(r.tag);

      if (!is_valid_op(op.word)) begin
        e = '0;
        e.status = ST_INVALID;
        e.tag = op.word.tag;
        if (r != e) bench_fail($sformatf("invalid operation %h answered %h, expected %h", op.word, r, e));
        return op;
      end

      u = unit(op.word.iu);
      if (u.open_tags.size() == 0 || u.open_tags[0] != r.tag)
        bench_fail($sformatf("IU %h: response for tag %h left before the response of older tag %h",
                             op.word.iu, r.tag, u.open_tags.size() ? u.open_tags[0] : 14'h0));
      void'(u.open_tags.pop_front());

      // Operations that may wait behind others (chained on the IU, or for a merge
      // slot) execute later than their acceptance, so they may see commits
      // accepted after them.
      relaxed = op.chained || op.word.opcode != OP_LOOKUP || judged_by_test.exists(op.serial);
      n = u.commit_cycle.size();
      kmin = 0;
      while (kmin < n && u.commit_cycle[kmin] + VISIBLE_CYCLES <= op.accepted) kmin++;
      if (relaxed) begin
        kmax = n;
      end else begin
        kmax = 0;
        while (kmax < n && u.commit_cycle[kmax] <= op.accepted) kmax++;
      end

      s = u.state;
      first = '0;
      chosen = -1;
      for (int k = 0; k <= n; k++) begin
        if (k > 0) begin
          if (!step_commit(s, u.commit_address[k - 1])) break;
        end
        if (k > kmax) break;
        if (k >= kmin) begin
          e = predict(s, op);
          if (k == kmin) first = e;
          if (e == r) begin
            chosen = k;
            break;
          end
        end
      end
      if (chosen < 0)
        bench_fail($sformatf("IU %h op %h (accepted cycle %0d): response %h, expected %h%s",
                             op.word.iu, op.word, op.accepted, r, first,
                             kmax > kmin ? " or one with a later commit" : ""));

      for (int k = 0; k < chosen; k++) apply_commit(op.word.iu, u);

      if (op.word.opcode == OP_LOOKUP) begin
        foreach (u.commit_cycle[i])
          if (u.commit_cycle[i] <= op.accepted && op.accepted - u.commit_cycle[i] > visible_max)
            visible_max = int'(op.accepted - u.commit_cycle[i]);
      end

      case (op.word.opcode)
        OP_WRITE: begin
          count[CNT_WRITES]++;
          if (r.status == ST_OK) begin
            if (!u.state.inflight) begin
              u.state.inflight = 1;
              u.state.inflight_mask = op.word.mask;
              u.state.collected = 0;
              u.expected_requests.push_back({op.word.mask, u.state.current});
              match_requests(op.word.iu, u);
            end else begin
              u.state.collected |= op.word.mask;
            end
          end
        end
        OP_UPDATE: begin
          open_updates--;
          if (r.status == ST_OK) begin
            journal_writes++;
            u.state.current = op.word.address;
            u.expected_writes.push_back(op.word.address);
            match_writes(op.word.iu, u);
          end
        end
        default: ;
      endcase
      return op;
    endfunction

    // Flash back end

    function void observe_request(bit [95:0] data);
      bit [1:0] seq;
      bit [15:0] mask;
      bit [29:0] iu;
      bit [31:0] old;
      bit [9:0] slot;
      unit_record u;
      seq = data[79:78];
      mask = data[77:62];
      iu = data[61:32];
      old = data[31:0];
      slot = iu[9:0];
      if (data[95:80] != 0) bench_fail($sformatf("merge request %h has bits 95:80 set", data));
      if (mask == 0) bench_fail($sformatf("merge request %h has an empty mask", data));
      count[CNT_MERGES]++;
      u = unit(iu);
      if (in_reset) begin
        // A request held from before the reset; its merge is abandoned.
        return;
      end
      if (!armed) bench_fail($sformatf("merge request %h while merges are not armed", data));
      if (u.port_inflight) bench_fail($sformatf("merge request %h while a merge of IU %h is in flight", data, iu));
      if (slot_busy.exists(slot) && slot_busy[slot])
        bench_fail($sformatf("merge request %h while slot %h holds a merge of another IU", data, slot));
      if (seq != 2'(last_slot_seq(slot) + 2'd1))
        bench_fail($sformatf("merge request %h has sequence %0d where slot %h expects %0d", data, seq, slot,
                             2'(last_slot_seq(slot) + 2'd1)));
      slot_seq[slot] = seq;
      slot_busy[slot] = 1;
      u.port_inflight = 1;
      u.port_seq = seq;
      u.observed_requests.push_back({mask, old});
      match_requests(iu, u);
      if (verbose) $display("[%0d] merge request IU %h seq %0d mask %h old %h", bench_cycle, iu, seq, mask, old);
    endfunction

    // Returns 1 when the completion commits.
    function bit accept_completion(bit [63:0] data, longint cycle);
      bit [1:0] seq;
      bit [29:0] iu;
      unit_record u;
      seq = data[63:62];
      iu = data[61:32];
      if (in_reset) bench_fail($sformatf("completion %h accepted while the core is in reset", data));
      u = unit(iu);
      if (armed && u.port_inflight && u.port_seq == seq) begin
        u.port_inflight = 0;
        slot_busy[iu[9:0]] = 0;
        u.commit_cycle.push_back(cycle);
        u.commit_address.push_back(data[31:0]);
        count[CNT_COMMITS]++;
        journal_writes++;
        if (verbose) $display("[%0d] completion IU %h seq %0d address %h commits", bench_cycle, iu, seq, data[31:0]);
        return 1;
      end
      count[CNT_DROPPED]++;
      if (verbose) $display("[%0d] completion IU %h seq %0d address %h dropped", bench_cycle, iu, seq, data[31:0]);
      return 0;
    endfunction

    // DRAM

    function void observe_map_write(bit [29:0] iu, bit [31:0] value);
      unit_record u;
      u = unit(iu);
      u.observed_writes.push_back(value);
      u.written = 1;
      u.last_written = value;
      match_writes(iu, u);
    endfunction

    // Quiescent point: every merge has completed and every port is idle, so
    // any lookup now would see every commit.
    function void settle();
      unit_record u;
      if (open_ops.size() != 0) bench_fail($sformatf("%0d operations have no response at a quiescent point", open_ops.size()));
      foreach (units[iu]) begin
        u = units[iu];
        while (u.commit_cycle.size() != 0) apply_commit(iu, u);
        if (u.expected_writes.size() != 0)
          bench_fail($sformatf("IU %h: map write of %h never seen", iu, u.expected_writes[0]));
        if (u.observed_writes.size() != 0)
          bench_fail($sformatf("IU %h: map write of %h that no commit or update explains", iu, u.observed_writes[0]));
        if (u.expected_requests.size() != 0)
          bench_fail($sformatf("IU %h: merge request with mask %h never seen", iu, u.expected_requests[0][47:32]));
        if (u.observed_requests.size() != 0)
          bench_fail($sformatf("IU %h: merge request with mask %h that no write explains", iu, u.observed_requests[0][47:32]));
        if (u.state.inflight || u.port_inflight)
          bench_fail($sformatf("IU %h: merge still in flight at a quiescent point", iu));
      end
    endfunction

    // Core reset

    // The reset has acted. Operations whose responses are already inside the
    // block stay open, since those responses still leave and are judged as usual.
    function void core_reset_act();
      in_reset = 1;
    endfunction

    // The core is ready again. Every operation still without a response was
    // abandoned and must have had no effect, every map write queued before the
    // reset must have reached DRAM, and the current address is what DRAM now
    // holds. A commit whose merge came from an abandoned write has no merge in
    // the model's state, but it still wrote DRAM.
    function void core_reset_done();
      unit_record u;
      op_t op;
      bit [31:0] value;
      foreach (open_ops[tag]) begin
        op = open_ops[tag];
        if (is_valid_op(op.word) && op.word.opcode == OP_UPDATE) begin
          u = unit(op.word.iu);
          u.abandoned_updates.push_back(op.word.address);
        end
      end
      open_ops.delete();
      open_updates = 0;
      foreach (units[iu]) begin
        u = units[iu];
        u.open_tags.delete();
        while (u.commit_cycle.size() != 0) begin
          if (u.state.inflight) begin
            apply_commit(iu, u);
          end else begin
            void'(u.commit_cycle.pop_front());
            u.state.current = u.commit_address.pop_front();
            u.expected_writes.push_back(u.state.current);
            match_writes(iu, u);
          end
        end
      end
      foreach (units[iu]) begin
        u = units[iu];
        match_writes(iu, u);
        if (u.expected_writes.size() != 0)
          bench_fail($sformatf("IU %h: committed address %h was not written to DRAM across the core reset",
                               iu, u.expected_writes[0]));
        if (u.observed_writes.size() != 0) begin
          value = u.observed_writes[0];
          foreach (u.abandoned_updates[i])
            if (u.abandoned_updates[i] == value)
              bench_fail($sformatf("IU %h: UPDATE to %h took effect although the core reset abandoned it", iu, value));
          bench_fail($sformatf("IU %h: map write of %h that no commit or update explains", iu, value));
        end
        u.abandoned_updates.delete();
        u.expected_requests.delete();
        u.observed_requests.delete();
        u.state = '0;
        u.state.current = u.written ? u.last_written : map_initial(iu);
        u.port_inflight = 0;
        u.port_seq = 0;
      end
      slot_seq.delete();
      slot_busy.delete();
      armed = 0;
      foreach (count[i]) count[i] = 0;
      journal_writes = 0;
      in_reset = 0;
    endfunction

    // Power-on reset: open operations, queued map writes and merges are all
    // dropped, and each IU's address is what DRAM holds
    function void power_on_clear();
      unit_record u;
      open_ops.delete();
      open_updates = 0;
      foreach (units[iu]) begin
        u = units[iu];
        u.open_tags.delete();
        u.commit_cycle.delete();
        u.commit_address.delete();
        u.expected_requests.delete();
        u.observed_requests.delete();
        u.expected_writes.delete();
        u.observed_writes.delete();
        u.abandoned_updates.delete();
        u.state = '0;
        u.state.current = u.written ? u.last_written : map_initial(iu);
        u.port_inflight = 0;
        u.port_seq = 0;
      end
      slot_seq.delete();
      slot_busy.delete();
      armed = 0;
      foreach (count[i]) count[i] = 0;
      journal_writes = 0;
      in_reset = 1;
    endfunction

    function bit idle();
      return open_ops.size() == 0;
    endfunction
  endclass

endpackage
