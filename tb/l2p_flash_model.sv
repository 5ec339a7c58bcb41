// Flash back-end model: merge requests in, completions out after a latency
module l2p_flash_model (
  input  logic        fbe_req_valid,
  output logic        fbe_req_ready,
  input  logic [95:0] fbe_req_data,
  output logic        fbe_cpl_valid,
  input  logic        fbe_cpl_ready,
  output logic [63:0] fbe_cpl_data
);
  import l2p_model_pkg::*;

  l2p_model model = null;
  longint cycle = 0;
  bit judge = 0;
  bit quiet_required = 0;
  bit no_new_requests = 0;
  // Handshakes dropped by a power-on reset are not judged
  bit abandoned = 0;

  // Knobs
  int latency_min = 20;
  int latency_max = 40;
  int cpl_gap = 0;
  bit gate = 1;
  int req_ready_pct = 100;
  bit random_order = 1;
  int bogus_pct = 0;
  int duplicate_pct = 0;
  int unsigned rng = 32'h9abc_def1;

  typedef struct {
    bit [29:0] iu;
    bit [1:0] seq;
    bit [15:0] mask;
    bit [31:0] old;
    bit [31:0] address;
    longint due;
    bit made_up;
  } merge_t;

  merge_t pending[$];
  merge_t manual[$];
  merge_t recent[$];
  merge_t current;
  bit active = 0;
  bit taken = 0;
  int gap_left = 0;

  // Statistics for the tests
  longint commit_cycles[$];
  longint last_accept_cycle = -1;
  int requests = 0;
  int accepted = 0;
  int committed = 0;
  bit [95:0] request_log[$];
  bit log_requests = 0;

  bit req_hold = 0;
  bit [95:0] req_prev = 0;

  initial begin
    fbe_req_ready = 0;
    fbe_cpl_valid = 0;
    fbe_cpl_data = 0;
    current = '{default: 0};
  end

  function int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function bit chance(int pct);
    return int'(next_random() % 100) < pct;
  endfunction

  // Power-on reset: the back end drops its merges and completions
  function void power_on_clear();
    pending.delete();
    manual.delete();
    recent.delete();
    active = 0;
    taken = 0;
    gap_left = 0;
    req_hold = 0;
    abandoned = 1;
  endfunction

  function bit idle();
    return pending.size() == 0 && manual.size() == 0 && !active;
  endfunction

  // Moves the merge of one IU to the front, to be sent whatever the gate.
  function bit release_unit(bit [29:0] iu);
    foreach (pending[i]) begin
      if (pending[i].iu == iu) begin
        manual.push_back(pending[i]);
        pending.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function void release_all();
    while (pending.size() != 0) manual.push_back(pending.pop_front());
  endfunction

  // An IU whose merge is ready to complete, other than those listed busy
  function bit ready_unit(output bit [29:0] iu, input bit [29:0] avoid[$]);
    bit skip;
    foreach (pending[i]) begin
      if (pending[i].due <= cycle) begin
        skip = 0;
        foreach (avoid[j]) if (avoid[j] == pending[i].iu) skip = 1;
        if (!skip) begin
          iu = pending[i].iu;
          return 1;
        end
      end
    end
    iu = 0;
    return 0;
  endfunction

  function void send_made_up(bit [29:0] iu, bit [1:0] seq, bit [31:0] address);
    merge_t m;
    m = '{default: 0};
    m.iu = iu;
    m.seq = seq;
    m.address = address;
    m.made_up = 1;
    manual.push_back(m);
  endfunction

  // Picks a completion that no merge can match: a repeat of a committed one,
  // a wrong sequence or another IU of a slot in flight, or a stray IU.
  function bit make_up(output merge_t m);
    int kind;
    int i;
    m = '{default: 0};
    m.made_up = 1;
    kind = pick(0, 3);
    if (kind == 0 && recent.size() != 0) begin
      m = recent[pick(0, recent.size() - 1)];
      m.made_up = 1;
    end else if (kind == 1 && pending.size() != 0) begin
      i = pick(0, pending.size() - 1);
      m.iu = pending[i].iu;
      m.seq = pending[i].seq + 2'd2;
      m.address = fresh_address();
    end else if (kind == 2 && pending.size() != 0) begin
      i = pick(0, pending.size() - 1);
      m.iu = pending[i].iu ^ (30'(pick(1, 15)) << 10);
      m.seq = pending[i].seq;
      m.address = fresh_address();
    end else begin
      m.iu = 30'(next_random());
      m.seq = 2'(next_random());
      m.address = fresh_address();
    end
    return !model.completion_unsafe(m.iu, m.seq);
  endfunction

  function void sample();
    merge_t m;
    bit committed_now;
    if (!judge) return;

    if (quiet_required && fbe_req_valid) bench_fail("fbe_req_valid high while the block is in power-on reset");
    if (abandoned) req_hold = 0;
    if (req_hold && (!fbe_req_valid || fbe_req_data != req_prev))
      bench_fail("merge request changed or fell before it was accepted");
    if (no_new_requests && fbe_req_valid && !req_hold && !abandoned)
      bench_fail("a merge request started while the core is in reset");

    if (fbe_req_valid && fbe_req_ready) begin
      model.observe_request(fbe_req_data);
      m.iu = fbe_req_data[61:32];
      m.seq = fbe_req_data[79:78];
      m.mask = fbe_req_data[77:62];
      m.old = fbe_req_data[31:0];
      m.address = fresh_address();
      m.due = cycle + pick(latency_min, latency_max);
      m.made_up = 0;
      pending.push_back(m);
      requests++;
      if (log_requests) request_log.push_back(fbe_req_data);
    end

    if (fbe_cpl_valid && fbe_cpl_ready) begin
      taken = 1;
      accepted++;
      last_accept_cycle = cycle;
      committed_now = model.accept_completion(fbe_cpl_data, cycle);
      if (committed_now) begin
        committed++;
        commit_cycles.push_back(cycle);
        recent.push_back(current);
        if (recent.size() > 8) void'(recent.pop_front());
      end
    end

    req_hold = fbe_req_valid && !fbe_req_ready;
    req_prev = fbe_req_data;
  endfunction

  function void drive();
    merge_t m;
    int choice;
    if (!judge) begin
      fbe_req_ready = 0;
      fbe_cpl_valid = 0;
      return;
    end

    if (active && taken) begin
      active = 0;
      gap_left = cpl_gap;
    end
    taken = 0;
    if (!active) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (manual.size() != 0) begin
        current = manual.pop_front();
        active = 1;
      end else if (gate) begin
        if (bogus_pct > 0 && chance(bogus_pct) && fbe_cpl_ready && make_up(m)) begin
          current = m;
          active = 1;
        end else if (duplicate_pct > 0 && recent.size() != 0 && chance(duplicate_pct) && fbe_cpl_ready &&
                     !model.completion_unsafe(recent[recent.size() - 1].iu, recent[recent.size() - 1].seq)) begin
          current = recent[recent.size() - 1];
          current.made_up = 1;
          active = 1;
        end else begin
          choice = -1;
          for (int i = 0; i < pending.size(); i++) begin
            if (pending[i].due <= cycle) begin
              if (choice < 0) choice = i;
              else if (random_order && chance(30)) choice = i;
              if (!random_order) break;
            end
          end
          if (choice >= 0) begin
            current = pending[choice];
            pending.delete(choice);
            active = 1;
          end
        end
      end
    end
    fbe_cpl_valid = active;
    fbe_cpl_data = active ? {current.seq, current.iu, current.address} : 64'h0;
    fbe_req_ready = chance(req_ready_pct);
  endfunction

endmodule
