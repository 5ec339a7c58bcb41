`timescale 1ns/1ps

// Self-checking top-level testbench of the map engine
module l2p_tb;
  import l2p_model_pkg::*;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_MAP_BASE_LO = 12'h008;
  localparam bit [11:0] REG_MAP_BASE_HI = 12'h00C;
  localparam bit [11:0] REG_CMD = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [11:0] REG_COUNTERS = 12'h020;
  localparam bit [31:0] ID_VALUE = 32'h4C32_5001;

  // Between them the two bases set every address bit from 39 to 4
  localparam bit [39:0] MAP_BASE_A = 40'hA5_5A5A_5A50;
  localparam bit [39:0] MAP_BASE_B = 40'h5A_A5A5_A5A0;

  localparam int HIT_LATENCY_LIMIT = 5;
  localparam int REG_BLOCK_LATENCY = 2;
  localparam int REG_CORE_LATENCY = 16;
  localparam int CLEAR_CYCLES = 256;
  localparam int DRAIN_CYCLES = 600;
  // Both resets low together for this long is a power-on reset
  localparam int POWER_ON_CYCLES = 128;
  // Cycles by which a STATUS read can trail the core's first ready cycle
  localparam int STATUS_LAG_CYCLES = 40;
  // Operations accepted and not yet out of the match table, at most
  localparam int TABLE_LIMIT = 54;
  // Responses that can wait in the block, one of them on the port
  localparam int RESPONSE_WAIT_LIMIT = 5;
  // Merge requests that the block holds, eight queued and one at the port
  localparam int MERGE_PLACES = 9;

  localparam int FILL_NONE = 0;
  localparam int FILL_LOOKUP = 1;
  localparam int FILL_WRITE = 2;
  localparam int FILL_RANDOM = 3;

  real period_ns = 1.176;
  real reg_half_ns = 2.5;
  string test = "workload";
  int seed = 1;
  longint max_cycles = 300000;
  longint trace_from = -1;
  longint trace_to = -1;
  // One case of a directed run alone, by its index
  int only_case = -1;

  // Ports
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  logic op_valid = 0;
  wire op_ready;
  logic [95:0] op_data = 0;
  wire rsp_valid;
  logic rsp_ready = 0;
  wire [63:0] rsp_data;
  wire axi_arvalid;
  wire axi_arready;
  wire [39:0] axi_araddr;
  wire [3:0] axi_arid;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire axi_rvalid;
  wire axi_rready;
  wire [127:0] axi_rdata;
  wire [3:0] axi_rid;
  wire [1:0] axi_rresp;
  wire axi_rlast;
  wire axi_awvalid;
  wire axi_awready;
  wire [39:0] axi_awaddr;
  wire [3:0] axi_awid;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_wvalid;
  wire axi_wready;
  wire [127:0] axi_wdata;
  wire [15:0] axi_wstrb;
  wire axi_wlast;
  wire axi_bvalid;
  wire axi_bready;
  wire [3:0] axi_bid;
  wire [1:0] axi_bresp;
  wire fbe_req_valid;
  wire fbe_req_ready;
  wire [95:0] fbe_req_data;
  wire fbe_cpl_valid;
  wire fbe_cpl_ready;
  wire [63:0] fbe_cpl_data;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  l2p dut (.*);
  l2p_axi_slave u_axi (.*);
  l2p_flash_model u_flash (.*);

  l2p_model model = null;

  // Random numbers
  int unsigned rng = 32'h2F6E_2B1D;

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

  function bit [15:0] random_mask();
    bit [15:0] m;
    m = chance(50) ? (16'h1 << pick(0, 15)) : 16'(next_random());
    return m == 0 ? 16'h8000 : m;
  endfunction

  function bit [29:0] unit_id(int tag, int set, int word);
    return 30'((tag << 10) | (set << 2) | word);
  endfunction

  // Core state as the bench knows it
  longint cycle = 0;
  bit judge = 0;
  int core_phase = 2;
  int core_edges = 0;
  longint core_act_cycle = 4;
  longint core_rise_cycle = -1;
  longint ready_bound = 0;
  int held_port_cycles = 0;
  bit power_on_reset = 1;
  int both_low_cycles = 0;
  bit abandoned = 0;
  bit core_enable = 0;
  bit enable_changing = 0;
  int aw_base = 0;
  bit [8:0] cpl_reasons = '1;
  bit [8:0] cpl_traffic = '1;
  longint cpl_last[bit [29:0]];
  longint held_seen = -1;
  int held_gap_max = -1;
  longint queued_before[2] = '{0, 0};
  bit ready_before = 1;
  longint reg_rise_cycle = -1;
  longint core_ready_cycle = -1;
  longint count_hist[128][COUNTERS];

  // Register block as the bench knows it
  bit reg_ctrl_enable = 0;
  bit [39:0] reg_base = 0;
  longint reg_cycle = 0;
  bit judge_reg = 0;
  int reg_phase = 2;
  int reg_edges = 0;
  int reg_rise_edges = 0;
  bit reg_ack_prev = 0;
  bit reg_abort = 0;
  bit reg_chain = 0;
  bit reg_positioned = 0;
  longint reg_start_cycle = 0;
  int reg_grace = 0;

  // Front end
  op_t op_queue[$];
  op_t op_urgent[$];
  op_t op_current;
  op_t op_next;
  bit have_next = 0;
  int op_wait = 0;
  bit op_taken = 0;
  bit op_source_on = 1;
  int op_gap_pct = 0;
  int op_gap_max = 3;
  int filler_kind = FILL_NONE;
  bit filler_hit = 0;
  bit [29:0] filler_set[$];
  int filler_index = 0;
  bit [29:0] pool[$];
  bit [13:0] tag_next = 0;
  int serial_next = 0;
  longint serial_shown[int];
  longint serial_accept[int];
  bit [29:0] serial_iu[int];
  longint serial_done[int];
  rsp_word_t serial_rsp[int];
  int accepted_total = 0;
  int responses_total = 0;

  bit log_accepts = 0;
  longint accept_cycles[$];
  bit [3:0] accept_opcodes[$];
  real accept_ns[$];

  int rsp_ready_pct = 100;
  bit rsp_hold = 0;
  bit rsp_prev_valid = 0;
  bit rsp_prev_taken = 0;
  bit [63:0] rsp_prev_data = 0;
  longint rsp_first_cycle = 0;
  bit rsp_prejudged = 0;

  int hit_latency_max = 0;
  int write_latency_max = 0;
  int priority_misses = 0;
  bit strict_hits = 0;
  int serial_latency[int];
  bit serial_chained[int];

  bit log_beats = 0;
  longint beat_cycles[$];
  bit [27:0] beat_lines[$];

  //--------------------------------------------------------------------------
  // Operations

  function op_t empty_op();
    op_t o;
    o.word = '0;
    o.accepted = -1;
    o.chained = 0;
    o.armed = 0;
    o.expect_hit = 0;
    o.gap = 0;
    o.serial = -1;
    return o;
  endfunction

  function int queue_op(bit [3:0] opcode, bit [29:0] iu, bit [15:0] mask = 16'h0, bit [31:0] address = 32'h0,
                        bit hit = 0, bit urgent = 0, int gap = 0);
    op_t o;
    o = empty_op();
    o.word.opcode = opcode;
    o.word.iu = iu;
    o.word.mask = mask;
    o.word.address = address;
    o.expect_hit = hit;
    o.gap = gap;
    o.serial = serial_next++;
    if (urgent) op_urgent.push_back(o);
    else op_queue.push_back(o);
    return o.serial;
  endfunction

  function int lookup(bit [29:0] iu, bit hit = 0);
    return queue_op(OP_LOOKUP, iu, 16'h0, 32'h0, hit);
  endfunction

  function int write(bit [29:0] iu, bit [15:0] mask);
    return queue_op(OP_WRITE, iu, mask);
  endfunction

  function int update(bit [29:0] iu);
    return queue_op(OP_UPDATE, iu, 16'h0, fresh_address());
  endfunction

  function op_t random_op();
    op_t o;
    int r;
    o = empty_op();
    r = pick(0, 99);
    o.word.iu = pool[pick(0, pool.size() - 1)];
    if (r < 45) begin
      o.word.opcode = OP_LOOKUP;
      if (chance(20)) o.word.mask = 16'(next_random());
      if (chance(20)) o.word.address = next_random();
    end else if (r < 75) begin
      o.word.opcode = OP_WRITE;
      o.word.mask = random_mask();
      if (chance(10)) o.word.address = next_random();
    end else if (r < 90) begin
      o.word.opcode = OP_UPDATE;
      o.word.address = fresh_address();
      if (chance(20)) o.word.mask = 16'(next_random());
    end else if (r < 94) begin
      o.word.opcode = OP_WRITE;
      o.word.mask = 16'h0;
    end else begin
      o.word.opcode = chance(30) ? 4'h0 : 4'(pick(4, 15));
      o.word.mask = 16'(next_random());
      o.word.address = next_random();
    end
    o.serial = serial_next++;
    return o;
  endfunction

  function op_t filler_op();
    op_t o;
    o = empty_op();
    if (filler_kind == FILL_RANDOM) return random_op();
    o.word.iu = filler_set[filler_index];
    filler_index = (filler_index + 1) % filler_set.size();
    if (filler_kind == FILL_WRITE) begin
      o.word.opcode = OP_WRITE;
      o.word.mask = random_mask();
    end else begin
      o.word.opcode = OP_LOOKUP;
    end
    o.expect_hit = filler_hit;
    o.serial = serial_next++;
    return o;
  endfunction

  function bit [13:0] allocate_tag();
    for (int i = 0; i < 16384; i++) begin
      tag_next++;
      if (!model.open_ops.exists(tag_next)) return tag_next;
    end
    bench_fail("no free tag");
    return 0;
  endfunction

  function void drive_ops();
    if (op_valid && op_taken) op_valid = 0;
    op_taken = 0;
    if (!judge || !op_source_on || op_valid) return;
    if (!have_next) begin
      if (op_urgent.size() != 0) begin
        op_next = op_urgent.pop_front();
        have_next = 1;
      end else if (op_queue.size() != 0) begin
        op_next = op_queue.pop_front();
        have_next = 1;
      end else if (filler_kind != FILL_NONE) begin
        op_next = filler_op();
        have_next = 1;
      end
      if (have_next) op_wait = op_next.gap + ((op_gap_pct > 0 && chance(op_gap_pct)) ? pick(1, op_gap_max) : 0);
    end
    if (have_next) begin
      if (op_wait > 0) begin
        op_wait--;
      end else begin
        op_next.word.tag = allocate_tag();
        op_current = op_next;
        op_data = op_next.word;
        op_valid = 1;
        serial_shown[op_next.serial] = cycle + 1;
        have_next = 0;
      end
    end
  endfunction

  function bit ops_idle();
    return op_queue.size() == 0 && op_urgent.size() == 0 && !have_next && !op_valid && model.idle();
  endfunction

  //--------------------------------------------------------------------------
  // Core reset tracking

  function void core_ready_now(int lag = 0);
    if (core_rise_cycle < 0 || cycle < core_rise_cycle + 2)
      bench_fail("the core became ready less than two cycles after rst_n rose");
    if (cycle < core_act_cycle + CLEAR_CYCLES)
      bench_fail($sformatf("the core became ready %0d cycles after its reset acted, before the 256-row clear could end",
                           cycle - core_act_cycle));
    if (power_on_reset && (reg_rise_cycle < 0 || cycle < reg_rise_cycle + CLEAR_CYCLES || cycle < core_rise_cycle + CLEAR_CYCLES))
      bench_fail("the core became ready less than 256 cycles after both power-on resets ended");
    if (ready_bound != 0 && cycle - lag > ready_bound)
      bench_fail($sformatf("the core became ready at cycle %0d, after the bound of cycle %0d with %0d held port cycles",
                           cycle, ready_bound, held_port_cycles));
    if (ready_bound != 0)
      $display("core ready at cycle %0d, bound cycle %0d with %0d held port cycles", cycle, ready_bound,
               held_port_cycles);
    if (op_ready && !fbe_cpl_ready) bench_fail("op_ready rose before fbe_cpl_ready when the core became ready");
    if (fbe_req_valid)
      bench_fail($sformatf("the core became ready with fbe_req_valid high, a merge request from before its reset still at the port (%h)",
                           fbe_req_data));
    if (!enable_changing && op_ready != reg_ctrl_enable)
      bench_fail($sformatf("op_ready is %0d in the first ready cycle with CTRL.ENABLE %0d", op_ready, reg_ctrl_enable));
    model.core_reset_done();
    core_ready_cycle = cycle;
    model.map_base = reg_base;
    u_axi.bases = '{reg_base};
    if (!enable_changing) core_enable = reg_ctrl_enable;
    core_phase = 0;
    power_on_reset = 0;
    ready_bound = 0;
    aw_base = u_axi.aw_count;
    cpl_reasons = '1;
    cpl_traffic = '1;
    cpl_last.delete();
    held_seen = -1;
    u_axi.no_new_reads = 0;
    u_axi.quiet_required = 0;
    u_flash.no_new_requests = 0;
    u_flash.quiet_required = 0;
    abandoned = 0;
    u_axi.abandoned = 0;
    u_flash.abandoned = 0;
  endfunction

  // Power-on reset: every handshake in progress is dropped, with the far ends
  // and the answered work
  function void abandon_handshakes();
    abandoned = 1;
    rsp_prejudged = 0;
    rsp_prev_valid = 0;
    ready_bound = 0;
    model.power_on_clear();
    u_axi.power_on_clear();
    u_flash.power_on_clear();
  endfunction

  // The configuration copy sets CTRL.ENABLE 1, so the ports show the core's
  // first ready cycle. Otherwise only STATUS.READY does.
  function bit ports_show_ready();
    return reg_ctrl_enable && !enable_changing && reg_phase == 0;
  endfunction

  function void track_core_reset();
    op_t held;
    // A transfer held back by a far end moves the bound a cycle, once even
    // when several wait
    if (ready_bound != 0 && ((axi_awvalid && !axi_awready) || (axi_wvalid && !axi_wready) ||
                             (axi_arvalid && !axi_arready) || (fbe_req_valid && !fbe_req_ready))) begin
      held_port_cycles++;
      ready_bound++;
    end
    if (core_phase == 0 && !rst_n) begin
      core_phase = 1;
      core_edges = 0;
    end
    if (core_phase == 1) begin
      core_edges++;
      if (core_edges >= 4) begin
        core_phase = 2;
        core_act_cycle = cycle;
        core_rise_cycle = -1;
        if (rsp_valid && !abandoned) begin
          held = model.take_response(rsp_word_t'(rsp_data));
          serial_done[held.serial] = cycle;
          serial_rsp[held.serial] = rsp_word_t'(rsp_data);
          rsp_prejudged = 1;
        end
        $display("core reset acted at cycle %0d: response held %0d, AXI writes waiting for W %0d, fills in flight %0d",
                 cycle, rsp_prejudged, u_axi.aw_waiting.size(), u_axi.reads_outstanding());
        model.core_reset_act();
        u_axi.no_new_reads = 1;
        u_flash.no_new_requests = 1;
        return;
      end
    end
    if (reg_rst_n && reg_rise_cycle < 0) reg_rise_cycle = cycle;
    if (!reg_rst_n) reg_rise_cycle = -1;
    if (core_phase == 2) begin
      if (rst_n && core_rise_cycle < 0) core_rise_cycle = cycle;
      if (!rst_n) core_rise_cycle = -1;
      if (op_ready || fbe_cpl_ready) core_ready_now();
      else if (ready_bound != 0 && cycle > ready_bound && ports_show_ready())
        bench_fail($sformatf("the core was still not ready at cycle %0d, the bound for its reset with %0d held port cycles",
                             ready_bound, held_port_cycles));
    end
  endfunction

  //--------------------------------------------------------------------------
  // Per-cycle checks at the rising edge

  // Cycles that fbe_cpl_ready may stay low after a held lookup last met a
  // waiting response
  localparam int HELD_WINDOW = 8;

  // A lookup is held when a completion of its IU was accepted after it and
  // it has no response yet
  function bit lookup_held();
    op_t o;
    foreach (model.open_ops[tag]) begin
      o = model.open_ops[tag];
      if (o.word.opcode == OP_LOOKUP && cpl_last.exists(o.word.iu) && cpl_last[o.word.iu] > o.accepted) return 1;
    end
    return 0;
  endfunction

  // Completions are taken only when they can commit at once and CTRL.ENABLE
  // is 1, so a completion is never taken with the 131 places of the map write
  // path full, and fbe_cpl_ready may be low only within 8 cycles of an
  // accepted completion, a merge request at the port, more than 120 queued
  // map writes or CTRL.ENABLE at 0, or within HELD_WINDOW cycles of a held
  // lookup while a response waits at the port. When
  // nothing but queued map writes has moved for that long, and no UPDATE is
  // open, the places are known exactly: ready must be low with all 131 taken
  // and must not stay low for two cycles with one free. The engine has been
  // seen to drop ready every other cycle at 130, which that rule lets pass.
  function void check_ports();
    longint queued;
    bit steady;
    bit disabled;
    bit held;
    if (scan_out !== 8'h00) bench_fail($sformatf("scan_out is %h while scan_en is 0", scan_out));
    if (core_phase == 0) begin
      queued = model.journal_writes - (u_axi.aw_count - aw_base);
      if (fbe_cpl_valid && fbe_cpl_ready && queued >= 131)
        bench_fail($sformatf("completion accepted while %0d map writes are queued", queued));
      if (fbe_cpl_valid && fbe_cpl_ready && !core_enable && !enable_changing)
        bench_fail($sformatf("completion %h accepted while CTRL.ENABLE is 0", fbe_cpl_data));
      disabled = !core_enable || enable_changing;
      cpl_reasons = {cpl_reasons[7:0], (fbe_cpl_valid && fbe_cpl_ready) || fbe_req_valid || queued > 120 || disabled};
      cpl_traffic = {cpl_traffic[7:0], (fbe_cpl_valid && fbe_cpl_ready) || fbe_req_valid || disabled};
      held = rsp_valid && !rsp_ready && lookup_held();
      if (held) held_seen = cycle;
      if (fbe_cpl_valid && fbe_cpl_ready) cpl_last[fbe_cpl_data[61:32]] = cycle;
      if (!fbe_cpl_ready && cpl_reasons == 0) begin
        if (held_seen < 0 || cycle - held_seen > HELD_WINDOW)
          bench_fail($sformatf("fbe_cpl_ready low with %0d map writes queued, no completion or merge request for 8 cycles and no held lookup for %0d",
                               queued, HELD_WINDOW));
        else if (cycle - held_seen > held_gap_max)
          held_gap_max = int'(cycle - held_seen);
      end
      steady = cpl_traffic == 0 && model.open_updates == 0 && queued == queued_before[0] && queued == queued_before[1] &&
               (held_seen < 0 || cycle - held_seen > HELD_WINDOW);
      if (steady && fbe_cpl_ready && queued >= 131)
        bench_fail($sformatf("fbe_cpl_ready high with %0d map writes queued", queued));
      if (steady && !fbe_cpl_ready && !ready_before && queued <= 130)
        bench_fail($sformatf("fbe_cpl_ready low for two cycles with %0d map writes queued and nothing else in the way",
                             queued));
      queued_before = '{queued, queued_before[0]};
      ready_before = fbe_cpl_ready;
    end
    if (core_phase == 2 && power_on_reset && rsp_valid) bench_fail("rsp_valid high during power-on reset");
  endfunction

  function void handle_ops();
    op_t o;
    if (!(op_valid && op_ready)) return;
    o = op_current;
    o.accepted = cycle;
    if (!enable_changing && !core_enable)
      bench_fail($sformatf("operation %h accepted while CTRL.ENABLE is 0", o.word));
    model.accept_op(o);
    op_taken = 1;
    serial_accept[o.serial] = cycle;
    serial_iu[o.serial] = o.word.iu;
    accepted_total++;
    if (log_accepts) begin
      accept_cycles.push_back(cycle);
      accept_opcodes.push_back(o.word.opcode);
      accept_ns.push_back($realtime);
    end
  endfunction

  function void handle_responses();
    op_t o;
    bit continuing;
    int latency;
    continuing = rsp_prev_valid && !rsp_prev_taken && !abandoned;
    if (continuing) begin
      if (!rsp_valid) bench_fail("rsp_valid fell before the response was taken");
      if (rsp_data != rsp_prev_data)
        bench_fail($sformatf("rsp_data changed from %h to %h before the response was taken", rsp_prev_data, rsp_data));
    end
    if (rsp_valid && !continuing) begin
      rsp_first_cycle = cycle;
      if (core_phase == 2 && model.idle() && !abandoned)
        bench_fail("a new response appeared while the core is in reset, with no operation open from before it");
    end
    if (rsp_valid && rsp_ready) begin
      responses_total++;
      if (rsp_prejudged) begin
        rsp_prejudged = 0;
      end else begin
        o = model.take_response(rsp_word_t'(rsp_data));
        serial_done[o.serial] = cycle;
        serial_rsp[o.serial] = rsp_word_t'(rsp_data);
        latency = int'(rsp_first_cycle - o.accepted);
        serial_latency[o.serial] = latency;
        serial_chained[o.serial] = o.chained;
        if (o.expect_hit && !o.chained && o.word.opcode == OP_LOOKUP) begin
          if (latency > hit_latency_max) hit_latency_max = latency;
          if (strict_hits && latency > HIT_LATENCY_LIMIT)
            bench_fail($sformatf("hit on IU %h accepted at cycle %0d responded after %0d cycles",
                                 o.word.iu, o.accepted, latency));
        end
        if (o.expect_hit && !o.chained && o.word.opcode == OP_WRITE && latency > write_latency_max)
          write_latency_max = latency;
      end
    end
    rsp_prev_valid = rsp_valid;
    rsp_prev_taken = rsp_valid && rsp_ready;
    rsp_prev_data = rsp_data;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    bench_cycle = cycle;
    u_axi.cycle = cycle;
    u_flash.cycle = cycle;
    // The block may show anything until a power-on reset has cleared it
    both_low_cycles = !rst_n && !reg_rst_n ? both_low_cycles + 1 : 0;
    if (both_low_cycles == POWER_ON_CYCLES) abandon_handshakes();
    if (both_low_cycles == POWER_ON_CYCLES + 16) begin
      power_on_reset = 1;
      u_axi.quiet_required = 1;
      u_flash.quiet_required = 1;
    end
    if (!judge && cycle >= 5 && both_low_cycles >= POWER_ON_CYCLES + 16) begin
      judge = 1;
      u_axi.judge = 1;
      u_flash.judge = 1;
    end
    if (cycle >= trace_from && cycle <= trace_to)
      $display("[%0d] op %b%b %h rsp %b%b %h ar %b%b aw %b%b w %b%b r %b%b b %b%b req %b%b cpl %b%b %h", cycle,
               op_valid, op_ready, op_data, rsp_valid, rsp_ready, rsp_data, axi_arvalid, axi_arready, axi_awvalid,
               axi_awready, axi_wvalid, axi_wready, axi_rvalid, axi_rready, axi_bvalid, axi_bready, fbe_req_valid,
               fbe_req_ready, fbe_cpl_valid, fbe_cpl_ready, fbe_cpl_data);
    if (judge) begin
      track_core_reset();
      check_ports();
      handle_ops();
      watch_order();
      watch_foreign();
      watch_held();
      watch_wait();
      handle_responses();
      watch_table();
      if (log_beats && axi_rvalid && axi_rready) begin
        beat_cycles.push_back(cycle);
        beat_lines.push_back(u_axi.r_current.line);
      end
      u_axi.sample();
      u_flash.sample();
    end
    count_hist[cycle % 128] = model.count;
    if (cycle > max_cycles) bench_fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
  end

  always @(negedge clk) begin
    drive_ops();
    rsp_ready = judge && !rsp_hold && !abandoned && chance(rsp_ready_pct);
    u_axi.drive();
    u_flash.drive();
  end

  //--------------------------------------------------------------------------
  // Register port

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (!judge_reg && reg_cycle >= 5) judge_reg = 1;
    if (judge_reg) begin
      if (reg_phase == 0 && !reg_rst_n) begin
        reg_phase = 1;
        reg_edges = 0;
      end
      if (reg_phase == 1) begin
        reg_edges++;
        if (reg_edges >= 4) begin
          reg_phase = 2;
          reg_rise_edges = 0;
          reg_ctrl_enable = 0;
          reg_base = 0;
        end
      end else if (reg_phase == 2) begin
        if (reg_rst_n) reg_rise_edges++;
        else reg_rise_edges = 0;
        if (reg_rise_edges >= 3) reg_phase = 0;
      end
      // An access cut by the reset may still be acknowledged until it acts
      if (reg_ack && reg_phase != 1) begin
        if (!reg_req) bench_fail("reg_ack without a request");
        if (reg_ack_prev) bench_fail("reg_ack high for two reg_clk cycles in a row");
        if (reg_phase == 2) bench_fail("reg_ack while the register block is in reset");
      end
      reg_ack_prev = reg_ack;
    end
  end

  task automatic reg_access(input bit write_access, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] rdata, output int latency, output bit aborted);
    int edges;
    if (!reg_positioned) @(negedge reg_clk);
    reg_positioned = 0;
    reg_req = 1;
    reg_we = write_access;
    reg_addr = address;
    reg_wdata = data;
    reg_start_cycle = cycle;
    edges = 0;
    aborted = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_abort) begin
        aborted = 1;
        break;
      end
      if (reg_ack) break;
      edges++;
      if (edges > 200) bench_fail($sformatf("register access to %h not acknowledged in 200 reg_clk cycles", address));
    end
    latency = edges;
    rdata = reg_rdata;
    @(negedge reg_clk);
    if (aborted || !reg_chain) reg_req = 0;
    else reg_positioned = 1;
  endtask

  function bit is_counter(bit [11:0] address);
    return address >= REG_COUNTERS && address < REG_COUNTERS + 4 * COUNTERS && address[1:0] == 0;
  endfunction

  function bit in_register_block(bit [11:0] address);
    return address == REG_ID || address == REG_CTRL || address == REG_MAP_BASE_LO || address == REG_MAP_BASE_HI;
  endfunction

  // The first access after a reset may also wait for that reset's synchronizer
  task automatic reg_write(bit [11:0] address, bit [31:0] data, output bit aborted);
    bit [31:0] rdata;
    int latency;
    int grace;
    if (address == REG_CTRL) enable_changing = 1;
    grace = reg_grace;
    reg_grace = 0;
    reg_access(1, address, data, rdata, latency, aborted);
    if (aborted) return;
    if (latency > REG_CORE_LATENCY + grace)
      bench_fail($sformatf("write of register %h acknowledged after %0d reg_clk cycles", address, latency));
    case (address)
      REG_CTRL: begin
        reg_ctrl_enable = data[0];
        if (core_phase == 0) core_enable = data[0];
        enable_changing = 0;
      end
      REG_MAP_BASE_LO: reg_base[31:4] = data[31:4];
      REG_MAP_BASE_HI: reg_base[39:32] = data[7:0];
      default: ;
    endcase
    if ((address == REG_MAP_BASE_LO || address == REG_MAP_BASE_HI) && core_phase == 0) begin
      model.map_base = reg_base;
      u_axi.bases = '{reg_base};
    end
  endtask

  task automatic reg_set(bit [11:0] address, bit [31:0] data);
    bit aborted;
    reg_write(address, data, aborted);
    if (aborted) bench_fail($sformatf("write of register %h cut short", address));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    int latency;
    int grace;
    bit aborted;
    grace = reg_grace;
    reg_grace = 0;
    reg_access(0, address, 0, value, latency, aborted);
    if (aborted) bench_fail($sformatf("read of register %h cut short", address));
    if (address == REG_STATUS && judge && core_phase == 2 && reg_start_cycle >= core_act_cycle + CLEAR_CYCLES) begin
      if (value[0]) core_ready_now(STATUS_LAG_CYCLES);
      else if (ready_bound != 0 && reg_start_cycle > ready_bound + STATUS_LAG_CYCLES)
        bench_fail($sformatf("STATUS.READY still 0 at cycle %0d, after the bound of cycle %0d with %0d held port cycles",
                             reg_start_cycle, ready_bound, held_port_cycles));
    end
    if (in_register_block(address) && (latency < REG_BLOCK_LATENCY || latency > REG_BLOCK_LATENCY + grace))
      bench_fail($sformatf("read of register %h acknowledged after %0d reg_clk cycles, not 2", address, latency));
    if (latency > REG_CORE_LATENCY + grace)
      bench_fail($sformatf("read of register %h acknowledged after %0d reg_clk cycles", address, latency));
  endtask

  // Checks a read against the register map. Counters read while traffic runs
  // lie between the count some cycles before the request and the count at
  // the acknowledge; fills and merges may be counted before their transfer.
  task automatic reg_check(bit [11:0] address, bit exact_counters = 0);
    bit [31:0] value;
    bit [31:0] expected;
    int index;
    longint low;
    longint high;
    reg_read(address, value);
    expected = 0;
    if (address == REG_ID) expected = ID_VALUE;
    else if (address == REG_CTRL) expected = {31'h0, reg_ctrl_enable};
    else if (address == REG_MAP_BASE_LO) expected = {reg_base[31:4], 4'h0};
    else if (address == REG_MAP_BASE_HI) expected = {24'h0, reg_base[39:32]};
    else if (address == REG_STATUS) begin
      if (value[31:3] != 0) bench_fail($sformatf("STATUS reads %h, with bits above 2 set", value));
      if (core_phase == 0 && value[0] != 1) bench_fail($sformatf("STATUS.READY is 0 while the core runs (%h)", value));
      if (core_phase == 2 && value[0] != 0) bench_fail($sformatf("STATUS.READY is 1 while the core is in reset (%h)", value));
      if (core_phase == 0 && value[1] != model.armed)
        bench_fail($sformatf("STATUS.ARMED is %0d where %0d was expected", value[1], model.armed));
      return;
    end else if (is_counter(address)) begin
      index = (address - REG_COUNTERS) / 4;
      if (core_phase != 0) begin
        if (value != 0) bench_fail($sformatf("counter %h reads %0d while the core is in reset", address, value));
        return;
      end
      if (exact_counters) begin
        low = model.count[index];
        high = low;
      end else begin
        low = count_hist[(reg_start_cycle < 60 ? 0 : reg_start_cycle - 60) % 128][index];
        // Counts restart from 0 when the core leaves reset
        if (core_ready_cycle > reg_start_cycle - 60) low = 0;
        high = (index == CNT_FILLS || index == CNT_MERGES) ? 64'h7FFF_FFFF : model.count[index];
        if (index == CNT_WRITES)
          foreach (model.open_ops[tag]) if (model.open_ops[tag].word.opcode == OP_WRITE) high++;
      end
      if (value < low || value > high)
        bench_fail($sformatf("counter %h reads %0d where %0d to %0d was expected", address, value, low, high));
      return;
    end
    if (value != expected)
      bench_fail($sformatf("register %h reads %h where %h was expected", address, value, expected));
  endtask

  task automatic wait_status(int bit_index, bit level, int limit_reg_cycles = 600);
    bit [31:0] value;
    longint start;
    start = reg_cycle;
    forever begin
      reg_read(REG_STATUS, value);
      if (value[bit_index] == level) break;
      if (reg_cycle - start > limit_reg_cycles)
        bench_fail($sformatf("STATUS bit %0d did not become %0d within %0d reg_clk cycles", bit_index, level,
                             limit_reg_cycles));
    end
  endtask

  //--------------------------------------------------------------------------
  // Test helpers

  task automatic step(int n = 1);
    repeat (n) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  task automatic wait_ops_idle(int limit = 60000);
    longint start;
    start = cycle;
    while (!ops_idle()) begin
      step(1);
      if (cycle - start > limit)
        bench_fail($sformatf("%0d operations still open after %0d cycles", model.open_ops.size(), limit));
    end
  endtask

  task automatic wait_done(int serial, int limit = 20000);
    longint start;
    start = cycle;
    while (!serial_done.exists(serial)) begin
      step(1);
      if (cycle - start > limit)
        bench_fail($sformatf("operation %0d (IU %h) not answered within %0d cycles", serial, serial_iu.exists(serial) ? serial_iu[serial] : 30'h0, limit));
    end
  endtask

  task automatic wait_accepted(int serial, int limit = 5000);
    longint start;
    start = cycle;
    while (!serial_accept.exists(serial)) begin
      step(1);
      if (cycle - start > limit) bench_fail($sformatf("operation %0d not accepted within %0d cycles", serial, limit));
    end
  endtask

  task automatic wait_requests(int count, int limit = 20000);
    longint start;
    start = cycle;
    while (u_flash.requests < count) begin
      step(1);
      if (cycle - start > limit)
        bench_fail($sformatf("only %0d of %0d merge requests seen after %0d cycles", u_flash.requests, count, limit));
    end
  endtask

  task automatic wait_flash_quiet(int limit = 60000);
    longint start;
    start = cycle;
    while (!u_flash.idle()) begin
      step(1);
      if (cycle - start > limit)
        bench_fail($sformatf("the flash model still holds %0d pending and %0d queued completions, one presented: %0d",
                             u_flash.pending.size(), u_flash.manual.size(), u_flash.active));
    end
  endtask

  task automatic wait_sent(int limit = 5000);
    longint start;
    start = cycle;
    while (u_flash.manual.size() != 0 || u_flash.active) begin
      step(1);
      if (cycle - start > limit) bench_fail("released completions were not accepted");
    end
  endtask

  task automatic release_and_wait(bit [29:0] iu, int limit = 5000);
    int prior;
    longint start;
    prior = u_flash.accepted;
    if (!u_flash.release_unit(iu)) bench_fail($sformatf("no merge of IU %h is pending in the flash model", iu));
    start = cycle;
    while (u_flash.accepted == prior || u_flash.active || u_flash.manual.size() != 0) begin
      step(1);
      if (cycle - start > limit) bench_fail($sformatf("completion of IU %h not accepted", iu));
    end
  endtask

  task automatic wait_line_fill(bit [27:0] line, int prior, int limit = 3000);
    longint start;
    start = cycle;
    while ((u_axi.line_fills.exists(line) ? u_axi.line_fills[line] : 0) == prior) begin
      step(1);
      if (cycle - start > limit) bench_fail($sformatf("line %h was not filled within %0d cycles", line, limit));
    end
  endtask

  task automatic expect_status(int serial, bit [1:0] status);
    wait_done(serial);
    if (serial_rsp[serial].status != status)
      bench_fail($sformatf("operation %0d answered with status %0d where %0d was expected", serial,
                           serial_rsp[serial].status, status));
  endtask

  // Waits until the engine is quiet, then checks the model's books, STATUS
  // and every counter exactly.
  task automatic settle(bit counters = 1);
    bit saved_gate;
    int saved_bogus;
    int saved_duplicates;
    int quiet;
    longint start;
    bit [31:0] value;
    saved_gate = u_flash.gate;
    saved_bogus = u_flash.bogus_pct;
    saved_duplicates = u_flash.duplicate_pct;
    u_flash.gate = 1;
    u_flash.bogus_pct = 0;
    u_flash.duplicate_pct = 0;
    filler_kind = FILL_NONE;
    start = cycle;
    quiet = 0;
    while (quiet < 64) begin
      step(1);
      if (!ops_idle() || !u_flash.idle() || !u_axi.idle() || rsp_valid || axi_arvalid || axi_awvalid || axi_wvalid ||
          fbe_req_valid)
        quiet = 0;
      else
        quiet++;
      if (cycle - start > 100000) bench_fail("the engine did not go quiet within 100000 cycles");
    end
    model.settle();
    reg_read(REG_STATUS, value);
    if (value[2] != 1) bench_fail($sformatf("STATUS.IDLE is 0 with nothing in flight (%h)", value));
    reg_check(REG_STATUS);
    if (counters)
      for (int i = 0; i < COUNTERS; i++) reg_check(12'(REG_COUNTERS + 4 * i), 1);
    u_flash.gate = saved_gate;
    u_flash.bogus_pct = saved_bogus;
    u_flash.duplicate_pct = saved_duplicates;
  endtask

  task automatic power_on();
    rst_n = 0;
    reg_rst_n = 0;
    abandon_handshakes();
    #(200.0);
    reg_rst_n = 1;
    #(3.3);
    rst_n = 1;
    reg_grace = 3;
  endtask

  task automatic arm_merges();
    reg_set(REG_CMD, 32'h1);
    wait_status(1, 1);
    model.armed = 1;
  endtask

  task automatic configure(bit [39:0] base, bit arm);
    reg_set(REG_MAP_BASE_LO, base[31:0]);
    reg_set(REG_MAP_BASE_HI, {24'h0, base[39:32]});
    reg_set(REG_CTRL, 32'h1);
    wait_status(0, 1);
    if (arm) arm_merges();
  endtask

  // Map base changes follow the firmware rule: disabled and idle first
  task automatic reconfigure(bit [39:0] base);
    reg_set(REG_CTRL, 32'h0);
    wait_status(2, 1);
    reg_set(REG_MAP_BASE_LO, base[31:0]);
    reg_set(REG_MAP_BASE_HI, {24'h0, base[39:32]});
    reg_set(REG_CTRL, 32'h1);
  endtask

  task automatic start_engine(bit [39:0] base = MAP_BASE_A, bit arm = 1);
    power_on();
    configure(base, arm);
  endtask

  // Asserts rst_n between clock edges, as an asynchronous source would.
  task automatic core_reset_pulse(int low_cycles);
    #(period_ns * 0.3);
    rst_n = 0;
    ready_bound = cycle + 4 + DRAIN_CYCLES + CLEAR_CYCLES + 200 + low_cycles;
    held_port_cycles = 0;
    step(low_cycles);
    #(period_ns * 0.4);
    rst_n = 1;
  endtask

  function void set_filler(int kind, bit [29:0] units[$], bit hit);
    filler_set = units;
    filler_index = 0;
    filler_hit = hit;
    filler_kind = kind;
  endfunction

  function int count_between(ref longint cycles[$], input longint first, input longint last);
    int n;
    n = 0;
    foreach (cycles[i]) if (cycles[i] >= first && cycles[i] <= last) n++;
    return n;
  endfunction

  // An operation that meets no stall is taken in the cycle it is first shown
  function void expect_first_cycle(int serial, string when);
    longint taken;
    taken = serial_accept.exists(serial) ? serial_accept[serial] : -1;
    if (taken != serial_shown[serial])
      bench_fail($sformatf("%s: operation shown at cycle %0d was accepted at cycle %0d", when, serial_shown[serial], taken));
  endfunction

  function bit engine_quiet();
    return ops_idle() && u_axi.idle() && !u_flash.active && u_flash.manual.size() == 0 && !rsp_valid && !axi_arvalid &&
           !axi_awvalid && !axi_wvalid && !fbe_req_valid;
  endfunction

  // Merges may stay at the back end, which the engine does not count as busy
  task automatic idle_for(int cycles);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < cycles) begin
      step(1);
      quiet = engine_quiet() ? quiet + 1 : 0;
      if (cycle - start > cycles + 5000) bench_fail("the engine did not go idle within 5000 cycles");
    end
  endtask

  // Traffic in flight: open operations, a fill, merges at the back end, and a
  // completion taken in the last 16 cycles. A reset that lands LEAD cycles
  // from now needs a fill and a merge due later than that, and a completion
  // fresher by as much.
  function bit mid_traffic(int lead = 0);
    bit fill_due;
    bit merge_due;
    fill_due = u_axi.reads_outstanding() != 0;
    merge_due = u_flash.pending.size() != 0;
    if (lead > 0) begin
      fill_due = 0;
      merge_due = 0;
      foreach (u_axi.reads[i]) if (u_axi.reads[i].due > cycle + lead) fill_due = 1;
      foreach (u_flash.pending[i]) if (u_flash.pending[i].due > cycle + lead) merge_due = 1;
    end
    return model.open_ops.size() != 0 && fill_due && merge_due && u_flash.last_accept_cycle >= 0 &&
           cycle - u_flash.last_accept_cycle <= 16 - lead;
  endfunction

  function void expect_mid_traffic(string reset_name);
    $display("%s asserted at cycle %0d: %0d operations open, %0d fills, %0d merges at the back end, last completion at cycle %0d",
             reset_name, cycle, model.open_ops.size(), u_axi.reads_outstanding(), u_flash.pending.size(),
             u_flash.last_accept_cycle);
    if (!mid_traffic())
      bench_fail($sformatf("%s asserted without operations, fills, merges and commits all in flight", reset_name));
  endfunction

  task automatic wait_mid_traffic(int limit = 5000, int lead = 0);
    longint start;
    start = cycle;
    while (!mid_traffic(lead)) begin
      step(1);
      if (cycle - start > limit) bench_fail($sformatf("traffic never had every kind in flight within %0d cycles", limit));
    end
  endtask

  // Runs a stream from the filler with completions released every ten
  // cycles. The gate opens 8 cycles after the first operation and closes 8
  // cycles before the last, so that every commit's intake cycle falls inside
  // the measured window.
  task automatic measured_stream(int kind, bit [29:0] units[$], int length, output longint first, output longint last,
                                 output int ops, output int commits);
    longint closed;
    accept_cycles.delete();
    accept_opcodes.delete();
    accept_ns.delete();
    log_accepts = 1;
    set_filler(kind, units, 1);
    while (accept_cycles.size() == 0) step(1);
    step(8);
    u_flash.cpl_gap = 9;
    u_flash.gate = 1;
    step(length);
    u_flash.gate = 0;
    while (u_flash.active) step(1);
    closed = cycle;
    while (accept_cycles[accept_cycles.size() - 1] < closed + 8) step(1);
    filler_kind = FILL_NONE;
    log_accepts = 0;
    wait_ops_idle();
    first = accept_cycles[0];
    last = accept_cycles[accept_cycles.size() - 1];
    ops = accept_cycles.size();
    commits = count_between(u_flash.commit_cycles, first, last);
  endtask

  // Releases one completion and probes its IU: either one lookup accepted a
  // chosen number of cycles after the completion, or a lookup every cycle.
  task automatic probe_commit(bit [29:0] iu, int offset, bit burst);
    int serials[$];
    if (burst) begin
      for (int i = 0; i < 12; i++) serials.push_back(queue_op(OP_LOOKUP, iu, 16'h0, 32'h0, 1, 1));
      wait_accepted(serials[2]);
      release_and_wait(iu);
    end else begin
      if (!u_flash.release_unit(iu)) bench_fail($sformatf("no merge of IU %h is pending", iu));
      for (int t = 0; t < offset; t++) step(1);
      serials.push_back(queue_op(OP_LOOKUP, iu, 16'h0, 32'h0, 1, 1));
    end
    foreach (serials[i]) wait_done(serials[i]);
    while (u_flash.active || u_flash.manual.size() != 0) step(1);
  endtask

  task automatic probe_series(int count, bit [29:0] avoid[$], int spacing = 10);
    bit [29:0] iu;
    for (int j = 0; j < count; j++) begin
      if (!u_flash.ready_unit(iu, avoid)) break;
      probe_commit(iu, j % 10, j % 4 == 0);
      step(spacing);
    end
  endtask

  function void print_figure_int(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function void print_figure_real(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  //--------------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    bit [29:0] working[$];
    bit [29:0] writes_set[$];
    bit [29:0] probe_fillers[$];
    bit [29:0] avoid[$];
    longint first;
    longint last;
    int ops;
    int commits;
    int fills_before;
    int slow;
    real lookup_rate;
    real write_slot;
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;
    bit [31:0] value;

    start_engine();
    for (int k = 0; k < 1024; k++) working.push_back(unit_id(5, k >> 2, k & 3));
    writes_set = working;
    for (int k = 512; k < 1024; k++) probe_fillers.push_back(working[k]);

    // One miss per line, three lookups behind it
    foreach (working[i]) void'(lookup(working[i]));
    wait_ops_idle();

    // Merges in flight for the hit phase, with a flash latency of at least 1 us
    slow = int'($ceil(1000.0 / period_ns));
    u_flash.latency_min = slow;
    u_flash.latency_max = slow + 64;
    u_flash.gate = 0;
    for (int i = 0; i < 420; i++) void'(write(working[i], random_mask()));
    wait_ops_idle();
    wait_requests(420);

    // Hit phase
    fills_before = u_axi.ar_count;
    strict_hits = 1;
    load_start = $realtime;
    measured_stream(FILL_LOOKUP, working, 4000, first, last, ops, commits);
    strict_hits = 0;
    if (u_axi.ar_count != fills_before) bench_fail("a line was filled during the hit phase");
    lookup_rate = 100.0 * ops / real'(last - first + 1 - commits);
    $display("hit phase: %0d lookups and %0d commits in cycles %0d to %0d", ops, commits, first, last);

    // Write phase
    measured_stream(FILL_WRITE, writes_set, 4000, first, last, ops, commits);
    load_end = accept_ns[accept_ns.size() - 1] + period_ns;
    commits = count_between(u_flash.commit_cycles, first, last + 1);
    write_slot = 100.0 * (2.0 * ops + commits) / real'(last - first + 2);
    $display("write phase: %0d writes and %0d commits in cycles %0d to %0d", ops, commits, first, last + 1);

    // Visibility of commits, probed every cycle
    set_filler(FILL_LOOKUP, probe_fillers, 1);
    u_flash.cpl_gap = 0;
    probe_series(48, avoid);
    filler_kind = FILL_NONE;
    wait_ops_idle();

    // Drain with a fast back end
    u_flash.latency_min = 8;
    u_flash.latency_max = 40;
    u_flash.gate = 1;
    settle();

    // Idle window for the power figure
    idle_start = $realtime;
    step(2000);
    idle_end = $realtime;
    reg_read(REG_STATUS, value);
    if (value[2] != 1) bench_fail("STATUS.IDLE is 0 after the idle window");

    print_figure_real("lookup_rate_pct", lookup_rate);
    print_figure_real("write_slot_pct", write_slot);
    print_figure_int("hit_latency_max_cycles", hit_latency_max);
    print_figure_int("commit_visible_max_cycles", model.visible_max < 0 ? 0 : model.visible_max);
    print_figure_int("write_hit_latency_max_cycles", write_latency_max);
    print_figure_real("load_start_ns", load_start);
    print_figure_real("load_end_ns", load_end);
    print_figure_real("idle_start_ns", idle_start);
    print_figure_real("idle_end_ns", idle_end);
  endtask

  //--------------------------------------------------------------------------
  // Lines: misses together, reverse-order commits with evictions between

  task automatic test_line();
    int prior;
    int fills;
    bit [27:0] line;
    start_engine();
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;

    // Storms of lookups over each line of set 37, spread across the fill
    u_axi.read_latency_min = 30;
    u_axi.read_latency_max = 30;
    for (int t = 1; t <= 4; t++) begin
      line = 28'(unit_id(t, 37, 0) >> 2);
      prior = u_axi.line_fills.exists(line) ? u_axi.line_fills[line] : 0;
      for (int r = 0; r < 40; r++) void'(queue_op(OP_LOOKUP, unit_id(t, 37, r % 4), 16'h0, 32'h0, 0, 0, r < 8 ? 0 : 2));
      void'(write(unit_id(t, 37, t - 1), 16'h0003));
      wait_ops_idle();
      fills = u_axi.line_fills[line] - prior;
      if (fills != 1) bench_fail($sformatf("one storm of misses filled line %h %0d times", line, fills));
    end

    // With four lines in four ways, a line held twice would push one out
    prior = u_axi.ar_count;
    for (int r = 0; r < 2; r++)
      for (int t = 1; t <= 4; t++)
        for (int j = 0; j < 4; j++) void'(lookup(unit_id(t, 37, j)));
    wait_ops_idle();
    if (u_axi.ar_count != prior)
      bench_fail($sformatf("set 37 missed %0d times while it held only four lines", u_axi.ar_count - prior));
    u_flash.release_all();
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 20;
    settle();

    // Four merges on one line, committed in reverse order with the set
    // evicted between commits
    for (int round = 0; round < 2; round++) begin
      for (int j = 0; j < 4; j++) void'(lookup(unit_id(7, 90, j)));
      wait_ops_idle();
      for (int j = 0; j < 4; j++) void'(write(unit_id(7, 90, j), 16'h1 << (j + 4 * round)));
      if (round == 1)
        for (int j = 0; j < 4; j++) void'(write(unit_id(7, 90, j), 16'h100 << j));
      wait_ops_idle();
      for (int j = 3; j >= 0; j--) begin
        release_and_wait(unit_id(7, 90, j));
        step(8);
        for (int i = 0; i < 4; i++) void'(lookup(unit_id(7, 90, i)));
        for (int t = 8; t <= 12; t++)
          for (int i = 0; i < 4; i++) void'(lookup(unit_id(t, 90, i)));
        for (int i = 0; i < 4; i++) void'(lookup(unit_id(7, 90, i)));
        wait_ops_idle();
      end
      u_flash.release_all();
      wait_flash_quiet();
      for (int i = 0; i < 4; i++) void'(lookup(unit_id(7, 90, i)));
      wait_ops_idle();
    end

    // Other IUs take the four slots, displacing the committed records
    for (int j = 0; j < 4; j++) void'(write(unit_id(13, 90, j), 16'h00F0));
    wait_ops_idle();
    for (int t = 8; t <= 13; t++)
      for (int i = 0; i < 4; i++) void'(lookup(unit_id(t, 90, i)));
    for (int i = 0; i < 4; i++) void'(lookup(unit_id(7, 90, i)));
    wait_ops_idle();
    u_flash.release_all();
    for (int i = 0; i < 4; i++) void'(lookup(unit_id(7, 90, i)));
    for (int i = 0; i < 4; i++) void'(lookup(unit_id(13, 90, i)));
    settle();

    // A miss never evicts the line that its set used last, in any set
    for (int t = 0; t < 4; t++)
      for (int set = 0; set < 256; set++) void'(lookup(unit_id(50 + t, set, 0)));
    wait_ops_idle();
    for (int round = 0; round < 4; round++) begin
      for (int set = 0; set < 256; set++) void'(lookup(unit_id(50 + (set + round) % 4, set, 1)));
      wait_ops_idle();
      for (int set = 0; set < 256; set++) void'(lookup(unit_id(54 + round, set, 0)));
      wait_ops_idle();
      prior = u_axi.ar_count;
      for (int set = 0; set < 256; set++) void'(lookup(unit_id(50 + (set + round) % 4, set, 2)));
      wait_ops_idle();
      if (u_axi.ar_count != prior)
        bench_fail($sformatf("%0d sets evicted the line they had used last", u_axi.ar_count - prior));
    end
    settle();

    // An install and a replay among hits take stage 1 ahead of the port register
    warm_hits(33);
    install_priority_case("install and replay among hits", 142);
    settle();
    if (priority_misses != 0)
      bench_fail($sformatf("stage-1 priority: %0d checks failed, an install or replay went behind the port register", priority_misses));
  endtask

  //--------------------------------------------------------------------------
  // Lookups and commits that all use merge bank 0

  task automatic test_same_bank();
    bit [29:0] bank_units[$];
    bit [29:0] avoid[$];
    bit [29:0] streams[$];
    bit [29:0] readers[$];
    longint first;
    longint last;
    int ops;
    int commits;
    int prior;
    real rate;
    start_engine();
    for (int k = 0; k < 256; k++) bank_units.push_back(unit_id(6, k, 0));
    foreach (bank_units[i]) void'(lookup(bank_units[i]));
    wait_ops_idle();

    u_flash.gate = 0;
    u_flash.latency_min = 20;
    u_flash.latency_max = 60;
    for (int k = 0; k < 240; k++) void'(write(bank_units[k], random_mask()));
    wait_ops_idle();
    wait_requests(240);

    // The rate is measured, not judged. It is printed at once, so that a later
    // failure in this run still leaves the figure.
    measured_stream(FILL_LOOKUP, bank_units, 2000, first, last, ops, commits);
    rate = 100.0 * ops / real'(last - first + 1 - commits);
    $display("same-bank stream: %0d lookups and %0d commits in cycles %0d to %0d", ops, commits, first, last);
    print_figure_real("same_bank_lookup_rate_pct", rate);

    // Commits read back through the bank's write buffer
    for (int k = 128; k < 256; k++) avoid.push_back(bank_units[k]);
    set_filler(FILL_LOOKUP, avoid, 1);
    avoid.delete();
    u_flash.cpl_gap = 0;
    probe_series(24, avoid, 3);
    filler_kind = FILL_NONE;
    wait_ops_idle();

    // Writes and commits on one bank back to back
    for (int k = 200; k < 256; k++) streams.push_back(bank_units[k]);
    u_flash.cpl_gap = 3;
    u_flash.gate = 1;
    set_filler(FILL_WRITE, streams, 0);
    step(1500);
    filler_kind = FILL_NONE;
    wait_ops_idle();
    settle();

    // Every bank again, with IUs that set every tag bit, so that a record read
    // back from any place of a bank buffer carries ones in its tag
    for (int bank = 0; bank < 4; bank++) begin
      bank_units.delete();
      readers.delete();
      for (int k = 0; k < 128; k++) bank_units.push_back(unit_id(20'hFFFFF, 2 * k + bank % 2, bank));
      for (int k = 64; k < 128; k++) readers.push_back(bank_units[k]);
      foreach (bank_units[i]) void'(lookup(bank_units[i]));
      wait_ops_idle();
      u_flash.gate = 0;
      u_flash.latency_min = 20;
      u_flash.latency_max = 60;
      prior = u_flash.requests;
      for (int k = 0; k < 64; k++) void'(write(bank_units[k], random_mask()));
      wait_ops_idle();
      wait_requests(prior + 64);
      measured_stream(FILL_LOOKUP, bank_units, 400, first, last, ops, commits);
      set_filler(FILL_LOOKUP, readers, 1);
      u_flash.cpl_gap = 0;
      probe_series(16, avoid, 3);
      filler_kind = FILL_NONE;
      wait_ops_idle();
      settle();
    end
  endtask

  //--------------------------------------------------------------------------
  // Two and three IUs on one merge slot

  // Lookups of IUs that no other lookup shares wait for their fills without
  // taking a history place, so they can hold any number of match table
  // entries. Four IUs share a line, and the lines spread over every key bit,
  // away from sets 76 to 80 and the small tags cached elsewhere. A new group
  // starts on a fresh line, since the last group's line would hit.
  int filler_count = 0;

  function bit [29:0] next_filler(bit new_line = 0);
    bit [27:0] line;
    if (new_line) filler_count = (filler_count + 3) / 4 * 4;
    forever begin
      line = 28'(28'(filler_count / 4 + 1) * 28'h9E3_779B) ^ 28'hA5A_5A5A;
      if ((line[7:0] < 76 || line[7:0] > 80) && line[27:8] >= 256) break;
      filler_count += 4;
    end
    filler_count++;
    filler_line[line] = 1;
    return {line, 2'(filler_count - 1)};
  endfunction

  // X holds one slot with a chain of follow-ups while Y and Z wait for it
  task automatic slot_scenario(int set);
    bit [29:0] x;
    bit [29:0] y;
    bit [29:0] z;
    int w1;
    int w5;
    int w6;
    int u7;
    int l1;
    int l2;
    int u1;
    int r0;
    int log0;
    longint last_commit;
    bit [29:0] order[$];
    bit [29:0] seen[$];
    x = unit_id(2, set, 1);
    y = unit_id(3, set, 1);
    z = unit_id(4, set, 1);
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    u_flash.log_requests = 1;
    r0 = u_flash.requests;
    log0 = u_flash.request_log.size();
    void'(lookup(x));
    void'(lookup(y));
    void'(lookup(z));
    wait_ops_idle();

    // X takes the slot and a chain of follow-ups
    w1 = write(x, 16'h0001);
    wait_done(w1);
    wait_requests(r0 + 1);
    wait_done(write(x, 16'h0002));
    release_and_wait(x);
    wait_requests(r0 + 2);
    wait_done(write(x, 16'h0004));
    release_and_wait(x);
    wait_requests(r0 + 3);
    wait_done(write(x, 16'h0008));
    u1 = update(x);
    expect_status(u1, ST_BUSY);

    // Y and then Z wait for the slot, and X's later write waits behind Y
    w5 = write(y, 16'h0010);
    step(40);
    if (serial_done.exists(w5)) bench_fail("a write to IU Y did not wait while IU X held its merge slot");
    l1 = lookup(x);
    wait_done(l1, 40);
    w6 = write(x, 16'h0020);
    u7 = update(z);
    l2 = lookup(y);
    step(40);
    if (serial_done.exists(w5) || serial_done.exists(w6) || serial_done.exists(u7))
      bench_fail("an operation on the shared slot finished before the merge in flight committed");

    // X's merge commits and the follow-up collected before Y arrived goes out
    release_and_wait(x);
    wait_requests(r0 + 4);
    step(40);
    if (serial_done.exists(w5)) bench_fail("IU Y took the slot before the follow-up already collected for X");
    release_and_wait(x);
    wait_requests(r0 + 5);
    wait_done(w5);
    wait_done(l2);
    step(40);
    if (serial_done.exists(w6)) bench_fail("a write to X went ahead of IU Y, which was waiting for the slot");

    // Y commits, then X's write runs, then Z's update
    release_and_wait(y);
    wait_requests(r0 + 6);
    wait_done(w6);
    step(40);
    if (serial_done.exists(u7)) bench_fail("an update of IU Z ran while X held the slot");
    release_and_wait(x);
    last_commit = u_flash.last_accept_cycle;
    expect_status(u7, ST_OK);
    if (serial_done[u7] <= last_commit) bench_fail("the update of IU Z finished before X's merge committed");

    order = '{x, x, x, x, y, x};
    for (int i = log0; i < u_flash.request_log.size(); i++) seen.push_back(u_flash.request_log[i][61:32]);
    if (seen.size() != order.size()) bench_fail($sformatf("%0d merge requests on the slot, 6 expected", seen.size()));
    foreach (order[i])
      if (seen[i] != order[i])
        bench_fail($sformatf("merge request %0d on the slot was for IU %h, not %h", i, seen[i], order[i]));
    u_flash.log_requests = 0;
    settle();
  endtask

  // A waiter for a held slot, with the holder's next WRITE chained behind it,
  // placed at every depth of the match table. Lookups of lines whose fills are
  // held in DRAM take the entries below them and wait there.
  task automatic slot_chain_sweep(int deepest);
    bit [29:0] holder;
    bit [29:0] waiter;
    bit [29:0] neighbour;
    int prior;
    int from;
    int waiter_write;
    int holder_write;
    int first_filler;
    holder = unit_id(60, 77, 2);
    waiter = unit_id(61, 77, 2);
    neighbour = unit_id(62, 78, 1);
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    u_flash.log_requests = 1;
    void'(lookup(holder));
    void'(lookup(waiter));
    void'(lookup(neighbour));
    wait_ops_idle();

    for (int depth = 0; depth <= deepest; depth++) begin
      prior = u_flash.requests;
      from = u_flash.request_log.size();
      void'(write(holder, 16'h0001 << (depth % 16)));
      wait_ops_idle();
      wait_requests(prior + 1);

      // Entries below the waiter, then the waiter, the holder's WRITE and
      // four lookups of another IU
      u_axi.read_latency_min = 300;
      u_axi.read_latency_max = 300;
      first_filler = serial_next;
      for (int i = 0; i < depth; i++) void'(lookup(next_filler(i == 0)));
      waiter_write = write(waiter, 16'h0100);
      holder_write = write(holder, 16'h8000 >> (depth % 8));
      for (int i = 0; i < 4; i++) void'(lookup(neighbour));
      wait_accepted(holder_write);
      for (int i = first_filler; i < waiter_write; i++)
        if (serial_done.exists(i))
          bench_fail($sformatf("a lookup below the waiter %h was answered before the holder's WRITE was taken (depth %0d)",
                               waiter, depth));
      step(60);
      u_axi.read_latency_min = 2;
      u_axi.read_latency_max = 12;
      if (serial_done.exists(waiter_write))
        bench_fail($sformatf("a WRITE of %h ran while %h held its merge slot (depth %0d)", waiter, holder, depth));
      if (serial_done.exists(holder_write))
        bench_fail($sformatf("a WRITE of the slot holder %h went ahead of the waiter %h (depth %0d)", holder, waiter, depth));

      // The waiter takes the slot, and the holder's WRITE waits for the waiter's commit
      release_and_wait(holder);
      wait_done(waiter_write);
      wait_requests(prior + 2);
      step(30);
      if (serial_done.exists(holder_write))
        bench_fail($sformatf("a WRITE of %h ran while the waiter %h held the slot (depth %0d)", holder, waiter, depth));
      if (u_flash.request_log[from + 1][61:32] != waiter)
        bench_fail($sformatf("the merge after the holder's commit was for IU %h, not the waiter %h (depth %0d)",
                             u_flash.request_log[from + 1][61:32], waiter, depth));
      release_and_wait(waiter);
      wait_done(holder_write);
      wait_requests(prior + 3);
      if (u_flash.request_log[from + 2][61:32] != holder)
        bench_fail($sformatf("the third merge on the slot was for IU %h, not %h (depth %0d)",
                             u_flash.request_log[from + 2][61:32], holder, depth));
      release_and_wait(holder);
      wait_ops_idle();
    end
    u_flash.log_requests = 0;
    settle();
  endtask

  // One or two more waiters, then a completion of the last one's IU that
  // matches no merge, which is dropped while the table is nearly full
  task automatic push_waiters(bit [29:0] first, bit [29:0] second, int count, bit first_writes = 0);
    int serials[$];
    int prior;
    bit [1:0] seq;
    if (count > 1) serials.push_back(queue_op(first_writes ? OP_WRITE : OP_LOOKUP, first, 16'h0040));
    serials.push_back(lookup(second));
    foreach (serials[i]) wait_accepted(serials[i]);
    step(10);
    seq = 2'(model.last_slot_seq(second[9:0]) + 2'd2);
    prior = u_flash.accepted;
    u_flash.send_made_up(second, seq, fresh_address());
    while (u_flash.accepted == prior) step(1);
    step(12);
  endtask

  task automatic table_top_chain();
    bit [29:0] holder;
    bit [29:0] waiter;
    int prior;
    int from;
    int waiter_write;
    int holder_write;
    int first_filler;
    holder = unit_id(63, 79, 1);
    waiter = unit_id(64, 79, 1);
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    u_flash.log_requests = 1;
    void'(lookup(holder));
    wait_ops_idle();
    void'(lookup(waiter));
    wait_ops_idle();
    prior = u_flash.requests;
    from = u_flash.request_log.size();
    void'(write(holder, 16'h0011));
    wait_ops_idle();
    wait_requests(prior + 1);

    // Waiters with the slot waiter among them
    u_axi.read_latency_min = 3000;
    u_axi.read_latency_max = 3000;
    first_filler = serial_next;
    for (int i = 0; i < TABLE_LIMIT - 15; i++) void'(lookup(next_filler(i == 0)));
    waiter_write = write(waiter, 16'h0022);
    for (int i = 0; i < 7; i++) void'(lookup(next_filler()));
    wait_accepted(serial_next - 1);
    step(20);
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 12;

    // Up to the limit, with the holder's WRITE next to the top
    push_waiters(next_filler(), next_filler(), 2);
    push_waiters(next_filler(), next_filler(), 2);
    push_waiters(0, next_filler(), 1);
    holder_write = serial_next;
    push_waiters(holder, next_filler(), 2, 1);
    if (serial_next - first_filler != TABLE_LIMIT || model.open_ops.size() != TABLE_LIMIT)
      bench_fail($sformatf("%0d operations open at the top of the table where %0d were planned", model.open_ops.size(),
                           TABLE_LIMIT));
    step(40);
    if (serial_done.exists(waiter_write))
      bench_fail($sformatf("a WRITE of %h ran while %h held its merge slot", waiter, holder));
    if (serial_done.exists(holder_write))
      bench_fail($sformatf("a WRITE of the slot holder %h went ahead of the waiter %h at the top of the table", holder, waiter));

    release_and_wait(holder);
    wait_done(waiter_write, 6000);
    wait_requests(prior + 2);
    step(30);
    if (serial_done.exists(holder_write))
      bench_fail($sformatf("a WRITE of %h ran while the waiter %h held the slot", holder, waiter));
    if (u_flash.request_log[from + 1][61:32] != waiter)
      bench_fail($sformatf("the merge after the holder's commit was for IU %h, not the waiter %h",
                           u_flash.request_log[from + 1][61:32], waiter));
    release_and_wait(waiter);
    wait_done(holder_write);
    release_and_wait(holder);
    wait_ops_idle();
    u_flash.log_requests = 0;
    settle();
  endtask

  task automatic test_slot_share();
    bit [29:0] x;
    bit [29:0] y;
    bit [29:0] z;
    int prior;
    start_engine();
    slot_scenario('h55);
    slot_scenario('hE5);
    x = unit_id(2, 'h55, 1);
    y = unit_id(3, 'h55, 1);
    z = unit_id(4, 'h55, 1);

    // The same with both waiters arriving while X collects repeated follow-ups
    u_flash.gate = 1;
    u_flash.latency_min = 5;
    u_flash.latency_max = 60;
    for (int r = 0; r < 6; r++) begin
      void'(write(x, random_mask()));
      void'(write(x, random_mask()));
      void'(write(y, random_mask()));
      void'(lookup(x));
      void'(write(x, random_mask()));
      void'(update(z));
      void'(write(z, random_mask()));
      void'(lookup(y));
      void'(write(y, random_mask()));
      step(pick(0, 80));
    end
    wait_ops_idle();
    settle();

    // Twelve slots held, and five other IUs waiting on each with a lookup
    // chained behind every waiter: the match table fills and the intake stalls
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    prior = u_flash.requests;
    for (int k = 0; k < 12; k++) void'(write(unit_id(40, 100 + k, 2), 16'h0001 << k));
    wait_ops_idle();
    wait_requests(prior + 12);
    for (int r = 0; r < 5; r++)
      for (int k = 0; k < 12; k++) begin
        void'(write(unit_id(41 + r, 100 + k, 2), random_mask()));
        void'(lookup(unit_id(41 + r, 100 + k, 2)));
      end
    step(300);
    while (!ops_idle()) begin
      u_flash.release_all();
      step(25);
    end
    settle();

    // Again with the waiters of each slot arriving together and UPDATEs
    // among them, so that the chains sit at other places in the table
    u_flash.gate = 0;
    prior = u_flash.requests;
    for (int k = 0; k < 10; k++) void'(write(unit_id(46, 120 + k, 1), 16'h0100 << (k % 8)));
    wait_ops_idle();
    wait_requests(prior + 10);
    for (int k = 0; k < 10; k++)
      for (int r = 0; r < 6; r++) begin
        if (r % 3 == 2) void'(update(unit_id(47 + r, 120 + k, 1)));
        else void'(write(unit_id(47 + r, 120 + k, 1), random_mask()));
        if (r % 2 == 0) void'(lookup(unit_id(47 + r, 120 + k, 1)));
      end
    step(300);
    for (int k = 9; k >= 0; k--) begin
      void'(u_flash.release_unit(unit_id(46, 120 + k, 1)));
      step(15);
    end
    while (!ops_idle()) begin
      u_flash.release_all();
      step(25);
    end
    settle();

    // Once more with WRITE and UPDATE operations alone, two of each IU, since
    // the lookups that may wait at once stop at four and no longer fill the
    // table above
    u_flash.gate = 0;
    prior = u_flash.requests;
    for (int k = 0; k < 12; k++) void'(write(unit_id(54, 140 + k, 3), 16'h0001 << k));
    wait_ops_idle();
    wait_requests(prior + 12);
    for (int r = 0; r < 5; r++)
      for (int k = 0; k < 12; k++) begin
        void'(write(unit_id(55 + r, 140 + k, 3), random_mask()));
        if (r % 2 == 0) void'(update(unit_id(55 + r, 140 + k, 3)));
        else void'(write(unit_id(55 + r, 140 + k, 3), random_mask()));
      end
    step(300);
    while (!ops_idle()) begin
      u_flash.release_all();
      step(25);
    end
    settle();

    // Waiter and chained WRITE at every depth of the table
    slot_chain_sweep(TABLE_LIMIT - 2);
    table_top_chain();
  endtask

  //--------------------------------------------------------------------------
  // Displacement of committed records, fills against map writes

  task automatic test_displace();
    bit [29:0] a;
    bit [29:0] a2;
    bit [29:0] b;
    bit [27:0] line;
    int prior;
    start_engine();
    a = unit_id(9, 200, 1);
    a2 = unit_id(9, 200, 2);
    b = unit_id(10, 200, 1);
    line = 28'(a >> 2);
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;

    // A displaced record's line is dropped, so A is read again from DRAM
    void'(lookup(a));
    void'(lookup(b));
    wait_ops_idle();
    void'(write(a, 16'h0011));
    wait_ops_idle();
    release_and_wait(a);
    step(10);
    void'(update(b));
    void'(lookup(a));
    void'(lookup(b));
    wait_ops_idle();
    void'(write(a, 16'h0022));
    wait_ops_idle();
    release_and_wait(a);
    step(10);
    void'(write(b, 16'h0044));
    void'(lookup(a));
    void'(lookup(a2));
    wait_ops_idle();
    release_and_wait(b);
    settle();

    // Write responses held for 400 cycles: the refill of A must wait for them
    u_axi.write_latency_min = 400;
    u_axi.write_latency_max = 400;
    void'(write(a, 16'h0100));
    wait_ops_idle();
    release_and_wait(a);
    step(10);
    for (int t = 11; t <= 15; t++) void'(lookup(unit_id(t, 200, 1)));
    void'(update(b));
    wait_ops_idle();
    void'(lookup(a));
    void'(lookup(a2));
    wait_ops_idle();
    u_axi.write_latency_min = 2;
    u_axi.write_latency_max = 8;
    settle();

    // A fill of A's line is in flight when A commits and B then displaces A
    void'(write(a, 16'h0200));
    wait_ops_idle();
    for (int t = 11; t <= 15; t++) void'(lookup(unit_id(t, 200, 1)));
    wait_ops_idle();
    u_axi.read_latency_min = 200;
    u_axi.read_latency_max = 200;
    prior = u_axi.line_fills.exists(line) ? u_axi.line_fills[line] : 0;
    void'(lookup(a2));
    wait_line_fill(line, prior);
    release_and_wait(a);
    step(20);
    void'(write(b, 16'h0400));
    wait_ops_idle();
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 12;
    void'(lookup(a));
    void'(lookup(a2));
    wait_ops_idle();
    u_flash.release_all();
    wait_flash_quiet();
    void'(lookup(a));
    void'(lookup(b));
    settle();

    // The same race with an update as the displacing operation
    void'(write(a, 16'h0800));
    wait_ops_idle();
    for (int t = 11; t <= 15; t++) void'(lookup(unit_id(t, 200, 1)));
    wait_ops_idle();
    u_axi.read_latency_min = 150;
    u_axi.read_latency_max = 150;
    prior = u_axi.line_fills.exists(line) ? u_axi.line_fills[line] : 0;
    void'(lookup(a2));
    wait_line_fill(line, prior);
    release_and_wait(a);
    step(20);
    void'(update(b));
    wait_ops_idle();
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 12;
    void'(lookup(a));
    wait_ops_idle();
    settle();

    // Both races again behind one to three fills of other lines, so that the
    // fill of A's line holds each of the other fill entries. B's line is
    // cached first, so that B's WRITE needs no fill of its own.
    for (int others = 1; others <= 3; others++)
      for (int kind = 0; kind < 2; kind++) begin
        void'(write(a, 16'h1000 << others));
        wait_ops_idle();
        for (int t = 11; t <= 15; t++) void'(lookup(unit_id(t, 200, 1)));
        void'(lookup(b));
        wait_ops_idle();
        u_axi.read_latency_min = 200;
        u_axi.read_latency_max = 200;
        for (int k = 0; k < others; k++) void'(lookup(unit_id(20 + 8 * others + 4 * kind + k, 210 + k, 2)));
        prior = u_axi.line_fills.exists(line) ? u_axi.line_fills[line] : 0;
        void'(lookup(a2));
        wait_line_fill(line, prior);
        release_and_wait(a);
        step(20);
        if (kind == 0) void'(write(b, 16'h0001 << others));
        else void'(update(b));
        wait_ops_idle();
        u_axi.read_latency_min = 2;
        u_axi.read_latency_max = 12;
        void'(lookup(a));
        void'(lookup(a2));
        wait_ops_idle();
        u_flash.release_all();
        wait_flash_quiet();
        void'(lookup(a));
        void'(lookup(b));
        settle();
      end
  endtask

  //--------------------------------------------------------------------------
  // awready held low for 1,000 cycles while completions and lookups go on.
  // The write-through journal fills, after which completions wait at the port;
  // every one accepted must still be visible 6 cycles later.

  task automatic test_awready_hold();
    bit [29:0] working[$];
    bit [29:0] fillers[$];
    bit [29:0] avoid[$];
    bit [29:0] iu;
    longint hold_start;
    int j;
    bit held_back;
    start_engine();
    for (int k = 0; k < 512; k++) working.push_back(unit_id(4, k >> 2, k & 3));
    for (int k = 150; k < 512; k++) fillers.push_back(working[k]);
    foreach (working[i]) void'(lookup(working[i]));
    wait_ops_idle();
    u_flash.gate = 0;
    u_flash.latency_min = 20;
    u_flash.latency_max = 40;
    for (int k = 0; k < 150; k++) void'(write(working[k], random_mask()));
    wait_ops_idle();
    wait_requests(150);
    step(50);

    u_axi.awready_hold = 1;
    hold_start = cycle;
    for (int k = 0; k < 90; k++) void'(update(working[300 + k]));
    set_filler(FILL_LOOKUP, fillers, 1);
    u_flash.cpl_gap = 0;
    held_back = 0;
    j = 0;
    while (cycle < hold_start + 1000) begin
      if (!fbe_cpl_ready) held_back = 1;
      if (fbe_cpl_ready && u_flash.ready_unit(iu, avoid)) begin
        probe_commit(iu, j % 10, j % 4 == 0);
        if (u_flash.ready_unit(iu, avoid)) void'(u_flash.release_unit(iu));
        j++;
      end
      step(2);
    end
    if (!held_back) bench_fail("the write-through journal never filled while awready was low");
    u_axi.awready_hold = 0;
    probe_series(150, avoid, 2);
    filler_kind = FILL_NONE;
    wait_ops_idle();
    settle();

    // Every place of the map write path, with awready falling in each cycle
    // of a stream of map writes
    for (int offset = 0; offset < 8; offset++) fill_map_path(offset, working[200:299], working[0:47]);
    print_figure_int("commit_visible_max_cycles", model.visible_max < 0 ? 0 : model.visible_max);
  endtask

  // UPDATEs stream into the map write path, awready falls a chosen number of
  // cycles into the stream, and completions then take what room is left. The
  // port must keep taking them until all 131 places hold a map write.
  task automatic fill_map_path(int offset, bit [29:0] updates[$], bit [29:0] merged[$]);
    int prior;
    int first_update;
    int still;
    longint queued;
    longint queued_last;
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    prior = u_flash.requests;
    foreach (merged[i]) void'(write(merged[i], random_mask()));
    wait_ops_idle();
    wait_requests(prior + merged.size());
    step(20);

    first_update = serial_next;
    foreach (updates[i]) void'(update(updates[i]));
    wait_accepted(first_update + 8);
    step(offset);
    u_axi.awready_hold = 1;
    wait_ops_idle();
    u_flash.cpl_gap = 0;
    u_flash.release_all();
    still = 0;
    queued = -1;
    while (still < 24) begin
      step(1);
      queued_last = queued;
      queued = model.journal_writes - (u_axi.aw_count - aw_base);
      still = (queued == queued_last && u_flash.last_accept_cycle < cycle) ? still + 1 : 0;
    end
    $display("awready held from cycle %0d of the stream: %0d map writes queued", offset, queued);
    if (queued != 131)
      bench_fail($sformatf("the map write path took %0d writes with awready held from cycle %0d of the stream, 131 expected",
                           queued, offset));
    u_axi.awready_hold = 0;
    settle();
  endtask

  //--------------------------------------------------------------------------
  // Core reset alone in mid-traffic

  // The operation and completion that wait at the ports through a core reset
  // must both be taken in its first ready cycle
  function int waiting_operation(bit [29:0] iu);
    if (op_valid && !op_taken) return op_current.serial;
    return queue_op(OP_LOOKUP, iu, 16'h0, 32'h0, 0, 1);
  endfunction

  function void expect_taken_when_ready(int waiting);
    longint taken;
    taken = serial_accept.exists(waiting) ? serial_accept[waiting] : -1;
    if (taken != core_ready_cycle)
      bench_fail($sformatf("the operation waiting through the core reset was accepted at cycle %0d, not in the first ready cycle %0d",
                           taken, core_ready_cycle));
    if (u_flash.last_accept_cycle != core_ready_cycle)
      bench_fail($sformatf("the completion waiting through the core reset was taken at cycle %0d, not in the first ready cycle %0d",
                           u_flash.last_accept_cycle, core_ready_cycle));
  endfunction

  // Accesses in the first cycles after a core reset: a register read in the
  // first reg_clk cycle after rst_n rises and another in the first after the
  // core is ready, and an operation and a completion at the ports
  task automatic after_core_reset(bit [29:0] iu);
    int waiting;
    waiting = waiting_operation(iu);
    if (!u_flash.active) u_flash.send_made_up(iu, 2'd1, fresh_address());
    reg_check(REG_COUNTERS + 4 * CNT_LOOKUPS);
    while (core_phase != 0) step(1);
    reg_check(REG_COUNTERS + 4 * CNT_LOOKUPS);
    expect_taken_when_ready(waiting);
  endtask

  task automatic test_core_reset();
    bit [29:0] working[$];
    bit [29:0] crowding[$];
    bit [29:0] stale_iu;
    bit [1:0] stale_seq;
    int s;
    int waiting;
    longint start;
    start_engine(MAP_BASE_B);
    for (int k = 0; k < 256; k++) working.push_back(unit_id(3, k >> 2, k & 3));
    foreach (working[i]) void'(lookup(working[i]));
    wait_ops_idle();

    // Five lines for each of sets 0 to 7 keep fills going
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < 16; k++) crowding.push_back(unit_id(40 + t, k >> 1, k & 1));

    // The DRAM side answers within 8 cycles, but holds wready after each AW
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 8;
    u_axi.write_latency_min = 2;
    u_axi.write_latency_max = 8;
    u_axi.w_delay_after_aw = 6;
    u_flash.latency_min = 30;
    u_flash.latency_max = 80;
    u_flash.cpl_gap = 2;
    pool = {working, crowding};
    filler_kind = FILL_RANDOM;
    step(1500);

    // Commits just before the reset leave map writes queued, with an AW taken
    // and its W still waiting, a fill and merges in flight
    u_flash.cpl_gap = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 40;
    step(30);
    start = cycle;
    while (!(u_axi.aw_half_done && mid_traffic())) begin
      step(1);
      if (cycle - start > 5000) bench_fail("no cycle with every kind of traffic in flight and a W waiting");
    end
    rsp_hold = 1;
    expect_mid_traffic("core reset");
    core_reset_pulse(12);
    filler_kind = FILL_NONE;
    op_queue.delete();
    op_urgent.delete();
    have_next = 0;

    // An operation and a completion wait at the ports through the reset;
    // merges are not armed after it
    waiting = waiting_operation(working[5]);
    u_flash.gate = 0;
    if (!u_flash.active) u_flash.send_made_up(working[7], 2'd1, fresh_address());
    reg_check(REG_COUNTERS + 4 * CNT_LOOKUPS);
    reg_check(REG_STATUS);
    step(60);
    if (!rsp_valid && rsp_prejudged) bench_fail("the response held at the port was dropped by the core reset");
    rsp_hold = 0;
    while (core_phase != 0) step(1);
    reg_check(REG_COUNTERS + 4 * CNT_LOOKUPS);
    reg_check(REG_STATUS);
    expect_taken_when_ready(waiting);
    u_axi.w_delay_after_aw = 0;

    // Not armed: writes are refused and every completion is dropped
    s = write(working[9], 16'h0101);
    expect_status(s, ST_REFUSED);
    void'(update(working[11]));
    for (int i = 0; i < 64; i++) void'(lookup(working[i]));
    wait_ops_idle();
    stale_iu = working[13];
    stale_seq = 2'd1;
    u_flash.send_made_up(stale_iu, stale_seq, fresh_address());
    u_flash.gate = 1;
    u_flash.latency_min = 0;
    u_flash.latency_max = 10;
    wait_flash_quiet();
    settle();

    // Armed again: the first merge in a slot has sequence 1, like the stale one
    arm_merges();
    s = write(stale_iu, 16'h0F00);
    expect_status(s, ST_OK);
    for (int i = 64; i < 256; i++) void'(lookup(working[i]));
    wait_ops_idle();
    filler_kind = FILL_RANDOM;
    step(800);
    settle();

    // A long reset that catches fills in flight
    u_axi.read_latency_min = 8;
    u_axi.read_latency_max = 8;
    for (int i = 0; i < 8; i++) void'(lookup(unit_id(31, 100 + i, i & 3)));
    while (u_axi.reads_outstanding() == 0) step(1);
    core_reset_pulse(700);
    u_axi.read_latency_min = 2;
    after_core_reset(working[21]);
    settle();

    // A reset asserted again while the first one clears, and one while the
    // core waits for its configuration copy
    core_reset_pulse(10);
    step(100);
    core_reset_pulse(10);
    while (cycle < core_act_cycle + CLEAR_CYCLES + 4) step(1);
    core_reset_pulse(10);
    after_core_reset(working[23]);
    arm_merges();
    filler_kind = FILL_RANDOM;
    step(400);
    settle();

    queued_response_reset();
    drain_bound_reset();
  endtask

  // Core reset with responses queued behind one held at the port. The UPDATE
  // among them has already written its map entry, so its response must still
  // leave; the UPDATE chained behind a lookup miss never ran and must have no
  // effect.
  task automatic queued_response_reset();
    bit [29:0] cached[$];
    bit [29:0] missing;
    int held;
    int queued_lookup;
    int queued_update;
    int miss_lookup;
    int chained_update;
    for (int k = 0; k < 3; k++) cached.push_back(unit_id(12, 40 + k, k));
    missing = unit_id(13, 60, 1);
    foreach (cached[i]) void'(lookup(cached[i]));
    wait_ops_idle();

    u_axi.read_latency_min = 40;
    u_axi.read_latency_max = 40;
    rsp_hold = 1;
    held = lookup(cached[0], 1);
    queued_lookup = lookup(cached[1], 1);
    queued_update = update(cached[2]);
    miss_lookup = lookup(missing);
    chained_update = update(missing);
    while (!serial_accept.exists(chained_update)) step(1);
    step(6);
    if (serial_done.exists(queued_update) || !rsp_valid)
      bench_fail("the responses were not held inside the block before the core reset");
    core_reset_pulse(12);
    step(40);
    rsp_hold = 0;
    while (core_phase != 0) step(1);
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 8;

    if (!serial_done.exists(held) || !serial_done.exists(queued_lookup) || !serial_done.exists(queued_update))
      bench_fail("a response queued inside the block before the core reset was lost");
    if (serial_rsp[queued_update].status != ST_OK)
      bench_fail($sformatf("the queued UPDATE was answered with status %0d", serial_rsp[queued_update].status));
    if (serial_done.exists(miss_lookup) || serial_done.exists(chained_update))
      bench_fail("an operation that had not run before the core reset was answered");
    settle();
  endtask

  // Core reset with a full write-through journal and a DRAM controller that
  // holds every AW and W for 8 cycles and answers in 8. The drain bound of
  // 600 cycles grows by one for each cycle a map write is held back.
  task automatic drain_bound_reset();
    bit [29:0] working[$];
    longint queued;
    int answered;
    int still;
    for (int k = 0; k < 160; k++) working.push_back(unit_id(11, k >> 2, k & 3));
    foreach (working[i]) void'(lookup(working[i]));
    wait_ops_idle();

    u_axi.awready_hold = 1;
    foreach (working[i]) void'(update(working[i]));
    still = 0;
    while (still < 50) begin
      answered = responses_total;
      step(1);
      still = responses_total == answered ? still + 1 : 0;
    end
    queued = model.journal_writes - (u_axi.aw_count - aw_base);
    $display("map writes queued before the core reset: %0d", queued);

    u_axi.accept_delay = 8;
    u_axi.read_latency_min = 8;
    u_axi.read_latency_max = 8;
    u_axi.write_latency_min = 8;
    u_axi.write_latency_max = 8;
    u_axi.awready_hold = 0;
    core_reset_pulse(12);
    op_queue.delete();
    have_next = 0;
    after_core_reset(working[3]);
    u_axi.accept_delay = 0;
    settle();
  endtask

  //--------------------------------------------------------------------------
  // Wake from idle: each kind of first operation after a long idle stretch,
  // and lookups and commits after every short one up to 47 cycles

  task automatic wake_lookup(bit [29:0] iu, bit hit, int idle_cycles);
    int s;
    string kind;
    kind = "miss";
    if (hit) kind = "hit";
    idle_for(idle_cycles);
    s = queue_op(OP_LOOKUP, iu, 16'h0, 32'h0, hit, 1);
    wait_done(s);
    expect_first_cycle(s, $sformatf("%s after %0d idle cycles", kind, idle_cycles));
  endtask

  task automatic wake_write(bit [29:0] iu, int idle_cycles);
    int s;
    int prior;
    prior = u_flash.requests;
    idle_for(idle_cycles);
    s = queue_op(OP_WRITE, iu, 16'h0C30, 32'h0, 1, 1);
    wait_done(s);
    expect_first_cycle(s, $sformatf("write after %0d idle cycles", idle_cycles));
    if (serial_rsp[s].status != ST_OK) bench_fail("a write after an idle stretch was not answered OK");
    wait_requests(prior + 1, 100);
  endtask

  task automatic wake_update(bit [29:0] iu, int idle_cycles);
    int s;
    idle_for(idle_cycles);
    s = queue_op(OP_UPDATE, iu, 16'h0, fresh_address(), 1, 1);
    wait_done(s);
    expect_first_cycle(s, $sformatf("update after %0d idle cycles", idle_cycles));
    if (serial_rsp[s].status != ST_OK) bench_fail("an update after an idle stretch was not answered OK");
  endtask

  // The completion comes first, and lookups of its IU follow every cycle
  task automatic wake_commit(bit [29:0] iu, int idle_cycles);
    int serials[$];
    idle_for(idle_cycles);
    if (!u_flash.release_unit(iu)) bench_fail($sformatf("no merge of IU %h is pending", iu));
    serials.push_back(queue_op(OP_LOOKUP, iu, 16'h0, 32'h0, 1, 1, 1));
    for (int i = 1; i < 10; i++) serials.push_back(queue_op(OP_LOOKUP, iu, 16'h0, 32'h0, 1, 1));
    foreach (serials[i]) wait_done(serials[i]);
  endtask

  task automatic test_wake();
    bit [29:0] hits[$];
    bit [29:0] merged[$];
    int prior;
    int s;
    start_engine();
    for (int k = 0; k < 64; k++) hits.push_back(unit_id(12, 100 + (k >> 2), k & 3));
    for (int k = 0; k < 48; k++) merged.push_back(unit_id(13, 100 + k, 1));
    foreach (hits[i]) void'(lookup(hits[i]));
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    prior = u_flash.requests;
    foreach (merged[i]) void'(write(merged[i], 16'h0001 << (i % 16)));
    wait_ops_idle();
    wait_requests(prior + merged.size());
    strict_hits = 1;

    // Every kind of first operation after hundreds of idle cycles
    wake_lookup(hits[0], 1, 400);
    wake_lookup(hits[1], 1, 2000);
    wake_lookup(unit_id(14, 20, 2), 0, 400);
    wake_write(hits[2], 400);
    wake_update(hits[3], 400);
    wake_commit(merged[0], 400);

    // Register accesses: a counter fetched from the core, a register of the
    // register block, and CTRL.ENABLE cleared and set, each after idle
    idle_for(400);
    reg_check(REG_COUNTERS + 4 * CNT_LOOKUPS, 1);
    idle_for(400);
    reg_check(REG_ID);
    idle_for(400);
    reg_set(REG_CTRL, 32'h0);
    s = lookup(hits[4], 1);
    step(300);
    reg_set(REG_CTRL, 32'h1);
    wait_done(s);
    idle_for(400);
    reg_set(REG_CTRL, 32'h0);
    idle_for(400);
    reg_set(REG_CTRL, 32'h1);
    s = queue_op(OP_LOOKUP, hits[5], 16'h0, 32'h0, 1, 1);
    wait_done(s);
    expect_first_cycle(s, "lookup right after CTRL.ENABLE was set again");

    // Short stretches, around wherever a clock gate may close
    for (int gap = 1; gap < 48; gap++) begin
      wake_lookup(hits[8 + gap], 1, gap);
      wake_commit(merged[gap], gap);
    end
    strict_hits = 0;

    u_flash.release_all();
    u_flash.gate = 1;
    settle();
    print_figure_int("wake_hit_latency_max_cycles", hit_latency_max);
  endtask

  //--------------------------------------------------------------------------
  // Hit bound with two reserved slots in a row

  // A WRITE or UPDATE that displaces a committed record, and a fill install,
  // each reserve the stage-1 slot four cycles after their own for a tag write,
  // and no lookup may take that slot while the write is queued. Two of them in
  // consecutive stage-1 cycles reserve two slots in a row. Hits are offered
  // every cycle around each pair and judged together at the end, so that one
  // run reports every case.
  bit [29:0] bound_hits[$];
  bit [29:0] bound_units[int];
  int bound_hit_next = 0;
  string bound_misses[$];

  function int bound_hit();
    int s;
    s = lookup(bound_hits[bound_hit_next], 1);
    bound_units[s] = bound_hits[bound_hit_next];
    bound_hit_next = (bound_hit_next + 1) % bound_hits.size();
    return s;
  endfunction

  function int line_fill_count(bit [29:0] iu);
    bit [27:0] line;
    line = 28'(iu >> 2);
    return u_axi.line_fills.exists(line) ? u_axi.line_fills[line] : 0;
  endfunction

  // Lookups ahead of the pair must be taken when shown and keep their slots,
  // or the pair does not reach stage 1 in the cycles planned
  function void expect_clear_path(string name, int stream[$], longint pair_cycle);
    foreach (stream[i]) begin
      if (serial_accept[stream[i]] >= pair_cycle) continue;
      expect_first_cycle(stream[i], $sformatf("hit bound, %s", name));
      if (serial_latency[stream[i]] > 4)
        bench_fail($sformatf("hit bound, %s: the lookup accepted at cycle %0d, ahead of the pair, responded after %0d cycles",
                             name, serial_accept[stream[i]], serial_latency[stream[i]]));
    end
  endfunction

  function void judge_stream(string name, string key, int stream[$], longint target);
    int worst;
    int worst_serial;
    bit reached;
    string note;
    worst = 0;
    worst_serial = stream[0];
    reached = 0;
    foreach (stream[i]) begin
      note = "";
      if (serial_accept[stream[i]] == target) begin
        reached = 1;
        note = ", accepted in the cycle before the first reserved slot";
      end
      $display("hit bound, %s: lookup of IU %h accepted at cycle %0d, response at cycle %0d, %0d cycles%s", name,
               bound_units[stream[i]], serial_accept[stream[i]], serial_done[stream[i]], serial_latency[stream[i]], note);
      if (serial_latency[stream[i]] > worst) begin
        worst = serial_latency[stream[i]];
        worst_serial = stream[i];
      end
    end
    if (!reached)
      $display("hit bound, %s: no lookup was accepted in cycle %0d, the cycle before the first reserved slot", name, target);
    print_figure_int($sformatf("hit_bound_%s_max_cycles", key), worst);
    if (worst > HIT_LATENCY_LIMIT)
      bound_misses.push_back($sformatf("%s, %0d cycles for the hit on IU %h accepted at cycle %0d", name, worst,
                                       bound_units[worst_serial], serial_accept[worst_serial]));
  endfunction

  // WRITEs or UPDATEs of IUs X that each take a merge slot whose record is
  // committed for another IU Y with its line present, so each invalidates Y's
  // line through the tag write buffer
  task automatic displacing_case(string name, string key, bit [3:0] opcode, int count, int set);
    bit [29:0] movers[$];
    bit [29:0] displaced[$];
    int mover_fills[$];
    int stream[$];
    int ops[$];
    int prior;
    int s;
    longint stage;
    longint target;
    string kind;
    kind = opcode == OP_WRITE ? "WRITE" : "UPDATE";
    for (int n = 0; n < count; n++) begin
      movers.push_back(unit_id(40, set + n, n));
      displaced.push_back(unit_id(41, set + n, n));
    end

    // Committed records of the displaced IUs, and the lines that must hit
    foreach (displaced[n]) begin
      void'(lookup(displaced[n]));
      if (opcode == OP_WRITE) void'(lookup(movers[n]));
    end
    wait_ops_idle();
    prior = u_flash.requests;
    foreach (displaced[n]) void'(write(displaced[n], 16'h0003 << (2 * n)));
    wait_ops_idle();
    wait_requests(prior + count);
    foreach (displaced[n]) release_and_wait(displaced[n]);
    idle_for(16);
    foreach (movers[n]) mover_fills.push_back(line_fill_count(movers[n]));

    // Hits every cycle, with the operations in consecutive cycles among them
    for (int i = 0; i < 6; i++) stream.push_back(bound_hit());
    foreach (movers[n]) ops.push_back(opcode == OP_WRITE ? write(movers[n], 16'h0100 << n) : update(movers[n]));
    for (int i = 0; i < 16; i++) stream.push_back(bound_hit());
    foreach (stream[i]) wait_done(stream[i]);
    foreach (ops[n]) expect_status(ops[n], ST_OK);

    // Slots and tag writes as the bench expects them
    foreach (ops[n]) begin
      expect_first_cycle(ops[n], $sformatf("hit bound, %s", name));
      if (serial_accept[ops[n]] != serial_accept[ops[0]] + n)
        bench_fail($sformatf("hit bound, %s: the operations were accepted at cycles %0d and %0d", name,
                             serial_accept[ops[0]], serial_accept[ops[n]]));
      stage = serial_accept[ops[n]] + 1;
      $display("hit bound, %s: %s of IU %h accepted at cycle %0d, stage 1 in cycle %0d, tag write for IU %h in cycle %0d, reserved slot in cycle %0d",
               name, kind, movers[n], serial_accept[ops[n]], stage, displaced[n], stage + 3, stage + 4);
    end
    target = serial_accept[ops[0]] + 4;
    expect_clear_path(name, stream, serial_accept[ops[0]]);
    judge_stream(name, key, stream, target);

    // A WRITE that hit fetched no line, and every displaced line was dropped
    if (opcode == OP_WRITE)
      foreach (movers[n])
        if (line_fill_count(movers[n]) != mover_fills[n])
          bench_fail($sformatf("hit bound, %s: the WRITE of IU %h missed", name, movers[n]));
    foreach (displaced[n]) begin
      prior = line_fill_count(displaced[n]);
      s = lookup(displaced[n]);
      wait_done(s);
      if (line_fill_count(displaced[n]) != prior + 1)
        bench_fail($sformatf("hit bound, %s: the line of displaced IU %h is still present", name, displaced[n]));
    end
  endtask

  // Two misses whose R beats arrive in consecutive cycles. The port is left
  // empty in the cycle after the first beat, because a lookup that lost its
  // slot to the first install would go ahead of the second.
  task automatic install_case(string name, string key, int set);
    bit [29:0] missed[$];
    int stream[$];
    int fills[$];
    int first;
    int second;
    int s;
    longint start;
    longint beat;
    longint target;
    missed = '{unit_id(42, set, 0), unit_id(42, set + 1, 1)};
    u_axi.read_latency_min = 16;
    u_axi.read_latency_max = 16;
    beat_cycles.delete();
    beat_lines.delete();
    log_beats = 1;
    foreach (missed[n]) void'(lookup(missed[n]));
    beat = -1;
    start = cycle;
    forever begin
      step(1);
      if (beat < 0 && beat_cycles.size() != 0) beat = beat_cycles[0];
      if (beat >= 0 && cycle >= beat + 14) break;
      if (cycle - start > 200) bench_fail($sformatf("hit bound, %s: no R beat within 200 cycles", name));
      if (cycle == beat) continue;
      if (op_queue.size() == 0 && !have_next) stream.push_back(bound_hit());
    end
    log_beats = 0;
    foreach (stream[i]) wait_done(stream[i]);
    wait_ops_idle();
    u_axi.read_latency_min = 4;
    u_axi.read_latency_max = 12;

    // Beats, slots and tag writes as the bench expects them
    first = -1;
    second = -1;
    foreach (beat_lines[i]) begin
      if (beat_lines[i] == 28'(missed[0] >> 2)) first = i;
      if (beat_lines[i] == 28'(missed[1] >> 2)) second = i;
    end
    if (first < 0 || second < 0 || beat_cycles.size() != 2 || beat_cycles[1] != beat_cycles[0] + 1)
      bench_fail($sformatf("hit bound, %s: the R beats of lines %h and %h did not arrive in consecutive cycles", name,
                           28'(missed[0] >> 2), 28'(missed[1] >> 2)));
    foreach (beat_cycles[i])
      $display("hit bound, %s: R beat of line %h at cycle %0d, install in stage 1 in cycle %0d, tag write in cycle %0d, reserved slot in cycle %0d",
               name, beat_lines[i], beat_cycles[i], beat_cycles[i] + 2, beat_cycles[i] + 5, beat_cycles[i] + 6);
    target = beat_cycles[0] + 5;
    expect_clear_path(name, stream, beat_cycles[0] + 2);
    judge_stream(name, key, stream, target);

    // Both lines were installed
    foreach (missed[n]) fills.push_back(line_fill_count(missed[n]));
    foreach (missed[n]) begin
      s = lookup(missed[n] ^ 30'd2);
      wait_done(s);
      if (line_fill_count(missed[n]) != fills[n])
        bench_fail($sformatf("hit bound, %s: line %h was not installed", name, 28'(missed[n] >> 2)));
    end
  endtask

  task automatic test_hit_bound();
    start_engine();
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    for (int k = 0; k < 32; k++) bound_hits.push_back(unit_id(30, 60 + (k >> 2), k & 3));
    foreach (bound_hits[i]) void'(lookup(bound_hits[i]));
    wait_ops_idle();

    displacing_case("one displacing UPDATE", "update_single", OP_UPDATE, 1, 100);
    displacing_case("two displacing UPDATEs", "update_pair", OP_UPDATE, 2, 110);
    displacing_case("two displacing WRITEs", "write_pair", OP_WRITE, 2, 120);
    install_case("two installs", "install_pair", 130);

    u_flash.release_all();
    u_flash.gate = 1;
    settle();
    if (bound_misses.size() != 0) begin
      string message;
      message = "hit bound exceeded:";
      foreach (bound_misses[i]) message = {message, i == 0 ? " " : "; ", bound_misses[i]};
      bench_fail(message);
    end
  endtask

  //--------------------------------------------------------------------------
  // Hit bound behind an UPDATE that waits for room

  // awready is held low while UPDATEs fill the map write path. The last 31
  // places are filled one UPDATE at a time, with hits of other IUs offered in
  // every cycle around them. An UPDATE that is not answered 8 cycles after its
  // acceptance, or not accepted 16 cycles after it was shown, waits for room.
  // awready is then held for a chosen number of cycles more and released, and
  // the hits accepted behind the waiting UPDATE are judged against the bound
  // like every other. The intake must take operations again and answer every
  // one that it took, so an intake that stops for good fails too.
  localparam int ROOM_BULK = 100;
  localparam int ROOM_PLACES = 131;

  bit [29:0] room_movers[$];
  string room_misses[$];

  function longint map_writes_queued();
    return model.journal_writes - (u_axi.aw_count - aw_base);
  endfunction

  task automatic room_case(string name, string key, int hold_cycles);
    int updates[$];
    bit is_update[int];
    int first_serial;
    int last_serial;
    int waiting;
    int s;
    int worst_before;
    int worst_behind;
    int worst_serial;
    int behind;
    int waiting_index;
    longint queued_at_wait;
    longint shown;
    longint accepted;
    longint found;
    longint released;
    longint ready_back;
    longint start;
    string note;

    // Map write path filled short of the limit, with no hit in the way
    u_axi.awready_hold = 1;
    for (int i = 0; i < ROOM_BULK; i++) updates.push_back(update(room_movers[i]));
    wait_ops_idle(2000);
    foreach (updates[i]) expect_status(updates[i], ST_OK);
    if (map_writes_queued() != ROOM_BULK)
      bench_fail($sformatf("hit bound behind a waiting UPDATE, %s: %0d map writes queued after %0d UPDATEs with awready low",
                           name, map_writes_queued(), ROOM_BULK));

    // One UPDATE at a time among hits until one waits
    first_serial = serial_next;
    set_filler(FILL_LOOKUP, bound_hits, 1);
    step(8);
    waiting = -1;
    waiting_index = -1;
    for (int i = ROOM_BULK; i < room_movers.size() && waiting < 0; i++) begin
      s = update(room_movers[i]);
      updates.push_back(s);
      is_update[s] = 1;
      queued_at_wait = map_writes_queued();
      start = cycle;
      while (!serial_shown.exists(s)) begin
        step(1);
        if (cycle - start > 64) bench_fail($sformatf("hit bound behind a waiting UPDATE, %s: UPDATE not shown", name));
      end
      shown = serial_shown[s];
      while (!serial_accept.exists(s) && cycle < shown + 16) step(1);
      if (!serial_accept.exists(s)) begin
        waiting = s;
        waiting_index = i;
        break;
      end
      accepted = serial_accept[s];
      while (!serial_done.exists(s) && cycle < accepted + 8) step(1);
      if (!serial_done.exists(s)) begin
        waiting = s;
        waiting_index = i;
        break;
      end
      if (map_writes_queued() > ROOM_PLACES)
        bench_fail($sformatf("hit bound behind a waiting UPDATE, %s: %0d map writes queued with awready low", name,
                             map_writes_queued()));
      step(2);
    end
    if (waiting < 0)
      bench_fail($sformatf("hit bound behind a waiting UPDATE, %s: %0d UPDATEs answered with awready low, and none waited",
                           name, updates.size()));
    found = cycle;

    // Release, then hits for 40 cycles more
    step(hold_cycles);
    u_axi.awready_hold = 0;
    released = cycle;
    ready_back = -1;
    while (cycle < released + 40) begin
      step(1);
      if (ready_back < 0 && op_ready) ready_back = cycle;
    end
    if (ready_back < 0)
      bench_fail($sformatf("hit bound behind a waiting UPDATE, %s: op_ready still low 40 cycles after awready rose", name));
    filler_kind = FILL_NONE;
    start = cycle;
    while (!ops_idle()) begin
      step(1);
      if (cycle - start > 2000)
        bench_fail($sformatf("hit bound behind a waiting UPDATE, %s: %0d operations still open 2,000 cycles after awready rose",
                             name, model.open_ops.size()));
    end
    last_serial = serial_next - 1;
    expect_status(waiting, ST_OK);
    if (serial_done[waiting] <= released)
      bench_fail($sformatf("hit bound behind a waiting UPDATE, %s: the UPDATE found waiting was answered at cycle %0d, before awready rose at cycle %0d",
                           name, serial_done[waiting], released));
    $display("hit bound behind a waiting UPDATE, %s: UPDATE %0d of IU %h shown at cycle %0d with %0d map writes queued, accepted at cycle %0d, found waiting at cycle %0d, awready high from cycle %0d, answered at cycle %0d, op_ready back at cycle %0d",
             name, waiting_index + 1, room_movers[waiting_index], serial_shown[waiting], queued_at_wait,
             serial_accept[waiting], found, released + 1, serial_done[waiting], ready_back);

    // Hits before the wait and behind it
    worst_before = 0;
    worst_behind = 0;
    worst_serial = -1;
    behind = 0;
    for (int n = first_serial; n <= last_serial; n++) begin
      if (is_update.exists(n)) continue;
      if (!serial_latency.exists(n))
        bench_fail($sformatf("hit bound behind a waiting UPDATE, %s: operation %0d was not answered", name, n));
      if (serial_accept[n] < serial_accept[waiting]) begin
        if (serial_latency[n] > worst_before) worst_before = serial_latency[n];
        continue;
      end
      if (serial_accept[n] <= released + 8) begin
        note = serial_accept[n] <= released ? ", accepted while the UPDATE waited" : "";
        if (serial_accept[n] <= released) behind++;
        $display("hit bound behind a waiting UPDATE, %s: lookup of IU %h accepted at cycle %0d, response at cycle %0d, %0d cycles%s",
                 name, serial_iu[n], serial_accept[n], serial_done[n], serial_latency[n], note);
      end
      if (serial_latency[n] > worst_behind) begin
        worst_behind = serial_latency[n];
        worst_serial = n;
      end
    end
    $display("hit bound behind a waiting UPDATE, %s: %0d hits accepted while the UPDATE waited, at most %0d cycles before the wait and %0d from it",
             name, behind, worst_before, worst_behind);
    print_figure_int($sformatf("hit_bound_room_%s_max_cycles", key), worst_behind > worst_before ? worst_behind : worst_before);
    if (worst_before > HIT_LATENCY_LIMIT)
      room_misses.push_back($sformatf("%s, before the wait, %0d cycles", name, worst_before));
    if (worst_behind > HIT_LATENCY_LIMIT)
      room_misses.push_back($sformatf("%s, behind the waiting UPDATE, %0d cycles for the hit accepted at cycle %0d",
                                      name, worst_behind, serial_accept[worst_serial]));
    settle();
  endtask

  task automatic test_hit_bound_room();
    start_engine();
    for (int k = 0; k < 32; k++) bound_hits.push_back(unit_id(30, 60 + (k >> 2), k & 3));
    for (int k = 0; k < 140; k++) room_movers.push_back(unit_id(50, 100 + (k >> 2), k & 3));
    foreach (bound_hits[i]) void'(lookup(bound_hits[i]));
    wait_ops_idle();

    room_case("released at once", "release_0", 0);
    room_case("released 8 cycles later", "release_8", 8);
    room_case("released 32 cycles later", "release_32", 32);

    if (room_misses.size() != 0) begin
      string message;
      message = "hit bound behind a waiting UPDATE exceeded:";
      foreach (room_misses[i]) message = {message, i == 0 ? " " : "; ", room_misses[i]};
      bench_fail(message);
    end
  endtask

  //--------------------------------------------------------------------------
  // Hit bound beside commits and replays of a WRITE's bank

  // Holders Y take merge slots of bank 2 and stay at the back end, and in
  // some cases a WRITE of X waits for each slot. Y's completions are released
  // among hits offered every cycle, and one or two WRITEs of other IUs of
  // bank 2 are shown a chosen number of cycles later. Over the offsets the
  // WRITEs meet Y's commits and X's replays at every distance, with one to
  // three places of the bank's record write buffer taken, and every hit
  // around them must respond within 5 cycles.
  localparam int REPLAY_OFFSETS = 20;
  localparam int REPLAY_BANK = 2;

  string replay_misses[$];
  int replay_set = 70;

  function int replay_next_set();
    int set;
    set = replay_set;
    replay_set = replay_set == 255 ? 70 : replay_set + 1;
    return set;
  endfunction

  task automatic replay_case(int variant, int slots, bit waiting, int writes, int offset);
    bit [29:0] holders[$];
    bit [29:0] waiters[$];
    bit [29:0] writers[$];
    int waits[$];
    int shown[$];
    int first_serial;
    int last_serial;
    int prior;
    int worst;
    int worst_serial;
    int set;
    bit own;
    longint released;
    string name;
    for (int n = 0; n < slots; n++) begin
      set = replay_next_set();
      holders.push_back(unit_id(70 + 4 * variant, set, REPLAY_BANK));
      if (waiting) waiters.push_back(unit_id(71 + 4 * variant, set, REPLAY_BANK));
    end
    for (int n = 0; n < writes; n++) writers.push_back(unit_id(72 + 4 * variant, replay_next_set(), REPLAY_BANK));
    name = slots == 1 ? "one completion" : $sformatf("%0d completions", slots);
    if (waiting) name = {name, " releasing a waiting WRITE"};
    name = {name, writes == 1 ? ", a WRITE" : $sformatf(", %0d WRITEs", writes)};
    name = {name, $sformatf(" shown %0d cycles after the release", offset)};

    // Lines present, Y's merges held and X's WRITEs waiting
    foreach (holders[n]) void'(lookup(holders[n]));
    foreach (waiters[n]) void'(lookup(waiters[n]));
    foreach (writers[n]) void'(lookup(writers[n]));
    wait_ops_idle();
    prior = u_flash.requests;
    foreach (holders[n]) void'(write(holders[n], 16'h0001 << n));
    wait_ops_idle();
    wait_requests(prior + slots);
    foreach (waiters[n]) waits.push_back(write(waiters[n], 16'h0010 << n));
    step(16);
    foreach (waits[n])
      if (serial_done.exists(waits[n]))
        bench_fail($sformatf("hit bound beside replays, %s: the WRITE of IU %h did not wait for its slot", name, waiters[n]));

    // Completions among hits, then the WRITEs in consecutive cycles
    first_serial = serial_next;
    set_filler(FILL_LOOKUP, bound_hits, 1);
    step(8);
    foreach (holders[n])
      if (!u_flash.release_unit(holders[n])) bench_fail($sformatf("no merge of IU %h is pending", holders[n]));
    released = cycle;
    step(offset);
    foreach (writers[n]) shown.push_back(write(writers[n], 16'h0100 << n));
    step(40);
    filler_kind = FILL_NONE;
    wait_ops_idle();
    last_serial = serial_next - 1;
    foreach (waits[n]) expect_status(waits[n], ST_OK);
    foreach (shown[n]) expect_status(shown[n], ST_OK);

    // Hits around the WRITEs
    worst = 0;
    worst_serial = -1;
    for (int s = first_serial; s <= last_serial; s++) begin
      own = 0;
      foreach (shown[n]) if (s == shown[n]) own = 1;
      if (own) continue;
      if (!serial_latency.exists(s))
        bench_fail($sformatf("hit bound beside replays, %s: operation %0d was not answered", name, s));
      if (serial_latency[s] > worst) begin
        worst = serial_latency[s];
        worst_serial = s;
      end
    end
    $display("hit bound beside replays, %s: completions released at cycle %0d, first WRITE accepted at cycle %0d, worst hit %0d cycles (accepted at cycle %0d)",
             name, released, serial_accept[shown[0]], worst, serial_accept[worst_serial]);
    if (worst > HIT_LATENCY_LIMIT)
      replay_misses.push_back($sformatf("%s, %0d cycles for the hit on IU %h accepted at cycle %0d", name, worst,
                                        serial_iu[worst_serial], serial_accept[worst_serial]));

    // Merges of X and of the WRITEs back
    u_flash.release_all();
    wait_flash_quiet();
  endtask

  task automatic test_room_replay();
    start_engine();
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    for (int k = 0; k < 32; k++) bound_hits.push_back(unit_id(30, 60 + (k >> 2), k & 3));
    foreach (bound_hits[i]) void'(lookup(bound_hits[i]));
    wait_ops_idle();

    for (int offset = 0; offset < REPLAY_OFFSETS; offset++) replay_case(0, 1, 1, 1, offset);
    for (int offset = 0; offset < REPLAY_OFFSETS; offset++) replay_case(1, 2, 1, 1, offset);
    for (int offset = 0; offset < REPLAY_OFFSETS; offset++) replay_case(2, 2, 0, 2, offset);
    for (int offset = 0; offset < REPLAY_OFFSETS; offset++) replay_case(3, 2, 1, 2, offset);

    u_flash.gate = 1;
    settle();
    if (replay_misses.size() != 0) begin
      string message;
      message = "hit bound beside replays exceeded:";
      foreach (replay_misses[i]) message = {message, i == 0 ? " " : "; ", replay_misses[i]};
      bench_fail(message);
    end
  endtask

  //--------------------------------------------------------------------------
  // Hit bound behind a WRITE that waits for merge request queue room

  // fbe_req_ready is held low while WRITEs of IUs on free merge slots are
  // shown one at a time among hits, until every place of the merge request
  // queue holds a request. One more
  // WRITE is then shown with hits of other IUs behind it, the first of them
  // a chosen number of cycles after it or behind a second WRITE, and
  // fbe_req_ready rises a chosen number of cycles after that WRITE's
  // acceptance. Every hit of the case is judged against the bound, and the
  // WRITE must have waited.
  localparam int STALL_PLACES = MERGE_PLACES;

  bit [29:0] stall_hits[$];
  string stall_misses[$];
  int stall_worst = 0;
  string stall_worst_case = "none";
  int stall_set = 140;

  // A lookup taken while an older operation of its IU is open may wait for
  // it, so it is not held to the bound.
  function bit stall_chained(int serial, int first_serial);
    for (int m = first_serial; m < serial; m++)
      if (serial_iu.exists(m) && serial_iu[m] == serial_iu[serial] && serial_accept[m] <= serial_accept[serial] &&
          (!serial_done.exists(m) || serial_done[m] >= serial_accept[serial]))
        return 1;
    return 0;
  endfunction

  task automatic stall_case(int hold, int position);
    bit [29:0] writers[$];
    bit is_write[int];
    int fills[$];
    int probes[$];
    int first_serial;
    int last_serial;
    int s;
    int fill_worst;
    int worst;
    int worst_serial;
    int behind;
    int chained;
    bit write_open;
    longint accepted;
    longint released;
    longint start;
    string name;
    string key;
    string note;

    if (position < 0) begin
      name = $sformatf("held %0d cycles, hits behind a second WRITE", hold);
      key = $sformatf("hold_%0d_second_write", hold);
    end else begin
      name = $sformatf("held %0d cycles, hits from %0d cycles behind the WRITE", hold, position);
      key = $sformatf("hold_%0d_gap_%0d", hold, position);
    end
    for (int n = 0; n < STALL_PLACES + 2; n++) writers.push_back(unit_id(60, stall_set + (n >> 2), n & 3));
    stall_set += (STALL_PLACES + 5) / 4;

    // Writers' lines present, so that every WRITE hits
    foreach (writers[n]) void'(lookup(writers[n]));
    wait_ops_idle();

    // Queue filled among hits with fbe_req_ready low
    u_flash.req_ready_pct = 0;
    first_serial = serial_next;
    set_filler(FILL_LOOKUP, bound_hits, 1);
    step(8);
    for (int n = 0; n < STALL_PLACES; n++) begin
      s = write(writers[n], 16'h0001 << n);
      fills.push_back(s);
      is_write[s] = 1;
      start = cycle;
      while (!serial_done.exists(s)) begin
        step(1);
        if (cycle - start > 64)
          bench_fail($sformatf("hit bound behind a stalled merge queue, %s: WRITE %0d of IU %h waited with %0d requests queued",
                               name, n + 1, writers[n], n));
      end
      expect_status(s, ST_OK);
      step(2);
    end
    if (!fbe_req_valid)
      bench_fail($sformatf("hit bound behind a stalled merge queue, %s: no merge request at the port after %0d WRITEs",
                           name, STALL_PLACES));

    // The WRITE that waits, and hits behind it
    s = write(writers[STALL_PLACES], 16'h0001 << STALL_PLACES);
    probes.push_back(s);
    is_write[s] = 1;
    if (position < 0) begin
      s = write(writers[STALL_PLACES + 1], 16'h0001 << (STALL_PLACES + 1));
      probes.push_back(s);
      is_write[s] = 1;
    end
    foreach (stall_hits[i]) void'(queue_op(OP_LOOKUP, stall_hits[i], 16'h0, 32'h0, 1, 0, (i == 0 && position > 0) ? position : 0));

    // Release
    wait_accepted(probes[0], 200);
    accepted = serial_accept[probes[0]];
    while (cycle < accepted + hold - 1) step(1);
    u_flash.req_ready_pct = 100;
    step(1);
    released = cycle;
    if (!fbe_req_ready || released != accepted + hold)
      bench_fail($sformatf("hit bound behind a stalled merge queue, %s: fbe_req_ready %0d at cycle %0d, %0d cycles after the WRITE",
                           name, fbe_req_ready, released, released - accepted));
    step(40);
    filler_kind = FILL_NONE;
    wait_ops_idle(2000);
    last_serial = serial_next - 1;
    foreach (probes[n]) expect_status(probes[n], ST_OK);

    // The WRITE waited
    fill_worst = 0;
    foreach (fills[n]) if (serial_latency[fills[n]] > fill_worst) fill_worst = serial_latency[fills[n]];
    if (serial_latency[probes[0]] <= fill_worst)
      bench_fail($sformatf("hit bound behind a stalled merge queue, %s: the WRITE of IU %h took %0d cycles, no more than the %0d of the WRITEs before it, so it did not wait",
                           name, writers[STALL_PLACES], serial_latency[probes[0]], fill_worst));

    // Hits of the case
    worst = 0;
    worst_serial = -1;
    behind = 0;
    chained = 0;
    for (int n = first_serial; n <= last_serial; n++) begin
      if (is_write.exists(n)) continue;
      if (!serial_latency.exists(n))
        bench_fail($sformatf("hit bound behind a stalled merge queue, %s: operation %0d was not answered", name, n));
      if (stall_chained(n, first_serial)) begin
        chained++;
        continue;
      end
      write_open = serial_accept[n] > accepted && serial_accept[n] < serial_done[probes[0]];
      if (serial_accept[n] > accepted && serial_accept[n] <= released + 8) begin
        note = write_open ? ", accepted while the WRITE was open" : "";
        $display("hit bound behind a stalled merge queue, %s: lookup of IU %h accepted at cycle %0d, response at cycle %0d, %0d cycles%s",
                 name, serial_iu[n], serial_accept[n], serial_done[n], serial_latency[n], note);
      end
      if (write_open) behind++;
      if (serial_latency[n] > worst) begin
        worst = serial_latency[n];
        worst_serial = n;
      end
    end
    $display("hit bound behind a stalled merge queue, %s: WRITE of IU %h accepted at cycle %0d, fbe_req_ready high from cycle %0d, WRITE answered after %0d cycles (%0d at most before it), %0d hits accepted while it was open, %0d chained, worst hit %0d cycles (IU %h accepted at cycle %0d)",
             name, writers[STALL_PLACES], accepted, released, serial_latency[probes[0]], fill_worst, behind, chained, worst,
             serial_iu[worst_serial], serial_accept[worst_serial]);
    if (position == 0 && behind == 0)
      bench_fail($sformatf("hit bound behind a stalled merge queue, %s: no hit was accepted behind the waiting WRITE", name));
    print_figure_int($sformatf("hit_bound_stall_%s_max_cycles", key), worst);
    if (worst > HIT_LATENCY_LIMIT)
      stall_misses.push_back($sformatf("%s, %0d cycles for the hit on IU %h accepted at cycle %0d", name, worst,
                                       serial_iu[worst_serial], serial_accept[worst_serial]));
    if (worst > stall_worst) begin
      stall_worst = worst;
      stall_worst_case = name;
    end

    // Merges back
    u_flash.release_all();
    wait_flash_quiet();
  endtask

  task automatic test_hit_bound_stall();
    int holds[$];
    int positions[$];
    string message;
    holds = '{1, 4, 16, 64};
    positions = '{0, 1, 3, -1};
    start_engine();
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    for (int k = 0; k < 32; k++) bound_hits.push_back(unit_id(30, 60 + (k >> 2), k & 3));
    for (int k = 0; k < 16; k++) stall_hits.push_back(unit_id(31, 60 + (k >> 2), k & 3));
    foreach (bound_hits[i]) void'(lookup(bound_hits[i]));
    foreach (stall_hits[i]) void'(lookup(stall_hits[i]));
    wait_ops_idle();

    foreach (holds[h])
      foreach (positions[p]) stall_case(holds[h], positions[p]);

    u_flash.gate = 1;
    settle();
    $display("hit bound behind a stalled merge queue: worst hit %0d cycles, %s (limit %0d)", stall_worst, stall_worst_case,
             HIT_LATENCY_LIMIT);
    print_figure_int("hit_bound_stall_max_cycles", stall_worst);
    if (stall_misses.size() != 0) begin
      message = "hit bound behind a stalled merge queue exceeded:";
      foreach (stall_misses[i]) message = {message, i == 0 ? " " : "; ", stall_misses[i]};
      bench_fail(message);
    end
  endtask

  //--------------------------------------------------------------------------
  // Lookups accepted just before a completion of their IU

  bit order_watch = 0;
  bit [29:0] order_iu = 0;
  string order_name = "";
  string order_misses[$];
  int order_lookups = 0;

  function string opcode_name(bit [3:0] opcode);
    case (opcode)
      OP_LOOKUP: return "LOOKUP";
      OP_WRITE: return "WRITE";
      OP_UPDATE: return "UPDATE";
      default: return "invalid operation";
    endcase
  endfunction

  // Port events of the watched IU, one line each, in the cycle of the handshake
  function void watch_order();
    op_word_t o;
    rsp_word_t r;
    if (!order_watch) return;
    o = op_word_t'(op_data);
    r = rsp_word_t'(rsp_data);
    if (op_valid && op_ready && o.iu == order_iu)
      $display("lookup order, %s: cycle %0d: %s of IU %h accepted, tag %h", order_name, cycle, opcode_name(o.opcode),
               o.iu, o.tag);
    if (fbe_cpl_valid && fbe_cpl_ready && fbe_cpl_data[61:32] == order_iu)
      $display("lookup order, %s: cycle %0d: completion of IU %h accepted, sequence %0d, new address %h", order_name,
               cycle, order_iu, fbe_cpl_data[63:62], fbe_cpl_data[31:0]);
    if (fbe_req_valid && fbe_req_ready && fbe_req_data[61:32] == order_iu)
      $display("lookup order, %s: cycle %0d: merge request of IU %h taken, sequence %0d, mask %h, old address %h",
               order_name, cycle, order_iu, fbe_req_data[79:78], fbe_req_data[77:62], fbe_req_data[31:0]);
    if (axi_awvalid && axi_awready && axi_awaddr == model.map_base + {8'h0, order_iu, 2'b00})
      $display("lookup order, %s: cycle %0d: map write of IU %h taken (AW)", order_name, cycle, order_iu);
    if (rsp_valid && rsp_ready && !rsp_prejudged && model.open_ops.exists(r.tag) && model.open_ops[r.tag].word.iu == order_iu)
      $display("lookup order, %s: cycle %0d: response to the %s with tag %h taken, status %0d, pending %h, address %h",
               order_name, cycle, opcode_name(model.open_ops[r.tag].word.opcode), r.tag, r.status, r.pending, r.address);
  endfunction

  // The merge of IU X, with sub-unit 0, is held at the back end, and X's line
  // is present or displaced by five other lines of its set. Either way X's
  // operations find its merge in flight, so none of them fetches the line; a
  // lookup of X's neighbour in the line shows afterwards which it was.
  // FIRST (a WRITE of sub-unit 1, an UPDATE, or nothing) and then LOOKUPS
  // lookups of X are shown in consecutive cycles, the last lookup taken in
  // cycle a, and the merge's completion is shown so that it is taken in cycle
  // a + OFFSET. Every lookup was accepted before the completion, so each must
  // return the old address, and the pending sub-units as they were before the
  // commit: sub-unit 0, and sub-unit 1 after the WRITE.
  task automatic order_case(string name, bit [3:0] first, int lookups, int offset, bit present, int set);
    bit [29:0] x;
    bit [31:0] old;
    bit [31:0] committed;
    bit [15:0] pending;
    int serials[$];
    int first_serial;
    int fills;
    int s;
    int prior;
    bit found;
    longint a;
    longint planned;
    rsp_word_t r;
    string note;
    x = unit_id(50, set, 1);
    order_name = name;
    order_iu = x;

    // Merge of X held at the back end
    s = lookup(x);
    wait_done(s);
    old = serial_rsp[s].address;
    prior = u_flash.requests;
    s = write(x, 16'h0001);
    wait_done(s);
    wait_requests(prior + 1);
    if (!present) begin
      for (int t = 51; t <= 55; t++) void'(lookup(unit_id(t, set, 1)));
      wait_ops_idle();
    end
    found = 0;
    foreach (u_flash.pending[i]) begin
      if (u_flash.pending[i].iu == x) begin
        committed = u_flash.pending[i].address;
        found = 1;
      end
    end
    if (!found) bench_fail($sformatf("lookup order, %s: no merge of IU %h is held at the back end", name, x));
    idle_for(16);
    fills = line_fill_count(x);

    // Operations in consecutive cycles, then the completion
    order_watch = 1;
    first_serial = -1;
    if (first == OP_WRITE) first_serial = queue_op(OP_WRITE, x, 16'h0002, 32'h0, 0, 1);
    if (first == OP_UPDATE) first_serial = queue_op(OP_UPDATE, x, 16'h0, fresh_address(), 0, 1);
    for (int i = 0; i < lookups; i++) serials.push_back(queue_op(OP_LOOKUP, x, 16'h0, 32'h0, 0, 1));
    a = cycle + lookups + (first_serial >= 0 ? 1 : 0);
    step(int'(a - cycle) + offset - 1);
    if (!u_flash.release_unit(x)) bench_fail($sformatf("lookup order, %s: the merge of IU %h was not held", name, x));
    wait_sent();
    foreach (serials[i]) wait_done(serials[i]);
    if (first_serial >= 0) wait_done(first_serial);
    step(16);
    order_watch = 0;

    // The case must be the one planned
    if (first_serial >= 0 && serial_accept[first_serial] != a - lookups)
      bench_fail($sformatf("lookup order, %s: the %s was accepted at cycle %0d, planned %0d", name, opcode_name(first),
                           serial_accept[first_serial], a - lookups));
    foreach (serials[i]) begin
      planned = a - lookups + 1 + i;
      if (serial_accept[serials[i]] != planned)
        bench_fail($sformatf("lookup order, %s: lookup %0d was accepted at cycle %0d, planned %0d", name, i,
                             serial_accept[serials[i]], planned));
    end
    if (u_flash.last_accept_cycle != a + offset)
      bench_fail($sformatf("lookup order, %s: the completion was accepted at cycle %0d, planned %0d", name,
                           u_flash.last_accept_cycle, a + offset));
    if (line_fill_count(x) != fills)
      bench_fail($sformatf("lookup order, %s: the line of IU %h was fetched during the case", name, x));

    // Old address and pending sub-units for every lookup
    pending = first == OP_WRITE ? 16'h0003 : 16'h0001;
    foreach (serials[i]) begin
      r = serial_rsp[serials[i]];
      order_lookups++;
      note = r.address == committed ? " (the committed address)" : "";
      if (r.status == ST_OK && r.address == old && r.pending == pending) begin
        $display("lookup order, %s: lookup accepted at cycle %0d, completion at cycle %0d: address %h, pending %h, PASS",
                 name, serial_accept[serials[i]], a + offset, r.address, r.pending);
      end else begin
        $display("lookup order, %s: lookup accepted at cycle %0d, completion at cycle %0d: status %0d, address %h%s, pending %h, where the old address %h, pending %h, is required, FAIL",
                 name, serial_accept[serials[i]], a + offset, r.status, r.address, note, r.pending, old, pending);
        order_misses.push_back($sformatf("%s: lookup accepted at cycle %0d returned %h%s, pending %h, not %h, pending %h",
                                         name, serial_accept[serials[i]], r.address, note, r.pending, old, pending));
      end
    end

    // Follow-up merge of the collected WRITE
    u_flash.release_all();
    wait_flash_quiet();
    idle_for(16);

    // The line was present or displaced as planned
    s = lookup(x ^ 30'd1);
    wait_done(s);
    if (present && line_fill_count(x) != fills)
      bench_fail($sformatf("lookup order, %s: the line of IU %h was not present", name, x));
    if (!present && line_fill_count(x) == fills)
      bench_fail($sformatf("lookup order, %s: the line of IU %h was not displaced", name, x));
  endtask

  task automatic test_lookup_order();
    string message;
    start_engine();
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;

    order_case("WRITE then lookup, line present, completion 1 cycle later", OP_WRITE, 1, 1, 1, 10);
    order_case("WRITE then lookup, line present, completion 2 cycles later", OP_WRITE, 1, 2, 1, 11);
    order_case("UPDATE then lookup, line present, completion 1 cycle later", OP_UPDATE, 1, 1, 1, 12);
    order_case("UPDATE then lookup, line present, completion 2 cycles later", OP_UPDATE, 1, 2, 1, 13);
    order_case("WRITE then two lookups, line present, completion 1 cycle later", OP_WRITE, 2, 1, 1, 14);
    order_case("WRITE then two lookups, line present, completion 2 cycles later", OP_WRITE, 2, 2, 1, 15);
    order_case("WRITE then lookup, line displaced, completion 1 cycle later", OP_WRITE, 1, 1, 0, 20);
    order_case("WRITE then lookup, line displaced, completion 2 cycles later", OP_WRITE, 1, 2, 0, 21);
    order_case("UPDATE then lookup, line displaced, completion 1 cycle later", OP_UPDATE, 1, 1, 0, 22);
    order_case("WRITE then two lookups, line displaced, completion 1 cycle later", OP_WRITE, 2, 1, 0, 23);
    order_case("lookup alone, line present, completion 1 cycle later", 4'h0, 1, 1, 1, 30);
    order_case("lookup alone, line displaced, completion 1 cycle later", 4'h0, 1, 1, 0, 31);

    settle();
    if (order_misses.size() != 0) begin
      message = $sformatf("lookup order: %0d of %0d lookups accepted before a completion did not return the old address:",
                          order_misses.size(), order_lookups);
      foreach (order_misses[i]) message = {message, i == 0 ? " " : "; ", order_misses[i]};
      bench_fail(message);
    end
  endtask

  //--------------------------------------------------------------------------
  // Lookup history: operations of one IU around its completion

  typedef struct {
    bit [3:0] opcode;
    bit [15:0] mask;
    bit [31:0] address;
    int offset;
    int serial;
    longint accepted;
    rsp_word_t response;
  } history_op_t;

  int history_cases = 0;
  int history_wrong = 0;
  int history_unrun = 0;
  string history_misses[$];
  int history_next = 0;
  longint history_offset = 0;
  int history_seen[string];
  bit [29:0] history_hits[$];

  function string history_name(history_op_t o);
    if (o.opcode == OP_WRITE && o.mask == 0) return "WRITE of mask 0";
    return opcode_name(o.opcode);
  endfunction

  function string status_name(bit [1:0] status);
    case (status)
      ST_OK: return "OK";
      ST_BUSY: return "BUSY";
      ST_REFUSED: return "REFUSED";
      default: return "INVALID";
    endcase
  endfunction

  function string history_text(rsp_word_t r);
    return $sformatf("%s %h/%h", status_name(r.status), r.address, r.pending);
  endfunction

  // Response of one operation from the IU's state, which the operation then
  // changes as the interface's response table and Merges say
  function automatic rsp_word_t history_answer(inout unit_state_t s, input history_op_t o);
    rsp_word_t r;
    r = '0;
    r.status = ST_OK;
    if (o.opcode == OP_LOOKUP) begin
      r.address = s.current;
      r.pending = s.inflight ? s.inflight_mask | s.collected : 16'h0;
    end else if (o.opcode == OP_WRITE && o.mask != 0) begin
      if (s.inflight) begin
        s.collected |= o.mask;
      end else begin
        s.inflight = 1;
        s.inflight_mask = o.mask;
      end
      r.address = s.current;
      r.pending = s.inflight_mask | s.collected;
    end else if (o.opcode == OP_UPDATE && s.inflight) begin
      r.status = ST_BUSY;
      r.address = s.current;
      r.pending = s.inflight_mask | s.collected;
    end else if (o.opcode == OP_UPDATE) begin
      s.current = o.address;
      r.address = o.address;
    end else begin
      r.status = ST_INVALID;
    end
    return r;
  endfunction

  // Commit: the completion's address, and a follow-up merge of what was collected
  function automatic void history_commit(inout unit_state_t s, input bit [31:0] address);
    s.current = address;
    s.inflight = s.collected != 0;
    s.inflight_mask = s.collected;
    s.collected = 0;
  endfunction

  // Looks for the commit point among the operations, in acceptance order,
  // that the ordering rules allow and that gives every response seen. Returns
  // it, or -1, and lays the operations out against the allowed point that
  // matches the most responses.
  function automatic int history_point(ref history_op_t ops[$], input unit_state_t start, input bit [31:0] committed,
                                       input longint completion, output string detail);
    unit_state_t s;
    rsp_word_t e;
    longint offset;
    bit allowed;
    bit passed;
    bit same;
    int agreeing;
    int best_agreeing;
    string text;
    best_agreeing = -1;
    detail = "";
    for (int point = 0; point <= ops.size(); point++) begin
      s = start;
      allowed = 1;
      passed = 0;
      agreeing = 0;
      text = "";
      for (int i = 0; i < ops.size(); i++) begin
        offset = ops[i].accepted - completion;
        if (i == point) history_commit(s, committed);
        e = history_answer(s, ops[i]);

        // Accepted 6 or more cycles after the completion: after the commit
        if (i < point && offset >= 6) allowed = 0;

        // Accepted before it, a lookup runs after the commit only behind a
        // WRITE or UPDATE that ran after it and was answered OK or BUSY
        if (i >= point && ops[i].opcode == OP_LOOKUP && offset < 0 && !passed) allowed = 0;
        if (i >= point && ops[i].opcode != OP_LOOKUP && (e.status == ST_OK || e.status == ST_BUSY)) passed = 1;

        same = e.status == ops[i].response.status && e.address == ops[i].response.address &&
               e.pending == ops[i].response.pending;
        if (same) agreeing++;
        text = {text, $sformatf("; %s at %0d: %s", history_name(ops[i]), offset, history_text(ops[i].response))};
        if (!same) text = {text, $sformatf(" where %s is required", history_text(e))};
        else if (e.status != ST_INVALID) text = {text, i < point ? " (before)" : " (after)"};
      end
      if (!allowed) continue;
      if (agreeing == ops.size()) begin
        detail = text;
        return point;
      end
      if (agreeing >= best_agreeing) begin
        best_agreeing = agreeing;
        detail = text;
      end
    end
    return -1;
  endfunction

  function void history_outcome(string name, longint completion, bit right, bit ran, string detail, string reason);
    string verdict;
    history_cases++;
    verdict = right ? "PASS" : "FAIL";
    if (!ran) begin
      history_unrun++;
      verdict = $sformatf("NOT RUN (%s), %s", reason, verdict);
    end
    if (ran && !right) history_wrong++;
    if (!ran) history_misses.push_back({name, ": not run (", reason, ")"});
    else if (!right) history_misses.push_back({name, ": FAIL"});
    $display("lookup history, %s: %s%s, %s", name, completion >= 0 ? $sformatf("completion at cycle %0d", completion) : "no completion",
             detail, verdict);
  endfunction

  // Holds a merge of sub-unit 0 of IU X at the back end and returns the state
  // it leaves, with the address that the merge's completion will carry
  task automatic history_hold(bit [29:0] x, output unit_state_t start, output bit [31:0] committed, output bit found);
    int s;
    int prior;
    s = lookup(x);
    wait_done(s);
    start = '0;
    start.current = serial_rsp[s].address;
    prior = u_flash.requests;
    s = write(x, 16'h0001);
    wait_done(s);
    wait_requests(prior + 1);
    start.inflight = 1;
    start.inflight_mask = 16'h0001;
    found = 0;
    committed = 0;
    foreach (u_flash.pending[i]) begin
      if (u_flash.pending[i].iu == x) begin
        committed = u_flash.pending[i].address;
        found = 1;
      end
    end
  endtask

  // Sends every merge still at the back end and waits until all is quiet
  task automatic history_drain();
    u_flash.gate = 1;
    wait_flash_quiet();
    idle_for(16);
    u_flash.gate = 0;
  endtask

  function history_op_t history_op(byte kind, int writes);
    history_op_t o;
    o = '{default: 0};
    o.serial = -1;
    case (kind)
      "L": o.opcode = OP_LOOKUP;
      "W": begin
        o.opcode = OP_WRITE;
        o.mask = 16'h0002 << writes;
      end
      "Z": o.opcode = OP_WRITE;
      default: begin
        o.opcode = OP_UPDATE;
        o.address = fresh_address();
      end
    endcase
    return o;
  endfunction

  // The merge of IU X, with sub-unit 0, is held at the back end, and X's line
  // is present or displaced by five other lines of its set. The operations
  // KINDS (L lookup, W WRITE of the next sub-unit, U UPDATE, Z WRITE of mask 0)
  // are shown so that each is accepted OFFSETS cycles after the cycle in
  // which the merge's completion is shown to be accepted. With EXACT, the
  // case runs only when every handshake lands in its planned cycle; without
  // it, the completion must fall within 7 cycles of the operations.
  task automatic history_case(string name, string kinds, int offsets[$], bit present = 1, bit exact = 1);
    bit [29:0] x;
    unit_state_t start;
    bit [31:0] committed;
    history_op_t ops[$];
    longint planned;
    longint completion;
    int fills;
    int point;
    int next;
    int writes;
    longint late;
    longint slip;
    bit found;
    bit released;
    bit ran;
    string detail;
    string text;
    string reason;
    x = unit_id(80 + history_next / 240, 8 + history_next % 240, 2);
    history_next++;

    history_hold(x, start, committed, found);
    if (!present) begin
      for (int t = 100; t < 105; t++) void'(lookup(unit_id(t, int'(x[9:2]), 2)));
      wait_ops_idle();
    end
    idle_for(16);
    fills = line_fill_count(x);

    // Operations and completion in their planned cycles
    writes = 0;
    for (int i = 0; i < kinds.len(); i++) begin
      ops.push_back(history_op(kinds[i], writes));
      if (kinds[i] == "W") writes++;
      ops[i].offset = offsets[i];
    end
    planned = cycle + 2 + (offsets[0] < 0 ? -offsets[0] : 0);
    next = 0;
    released = !found;
    while (next < ops.size() || !released) begin
      while (next < ops.size() && planned + ops[next].offset - 1 <= cycle) begin
        ops[next].serial = queue_op(ops[next].opcode, x, ops[next].mask, ops[next].address, 0, 1);
        next++;
      end
      if (!released && planned - 1 <= cycle) begin
        void'(u_flash.release_unit(x));
        released = 1;
      end
      step(1);
    end
    if (found) wait_sent();
    foreach (ops[i]) wait_done(ops[i].serial);
    step(16);

    completion = found ? u_flash.last_accept_cycle : -1;
    foreach (ops[i]) begin
      ops[i].accepted = serial_accept[ops[i].serial];
      ops[i].response = serial_rsp[ops[i].serial];
    end

    // The case must be the one planned
    ran = 1;
    reason = "";
    detail = "";
    if (!found) begin
      ran = 0;
      reason = "no merge held at the back end";
    end else if (present && line_fill_count(x) != fills) begin
      ran = 0;
      reason = "the line was fetched during the case";
    end else if (exact) begin
      // The commit takes one intake cycle, so one operation planned from 0
      // to 5 cycles after the completion may be taken a cycle late, and the
      // operations behind it with it
      slip = 0;
      if (completion != planned) begin
        ran = 0;
        reason = $sformatf("completion planned at cycle %0d", planned);
      end
      foreach (ops[i]) begin
        late = ops[i].accepted - (planned + ops[i].offset);
        if (late < slip || late > 1 || (late > slip && (ops[i].offset < 0 || ops[i].offset > 5))) begin
          ran = 0;
          reason = $sformatf("%s planned at %0d, taken at %0d", history_name(ops[i]), ops[i].offset,
                             ops[i].accepted - completion);
        end
        slip = late;
      end
      if (ran && slip != 0) detail = "; taken one cycle late from the commit's intake cycle";
    end else if (completion < ops[0].accepted - 7 || completion > ops[ops.size() - 1].accepted + 7) begin
      ran = 0;
      reason = "completion more than 7 cycles from the operations";
    end

    point = history_point(ops, start, committed, completion, text);
    detail = {detail, text};
    history_offset = ops[ops.size() - 1].accepted - completion;
    foreach (ops[i])
      if (ops[i].opcode != OP_LOOKUP) history_seen[{history_name(ops[i]), " ", status_name(ops[i].response.status)}]++;
    history_outcome(name, completion, point >= 0, ran, detail, reason);
    history_drain();
  endtask

  // The lookup at each offset from -7 to 7 behind the operations of KINDS,
  // all in consecutive cycles
  task automatic history_sweep(string name, string kinds, bit present = 1, int first = -7, int last = 7);
    int offsets[$];
    bit reached[int];
    string missing;
    for (int d = first; d <= last; d++) begin
      offsets.delete();
      for (int i = 0; i < kinds.len(); i++) offsets.push_back(d - kinds.len() + 1 + i);
      history_case($sformatf("%s, lookup at %0d", name, d), kinds, offsets, present, 1);
      reached[int'(history_offset)] = 1;
    end
    missing = "";
    for (int d = first; d <= last; d++) if (!reached.exists(d)) missing = {missing, $sformatf(" %0d", d)};
    $display("lookup history, %s: lookups taken at %0d to %0d cycles from the completion, except%s", name, first, last,
             missing == "" ? " none" : missing);
  endtask

  // Accepted operations in the cycles from FIRST to LAST: the most in any
  // three consecutive cycles, and the total
  function void history_rate(longint first, longint last, output int most, output int total);
    int n;
    most = 0;
    total = count_between(accept_cycles, first, last);
    for (longint t = first; t + 2 <= last; t++) begin
      n = count_between(accept_cycles, t, t + 2);
      if (n > most) most = n;
    end
  endfunction

  // Hits offered every cycle with nothing waiting must each be taken when shown
  task automatic history_full_rate(string name);
    int serials[$];
    int late;
    for (int i = 0; i < 48; i++)
      serials.push_back(queue_op(OP_LOOKUP, history_hits[i % history_hits.size()], 16'h0, 32'h0, 1, 1));
    wait_ops_idle();
    late = 0;
    foreach (serials[i]) if (serial_accept[serials[i]] != serial_shown[serials[i]]) late++;
    history_outcome(name, -1, late == 0, 1, $sformatf("; 48 hits offered every cycle, %0d taken late", late), "");
  endtask

  // IU Y's merge holds its merge slot at the back end. A WRITE of X, another
  // IU of that slot, waits for the slot, and a WRITE or UPDATE of Y (KIND)
  // then waits behind X's claim, so the SHOWN lookups of Y that follow wait
  // as well, WAITING of them at once. Hits of other IUs are offered every
  // cycle throughout and must respond within 5 cycles. While two or three
  // lookups wait, the intake takes at most two or one operation in any three
  // cycles, and takes some. While four wait it takes none until X's merge,
  // sent after Y's commit, has committed too, and then takes operations again. The WRITE or UPDATE of Y runs
  // after Y's commit, so the lookups behind it see the commit and its effect.
  // With RESET, a core reset ends the case while the lookups wait, and every
  // operation of X and Y must be abandoned. Twelve other slots are held first,
  // with two WRITE operations of other IUs waiting on each, so that the
  // lookups of Y take match table entries that the traffic after the reset
  // does not reach. An entry of the history that the reset leaves taken then
  // stays taken, and the four waiting lookups after the reset cannot all be
  // taken.
  task automatic history_claim_case(string name, byte kind, int waiting, int shown, bit reset = 0);
    bit [29:0] x;
    bit [29:0] y;
    unit_state_t start;
    bit [31:0] committed;
    bit [31:0] x_address;
    history_op_t ops[$];
    rsp_word_t x_expected;
    int x_write;
    int s;
    int prior;
    int point;
    int most;
    int total;
    int resumed;
    int answered;
    longint waited;
    longint start_cycle;
    longint y_completion;
    longint x_completion;
    bit found;
    bit right;
    bit ran;
    string detail;
    string reason;
    y = unit_id(80 + history_next / 240, 8 + history_next % 240, 2);
    x = y ^ (30'd40 << 10);
    history_next++;

    s = lookup(x);
    wait_done(s);
    x_address = serial_rsp[s].address;
    history_hold(y, start, committed, found);
    idle_for(16);
    if (reset) begin
      prior = u_flash.requests;
      for (int k = 0; k < 12; k++) void'(write(unit_id(70, 200 + k, 1), 16'h0001));
      wait_ops_idle();
      wait_requests(prior + 12);
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < 12; k++) void'(write(unit_id(71 + r, 200 + k, 1), 16'h0002));
      while (op_queue.size() != 0 || have_next || op_valid) step(1);
      step(16);
    end

    // X, then Y behind X's claim, then Y's lookups, among hits
    accept_cycles.delete();
    accept_opcodes.delete();
    accept_ns.delete();
    log_accepts = 1;
    strict_hits = 1;
    set_filler(FILL_LOOKUP, history_hits, 1);
    x_write = queue_op(OP_WRITE, x, 16'h0004, 32'h0, 0, 1);
    ops.push_back(history_op(kind, 2));
    for (int i = 0; i < shown; i++) ops.push_back(history_op("L", 0));
    foreach (ops[i]) ops[i].serial = queue_op(ops[i].opcode, y, ops[i].mask, ops[i].address, 0, 1);
    start_cycle = cycle;
    while (!serial_accept.exists(ops[waiting].serial)) begin
      step(1);
      if (cycle - start_cycle > 2000)
        bench_fail($sformatf("lookup history, %s: lookup %0d of Y was not taken within 2000 cycles", name, waiting));
    end
    waited = serial_accept[ops[waiting].serial] + 6;
    step(40);
    right = 1;
    ran = found;
    reason = found ? "" : "no merge held at the back end";

    if (reset) begin
      history_rate(waited, cycle, most, total);
      detail = $sformatf("; %0d operations taken in the %0d cycles before the reset, at most %0d in 3", total,
                         cycle - waited + 1, most);
      if (total == 0 || most > 2) right = 0;

      // The lookups wait behind the WRITE, which waits for the slot, so none is answered
      filler_kind = FILL_NONE;
      core_reset_pulse(12);
      op_queue.delete();
      op_urgent.delete();
      have_next = 0;
      while (core_phase != 0) step(1);
      strict_hits = 0;
      log_accepts = 0;
      answered = serial_done.exists(x_write) ? 1 : 0;
      foreach (ops[i]) if (serial_done.exists(ops[i].serial)) answered++;
      detail = {detail, $sformatf("; %0d of the %0d operations of X and Y answered across the reset", answered,
                                  ops.size() + 1)};
      if (answered != 0) right = 0;
      history_outcome(name, -1, right, ran, detail, reason);

      // Merges from before the reset leave the back end before merges are armed
      history_drain();
      settle();
      arm_merges();
      foreach (history_hits[i]) void'(lookup(history_hits[i]));
      wait_ops_idle();
      history_full_rate("hits after the core reset");
      return;
    end

    // Y's commit lets X take the slot, and Y's operations go on waiting for it
    prior = u_flash.requests;
    void'(u_flash.release_unit(y));
    wait_sent();
    y_completion = u_flash.last_accept_cycle;
    wait_requests(prior + 1);
    step(30);
    if (!u_flash.release_unit(x)) begin
      ran = 0;
      reason = "no merge of X after Y's commit";
    end
    wait_sent();
    x_completion = u_flash.last_accept_cycle;
    wait_done(x_write);
    foreach (ops[i]) wait_done(ops[i].serial);
    while (accept_cycles[accept_cycles.size() - 1] < x_completion) begin
      step(1);
      if (cycle > x_completion + 2000)
        bench_fail($sformatf("lookup history, %s: the intake took nothing in the 2000 cycles after X's completion", name));
    end
    resumed = 0;
    while (accept_cycles[resumed] < x_completion) resumed++;
    resumed = int'(accept_cycles[resumed] - x_completion);
    history_rate(waited, x_completion - 1, most, total);
    filler_kind = FILL_NONE;
    wait_ops_idle();
    strict_hits = 0;
    log_accepts = 0;

    foreach (ops[i]) begin
      ops[i].accepted = serial_accept[ops[i].serial];
      ops[i].response = serial_rsp[ops[i].serial];
      if (i <= waiting && ops[i].accepted >= y_completion) begin
        ran = 0;
        reason = "Y's operations not all taken before its completion";
      end
    end

    // Y's lookups, and the WRITE or UPDATE ahead of them after the commit
    point = history_point(ops, start, committed, y_completion, detail);
    if (point != 0) right = 0;
    if (point > 0) detail = {detail, $sformatf("; the %s of Y ran before Y's commit, ahead of X", history_name(ops[0]))};

    // X's WRITE as the first of a new merge
    x_expected = '0;
    x_expected.status = ST_OK;
    x_expected.address = x_address;
    x_expected.pending = 16'h0004;
    x_expected.tag = serial_rsp[x_write].tag;
    detail = {detail, $sformatf("; WRITE of X: %s", history_text(serial_rsp[x_write]))};
    if (serial_rsp[x_write] != x_expected) begin
      right = 0;
      detail = {detail, $sformatf(" where %s is required", history_text(x_expected))};
    end

    // Intake while the lookups waited, and after X's commit
    detail = {detail, $sformatf("; %0d operations taken in the %0d cycles from %0d to X's completion at %0d, at most %0d in 3, the first %0d cycles after it",
                                total, x_completion - waited, waited, x_completion, most, resumed)};
    if (waiting == 4 && total != 0) right = 0;
    if (waiting < 4 && (total == 0 || most > 4 - waiting)) right = 0;

    history_outcome(name, y_completion, right, ran, detail, reason);
    history_drain();
  endtask

  task automatic test_lookup_history();
    string kinds;
    string message;
    string answers[$];
    int offsets[$];
    int unseen;
    start_engine();
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    for (int k = 0; k < 16; k++) history_hits.push_back(unit_id(90, k >> 2, k & 3));
    foreach (history_hits[i]) void'(lookup(history_hits[i]));
    wait_ops_idle();

    // A lookup 7 cycles before to 7 after the completion, behind nothing or
    // one or two WRITE or UPDATE operations
    history_sweep("lookup alone", "L");
    history_sweep("WRITE then lookup", "WL");
    history_sweep("UPDATE then lookup", "UL");
    history_sweep("WRITE, UPDATE, lookup", "WUL");
    history_sweep("UPDATE, WRITE, lookup", "UWL");
    history_sweep("WRITE then lookup, line displaced", "WL", 0, -3, 3);
    history_sweep("UPDATE then lookup, line displaced", "UL", 0, -3, 3);

    // Two to four lookups in consecutive cycles behind a WRITE, each waiting
    // for the one before it
    for (int n = 2; n <= 4; n++) begin
      kinds = "W";
      for (int i = 0; i < n; i++) kinds = {kinds, "L"};
      for (int d = -4; d <= 2; d++) begin
        offsets.delete();
        for (int i = 0; i <= n; i++) offsets.push_back(d - 1 + i);
        history_case($sformatf("WRITE then %0d lookups, first lookup at %0d", n, d), kinds, offsets, 1, 0);
      end
    end

    // Two, three and four lookups waiting at once
    history_claim_case("two lookups wait behind a WRITE", "W", 2, 2);
    history_claim_case("three lookups wait behind a WRITE", "W", 3, 3);
    history_claim_case("four lookups wait behind a WRITE, a fifth shown", "W", 4, 5);
    history_claim_case("four lookups wait behind an UPDATE, a fifth shown", "U", 4, 5);

    // Core reset while two lookups wait, then traffic
    history_claim_case("core reset while two lookups wait", "W", 2, 2, 1);
    history_claim_case("four lookups wait behind a WRITE after the core reset", "W", 4, 5);
    history_full_rate("hits after the core reset and four waiting lookups");

    // A WRITE of mask 0 ahead has no effect
    history_sweep("WRITE of mask 0 then lookup", "ZL");

    // Each kind of answer ahead of a lookup was seen
    answers = '{"WRITE OK", "UPDATE BUSY", "UPDATE OK", "WRITE of mask 0 INVALID"};
    unseen = 0;
    foreach (answers[i]) begin
      if (!history_seen.exists(answers[i])) begin
        unseen++;
        history_misses.push_back($sformatf("no operation ahead of a lookup answered %s", answers[i]));
      end
      $display("lookup history: %0d operations ahead of a lookup answered %s",
               history_seen.exists(answers[i]) ? history_seen[answers[i]] : 0, answers[i]);
    end

    settle();
    $display("lookup history: %0d cases, %0d pass, %0d fail, %0d not run as planned, %0d kinds of answer not seen",
             history_cases, history_cases - history_wrong - history_unrun, history_wrong, history_unrun, unseen);
    if (history_misses.size() != 0) begin
      message = $sformatf("lookup history: %0d of %0d cases failed or did not run, %0d kinds of answer not seen:",
                          history_wrong + history_unrun, history_cases, unseen);
      foreach (history_misses[i]) message = {message, i == 0 ? " " : "; ", history_misses[i]};
      bench_fail(message);
    end
  endtask

  //--------------------------------------------------------------------------
  // Stage-1 priority and late completions

  task automatic warm_hits(int tag);
    bound_hits.delete();
    bound_hit_next = 0;
    for (int k = 0; k < 16; k++) bound_hits.push_back(unit_id(tag, 60 + (k >> 2), k & 3));
    foreach (bound_hits[i]) void'(lookup(bound_hits[i]));
    wait_ops_idle();
  endtask

  // Resident hits are offered every cycle and one lookup of another line
  // misses. Nothing reserves a slot and no operation loses one before the R
  // beat, so the install in stage 1 two cycles after the beat, and later the
  // replay of the released lookup, each rank above the operation in the port
  // register and take the slot of the hit that it holds. The intake then
  // loses three cycles: the install's slot, the cycle before the install's
  // reserved slot, and the replay's slot. An intake that let the port register
  // go first would hold the install and the replay back until it next fell
  // idle, and no hit would lose a slot.
  task automatic install_priority_case(string name, int set);
    bit [29:0] missed;
    int stream[$];
    int miss;
    int stalls;
    int loser;
    int losers;
    longint beat;
    longint start;
    longint window_end;
    missed = unit_id(44, set, 2);
    u_axi.read_latency_min = 16;
    u_axi.read_latency_max = 16;
    beat_cycles.delete();
    beat_lines.delete();
    log_beats = 1;
    for (int i = 0; i < 4; i++) stream.push_back(bound_hit());
    miss = lookup(missed);
    beat = -1;
    stalls = 0;
    window_end = -1;
    start = cycle;
    forever begin
      step(1);
      if (beat < 0 && beat_cycles.size() != 0) begin
        beat = beat_cycles[0];
        window_end = beat + 24;
      end
      if (beat >= 0 && cycle > beat && op_valid && !op_ready) stalls++;
      if (window_end >= 0 && cycle >= window_end) break;
      if (cycle - start > 200) bench_fail($sformatf("stage-1 priority, %s: no R beat within 200 cycles", name));
      if (op_queue.size() == 0 && !have_next) stream.push_back(bound_hit());
    end
    log_beats = 0;
    foreach (stream[i]) wait_done(stream[i]);
    wait_done(miss);
    wait_ops_idle();
    u_axi.read_latency_min = 4;
    u_axi.read_latency_max = 12;

    // The port register's hits in the install's and the replay's cycles lost
    // their slots, and so did no other hit. Each lost slot also delays the hit
    // behind, which issues from the skid buffer a cycle later, so four hits
    // take 5 cycles.
    loser = -1;
    losers = 0;
    foreach (stream[i]) begin
      if (serial_accept[stream[i]] == beat + 1) loser = stream[i];
      if (serial_accept[stream[i]] <= beat) expect_first_cycle(stream[i], $sformatf("stage-1 priority, %s", name));
      if (serial_latency[stream[i]] == 5) losers++;
      if (serial_latency[stream[i]] > 5 || (serial_accept[stream[i]] <= beat && serial_latency[stream[i]] != 4))
        bench_fail($sformatf("stage-1 priority, %s: the hit accepted at cycle %0d responded after %0d cycles", name,
                             serial_accept[stream[i]], serial_latency[stream[i]]));
    end
    if (beat_cycles.size() != 1 || beat_lines[0] != 28'(missed >> 2))
      bench_fail($sformatf("stage-1 priority, %s: %0d R beats where one of line %h was expected", name, beat_cycles.size(),
                           28'(missed >> 2)));
    if (loser < 0) bench_fail($sformatf("stage-1 priority, %s: no hit was accepted in cycle %0d, after the R beat", name, beat + 1));
    $display("stage-1 priority, %s: R beat at cycle %0d, hit accepted at cycle %0d responded after %0d cycles, %0d hits took 5 cycles, miss accepted at cycle %0d answered at cycle %0d, %0d intake cycles lost",
             name, beat, serial_accept[loser], serial_latency[loser], losers, serial_accept[miss], serial_done[miss], stalls);
    if (serial_latency[loser] != 5) begin
      $display("stage-1 priority, %s: the install did not take the port register's slot in cycle %0d, FAIL", name, beat + 2);
      priority_misses++;
    end
    if (losers != 4) begin
      $display("stage-1 priority, %s: %0d hits took 5 cycles where the install and the replay delay two each, FAIL", name,
               losers);
      priority_misses++;
    end
    if (stalls != 3) begin
      $display("stage-1 priority, %s: %0d intake cycles lost to one install and one replay where 3 are expected, FAIL", name,
               stalls);
      priority_misses++;
    end
    if (serial_rsp[miss].status != ST_OK) bench_fail($sformatf("stage-1 priority, %s: the missed lookup was not answered OK", name));
  endtask

  // Sixteen merges of bank 0 complete back to back while lookups of bank 0
  // are offered every cycle. Each commit needs a read and a write of the bank,
  // and the lookups keep its write buffer from draining, so commits fall
  // behind and the intake must stop until the oldest waiting completion
  // reaches stage 1. Lookups of the committed IUs are judged by the 6-cycle
  // rule as they go.
  task automatic late_completion_case();
    bit [29:0] bank_units[$];
    int prior;
    int stalls;
    longint start;
    for (int k = 0; k < 32; k++) bank_units.push_back(unit_id(46, 150 + k, 0));
    foreach (bank_units[i]) void'(lookup(bank_units[i]));
    wait_ops_idle();
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    prior = u_flash.requests;
    for (int k = 0; k < 16; k++) void'(write(bank_units[k], 16'h0010 << (k % 4)));
    wait_ops_idle();
    wait_requests(prior + 16);
    idle_for(16);

    prior = u_flash.accepted;
    set_filler(FILL_LOOKUP, bank_units, 0);
    step(12);
    u_flash.cpl_gap = 0;
    u_flash.release_all();
    stalls = 0;
    start = cycle;
    while (u_flash.accepted < prior + 16 || cycle < start + 40) begin
      step(1);
      if (op_valid && !op_ready) stalls++;
      if (cycle - start > 2000) bench_fail("stage-1 priority, late completions: the completions were not all accepted");
    end
    filler_kind = FILL_NONE;
    wait_ops_idle();
    $display("stage-1 priority, late completions: %0d completions of bank 0 among lookups of bank 0, %0d intake cycles lost in cycles %0d to %0d",
             u_flash.accepted - prior, stalls, start, cycle);
  endtask

  task automatic test_stage1_order();
    start_engine();
    u_flash.gate = 0;
    warm_hits(32);
    install_priority_case("install and replay among hits", 140);
    install_priority_case("install and replay among hits, second line", 141);
    late_completion_case();
    u_flash.release_all();
    u_flash.gate = 1;
    settle();
    if (priority_misses != 0)
      bench_fail($sformatf("stage-1 priority: %0d checks failed, an install or replay went behind the port register", priority_misses));
  endtask

  //--------------------------------------------------------------------------
  // Register reset alone during register accesses

  // Lookups shown every cycle from the rise of reg_rst_n until after the
  // register block's reset ends: hits, and misses, whose fills use the map
  // base that the core kept. Responses of fill waiters go ahead of the hits
  // here, so the hit latency is measured, not judged.
  function void ops_across_reg_reset(bit [29:0] hits[$]);
    for (int i = 0; i < 20; i++) begin
      if (i % 5 == 4) void'(queue_op(OP_LOOKUP, unit_id(70 + i / 5, 250, i & 3), 16'h0, 32'h0, 0, 1));
      else void'(queue_op(OP_LOOKUP, hits[i], 16'h0, 32'h0, 1, 1));
    end
  endfunction

  // Core cycles from now to a register reset asserted DELAY ns after the
  // given number of reg_clk rising edges, at the latest
  function int reg_reset_lead(int edges, real delay);
    return int'($ceil((edges * 2.0 * reg_half_ns + delay) / period_ns));
  endfunction

  task automatic test_reg_reset();
    bit [29:0] working[$];
    bit [29:0] crowding[$];
    bit [29:0] hits[$];
    bit aborted;
    int accepted_before;
    bit enabled_after;
    power_on();

    // A map base write cut by a register reset: the core holds all or none
    reg_set(REG_MAP_BASE_LO, MAP_BASE_A[31:0]);
    reg_set(REG_MAP_BASE_HI, {24'h0, MAP_BASE_A[39:32]});
    wait_status(0, 1);
    fork
      begin
        reg_write(REG_MAP_BASE_LO, MAP_BASE_B[31:0] ^ 32'h7FFF_FFF0, aborted);
      end
      begin
        repeat (2) @(posedge reg_clk);
        #(1.1);
        reg_abort = 1;
        reg_rst_n = 0;
      end
    join
    repeat (6) @(posedge reg_clk);
    #(1.3);
    reg_rst_n = 1;
    reg_abort = 0;
    reg_grace = 3;
    reg_check(REG_ID);
    reg_check(REG_CTRL);
    reg_check(REG_MAP_BASE_LO);
    u_axi.bases = '{MAP_BASE_A, {MAP_BASE_A[39:32], MAP_BASE_B[31:0] ^ 32'h7FFF_FFF0}, 40'h0};
    model.map_base = MAP_BASE_A;
    reg_set(REG_CTRL, 32'h1);
    for (int k = 0; k < 16; k++) void'(lookup(unit_id(2, k, 0)));
    wait_ops_idle();
    if (u_axi.bases.size() != 1) bench_fail("no fill after the cut map base write");
    $display("map base after the cut write: %h", u_axi.bases[0]);

    // Proper configuration
    reconfigure(MAP_BASE_A);
    arm_merges();
    for (int k = 0; k < 256; k++) working.push_back(unit_id(8, k >> 2, k & 3));
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < 16; k++) crowding.push_back(unit_id(24 + t, k >> 1, k & 1));
    for (int k = 0; k < 20; k++) hits.push_back(unit_id(9, 180 + k, 0));
    foreach (hits[i]) void'(lookup(hits[i]));
    wait_ops_idle();
    u_flash.latency_min = 10;
    u_flash.latency_max = 80;
    u_axi.read_latency_min = 60;
    u_axi.read_latency_max = 100;
    pool = {working, crowding};
    filler_kind = FILL_RANDOM;
    step(500);

    // Register reset during a counter fetch; the core keeps running with its
    // configuration and counters
    wait_mid_traffic(5000, reg_reset_lead(3, 0.7));
    accepted_before = accepted_total;
    fork
      begin
        bit [31:0] ignored;
        int latency;
        reg_access(0, REG_COUNTERS + 4 * CNT_LOOKUPS, 0, ignored, latency, aborted);
      end
      begin
        repeat (3) @(posedge reg_clk);
        #(0.7);
        expect_mid_traffic("register reset");
        reg_abort = 1;
        reg_rst_n = 0;
      end
    join
    repeat (8) @(posedge reg_clk);
    #(2.2);
    reg_rst_n = 1;
    hit_latency_max = 0;
    ops_across_reg_reset(hits);
    @(negedge reg_clk);
    reg_abort = 0;
    reg_positioned = 1;
    reg_grace = 3;
    reg_check(REG_COUNTERS + 4 * CNT_LOOKUPS);
    if (accepted_total == accepted_before) bench_fail("the core stopped taking operations during a register reset");
    reg_check(REG_CTRL);
    reg_check(REG_MAP_BASE_LO);
    reg_check(REG_STATUS);
    for (int i = 0; i < COUNTERS; i++) reg_check(12'(REG_COUNTERS + 4 * i));
    step(300);
    print_figure_int("mixed_hit_latency_max_cycles", hit_latency_max);
    settle();
    reconfigure(MAP_BASE_A);

    // Register reset during a write of CTRL.ENABLE = 0: the core ends up with
    // either value, and keeps it
    filler_kind = FILL_RANDOM;
    step(200);
    wait_mid_traffic(5000, reg_reset_lead(2, 1.9));
    enable_changing = 1;
    fork
      begin
        reg_write(REG_CTRL, 32'h0, aborted);
      end
      begin
        repeat (2) @(posedge reg_clk);
        #(1.9);
        expect_mid_traffic("register reset");
        reg_abort = 1;
        reg_rst_n = 0;
      end
    join
    repeat (5) @(posedge reg_clk);
    #(0.4);
    reg_rst_n = 1;
    @(negedge reg_clk);
    reg_abort = 0;
    reg_positioned = 1;
    reg_grace = 3;
    reg_check(REG_ID);
    step(100);
    accepted_before = accepted_total;
    step(300);
    enabled_after = accepted_total != accepted_before;
    accepted_before = accepted_total;
    step(300);
    if (enabled_after != (accepted_total != accepted_before))
      bench_fail("CTRL.ENABLE changed in the core long after the register reset");
    $display("CTRL.ENABLE after the cut write: %0d", enabled_after);
    filler_kind = FILL_NONE;
    core_enable = enabled_after;
    enable_changing = 0;
    if (enabled_after) begin
      wait_ops_idle();
    end else begin
      reg_set(REG_CTRL, 32'h1);
      wait_ops_idle();
    end
    settle();
    reconfigure(MAP_BASE_A);
    filler_kind = FILL_RANDOM;
    step(500);
    settle();
  endtask

  //--------------------------------------------------------------------------
  // Register map, opcodes, statuses and completion corner cases

  task automatic test_protocol();
    bit [29:0] x;
    bit [29:0] y;
    int s;
    int prior;
    bit [31:0] value;
    bit [1:0] seq;
    power_on();

    // Register map
    reg_check(REG_ID);
    reg_set(REG_ID, 32'h0);
    reg_check(REG_ID);
    reg_check(REG_CTRL);
    reg_check(REG_MAP_BASE_LO);
    reg_check(REG_MAP_BASE_HI);
    reg_check(REG_CMD);
    reg_check(12'h018);
    reg_set(12'h018, 32'hFFFF_FFFF);
    reg_check(12'h018);
    reg_check(12'h01C);
    reg_check(12'h040);
    reg_set(12'h7FC, 32'h1234_5678);
    reg_check(12'h7FC);
    reg_check(12'hFFC);
    reg_set(REG_MAP_BASE_LO, 32'hFFFF_FFFF);
    reg_check(REG_MAP_BASE_LO);
    reg_set(REG_MAP_BASE_HI, 32'hFFFF_FFFF);
    reg_check(REG_MAP_BASE_HI);
    reg_set(REG_CTRL, 32'hFFFF_FFFE);
    reg_check(REG_CTRL);
    wait_status(0, 1);
    reg_check(REG_STATUS);

    // Back-to-back accesses
    reg_chain = 1;
    reg_check(REG_ID);
    reg_check(REG_MAP_BASE_HI);
    reg_set(REG_MAP_BASE_LO, MAP_BASE_A[31:0]);
    reg_set(REG_MAP_BASE_HI, {24'h0, MAP_BASE_A[39:32]});
    reg_check(REG_MAP_BASE_LO);
    reg_chain = 0;
    reg_check(REG_MAP_BASE_HI);
    for (int i = 0; i < COUNTERS; i++) reg_check(12'(REG_COUNTERS + 4 * i), 1);
    reg_set(REG_COUNTERS, 32'h55);
    reg_check(REG_COUNTERS, 1);

    // Operations wait at the port while the engine is disabled
    x = unit_id(12, 3, 2);
    y = unit_id(13, 3, 2);
    s = lookup(x);
    step(200);
    if (serial_accept.exists(s)) bench_fail("an operation was accepted while CTRL.ENABLE is 0");
    reg_set(REG_CTRL, 32'h1);
    wait_done(s);

    // Not armed
    s = write(x, 16'h00FF);
    expect_status(s, ST_REFUSED);
    s = update(y);
    expect_status(s, ST_OK);
    u_flash.send_made_up(x, 2'd1, fresh_address());
    u_flash.send_made_up(y, 2'd1, fresh_address());
    wait_sent();

    // Invalid opcodes and empty writes, and fields an opcode does not use
    void'(queue_op(4'h0, x, 16'hFFFF, 32'hFFFF_FFFF));
    void'(queue_op(4'h4, x));
    void'(queue_op(4'h7, y, 16'h1));
    void'(queue_op(4'hF, x));
    void'(queue_op(OP_WRITE, x, 16'h0, 32'h1234));
    void'(queue_op(OP_LOOKUP, y, 16'hABCD, 32'hFFFF_0000));
    void'(queue_op(OP_UPDATE, y, 16'h00FF, fresh_address()));
    void'(queue_op(OP_LOOKUP, y));
    wait_ops_idle();
    settle();

    // Merges: collection, BUSY, wrong and repeated completions, follow-up
    arm_merges();
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    u_flash.log_requests = 1;
    void'(write(x, 16'h0003));
    void'(write(x, 16'h0030));
    void'(lookup(x));
    s = update(x);
    expect_status(s, ST_BUSY);
    wait_ops_idle();
    wait_requests(1);
    step(20);
    reg_read(REG_STATUS, value);
    if (value[2] != 1) bench_fail("STATUS.IDLE is 0 with only a merge held by the flash back end");
    seq = u_flash.request_log[0][79:78];
    u_flash.send_made_up(x, seq + 2'd2, fresh_address());
    u_flash.send_made_up(x ^ (30'h5 << 10), seq, fresh_address());
    u_flash.send_made_up(y, seq, fresh_address());
    wait_sent();
    void'(lookup(x));
    wait_ops_idle();
    release_and_wait(x);
    u_flash.send_made_up(x, seq, u_flash.recent[u_flash.recent.size() - 1].address);
    wait_sent();
    wait_requests(2);
    if (u_flash.request_log[1][77:62] != 16'h0030) bench_fail("follow-up merge does not carry the collected mask");
    void'(lookup(x));
    s = update(x);
    expect_status(s, ST_BUSY);
    release_and_wait(x);
    u_flash.send_made_up(x, seq + 2'd1, fresh_address());
    wait_sent();
    s = update(x);
    expect_status(s, ST_OK);
    void'(lookup(x));
    s = write(x, 16'h8000);
    void'(lookup(x));
    wait_ops_idle();
    u_flash.log_requests = 0;
    u_flash.gate = 1;
    settle();

    // Merge requests held at the port: WRITEs that hit and start merges wait
    // for room in the request queue, and every request goes out once the port
    // moves
    for (int k = 0; k < 12; k++) void'(lookup(unit_id(17, 40 + k, k & 3)));
    wait_ops_idle();
    u_flash.req_ready_pct = 0;
    prior = u_flash.requests;
    for (int k = 0; k < 12; k++) void'(write(unit_id(17, 40 + k, k & 3), 16'h0001 << k));
    step(300);
    u_flash.req_ready_pct = 100;
    wait_ops_idle();
    wait_requests(prior + 12, 2000);
    u_flash.release_all();
    settle();

    // One fill for a line that four lookups miss together
    prior = u_axi.ar_count;
    for (int j = 0; j < 4; j++) void'(lookup(unit_id(14, 9, j)));
    for (int j = 0; j < 4; j++) void'(lookup(unit_id(14, 9, j)));
    wait_ops_idle();
    if (u_axi.ar_count - prior != 1) bench_fail($sformatf("%0d fills for one line missed together", u_axi.ar_count - prior));

    // Error responses and read data out of order
    u_axi.read_error_pct = 100;
    u_axi.write_error_pct = 100;
    u_axi.read_out_of_order = 1;
    u_axi.read_latency_min = 5;
    u_axi.read_latency_max = 60;
    u_axi.write_latency_min = 1;
    u_axi.write_latency_max = 40;
    for (int k = 0; k < 32; k++) begin
      void'(lookup(unit_id(15, 20 + k, 0)));
      void'(update(unit_id(15, 20 + k, 1)));
    end
    wait_ops_idle();
    settle();
    u_axi.read_error_pct = 0;
    u_axi.write_error_pct = 0;

    // Operations released from a fill wait for room in a full response queue
    u_axi.read_latency_min = 80;
    u_axi.read_latency_max = 80;
    rsp_hold = 1;
    for (int k = 0; k < 16; k++) void'(lookup(unit_id(16, 60 + k, k & 3)));
    for (int k = 0; k < 48; k++) void'(lookup(unit_id(14, 9, k & 3)));
    step(400);
    rsp_hold = 0;
    wait_ops_idle();
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 12;

    // UPDATEs that waited for a merge slot are released by its commit while
    // the response queue is full, and wait there for room
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    for (int k = 0; k < 6; k++) begin
      void'(lookup(unit_id(19, 70 + k, 1)));
      void'(lookup(unit_id(20, 70 + k, 1)));
    end
    wait_ops_idle();
    prior = u_flash.requests;
    for (int k = 0; k < 6; k++) void'(write(unit_id(19, 70 + k, 1), 16'h0100));
    wait_ops_idle();
    wait_requests(prior + 6);
    for (int k = 0; k < 6; k++) void'(update(unit_id(20, 70 + k, 1)));
    step(30);
    rsp_hold = 1;
    for (int k = 0; k < 5; k++) void'(lookup(unit_id(17, 40 + k, k & 3)));
    step(30);
    for (int k = 0; k < 6; k++) void'(u_flash.release_unit(unit_id(19, 70 + k, 1)));
    step(100);
    rsp_hold = 0;
    wait_ops_idle(2000);
    u_flash.gate = 1;
    settle();

    // Responses under back-pressure keep their order per IU
    rsp_ready_pct = 25;
    for (int r = 0; r < 40; r++) begin
      void'(lookup(unit_id(15, 20 + r % 6, 0)));
      if (r % 5 == 0) void'(update(unit_id(15, 20 + r % 6, 0)));
      if (r % 7 == 0) void'(write(unit_id(15, 20 + r % 6, 0), random_mask()));
    end
    wait_ops_idle();
    rsp_ready_pct = 100;
    settle();
  endtask

  //--------------------------------------------------------------------------
  // Counterexamples of the protocol models, one scenario each

  function bit [29:0] next_request_unit(bit [9:0] slot, int from);
    for (int i = from; i < u_flash.request_log.size(); i++)
      if (u_flash.request_log[i][41:32] == slot) return u_flash.request_log[i][61:32];
    return '1;
  endfunction

  task automatic test_murphi();
    bit [29:0] a;
    bit [29:0] b;
    bit [29:0] c;
    bit [29:0] f1;
    bit [29:0] f2;
    bit [27:0] line;
    int prior;
    int from;
    int s1;
    int s2;
    longint accepted_at;
    start_engine();
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    u_flash.log_requests = 1;

    // M1: a fill of A's line is in flight when UPDATE A commits and UPDATE B
    // would displace it; A's map write is held in the journal
    a = unit_id(20, 11, 0);
    b = unit_id(21, 11, 0);
    c = unit_id(20, 11, 1);
    line = 28'(a >> 2);
    u_axi.read_latency_min = 150;
    u_axi.read_latency_max = 150;
    prior = u_axi.line_fills.exists(line) ? u_axi.line_fills[line] : 0;
    void'(lookup(c));
    wait_line_fill(line, prior);
    u_axi.awready_hold = 1;
    void'(update(a));
    s1 = update(b);
    void'(lookup(a));
    step(300);
    u_axi.awready_hold = 0;
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 12;
    wait_ops_idle();
    void'(lookup(a));
    void'(lookup(b));
    settle();

    // M2: displacing a committed record drops the displaced IU's line
    a = unit_id(20, 12, 2);
    b = unit_id(21, 12, 2);
    void'(lookup(b));
    wait_ops_idle();
    void'(update(b));
    void'(update(a));
    void'(lookup(b));
    wait_ops_idle();
    void'(update(b));
    void'(write(a, 16'h0101));
    void'(lookup(b));
    wait_ops_idle();
    u_flash.release_all();
    settle();

    // M3: the refill of a displaced IU waits for its map write
    a = unit_id(20, 13, 1);
    b = unit_id(21, 13, 1);
    u_axi.write_latency_min = 300;
    u_axi.write_latency_max = 300;
    void'(update(b));
    void'(update(a));
    void'(lookup(b));
    wait_ops_idle();
    u_axi.write_latency_min = 2;
    u_axi.write_latency_max = 8;
    settle();

    // M6: a slot waiter keeps its claim while released and about to run, so
    // a WRITE of the holder landing in that window waits behind it
    for (int d = 0; d <= 7; d++) begin
      a = unit_id(23, (60 + 17 * d) & 255, 3);
      b = unit_id(22, (60 + 17 * d) & 255, 3);
      void'(lookup(a));
      void'(lookup(b));
      wait_ops_idle();
      from = u_flash.request_log.size();
      void'(write(b, 16'h0001));
      wait_ops_idle();
      wait_requests(from + 1);
      s1 = write(a, 16'h0002);
      step(20);
      if (!u_flash.release_unit(b)) bench_fail("no merge of the slot holder to release");
      for (int t = 0; t < d; t++) step(1);
      s2 = queue_op(OP_WRITE, b, 16'h0004, 32'h0, 0, 1);
      wait_sent();
      wait_done(s1);
      wait_requests(from + 2);
      if (next_request_unit(b[9:0], from + 1) != a)
        bench_fail($sformatf("slot %h: a write of the holder %h went ahead of the waiter %h (offset %0d)", b[9:0], b, a, d));
      u_flash.release_all();
      wait_done(s2);
      wait_ops_idle();
      step(10);
      u_flash.release_all();
      settle(0);
    end

    // M6 with a third IU: a WRITE of C landing in the same window also waits
    // behind the waiter
    for (int d = 0; d <= 7; d++) begin
      a = unit_id(23, (70 + 29 * d) & 255, 2);
      b = unit_id(22, (70 + 29 * d) & 255, 2);
      c = unit_id(24, (70 + 29 * d) & 255, 2);
      void'(lookup(a));
      void'(lookup(b));
      void'(lookup(c));
      wait_ops_idle();
      from = u_flash.request_log.size();
      void'(write(b, 16'h0001));
      wait_ops_idle();
      wait_requests(from + 1);
      s1 = write(a, 16'h0002);
      step(20);
      if (!u_flash.release_unit(b)) bench_fail("no merge of the slot holder to release");
      for (int t = 0; t < d; t++) step(1);
      s2 = queue_op(OP_WRITE, c, 16'h0004, 32'h0, 0, 1);
      wait_sent();
      wait_done(s1);
      wait_requests(from + 2);
      if (next_request_unit(b[9:0], from + 1) != a)
        bench_fail($sformatf("slot %h: a write of %h went ahead of the waiter %h (offset %0d)", b[9:0], c, a, d));
      u_flash.release_all();
      wait_done(s2);
      wait_ops_idle();
      step(10);
      u_flash.release_all();
      settle(0);
    end

    // P1: an UPDATE of another IU right behind a WRITE that starts a merge
    for (int g = 0; g <= 4; g++) begin
      a = unit_id(24, 22 + g, 0);
      b = unit_id(25, 22 + g, 0);
      void'(lookup(a));
      void'(lookup(b));
      wait_ops_idle();
      s1 = queue_op(OP_WRITE, a, 16'h0F00);
      s2 = queue_op(OP_UPDATE, b, 16'h0, fresh_address(), 0, 0, g);
      wait_done(s1);
      step(30);
      if (serial_done.exists(s2)) bench_fail($sformatf("UPDATE of %h ran while %h held the slot (gap %0d)", b, a, g));
      release_and_wait(a);
      accepted_at = u_flash.last_accept_cycle;
      wait_done(s2);
      if (serial_done[s2] <= accepted_at) bench_fail($sformatf("UPDATE of %h finished before %h committed", b, a));
      void'(lookup(a));
      void'(lookup(b));
      wait_ops_idle();
    end
    settle();

    // P2: a WRITE of another IU entering right behind the holder's commit
    for (int d = 0; d <= 7; d++) begin
      a = unit_id(27, 30 + d, 1);
      b = unit_id(26, 30 + d, 1);
      void'(lookup(a));
      void'(lookup(b));
      wait_ops_idle();
      void'(write(b, 16'h0010));
      wait_ops_idle();
      from = u_flash.request_log.size();
      if (!u_flash.release_unit(b)) bench_fail("no merge of the slot holder to release");
      for (int t = 0; t < d; t++) step(1);
      s1 = queue_op(OP_WRITE, a, 16'h0020, 32'h0, 0, 1);
      wait_done(s1, 400);
      wait_requests(from + 1, 400);
      u_flash.release_all();
      wait_ops_idle();
    end
    settle();

    // P3: a lookup of a line around the cycle its fill is installed
    u_axi.read_latency_min = 20;
    u_axi.read_latency_max = 20;
    for (int d = 0; d <= 19; d++) begin
      c = unit_id(20'hA5A5A ^ d, 140 + d, 0);
      a = unit_id(20'hA5A5A ^ d, 140 + d, 1);
      line = 28'(c >> 2);
      for (int w = 0; w < d % 4; w++) void'(lookup(unit_id(20'h5A5A5 ^ w, 140 + d, 2)));
      wait_ops_idle();
      void'(lookup(c));
      wait_line_fill(line, 0);
      step(10 + d);
      void'(queue_op(OP_LOOKUP, a, 16'h0, 32'h0, 0, 1));
      wait_ops_idle();
      void'(lookup(a));
      void'(lookup(c));
      wait_ops_idle();
      if (u_axi.line_fills[line] != 1)
        bench_fail($sformatf("line %h filled %0d times (lookup offset %0d)", line, u_axi.line_fills[line], d));
    end
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 12;
    settle();

    // P5: displacement with the displaced IU's line present and a lookup of it
    // right behind, after foreign commits stole intake cycles
    for (int g = 0; g <= 2; g++) begin
      a = unit_id(29, 50 + g, 2);
      b = unit_id(30, 50 + g, 2);
      f1 = unit_id(29, 60 + g, 0);
      f2 = unit_id(29, 60 + g, 1);
      void'(lookup(a));
      void'(lookup(f1));
      void'(lookup(f2));
      wait_ops_idle();
      void'(write(a, 16'h0003));
      void'(write(f1, 16'h0003));
      void'(write(f2, 16'h0003));
      wait_ops_idle();
      void'(u_flash.release_unit(f1));
      void'(u_flash.release_unit(f2));
      void'(u_flash.release_unit(a));
      wait_sent();
      step(10);
      void'(queue_op(OP_UPDATE, b, 16'h0, fresh_address(), 0, 1));
      void'(queue_op(OP_LOOKUP, a, 16'h0, 32'h0, 0, 1, g));
      wait_ops_idle();
    end
    settle();
  endtask

  //--------------------------------------------------------------------------
  // Map writes to a DRAM controller that raises awready and wready only after
  // a cycle in which both valids were high

  task automatic test_axi_w_first();
    bit [29:0] working[$];
    int prior;
    start_engine();
    u_axi.ready_after_both = 1;
    for (int k = 0; k < 64; k++) working.push_back(unit_id(5, k >> 2, k & 3));
    foreach (working[i]) void'(lookup(working[i]));
    wait_ops_idle();

    // WRITEs, UPDATEs and lookups of cached IUs, with merges completing
    u_flash.latency_min = 10;
    u_flash.latency_max = 40;
    prior = u_axi.w_count;
    for (int round = 0; round < 4; round++)
      foreach (working[i]) begin
        case ((i + round) % 4)
          0: void'(write(working[i], random_mask()));
          1: void'(update(working[i]));
          default: void'(lookup(working[i], 1));
        endcase
      end
    wait_ops_idle();
    settle();
    if (u_axi.w_count - prior < 64) bench_fail($sformatf("only %0d map writes completed", u_axi.w_count - prior));

    // The map in DRAM, read back through fills after a core reset
    core_reset_pulse(8);
    while (core_phase != 0) step(1);
    arm_merges();
    foreach (working[i]) void'(lookup(working[i]));
    wait_ops_idle();
    settle();
    print_figure_int("map_writes", u_axi.w_count);
  endtask

  //--------------------------------------------------------------------------
  // Map base change by the documented firmware sequence while the flash back
  // end holds a merge, whose completion arrives 0 to 9 reg_clk cycles into
  // the write of MAP_BASE_LO

  localparam bit [39:0] MOVE_BASE_A = 40'h5D_BD50_B070;
  localparam bit [39:0] MOVE_BASE_B = 40'h7A_B8B5_29C0;

  task automatic base_change_case(int offset, bit [39:0] from, bit [39:0] to);
    bit [29:0] x;
    bit [31:0] committed;
    bit [31:0] held;
    int prior;
    int prior_commits;
    int s;
    x = 30'h2539_2413 + 30'(offset << 12);
    void'(lookup(x));
    wait_ops_idle();
    u_flash.gate = 0;
    prior = u_flash.requests;
    s = write(x, 16'h0F0F);
    expect_status(s, ST_OK);
    wait_requests(prior + 1);
    step(20);

    // Firmware: disable, wait for idle, copy the map, move the base
    reg_set(REG_CTRL, 32'h0);
    wait_status(2, 1);
    u_axi.copy_map(from, to);
    u_axi.bases = '{to};
    model.map_base = to;
    prior = u_flash.accepted;
    prior_commits = u_flash.committed;
    fork
      begin
        bit aborted;
        reg_write(REG_MAP_BASE_LO, to[31:0], aborted);
        if (aborted) bench_fail("write of MAP_BASE_LO cut short");
        u_axi.bases = '{to};
        model.map_base = to;
      end
      begin
        @(negedge reg_clk);
        repeat (offset) @(posedge reg_clk);
        if (!u_flash.release_unit(x)) bench_fail($sformatf("no merge of IU %h is held by the flash model", x));
      end
    join
    reg_set(REG_MAP_BASE_HI, {24'h0, to[39:32]});
    if (u_flash.accepted != prior) bench_fail("the completion was accepted before CTRL.ENABLE returned to 1");
    reg_set(REG_CTRL, 32'h1);
    wait_sent();
    committed = u_flash.recent.size() != 0 ? u_flash.recent[u_flash.recent.size() - 1].address : 0;
    if (u_flash.committed != prior_commits + 1 || u_flash.recent[u_flash.recent.size() - 1].iu != x)
      bench_fail($sformatf("the completion of IU %h held through the base change did not commit", x));
    u_flash.gate = 1;
    settle();
    held = u_axi.read_word(38'((to + 40'(4 * x)) >> 2));
    if (held != committed)
      bench_fail($sformatf("the map at the new base %h holds %h for IU %h, not its committed address %h", to, held, x,
                           committed));

    // After a core reset the cache is empty and the lookup reads the new map
    core_reset_pulse(8);
    while (core_phase != 0) step(1);
    s = lookup(x);
    wait_done(s);
    if (serial_rsp[s].address != committed)
      bench_fail($sformatf("lookup of IU %h after the base change and a core reset returned %h, not %h", x,
                           serial_rsp[s].address, committed));
    arm_merges();
    settle();
    $display("base change with the completion %0d reg_clk cycles into MAP_BASE_LO: IU %h at %h", offset, x, committed);
  endtask

  task automatic test_base_change();
    start_engine(MOVE_BASE_A);
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    for (int offset = 0; offset < 10; offset++)
      if (only_case < 0 || only_case == offset) base_change_case(offset, offset % 2 ? MOVE_BASE_B : MOVE_BASE_A, offset % 2 ? MOVE_BASE_A : MOVE_BASE_B);
  endtask

  //--------------------------------------------------------------------------
  // Map base change while a WRITE or UPDATE of X waits for the merge slot
  // of a merge of Y that the flash back end holds

  // IDLE and the acknowledge of the CTRL write cross to reg_clk through
  // synchronizers of the same depth, and IDLE follows ENABLE within a cycle
  // of clk, so the first STATUS read after the acknowledge should see it. The
  // second read allows for the two synchronizers sampling a reg_clk cycle
  // apart. Polling goes on to WAIT_POLL_LIMIT reads to report the count.
  localparam int WAIT_IDLE_READS = 2;
  localparam int WAIT_POLL_LIMIT = 64;

  // Y's completion is first shown a number of cycles after fbe_cpl_ready
  // falls with CTRL.ENABLE, or after the acknowledge of that write
  localparam int FROM_FALL = 0;
  localparam int FROM_ACK = 1;

  bit wait_watch = 0;
  longint wait_fell = -1;
  longint wait_shown = -1;
  longint wait_taken = -1;
  longint wait_enable_start = -1;
  int wait_ready_high = 0;
  longint wait_access_cycles[$];
  bit [39:0] wait_access_addresses[$];
  bit wait_access_writes[$];
  int wait_reads_max = 0;
  int wait_cases = 0;

  function void watch_wait();
    if (!wait_watch) return;
    if (!fbe_cpl_ready && wait_fell < 0) wait_fell = cycle;
    if (fbe_cpl_ready && wait_fell >= 0 && wait_enable_start < 0) wait_ready_high++;
    if (fbe_cpl_valid && wait_shown < 0) wait_shown = cycle;
    if (fbe_cpl_valid && fbe_cpl_ready && wait_taken < 0) wait_taken = cycle;
    if (axi_awvalid && axi_awready) begin
      wait_access_cycles.push_back(cycle);
      wait_access_addresses.push_back(axi_awaddr);
      wait_access_writes.push_back(1);
    end
    if (axi_arvalid && axi_arready) begin
      wait_access_cycles.push_back(cycle);
      wait_access_addresses.push_back(axi_araddr);
      wait_access_writes.push_back(0);
    end
  endfunction

  function string access_name(bit write_access);
    if (write_access) return "write";
    return "read";
  endfunction

  function string wait_name(bit [3:0] opcode, int anchor, int offset, bit chained, bit follow_up, bit cached);
    string name;
    string event_name;
    event_name = "the acknowledge";
    if (anchor == FROM_FALL) event_name = "fbe_cpl_ready fell";
    name = $sformatf("%s of X, Y's completion released %0d cycles after %s", opcode_name(opcode), offset, event_name);
    if (chained) name = {name, ", a lookup of X behind it"};
    if (follow_up) name = {name, ", a follow-up collected for Y"};
    if (!cached) name = {name, ", X's line not cached"};
    return name;
  endfunction

  // Y's merge is held at the back end and X, on the same merge slot, waits
  // for it. Firmware disables the engine, polls STATUS until IDLE, copies the
  // map from FROM to TO and moves the base, while Y's completion waits at
  // the port. Once the engine is enabled, Y commits and X runs, and every map
  // access from then on must fall inside the map at TO.
  task automatic wait_case(int index, bit [3:0] opcode, int anchor, int offset, bit chained, bit follow_up, bit cached,
                           bit [39:0] from, bit [39:0] to);
    bit [29:0] x;
    bit [29:0] y;
    bit [31:0] x_old;
    bit [31:0] y_old;
    bit [37:0] y_old_word;
    bit [31:0] y_committed;
    bit [31:0] x_final;
    bit [31:0] update_address;
    bit [31:0] held;
    bit [31:0] value;
    bit [15:0] x_pending;
    int s;
    int sx;
    int sl;
    int reads;
    int requests;
    int prior_accepted;
    int prior_commits;
    int writes_after;
    int y_writes;
    int x_writes;
    longint ack_cycle;
    longint enable_ack;
    longint start;
    string name;
    string what;

    name = wait_name(opcode, anchor, offset, chained, follow_up, cached);
    what = {"base change while X waits for its merge slot, ", name};
    wait_cases++;
    y = unit_id(200 + 2 * index, 40 + index, index & 3);
    x = unit_id(201 + 2 * index, 40 + index, index & 3);
    s = lookup(y);
    wait_done(s);
    y_old = serial_rsp[s].address;
    if (cached) begin
      s = lookup(x);
      wait_done(s);
    end
    wait_ops_idle();
    x_old = model.unit(x).state.current;
    y_old_word = 38'((from + 40'(4 * y)) >> 2);
    if (u_axi.read_word(y_old_word) != y_old)
      bench_fail($sformatf("%s: the map at base %h holds %h for Y, which reads %h", what, from, u_axi.read_word(y_old_word),
                           y_old));

    // Y's merge held, then X behind it on the slot
    u_flash.gate = 0;
    requests = u_flash.requests;
    s = write(y, 16'h00F0);
    expect_status(s, ST_OK);
    wait_requests(requests + 1);
    if (follow_up) begin
      s = write(y, 16'h0F00);
      expect_status(s, ST_OK);
    end
    update_address = fresh_address();
    if (opcode == OP_WRITE) sx = write(x, 16'h000F);
    else sx = queue_op(OP_UPDATE, x, 16'h0, update_address);
    sl = chained ? lookup(x) : -1;
    wait_accepted(sx, 200);
    if (chained) wait_accepted(sl, 200);
    step(40);
    if (serial_done.exists(sx)) bench_fail($sformatf("%s: X was answered while Y's merge held the slot", what));
    if (!fbe_cpl_ready || fbe_req_valid || u_flash.requests != requests + 1)
      bench_fail($sformatf("%s: not as planned, fbe_cpl_ready %0d, fbe_req_valid %0d and %0d merge requests before the base change",
                           what, fbe_cpl_ready, fbe_req_valid, u_flash.requests - requests));

    // Firmware disables the engine and polls STATUS while the back end shows
    // Y's completion
    prior_accepted = u_flash.accepted;
    prior_commits = u_flash.committed;
    wait_fell = -1;
    wait_shown = -1;
    wait_taken = -1;
    wait_enable_start = -1;
    wait_ready_high = 0;
    wait_access_cycles.delete();
    wait_access_addresses.delete();
    wait_access_writes.delete();
    wait_watch = 1;
    ack_cycle = -1;
    reads = 0;
    fork
      begin
        reg_set(REG_CTRL, 32'h0);
        ack_cycle = cycle;
        do begin
          reg_read(REG_STATUS, value);
          reads++;
        end while (!value[2] && reads < WAIT_POLL_LIMIT);
      end
      begin
        start = cycle;
        while ((anchor == FROM_FALL && wait_fell < 0) || (anchor == FROM_ACK && ack_cycle < 0)) begin
          step(1);
          if (cycle - start > 2000) bench_fail($sformatf("%s: fbe_cpl_ready did not fall and the write of CTRL was not acknowledged", what));
        end
        step(offset);
        if (!u_flash.release_unit(y)) bench_fail($sformatf("%s: no merge of IU %h is held", what, y));
      end
    join
    if (!value[2])
      bench_fail($sformatf("%s: STATUS.IDLE was still 0 after %0d reads (bound %0d)", what, reads, WAIT_IDLE_READS));
    if (reads > WAIT_IDLE_READS)
      bench_fail($sformatf("%s: STATUS.IDLE read 1 only at read %0d, after the bound of %0d", what, reads, WAIT_IDLE_READS));
    if (reads > wait_reads_max) wait_reads_max = reads;
    if (wait_fell < 0 || wait_fell > ack_cycle)
      bench_fail($sformatf("%s: fbe_cpl_ready still high when the write of CTRL.ENABLE = 0 was acknowledged at cycle %0d",
                           what, ack_cycle));

    // Map copied and the base moved
    u_axi.copy_map(from, to);
    reg_set(REG_MAP_BASE_LO, to[31:0]);
    reg_set(REG_MAP_BASE_HI, {24'h0, to[39:32]});
    if (wait_shown < 0) bench_fail($sformatf("%s: not as planned, Y's completion was not shown during the base change", what));
    if (u_flash.accepted != prior_accepted || wait_taken >= 0)
      bench_fail($sformatf("%s: Y's completion was taken at cycle %0d, with CTRL.ENABLE at 0", what, wait_taken));
    if (serial_done.exists(sx)) bench_fail($sformatf("%s: X was answered during the base change", what));
    if (wait_ready_high != 0)
      bench_fail($sformatf("%s: fbe_cpl_ready was high in %0d cycles while CTRL.ENABLE was 0", what, wait_ready_high));
    if (wait_access_cycles.size() != 0)
      bench_fail($sformatf("%s: a map access to %h at cycle %0d while CTRL.ENABLE was 0", what, wait_access_addresses[0],
                           wait_access_cycles[0]));

    // Enabled again: Y commits, then X runs
    wait_enable_start = cycle;
    reg_set(REG_CTRL, 32'h1);
    enable_ack = cycle;
    wait_sent();
    if (wait_taken < 0 || wait_taken > enable_ack)
      bench_fail($sformatf("%s: Y's completion taken at cycle %0d, after the write of CTRL.ENABLE = 1 was acknowledged at cycle %0d",
                           what, wait_taken, enable_ack));
    if (u_flash.committed != prior_commits + 1 || u_flash.recent[u_flash.recent.size() - 1].iu != y)
      bench_fail($sformatf("%s: the completion of IU %h held through the base change did not commit", what, y));
    y_committed = u_flash.recent[u_flash.recent.size() - 1].address;
    if (follow_up) begin
      wait_requests(requests + 2);
      step(20);
      if (serial_done.exists(sx)) bench_fail($sformatf("%s: X ran before the follow-up merge of Y committed", what));
      release_and_wait(y);
      if (u_flash.recent[u_flash.recent.size() - 1].iu != y)
        bench_fail($sformatf("%s: the follow-up merge of IU %h did not commit", what, y));
      y_committed = u_flash.recent[u_flash.recent.size() - 1].address;
    end

    // X's response, and the lookup behind it
    wait_done(sx);
    if (serial_done[sx] <= wait_taken) bench_fail($sformatf("%s: X was answered before Y's commit", what));
    x_final = opcode == OP_WRITE ? x_old : update_address;
    x_pending = opcode == OP_WRITE ? 16'h000F : 16'h0000;
    if (serial_rsp[sx].status != ST_OK || serial_rsp[sx].address != x_final || serial_rsp[sx].pending != x_pending)
      bench_fail($sformatf("%s: X answered with status %0d, address %h, pending %h, not OK, %h, %h", what,
                           serial_rsp[sx].status, serial_rsp[sx].address, serial_rsp[sx].pending, x_final, x_pending));
    if (chained) begin
      wait_done(sl);
      if (serial_rsp[sl].status != ST_OK || serial_rsp[sl].address != x_final || serial_rsp[sl].pending != x_pending)
        bench_fail($sformatf("%s: the lookup of X answered with status %0d, address %h, pending %h, not OK, %h, %h", what,
                             serial_rsp[sl].status, serial_rsp[sl].address, serial_rsp[sl].pending, x_final, x_pending));
    end
    if (opcode == OP_WRITE) begin
      wait_requests(requests + (follow_up ? 3 : 2));
      release_and_wait(x);
      x_final = u_flash.recent[u_flash.recent.size() - 1].address;
    end
    u_flash.gate = 1;
    settle();
    wait_watch = 0;

    // Every map access after the change inside the map at the new base, and
    // the commits of Y and X written there
    writes_after = 0;
    y_writes = 0;
    x_writes = 0;
    foreach (wait_access_cycles[i]) begin
      if (wait_access_cycles[i] < wait_enable_start || wait_access_addresses[i] < to ||
          wait_access_addresses[i] - to >= 40'h1_0000_0000)
        bench_fail($sformatf("%s: map %s of %h at cycle %0d is outside the map at the new base %h", what,
                             access_name(wait_access_writes[i]), wait_access_addresses[i], wait_access_cycles[i], to));
      if (wait_access_writes[i]) begin
        writes_after++;
        if (wait_access_addresses[i] == to + 40'(4 * y)) y_writes++;
        if (wait_access_addresses[i] == to + 40'(4 * x)) x_writes++;
      end
    end
    if (y_writes != (follow_up ? 2 : 1) || x_writes != 1)
      bench_fail($sformatf("%s: %0d map writes of Y and %0d of X at the new base, %0d and 1 expected", what, y_writes,
                           x_writes, follow_up ? 2 : 1));
    held = u_axi.read_word(38'((to + 40'(4 * y)) >> 2));
    if (held != y_committed)
      bench_fail($sformatf("%s: the map at the new base %h holds %h for Y, not its committed address %h", what, to, held,
                           y_committed));
    held = u_axi.read_word(38'((to + 40'(4 * x)) >> 2));
    if (held != x_final)
      bench_fail($sformatf("%s: the map at the new base %h holds %h for X, not %h", what, to, held, x_final));
    held = u_axi.memory.exists(y_old_word) ? u_axi.memory[y_old_word] : y_old;
    if (held != y_old)
      bench_fail($sformatf("%s: the map at the old base %h holds %h for Y, not the %h copied from it", what, from, held,
                           y_old));

    // After a core reset the cache is empty and lookups read the new map
    core_reset_pulse(8);
    while (core_phase != 0) step(1);
    s = lookup(y);
    wait_done(s);
    if (serial_rsp[s].address != y_committed)
      bench_fail($sformatf("%s: lookup of Y after a core reset returned %h, not %h", what, serial_rsp[s].address,
                           y_committed));
    s = lookup(x);
    wait_done(s);
    if (serial_rsp[s].address != x_final)
      bench_fail($sformatf("%s: lookup of X after a core reset returned %h, not %h", what, serial_rsp[s].address,
                           x_final));
    arm_merges();
    settle();
    $display("%s: IDLE at read %0d, completion shown at cycle %0d (fbe_cpl_ready fell at cycle %0d, acknowledge at cycle %0d) and taken at cycle %0d (ENABLE = 1 written from cycle %0d), X answered at cycle %0d, %0d map writes after the change, all at base %h, PASS",
             what, reads, wait_shown, wait_fell, ack_cycle, wait_taken, wait_enable_start, serial_done[sx], writes_after, to);
  endtask

  int wait_index = 0;
  bit [39:0] wait_base = MOVE_BASE_A;

  // One case in turn, moving the map between the two bases
  task automatic wait_run(bit [3:0] opcode, int anchor, int offset, bit chained = 0, bit follow_up = 0, bit cached = 1);
    bit [39:0] to;
    wait_index++;
    if (only_case >= 0 && only_case != wait_index - 1) return;
    to = wait_base == MOVE_BASE_A ? MOVE_BASE_B : MOVE_BASE_A;
    wait_case(wait_index - 1, opcode, anchor, offset, chained, follow_up, cached, wait_base, to);
    wait_base = to;
  endtask

  task automatic test_base_change_wait();
    start_engine(MOVE_BASE_A);
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;

    // Completion shown just after the engine stops taking completions, at
    // and after the acknowledge, and once IDLE has been read
    wait_run(OP_WRITE, FROM_FALL, 0);
    wait_run(OP_UPDATE, FROM_FALL, 0);
    wait_run(OP_WRITE, FROM_FALL, 3);
    wait_run(OP_UPDATE, FROM_FALL, 3);
    wait_run(OP_WRITE, FROM_ACK, 0);
    wait_run(OP_UPDATE, FROM_ACK, 2);
    wait_run(OP_WRITE, FROM_ACK, 60);
    wait_run(OP_UPDATE, FROM_ACK, 60);

    // A lookup of X behind the waiter, a follow-up collected for Y, and X's
    // line filled from the map before the change
    wait_run(OP_WRITE, FROM_FALL, 1, 1);
    wait_run(OP_UPDATE, FROM_ACK, 1, 1);
    wait_run(OP_WRITE, FROM_ACK, 0, 0, 1);
    wait_run(OP_UPDATE, FROM_FALL, 2, 0, 1);
    wait_run(OP_WRITE, FROM_FALL, 0, 1, 1, 0);
    wait_run(OP_UPDATE, FROM_ACK, 0, 0, 0, 0);

    print_figure_int("base_change_wait_idle_reads", wait_reads_max);
    $display("base change while X waits for its merge slot: %0d cases, STATUS.IDLE at read %0d at the latest (bound %0d)",
             wait_cases, wait_reads_max, WAIT_IDLE_READS);
  endtask

  //--------------------------------------------------------------------------
  // Core reset with a merge request held at the port by fbe_req_ready

  task automatic test_reset_request();
    bit [29:0] units[$];
    bit [95:0] held;
    bit [95:0] fresh;
    bit [31:0] old_address;
    int prior;
    int s;
    start_engine();
    for (int k = 0; k < 3; k++) units.push_back(unit_id(21, 30 + k, k));
    foreach (units[i]) void'(lookup(units[i]));
    wait_ops_idle();

    // Three WRITEs start merges while the back end takes none
    u_flash.gate = 0;
    u_flash.req_ready_pct = 0;
    prior = u_flash.requests;
    s = write(units[0], 16'h00FF);
    void'(write(units[1], 16'h0003));
    void'(write(units[2], 16'h0030));
    wait_ops_idle();
    step(20);
    if (!fbe_req_valid) bench_fail("no merge request waits at the port before the core reset");
    held = fbe_req_data;
    old_address = serial_rsp[s].address;
    $display("merge request held at the port: %h", held);

    // The request must be taken before the core becomes ready
    core_reset_pulse(6);
    step(400);
    if (core_phase == 0) bench_fail("the core became ready while a merge request was held at the port");
    u_flash.req_ready_pct = 100;
    while (core_phase != 0) step(1);
    if (u_flash.requests != prior + 1)
      bench_fail($sformatf("%0d merge requests were taken across the core reset, only the one at the port expected",
                           u_flash.requests - prior));

    // The back end returns the old merge, which is dropped, and then holds none
    u_flash.gate = 1;
    u_flash.release_all();
    wait_flash_quiet();
    settle();
    arm_merges();

    // A new merge of the IU has sequence 1 and only its own sub-units
    u_flash.log_requests = 1;
    u_flash.request_log.delete();
    u_flash.gate = 0;
    s = write(held[61:32], 16'hFF00);
    expect_status(s, ST_OK);
    wait_requests(prior + 2);
    fresh = u_flash.request_log[0];
    if (fresh[79:78] != 2'd1 || fresh[77:62] != 16'hFF00 || fresh[61:32] != held[61:32])
      bench_fail($sformatf("the first merge after the reset is %h, not IU %h with sequence 1 and mask ff00", fresh,
                           held[61:32]));
    release_and_wait(held[61:32]);
    s = lookup(held[61:32]);
    wait_done(s);
    if (serial_rsp[s].address != u_flash.recent[u_flash.recent.size() - 1].address)
      bench_fail($sformatf("IU %h reads %h after its new merge committed at %h", held[61:32], serial_rsp[s].address,
                           u_flash.recent[u_flash.recent.size() - 1].address));
    u_flash.log_requests = 0;
    u_flash.gate = 1;
    settle();
    if (old_address == serial_rsp[s].address) bench_fail("the new merge did not change the address");
  endtask

  //--------------------------------------------------------------------------
  // A register reset that overlaps a core reset's drain, in both orders, and
  // a power-on reset in mid-traffic

  bit [29:0] overlap_updates[$];
  int overlap_held[$];

  // Six UPDATEs answered with their map writes held at AW, a merge request
  // held at the port and three responses waiting inside the block
  task automatic overlap_setup(int index);
    int s;
    overlap_updates.delete();
    overlap_held.delete();
    for (int k = 0; k < 6; k++) overlap_updates.push_back(unit_id(50 + index, 10 + k, k & 3));
    foreach (overlap_updates[i]) void'(lookup(overlap_updates[i]));
    for (int k = 0; k < 4; k++) void'(lookup(unit_id(60 + index, 20 + k, k & 3)));
    wait_ops_idle();
    u_axi.awready_hold = 1;
    foreach (overlap_updates[i]) begin
      s = update(overlap_updates[i]);
      expect_status(s, ST_OK);
    end
    u_flash.req_ready_pct = 0;
    s = write(unit_id(60 + index, 23, 3), 16'h0401);
    expect_status(s, ST_OK);
    rsp_hold = 1;
    for (int k = 0; k < 3; k++) overlap_held.push_back(lookup(unit_id(60 + index, 20 + k, k & 3), 1));
    step(30);
    if (!axi_awvalid || !fbe_req_valid || !rsp_valid)
      bench_fail($sformatf("before the resets: axi_awvalid %0d, fbe_req_valid %0d, rsp_valid %0d, all should be high",
                           axi_awvalid, fbe_req_valid, rsp_valid));
  endtask

  // The far ends move again, and the core comes out of reset with the
  // register block's reset values
  task automatic overlap_finish(string name, bit cleared);
    int s;
    bit [31:0] expected;
    step(20);
    rsp_hold = 0;
    u_axi.awready_hold = 0;
    u_flash.req_ready_pct = 100;
    reg_grace = 3;
    wait_status(0, 1, 2000);
    if (!cleared)
      foreach (overlap_held[i])
        if (!serial_done.exists(overlap_held[i]))
          bench_fail($sformatf("%s: the response of a lookup answered before the resets was dropped", name));
    configure(MAP_BASE_A, 0);
    wait_flash_quiet();
    arm_merges();
    foreach (overlap_updates[i]) begin
      expected = model.unit(overlap_updates[i]).state.current;
      s = lookup(overlap_updates[i]);
      wait_done(s);
      if (serial_rsp[s].address != expected)
        bench_fail($sformatf("%s: IU %h reads %h after the resets, %h expected", name, overlap_updates[i],
                             serial_rsp[s].address, expected));
    end
    settle();
    $display("%s: passed", name);
  endtask

  // Core reset first, then a register reset of some reg_clk cycles while the
  // core drains
  task automatic overlap_core_first(int index, int core_low, int register_delay, int register_cycles);
    string name;
    name = $sformatf("core reset of %0d cycles, register reset of %0d reg_clk cycles from cycle %0d", core_low,
                     register_cycles, register_delay);
    overlap_setup(index);
    fork
      core_reset_pulse(core_low);
      begin
        step(register_delay);
        if (core_phase != 2) bench_fail($sformatf("%s: the core reset has not acted", name));
        #(period_ns * 0.45);
        $display("%s: reg_rst_n falls at cycle %0d, during the drain", name, cycle);
        reg_rst_n = 0;
        repeat (register_cycles) @(posedge reg_clk);
        #(1.3);
        reg_rst_n = 1;
      end
    join
    overlap_finish(name, 0);
  endtask

  // Register reset first, then a core reset that begins during it
  task automatic overlap_register_first(int index, int register_cycles, int core_delay, int core_low);
    string name;
    name = $sformatf("register reset of %0d reg_clk cycles, core reset of %0d cycles from cycle %0d", register_cycles,
                     core_low, core_delay);
    overlap_setup(index);
    fork
      begin
        $display("%s: reg_rst_n falls at cycle %0d", name, cycle);
        reg_rst_n = 0;
        repeat (register_cycles) @(posedge reg_clk);
        #(1.3);
        reg_rst_n = 1;
      end
      begin
        step(core_delay);
        core_reset_pulse(core_low);
      end
    join
    overlap_finish(name, 0);
  endtask

  // A core reset alone, held for longer than a power-on's overlap, still drains
  task automatic overlap_core_alone(int index, int core_low);
    string name;
    name = $sformatf("core reset alone of %0d cycles", core_low);
    overlap_setup(index);
    core_reset_pulse(core_low);
    overlap_finish(name, 0);
  endtask

  task automatic test_reset_overlap();
    start_engine();
    u_flash.latency_min = 10;
    u_flash.latency_max = 30;
    if (only_case < 0 || only_case == 0) overlap_core_first(0, 80, 30, 4);
    if (only_case < 0 || only_case == 1) overlap_core_first(1, 80, 30, 8);
    if (only_case < 0 || only_case == 2) overlap_core_first(2, 80, 30, 12);
    if (only_case < 0 || only_case == 3) overlap_core_first(3, 20, 12, 8);
    if (only_case < 0 || only_case == 4) overlap_register_first(4, 12, 10, 12);
    if (only_case < 0 || only_case == 5) overlap_register_first(5, 4, 5, 40);
    if (only_case < 0 || only_case == 6) overlap_register_first(6, 8, 20, 6);
    if (only_case < 0 || only_case == 8) overlap_core_alone(8, 300);

    // Power-on in mid-traffic clears the block, and the held map writes are lost
    if (only_case < 0 || only_case == 7) begin
      overlap_setup(7);
      $display("power-on reset from cycle %0d", cycle);
      power_on();
      overlap_finish("power-on reset of 200 ns", 1);
    end
  endtask

  //--------------------------------------------------------------------------
  // Lookups held behind another IU's operation across a completion

  int foreign_set = 100;
  int foreign_cases = 0;
  int foreign_unrun = 0;
  string foreign_misses[$];

  typedef struct {
    bit [29:0] iu;
    bit [31:0] address;
    longint cycle;
  } foreign_completion_t;

  foreign_completion_t foreign_completions[$];
  bit foreign_watch = 0;

  function void watch_foreign();
    if (foreign_watch && fbe_cpl_valid && fbe_cpl_ready)
      foreign_completions.push_back('{iu: fbe_cpl_data[61:32], address: fbe_cpl_data[31:0], cycle: cycle});
  endfunction

  // Sets for the cases, away from the sets that the hits use
  function int next_foreign_set(int count = 1);
    if (foreign_set + count > 250) foreign_set = 100;
    foreign_set += count;
    return foreign_set - count;
  endfunction

  // Puts the held merge of one IU at the front of the completions to send
  function bit release_first(bit [29:0] iu);
    foreach (u_flash.pending[i]) begin
      if (u_flash.pending[i].iu == iu) begin
        u_flash.manual.push_front(u_flash.pending[i]);
        u_flash.pending.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function longint completion_cycle(bit [29:0] iu, longint after);
    foreach (foreign_completions[i])
      if (foreign_completions[i].iu == iu && foreign_completions[i].cycle >= after) return foreign_completions[i].cycle;
    return -1;
  endfunction

  // The lookup of X was accepted before X's completion, so it must answer
  // with the old address and the merge's pending sub-unit 0. A case in which
  // the lookup was not accepted before the completion did not run as planned
  // and fails too.
  function void foreign_outcome(string name, int serial, bit [31:0] old, bit [31:0] committed, longint completion,
                                string detail);
    rsp_word_t r;
    string note;
    foreign_cases++;
    r = serial_rsp[serial];
    note = r.address == committed ? " (the committed address)" : "";
    if (completion < 0 || serial_accept[serial] >= completion) begin
      foreign_unrun++;
      $display("lookup order behind another IU, %s: lookup accepted at cycle %0d, completion at cycle %0d, %s: not as planned, FAIL",
               name, serial_accept[serial], completion, detail);
      foreign_misses.push_back($sformatf("%s: not run as planned (%s)", name, detail));
    end else if (r.status == ST_OK && r.address == old && r.pending == 16'h0001) begin
      $display("lookup order behind another IU, %s: lookup accepted at cycle %0d, completion at cycle %0d, answered at cycle %0d with address %h, pending %h, %s, PASS",
               name, serial_accept[serial], completion, serial_done[serial], r.address, r.pending, detail);
    end else begin
      $display("lookup order behind another IU, %s: lookup accepted at cycle %0d, completion at cycle %0d, answered at cycle %0d with status %0d, address %h%s, pending %h, where %h, pending 0001, is required, %s, FAIL",
               name, serial_accept[serial], completion, serial_done[serial], r.status, r.address, note, r.pending, old,
               detail);
      foreign_misses.push_back($sformatf("%s: lookup accepted at cycle %0d, completion at cycle %0d, returned %h%s, pending %h, not %h, pending 0001",
                                         name, serial_accept[serial], completion, r.address, note, r.pending, old));
    end
  endfunction

  // Caches the lines of the IUs given
  task automatic cache_units(bit [29:0] units[$]);
    foreach (units[i]) void'(lookup(units[i]));
    wait_ops_idle();
  endtask

  // X's merge of sub-unit 0 is held at the back end. fbe_req_ready falls,
  // WRITEs of other IUs fill the merge request queue, and a WRITE of Y,
  // an IU on a free slot of bank Y_BANK, is shown with a lookup of X GAP
  // cycles behind it, so that the lookup waits in the intake behind a WRITE
  // short of a merge place. X's completion is released DELAY cycles after the
  // lookup is taken, and fbe_req_ready rises RISE cycles after the completion
  // is taken.
  task automatic foreign_place_case(int gap, int delay, int rise, bit present, int y_bank);
    bit [29:0] x;
    bit [29:0] y;
    bit [29:0] fillers[$];
    bit [29:0] units[$];
    unit_state_t start;
    bit [31:0] committed;
    bit found;
    int base;
    int s;
    int w;
    int l;
    longint completion;
    longint begin_cycle;
    string name;
    string detail;
    string line_state;
    line_state = present ? "present" : "displaced";
    name = $sformatf("WRITE short of a merge place, lookup %0d cycles behind, completion %0d cycles after it, fbe_req_ready %0d cycles later, line %s, WRITE of bank %0d",
                     gap, delay, rise, line_state, y_bank);
    base = next_foreign_set(2 + (MERGE_PLACES + 3) / 4);
    x = unit_id(110, base, 1);
    y = unit_id(110, base + 1, y_bank);
    for (int n = 0; n < MERGE_PLACES; n++) fillers.push_back(unit_id(111, base + 2 + (n >> 2), n & 3));
    units = fillers;
    units.push_back(y);
    cache_units(units);

    // X's merge held, X's line displaced by five others of its set if asked
    history_hold(x, start, committed, found);
    if (!found) bench_fail($sformatf("lookup order behind another IU, %s: no merge of IU %h is held", name, x));
    if (!present)
      for (int t = 112; t <= 116; t++) void'(lookup(unit_id(t, base, 1)));
    wait_ops_idle();
    idle_for(16);

    // Merge request queue full
    u_flash.req_ready_pct = 0;
    step(2);
    for (int n = 0; n < MERGE_PLACES; n++) begin
      s = write(fillers[n], 16'h0001 << n);
      wait_done(s, 64);
      expect_status(s, ST_OK);
    end
    if (!fbe_req_valid) bench_fail($sformatf("lookup order behind another IU, %s: no merge request at the port", name));

    // WRITE of Y and the lookup of X behind it
    foreign_completions.delete();
    foreign_watch = 1;
    begin_cycle = cycle;
    w = queue_op(OP_WRITE, y, 16'h0010, 32'h0, 0, 1);
    l = queue_op(OP_LOOKUP, x, 16'h0, 32'h0, 1, 1, gap);
    model.judged_by_test[l] = 1;
    wait_accepted(l, 200);
    step(delay);
    if (!u_flash.release_unit(x)) bench_fail($sformatf("lookup order behind another IU, %s: X's merge was released early", name));

    // The port may hold the completion back while a merge request waits at
    // fbe_req_ready, so the queue is let go after 64 cycles at most
    for (int t = 0; t < 64 && (u_flash.manual.size() != 0 || u_flash.active); t++) step(1);
    if (u_flash.manual.size() == 0 && !u_flash.active) step(rise);
    u_flash.req_ready_pct = 100;
    wait_sent();
    completion = completion_cycle(x, begin_cycle);
    wait_done(l, 2000);
    wait_done(w, 2000);
    foreign_watch = 0;
    expect_status(w, ST_OK);
    detail = $sformatf("WRITE accepted at cycle %0d and answered at cycle %0d", serial_accept[w], serial_done[w]);
    if (serial_done[w] < completion) detail = {detail, ", before the completion"};
    foreign_outcome(name, l, start.current, committed, completion, detail);
    history_drain();
  endtask

  // COMMITS merges of bank 0 are held at the back end, each with a collected
  // WRITE, so that each completion owes a follow-up merge, and so are X's
  // merge of sub-unit 0 and six merges of banks 1 to 3 with collected WRITEs.
  // fbe_req_ready stays high. WRITES WRITEs of other IUs of bank 0 are shown
  // with a lookup of X right behind them, and the completions of bank 0 are
  // released LEAD cycles after the first WRITE is shown, one every two
  // cycles. X's completion goes to the port DELAY cycles after the lookup is
  // taken, ahead of those still to send. With one merge place short of the
  // follow-ups owed, a second WRITE already finds no place.
  task automatic foreign_commit_case(int writes, int lead, int delay, int x_bank, int commits = MERGE_PLACES - 1);
    bit [29:0] x;
    bit [29:0] writers[$];
    bit [29:0] held[$];
    bit [29:0] others[$];
    bit [29:0] units[$];
    unit_state_t start;
    bit [31:0] committed;
    bit found;
    int prior;
    int base;
    int w[$];
    int l;
    int tag;
    longint completion;
    longint begin_cycle;
    string name;
    string detail;
    name = $sformatf("%0d WRITEs of bank 0 and a lookup of X of bank %0d, %0d completions of bank 0 owing follow-ups from %0d cycles later, X's completion %0d cycles after the lookup",
                     writes, x_bank, commits, lead, delay);
    tag = 120 + 4 * (foreign_cases % 16);
    base = next_foreign_set(writes + commits + 3);
    for (int n = 0; n < writes; n++) writers.push_back(unit_id(tag + 1, base + n, 0));
    for (int n = 0; n < commits; n++) held.push_back(unit_id(tag + 2, base + writes + n, 0));
    x = unit_id(tag, base + writes + commits, x_bank);
    for (int n = 0; n < 6; n++) others.push_back(unit_id(tag + 3, base + writes + commits + 1 + n / 3, 1 + n % 3));
    units = held;
    foreach (writers[n]) units.push_back(writers[n]);
    foreach (others[n]) units.push_back(others[n]);
    cache_units(units);

    // Merges with collected WRITEs
    history_hold(x, start, committed, found);
    if (!found) bench_fail($sformatf("lookup order behind another IU, %s: no merge of IU %h is held", name, x));
    prior = u_flash.requests;
    foreach (held[n]) void'(write(held[n], 16'h0001));
    foreach (others[n]) void'(write(others[n], 16'h0001));
    wait_ops_idle();
    wait_requests(prior + commits + others.size());
    foreach (held[n]) void'(write(held[n], 16'h0002));
    foreach (others[n]) void'(write(others[n], 16'h0002));
    wait_ops_idle();
    idle_for(16);

    // WRITEs and the lookup, then the completions of bank 0
    foreign_completions.delete();
    foreign_watch = 1;
    begin_cycle = cycle;
    foreach (writers[n]) w.push_back(queue_op(OP_WRITE, writers[n], 16'h0010, 32'h0, 0, 1));
    l = queue_op(OP_LOOKUP, x, 16'h0, 32'h0, 1, 1);
    model.judged_by_test[l] = 1;
    step(lead);
    u_flash.cpl_gap = 1;
    foreach (held[n])
      if (!u_flash.release_unit(held[n])) bench_fail($sformatf("lookup order behind another IU, %s: no merge of IU %h is held", name, held[n]));
    wait_accepted(l, 200);
    step(delay);
    if (!release_first(x)) bench_fail($sformatf("lookup order behind another IU, %s: X's merge was released early", name));
    wait_sent();
    u_flash.cpl_gap = 0;
    completion = completion_cycle(x, begin_cycle);
    wait_done(l, 2000);
    foreach (w[n]) wait_done(w[n], 2000);
    foreign_watch = 0;
    detail = "";
    foreach (w[n]) begin
      expect_status(w[n], ST_OK);
      detail = {detail, $sformatf("%sWRITE accepted at cycle %0d and answered at cycle %0d", n == 0 ? "" : ", ",
                                  serial_accept[w[n]], serial_done[w[n]])};
    end
    foreign_outcome(name, l, start.current, committed, completion, detail);
    history_drain();
  endtask

  task automatic test_order_foreign();
    string message;
    start_engine();
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;

    // Behind a WRITE that waits for a merge place
    foreign_place_case(0, 1, 1, 1, 2);
    foreign_place_case(0, 20, 16, 1, 2);
    foreign_place_case(0, 4, 40, 1, 1);
    foreign_place_case(1, 2, 8, 1, 3);
    foreign_place_case(2, 1, 4, 1, 0);
    foreign_place_case(0, 20, 16, 0, 2);
    foreign_place_case(1, 6, 2, 0, 1);
    foreign_place_case(0, 0, 30, 1, 1);

    // Behind WRITEs of bank 0 held up among commits of their bank
    for (int writes = 2; writes <= 4; writes++)
      for (int x_bank = 0; x_bank <= 1; x_bank++)
        for (int lead = 0; lead <= 4; lead++)
          for (int delay = 0; delay <= 2; delay++) foreign_commit_case(writes, lead, delay, x_bank);
    for (int commits = MERGE_PLACES; commits <= MERGE_PLACES + 1; commits++)
      for (int x_bank = 0; x_bank <= 1; x_bank++) foreign_commit_case(3, 2, 0, x_bank, commits);

    u_flash.gate = 1;
    settle();
    $display("lookup order behind another IU: %0d cases, %0d pass, %0d fail, %0d not run as planned", foreign_cases,
             foreign_cases - foreign_misses.size(), foreign_misses.size() - foreign_unrun, foreign_unrun);
    if (foreign_misses.size() != 0) begin
      message = $sformatf("lookup order behind another IU: %0d of %0d cases failed or did not run:", foreign_misses.size(),
                          foreign_cases);
      foreach (foreign_misses[i]) message = {message, i == 0 ? " " : "; ", foreign_misses[i]};
      bench_fail(message);
    end
  endtask

  //--------------------------------------------------------------------------
  // Completions behind a commit held for an older lookup

  int held_set = 20;
  int held_cases = 0;
  int held_low_max = 0;
  int held_past_max = 0;
  string held_misses[$];

  bit held_watch = 0;
  bit held_ready_prev = 1;
  bit held_rsp_prev = 1;
  int held_taken = 0;
  longint held_fell = -1;
  longint held_rose = -1;
  longint held_rsp_fell = -1;
  longint held_rsp_rose = -1;
  longint held_last_taken = -1;
  longint held_queued = 0;
  int held_fall_taken = 0;
  longint held_fall_last = -1;
  longint held_reason = -1;
  int held_past = 0;

  // Port events while a case runs, in the cycle of the edge that shows them
  function void watch_held();
    if (!held_watch) return;
    if (fbe_cpl_valid && fbe_cpl_ready) begin
      held_taken++;
      held_last_taken = cycle;
    end
    if ((fbe_cpl_valid && fbe_cpl_ready) || fbe_req_valid || map_writes_queued() > 120) held_reason = cycle;
    if (!fbe_cpl_ready && held_fell >= 0 && held_rose < 0 && cycle - held_reason > 8) held_past++;
    if (!fbe_cpl_ready && held_ready_prev && held_fell < 0 && held_taken != 0) begin
      held_fell = cycle;
      held_queued = map_writes_queued();
      held_fall_taken = held_taken;
      held_fall_last = held_last_taken;
      $display("completions behind a held commit: cycle %0d: fbe_cpl_ready low after %0d completions, %0d map writes queued",
               cycle, held_taken, held_queued);
    end
    if (fbe_cpl_ready && !held_ready_prev && held_fell >= 0 && held_rose < 0) held_rose = cycle;
    if (!rsp_ready && held_rsp_prev && held_rsp_fell < 0) held_rsp_fell = cycle;
    if (rsp_ready && !held_rsp_prev && held_rsp_fell >= 0 && held_rsp_rose < 0) held_rsp_rose = cycle;
    held_ready_prev = fbe_cpl_ready;
    held_rsp_prev = rsp_ready;
  endfunction

  // rsp_ready is held low and hits on five other IUs fill the response queue,
  // so a lookup L of IU X, whose merge of sub-unit 0 is held at the back end,
  // waits in the intake. X's completion is shown as L is taken, so its commit
  // waits for L. Behind it come the completions of OWING IUs with collected
  // WRITEs, each owed a follow-up merge, and DROPPED completions that match no
  // merge, until fbe_cpl_ready falls. rsp_ready rises HOLD cycles later, and
  // is then high in READY_PCT percent of the cycles. L was accepted before
  // X's completion, so it must answer the old address with pending sub-unit 0.
  task automatic held_case(int owing, int dropped, int hold, int ready_pct = 100);
    bit [29:0] x;
    bit [29:0] hits[$];
    bit [29:0] owed[$];
    bit [29:0] units[$];
    unit_state_t start;
    bit [31:0] committed;
    bit found;
    int tag;
    int base;
    int prior;
    int l;
    longint begin_cycle;
    longint completion;
    longint low_cycles;
    rsp_word_t r;
    string name;
    string timeline;

    name = $sformatf("%0d completions owed a follow-up and %0d dropped behind X's, rsp_ready low for %0d cycles after fbe_cpl_ready fell, then high in %0d%% of cycles",
                     owing, dropped, hold, ready_pct);
    held_cases++;
    tag = 140 + 2 * held_cases;
    base = held_set;
    held_set += 3 + owing / 4;
    for (int n = 0; n < 5; n++) hits.push_back(unit_id(tag, base + n / 4, n % 4));
    x = unit_id(tag, base + 1, 1);
    for (int n = 0; n < owing; n++) owed.push_back(unit_id(tag, base + 2 + n / 4, n % 4));
    units = hits;
    foreach (owed[n]) units.push_back(owed[n]);
    cache_units(units);

    // X's merge held, and merges with collected WRITEs
    history_hold(x, start, committed, found);
    if (!found) bench_fail($sformatf("completions behind a held commit, %s: no merge of IU %h is held", name, x));
    if (owing != 0) begin
      prior = u_flash.requests;
      foreach (owed[n]) void'(write(owed[n], 16'h0001));
      wait_ops_idle();
      wait_requests(prior + owing);
      foreach (owed[n]) void'(write(owed[n], 16'h0002));
      wait_ops_idle();
    end
    idle_for(16);

    // Response queue full, then L
    foreign_completions.delete();
    foreign_watch = 1;
    held_taken = 0;
    held_fell = -1;
    held_rose = -1;
    held_rsp_fell = -1;
    held_rsp_rose = -1;
    held_last_taken = -1;
    held_reason = cycle;
    held_past = 0;
    held_ready_prev = fbe_cpl_ready;
    held_rsp_prev = rsp_ready;
    held_watch = 1;
    begin_cycle = cycle;
    rsp_hold = 1;
    step(2);
    foreach (hits[n]) void'(queue_op(OP_LOOKUP, hits[n], 16'h0, 32'h0, 0, 1));
    l = queue_op(OP_LOOKUP, x, 16'h0, 32'h0, 1, 1);
    model.judged_by_test[l] = 1;
    wait_accepted(l, 200);

    // X's completion first, then the others
    if (!release_first(x)) bench_fail($sformatf("completions behind a held commit, %s: X's merge was released early", name));
    foreach (owed[n])
      if (!u_flash.release_unit(owed[n]))
        bench_fail($sformatf("completions behind a held commit, %s: no merge of IU %h is held", name, owed[n]));
    for (int n = 0; n < dropped; n++) u_flash.send_made_up(unit_id(tag + 1, base + n / 4, n % 4), 2'd1, fresh_address());

    while (held_fell < 0 || cycle < held_fell + hold) begin
      step(1);
      if (cycle > begin_cycle + 2000)
        bench_fail($sformatf("completions behind a held commit, %s: fbe_cpl_ready did not fall within 2,000 cycles", name));
    end
    rsp_ready_pct = ready_pct;
    rsp_hold = 0;
    while (held_rose < 0) begin
      step(1);
      if (cycle > held_fell + hold + 2000)
        bench_fail($sformatf("completions behind a held commit, %s: fbe_cpl_ready did not rise within 2,000 cycles of rsp_ready",
                             name));
    end
    wait_sent();
    wait_done(l, 2000);
    wait_ops_idle();
    rsp_ready_pct = 100;
    held_watch = 0;
    foreign_watch = 0;

    completion = completion_cycle(x, begin_cycle);
    low_cycles = held_rose - held_fell;
    if (low_cycles > held_low_max) held_low_max = int'(low_cycles);
    if (held_past > held_past_max) held_past_max = held_past;
    timeline = $sformatf("rsp_ready low from cycle %0d to %0d, L accepted at cycle %0d, X's completion at cycle %0d, fbe_cpl_ready low from cycle %0d to %0d after %0d completions, the last at cycle %0d, with %0d map writes queued, %0d cycles low more than 8 cycles after a completion, a merge request or more than 120 map writes, L answered at cycle %0d",
                         held_rsp_fell, held_rsp_rose, serial_accept[l], completion, held_fell, held_rose, held_fall_taken,
                         held_fall_last, held_queued, held_past, serial_done[l]);
    r = serial_rsp[l];
    if (completion != serial_accept[l] + 1 || held_fell > held_rsp_rose) begin
      $display("completions behind a held commit, %s: %s: not as planned, FAIL", name, timeline);
      held_misses.push_back($sformatf("%s: not run as planned", name));
    end else if (r.status == ST_OK && r.address == start.current && r.pending == 16'h0001) begin
      $display("completions behind a held commit, %s: %s, with the old address %h, pending 0001, PASS", name, timeline,
               r.address);
    end else begin
      $display("completions behind a held commit, %s: %s, with status %0d, address %h%s, pending %h, where %h, pending 0001, is required, FAIL",
               name, timeline, r.status, r.address, r.address == committed ? " (the committed address)" : "", r.pending,
               start.current);
      held_misses.push_back($sformatf("%s: L returned %h, pending %h, not %h, pending 0001", name, r.address, r.pending,
                                      start.current));
    end
    history_drain();

    // Dropped completions drain with no traffic at the ports
    wait_status(2, 1);
    settle();
  endtask

  task automatic test_cpl_hold();
    string message;
    start_engine();
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;

    // Closed by follow-up places, then by journal places
    held_case(MERGE_PLACES + 1, 0, 40);
    held_case(MERGE_PLACES + 3, 0, 300);
    held_case(MERGE_PLACES + 1, 0, 0);
    held_case(0, 130, 40);
    held_case(0, 130, 0);
    held_case(MERGE_PLACES + 1, 130, 100);
    held_case(MERGE_PLACES + 1, 0, 40, 50);
    held_case(0, 130, 40, 30);

    u_flash.gate = 1;
    settle();
    print_figure_int("cpl_hold_low_max_cycles", held_low_max);
    print_figure_int("cpl_hold_past_eight_cycles", held_past_max);
    print_figure_int("cpl_hold_window_max_cycles", held_gap_max);
    $display("completions behind a held commit: %0d cases, %0d pass, %0d fail", held_cases,
             held_cases - held_misses.size(), held_misses.size());
    if (held_misses.size() != 0) begin
      message = $sformatf("completions behind a held commit: %0d of %0d cases failed:", held_misses.size(), held_cases);
      foreach (held_misses[i]) message = {message, i == 0 ? " " : "; ", held_misses[i]};
      bench_fail(message);
    end
  endtask

  //--------------------------------------------------------------------------
  // Hit bound among WRITEs and completions

  bit [29:0] mixed_hits[$];
  int mixed_worst = 0;
  string mixed_worst_case = "none";
  string mixed_misses[$];
  int mixed_place_worst = 0;
  string mixed_unreached[$];

  // Every lookup in SERIALS was offered as a hit, so each one taken while no
  // operation of its IU was open must respond within 5 cycles
  function int judge_mixed(string name, int serials[$], int fills_before);
    int worst;
    int worst_serial;
    int judged;
    int late;
    worst = 0;
    worst_serial = -1;
    judged = 0;
    late = 0;
    foreach (serials[i]) begin
      if (!serial_latency.exists(serials[i]))
        bench_fail($sformatf("hit bound among WRITEs and completions, %s: operation %0d was not answered", name, serials[i]));
      if (serial_chained[serials[i]]) continue;
      judged++;
      if (serial_latency[serials[i]] > HIT_LATENCY_LIMIT) late++;
      if (serial_latency[serials[i]] > worst) begin
        worst = serial_latency[serials[i]];
        worst_serial = serials[i];
      end
    end
    if (worst_serial < 0) bench_fail($sformatf("hit bound among WRITEs and completions, %s: no hit was judged", name));
    if (u_axi.ar_count != fills_before)
      bench_fail($sformatf("hit bound among WRITEs and completions, %s: %0d lines were filled, so not every lookup hit", name,
                           u_axi.ar_count - fills_before));
    $display("hit bound among WRITEs and completions, %s: %0d hits judged, %0d over %0d cycles, worst %0d cycles (IU %h accepted at cycle %0d, response at cycle %0d)",
             name, judged, late, HIT_LATENCY_LIMIT, worst, serial_iu[worst_serial], serial_accept[worst_serial],
             serial_done[worst_serial]);
    if (worst > HIT_LATENCY_LIMIT)
      mixed_misses.push_back($sformatf("%s, %0d cycles for the hit on IU %h accepted at cycle %0d", name, worst,
                                       serial_iu[worst_serial], serial_accept[worst_serial]));
    if (worst > mixed_worst) begin
      mixed_worst = worst;
      mixed_worst_case = name;
    end
    return worst;
  endfunction

  // Holds a merge of each IU given at the back end with a collected WRITE,
  // so that its completion owes a follow-up merge
  task automatic hold_with_follow_up(bit [29:0] units[$]);
    int prior;
    prior = u_flash.requests;
    foreach (units[n]) void'(write(units[n], 16'h0001));
    wait_ops_idle();
    wait_requests(prior + units.size());
    foreach (units[n]) void'(write(units[n], 16'h0002));
    wait_ops_idle();
    idle_for(16);
  endtask

  // Hits are offered every cycle. WRITES WRITEs of free IUs of bank 0 go to
  // the port among them, and LEAD cycles after the first is shown, completions
  // of IUs of bank 0 that owe follow-up merges are released, one every two
  // cycles. Six merges of banks 1 to 3 with collected WRITEs are held
  // throughout. With fbe_req_ready high the queue sends these follow-ups
  // about as fast as they come, so these WRITEs seldom find the queue short.
  // mixed_place_case is the one that leaves them short.
  task automatic mixed_write_case(int writes, int lead);
    bit [29:0] writers[$];
    bit [29:0] held[$];
    bit [29:0] units[$];
    int hits[$];
    int base;
    int fills;
    string name;
    name = $sformatf("%0d WRITEs of bank 0, completions of bank 0 owing follow-ups from %0d cycles later", writes, lead);
    base = next_foreign_set(writes + MERGE_PLACES + 1);
    for (int n = 0; n < writes; n++) writers.push_back(unit_id(152, base + n, 0));
    for (int n = 0; n < MERGE_PLACES - 2; n++) held.push_back(unit_id(153, base + writes + n, 0));
    for (int n = 0; n < 6; n++) units.push_back(unit_id(154, base + writes + MERGE_PLACES - 2 + n / 3, 1 + n % 3));
    foreach (held[n]) units.push_back(held[n]);
    foreach (writers[n]) units.push_back(writers[n]);
    cache_units(units);
    units.delete();
    for (int n = 0; n < 6; n++) units.push_back(unit_id(154, base + writes + MERGE_PLACES - 2 + n / 3, 1 + n % 3));
    foreach (held[n]) units.push_back(held[n]);
    hold_with_follow_up(units);

    fills = u_axi.ar_count;
    for (int i = 0; i < 40; i++) hits.push_back(lookup(mixed_hits[i % mixed_hits.size()], 1));
    step(12);
    foreach (writers[n]) void'(queue_op(OP_WRITE, writers[n], 16'h0010, 32'h0, 0, 1));
    step(lead);
    u_flash.cpl_gap = 1;
    foreach (held[n]) if (!u_flash.release_unit(held[n])) bench_fail($sformatf("no merge of IU %h is held", held[n]));
    wait_ops_idle();
    wait_sent();
    u_flash.cpl_gap = 0;
    void'(judge_mixed(name, hits, fills));
    history_drain();
  endtask

  // Merges of RELEASED IUs of bank 0, each with a collected WRITE, are
  // released back to back while fbe_req_ready is low, so their follow-ups
  // fill the merge request queue and the rest wait at the completion port.
  // Hits are then offered every cycle, WRITES WRITEs of free IUs of bank 0 go
  // to the port among them, and fbe_req_ready rises RISE cycles after the
  // first WRITE is accepted (before it is shown, for a negative RISE). The
  // completions taken as the queue drains each keep a place for a follow-up,
  // so the WRITEs find no place with fbe_req_ready high as well. Merges of
  // MERGE_PLACES IUs of banks 1 to 3 with collected WRITEs are held
  // throughout, which keeps the slots with collected writes above the free
  // places.
  task automatic mixed_place_case(int writes, int rise, int released);
    bit [29:0] writers[$];
    bit [29:0] owing[$];
    bit [29:0] units[$];
    int hits[$];
    int first;
    int base;
    int fills;
    int behind;
    int passed;
    int settled;
    int worst;
    longint accepted;
    longint raised;
    longint start;
    string name;
    if (rise < 0)
      name = $sformatf("%0d WRITEs of bank 0 behind %0d completions owing follow-ups, fbe_req_ready high from %0d cycles before the first is shown",
                       writes, released, -rise);
    else
      name = $sformatf("%0d WRITEs of bank 0 behind %0d completions owing follow-ups, fbe_req_ready high from %0d cycles after the first is taken",
                       writes, released, rise);
    base = next_foreign_set(writes + released + (MERGE_PLACES + 2) / 3);
    for (int n = 0; n < writes; n++) writers.push_back(unit_id(155, base + n, 0));
    for (int n = 0; n < released; n++) owing.push_back(unit_id(156, base + writes + n, 0));
    for (int n = 0; n < MERGE_PLACES; n++) units.push_back(unit_id(157, base + writes + released + n / 3, 1 + n % 3));
    foreach (owing[n]) units.push_back(owing[n]);
    foreach (writers[n]) units.push_back(writers[n]);
    cache_units(units);
    for (int n = 0; n < writes; n++) void'(units.pop_back());
    hold_with_follow_up(units);

    // Follow-ups fill the queue
    fills = u_axi.ar_count;
    u_flash.req_ready_pct = 0;
    foreach (owing[n]) if (!u_flash.release_unit(owing[n])) bench_fail($sformatf("no merge of IU %h is held", owing[n]));
    start = cycle;
    settled = u_flash.accepted;
    while (cycle < start + 16 || u_flash.last_accept_cycle + 16 > cycle) begin
      step(1);
      if (cycle > start + 1000) bench_fail($sformatf("hit bound among WRITEs and completions, %s: the completion port did not close", name));
    end
    settled = u_flash.accepted - settled;
    if (!fbe_req_valid || fbe_cpl_ready || settled == released)
      bench_fail($sformatf("hit bound among WRITEs and completions, %s: %0d of %0d completions taken, fbe_req_valid %0d, fbe_cpl_ready %0d, so the queue did not fill",
                           name, settled, released, fbe_req_valid, fbe_cpl_ready));

    // WRITEs among hits
    for (int i = 0; i < 60; i++) hits.push_back(lookup(mixed_hits[i % mixed_hits.size()], 1));
    step(12);
    if (rise < 0) begin
      u_flash.req_ready_pct = 100;
      step(1);
      raised = cycle;
      step(-rise - 1);
    end
    first = serial_next;
    foreach (writers[n]) void'(queue_op(OP_WRITE, writers[n], 16'h0010, 32'h0, 0, 1));
    wait_accepted(first, 200);
    accepted = serial_accept[first];
    if (rise > 0) begin
      while (cycle < accepted + rise - 1) step(1);
      u_flash.req_ready_pct = 100;
      step(1);
      raised = cycle;
    end
    if (!fbe_req_ready || (rise > 0 && raised != accepted + rise))
      bench_fail($sformatf("hit bound among WRITEs and completions, %s: fbe_req_ready %0d at cycle %0d, %0d cycles after the first WRITE",
                           name, fbe_req_ready, cycle, cycle - accepted));
    wait_ops_idle();
    wait_sent();

    // The first WRITE waited, with hits taken behind it
    behind = 0;
    passed = 0;
    foreach (hits[i]) begin
      if (serial_accept[hits[i]] > accepted && serial_accept[hits[i]] < serial_done[first]) behind++;
      if (serial_accept[hits[i]] > accepted && serial_done[hits[i]] < serial_done[first]) passed++;
    end
    $display("hit bound among WRITEs and completions, %s: %0d completions taken before the WRITEs, first WRITE accepted at cycle %0d, fbe_req_ready high from cycle %0d, WRITE answered after %0d cycles, %0d hits accepted while it was open, %0d answered before it",
             name, settled, accepted, raised, serial_latency[first], behind, passed);
    if (serial_latency[first] <= HIT_LATENCY_LIMIT || behind == 0 || (rise > 0 && serial_done[first] < raised))
      mixed_unreached.push_back($sformatf("%s, the first WRITE took %0d cycles with %0d hits accepted behind it", name,
                                          serial_latency[first], behind));
    worst = judge_mixed(name, hits, fills);
    if (worst > mixed_place_worst) mixed_place_worst = worst;
    history_drain();
  endtask

  // Lookups, WRITEs and completions over IUs of banks 0 to 2 whose lines are
  // cached, with op_valid always high. With BURST the merges of half the IUs
  // are first held with collected WRITEs and released back to back as the
  // stream starts.
  task automatic mixed_stream(string name, int length, int lookup_pct, bit burst);
    bit [29:0] units[$];
    bit [29:0] held[$];
    int hits[$];
    int tag;
    int fills;
    tag = 160 + 2 * mixed_misses.size() + (burst ? 1 : 0);
    for (int k = 0; k < 48; k++) units.push_back(unit_id(tag, 10 + k / 3, k % 3));
    cache_units(units);
    if (burst) begin
      for (int k = 0; k < 24; k++) held.push_back(units[2 * k]);
      hold_with_follow_up(held);
    end
    u_flash.latency_min = 30;
    u_flash.latency_max = 150;
    u_flash.gate = 1;
    fills = u_axi.ar_count;
    for (int n = 0; n < length; n++) begin
      if (pick(0, 99) < lookup_pct) hits.push_back(lookup(units[pick(0, units.size() - 1)], 1));
      else void'(write(units[pick(0, units.size() - 1)], random_mask()));
    end
    if (burst) u_flash.release_all();
    wait_ops_idle();
    void'(judge_mixed(name, hits, fills));
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    u_flash.gate = 0;
    history_drain();
  endtask

  task automatic test_hit_mixed();
    int rises[$];
    string message;
    rises = '{-4, -2, 1, 2, 8, 32};
    start_engine();
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    for (int k = 0; k < 32; k++) mixed_hits.push_back(unit_id(150, 60 + (k >> 2), k & 3));
    cache_units(mixed_hits);

    for (int writes = 1; writes <= 3; writes++)
      for (int lead = -1; lead <= 3; lead++) mixed_write_case(writes, lead);

    // WRITEs short of a merge place, with fbe_req_ready high from before the
    // first and from after it. Three WRITEs shown 4 or more cycles after the
    // rise are taken only once the first has its place, with no hit between.
    foreach (rises[r]) mixed_place_case(1, rises[r], 2 * MERGE_PLACES);
    foreach (rises[r]) if (rises[r] > -4) mixed_place_case(3, rises[r], 2 * MERGE_PLACES);
    mixed_stream("sustained stream, 60% lookups", 4000, 60, 0);
    mixed_stream("sustained stream, 40% lookups", 4000, 40, 0);
    mixed_stream("burst of 24 completions owing follow-ups, 60% lookups", 400, 60, 1);
    mixed_stream("burst of 24 completions owing follow-ups, 40% lookups", 400, 40, 1);

    u_flash.gate = 1;
    settle();
    $display("hit bound among WRITEs and completions: worst hit %0d cycles, %s (limit %0d)", mixed_worst, mixed_worst_case,
             HIT_LATENCY_LIMIT);
    print_figure_int("hit_mixed worst", mixed_worst);
    print_figure_int("hit_mixed_place_short_max_cycles", mixed_place_worst);
    if (mixed_misses.size() != 0 || mixed_unreached.size() != 0) begin
      message = mixed_misses.size() != 0 ? "hit bound among WRITEs and completions exceeded:" : "";
      foreach (mixed_misses[i]) message = {message, i == 0 ? " " : "; ", mixed_misses[i]};
      if (mixed_unreached.size() != 0) message = {message, message == "" ? "" : "; ", "no WRITE waited for a merge place:"};
      foreach (mixed_unreached[i]) message = {message, i == 0 ? " " : "; ", mixed_unreached[i]};
      bench_fail(message);
    end
  endtask

  //--------------------------------------------------------------------------
  // WRITE rate while commits arrive

  // 3000 WRITEs taken in turn over 256 cached IUs, each on its own merge
  // slot and line, with op_valid always high and fbe_req_ready high. Merges take 300 to 900
  // cycles and DRAM answers in 2 to 8. Each WRITE takes two intake cycles
  // and each commit one, so the stream must take no more than 2W + K cycles,
  // counted from the first WRITE's transfer to the cycle after the last, with
  // K the commits in that window.
  task automatic write_stream(string key, bit [29:0] units[$], output int cycles, output int bound);
    longint first;
    longint last;
    int writes;
    int commits;
    cache_units(units);
    u_flash.latency_min = 300;
    u_flash.latency_max = 900;
    u_flash.gate = 1;
    accept_cycles.delete();
    accept_opcodes.delete();
    log_accepts = 1;
    for (int n = 0; n < 3000; n++) void'(write(units[n % units.size()], random_mask()));
    wait_ops_idle(100000);
    log_accepts = 0;
    foreach (accept_opcodes[i])
      if (accept_opcodes[i] != OP_WRITE) bench_fail("write rate: an operation other than a WRITE was taken");

    first = accept_cycles[0];
    last = accept_cycles[accept_cycles.size() - 1];
    writes = accept_cycles.size();
    commits = count_between(u_flash.commit_cycles, first, last + 1);
    cycles = int'(last - first + 2);
    bound = 2 * writes + commits;
    $display("write rate, %s: %0d WRITEs and %0d commits in cycles %0d to %0d, %0d cycles against a bound of %0d", key,
             writes, commits, first, last + 1, cycles, bound);
    $display("FIGURE %s cycles %0d writes %0d commits %0d bound %0d", key, cycles, writes, commits, bound);
    settle();
  endtask

  task automatic write_rate_setup();
    start_engine();
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 8;
    u_axi.write_latency_min = 2;
    u_axi.write_latency_max = 8;
  endtask

  // The stream on one merge bank
  task automatic test_write_same_bank();
    bit [29:0] units[$];
    int cycles;
    int bound;
    write_rate_setup();
    for (int k = 0; k < 256; k++) units.push_back(unit_id(9, k, 0));
    write_stream("write_same_bank", units, cycles, bound);
    if (cycles > bound)
      bench_fail($sformatf("write rate: write_same_bank took %0d cycles, more than its bound of %0d", cycles, bound));
  endtask

  // The stream over the four merge banks, 64 IUs of each, in three draws of
  // masks and latencies. Each draw seeds the bench, the flash model and the
  // DRAM model afresh, so +case=N repeats draw N alone.
  localparam int WRITE_DRAWS = 3;

  task automatic test_write_four_banks();
    bit [29:0] units[$];
    int cycles;
    int bound;
    int worst;
    string key;
    string message;
    write_rate_setup();
    for (int k = 0; k < 256; k++) units.push_back(unit_id(8, k, k & 3));
    worst = 0;
    message = "";
    for (int draw = 0; draw < WRITE_DRAWS; draw++) begin
      if (only_case >= 0 && only_case != draw) continue;
      rng = 32'h6A09_E667 ^ (seed * 32'h9E37_79B9) ^ ((draw + 1) * 32'h85EB_CA6B);
      if (rng == 0) rng = 1;
      u_flash.rng = rng ^ 32'h0F0F_3C3C;
      u_axi.rng = rng ^ 32'h5555_AAAA;
      key = $sformatf("write_four_banks_draw_%0d", draw);
      write_stream(key, units, cycles, bound);
      if (cycles - bound > worst) worst = cycles - bound;
      if (cycles > bound)
        message = {message, message == "" ? "" : "; ", $sformatf("draw %0d took %0d cycles, more than its bound of %0d", draw,
                                                                  cycles, bound)};
    end
    print_figure_int("write_four_banks_excess_cycles", worst);
    if (message != "") bench_fail({"write rate over four banks: ", message});
  endtask

  //--------------------------------------------------------------------------
  // Lookups and hits against a full match table

  // With axi_arready held low, lookups of lines of their own wait for fills
  // that cannot start, and each one keeps its match table entry until the
  // intake stops taking operations at the table's limit.
  int full_hit_worst = 0;
  int full_committed = 0;
  int full_cases = 0;
  int full_unjudged = 0;
  string full_misses[$];

  // Match table room seen from the ports
  // An operation leaves the table once its response is queued, and at most
  // five responses wait in the block, so all but five of the open operations
  // are still in the table or the intake. A lookup of a filler line whose fill
  // data has not arrived cannot have left at all, and neither can an
  // operation accepted in this cycle.
  bit table_watch = 0;
  int table_held_max = 0;
  bit filler_line[bit [27:0]];
  longint line_returned[bit [27:0]];
  bit unit_written[bit [29:0]];

  function int table_held();
    op_t o;
    int held;
    int rest;
    held = 0;
    rest = 0;
    foreach (model.open_ops[tag]) begin
      o = model.open_ops[tag];
      if (o.accepted == cycle || (o.word.opcode == OP_LOOKUP && filler_line.exists(o.word.iu[29:2]) &&
                                  !line_returned.exists(o.word.iu[29:2]) && !unit_written.exists(o.word.iu)))
        held++;
      else
        rest++;
    end
    return held + (rest > RESPONSE_WAIT_LIMIT ? rest - RESPONSE_WAIT_LIMIT : 0);
  endfunction

  function void watch_table();
    int held;
    if (op_valid && op_ready && (op_data[95:92] == OP_WRITE || op_data[95:92] == OP_UPDATE))
      unit_written[op_data[61:32]] = 1;
    if (table_watch && core_phase == 0) begin
      held = table_held();
      if (held > table_held_max) table_held_max = held;
      if (held > TABLE_LIMIT)
        bench_fail($sformatf("match table room: at least %0d operations accepted and not out of the table, more than %0d",
                             held, TABLE_LIMIT));
    end
    if (axi_rvalid && axi_rready && !line_returned.exists(u_axi.r_current.line)) line_returned[u_axi.r_current.line] = cycle;
  endfunction

  // Lookups of COUNT lines of their own, one per cycle, until the port has
  // taken them all or none for 40 cycles
  task automatic full_misses_shown(int count, output int taken);
    int first;
    int quiet;
    int prior;
    longint start;
    first = serial_next;
    for (int i = 0; i < count; i++) void'(lookup(next_filler(1)));
    quiet = 0;
    start = cycle;
    while (!serial_accept.exists(first + count - 1) && quiet < 40) begin
      prior = accepted_total;
      step(1);
      quiet = accepted_total == prior && serial_accept.exists(first) ? quiet + 1 : 0;
      if (cycle - start > 400) bench_fail($sformatf("full table: %0d misses shown, the port did not settle in 400 cycles", count));
    end
    taken = 0;
    for (int i = first; i < first + count; i++) if (serial_accept.exists(i)) taken++;
  endtask

  // COUNT misses, then, 12 cycles after the port has stopped taking them, a
  // hit H on a line that is cached and an IU with nothing open, with
  // rsp_ready high throughout. HOLD cycles later, if the port still holds H
  // back, fills are let through one at a time until it takes H, and then
  // axi_arready stays high. Once taken, H must respond within 5 cycles. That
  // is judged only when no older response can have waited in the block, that
  // is when every older operation answered after H was taken is a miss whose
  // fill data came in H's cycle or later.
  task automatic full_hit_case(int count, int hold, bit [29:0] h);
    int s;
    int first;
    int taken;
    int fills;
    int prior;
    int latency;
    int older_after;
    longint released;
    string name;
    string verdict;
    name = $sformatf("hit after %0d misses, axi_arready low for %0d cycles after it", count, hold);
    full_cases++;
    u_axi.arready_pct = 0;
    first = serial_next;
    full_misses_shown(count, taken);
    step(12);
    s = lookup(h, 1);
    step(hold);

    // One fill at a time
    fills = 0;
    while (!serial_accept.exists(s)) begin
      if (fills == 4) bench_fail($sformatf("full table, %s: the hit was not taken after %0d fills", name, fills));
      prior = u_axi.ar_count;
      u_axi.arready_pct = 100;
      for (int t = 0; t < 40 && u_axi.ar_count == prior; t++) step(1);
      u_axi.arready_pct = 0;
      if (u_axi.ar_count == prior) bench_fail($sformatf("full table, %s: no fill read in 40 cycles", name));
      fills++;
      for (int t = 0; t < 100 && !serial_accept.exists(s); t++) step(1);
    end
    released = cycle;
    u_axi.arready_pct = 100;
    wait_done(s, 20000);
    wait_ops_idle();

    latency = serial_latency[s];
    older_after = 0;
    for (int i = first; i < s; i++)
      if (serial_done[i] >= serial_accept[s] && line_returned[serial_iu[i][29:2]] < serial_accept[s]) older_after++;
    if (serial_chained[s]) bench_fail($sformatf("full table, %s: an operation of the hit's IU was open", name));
    if (taken < (count < TABLE_LIMIT ? count : TABLE_LIMIT)) begin
      $display("full table, %s: the port took %0d misses, not as planned, FAIL", name, taken);
      full_misses.push_back($sformatf("%s: the port took %0d misses", name, taken));
    end else if (older_after != 0) begin
      full_unjudged++;
      $display("full table, %s: %0d misses taken, hit accepted at cycle %0d after %0d fills, response at cycle %0d, %0d cycles, not judged (%0d older responses may have waited)",
               name, taken, serial_accept[s], fills, serial_accept[s] + latency, latency, older_after);
    end else begin
      if (latency > full_hit_worst) full_hit_worst = latency;
      verdict = latency > HIT_LATENCY_LIMIT ? "FAIL" : "PASS";
      $display("full table, %s: %0d misses taken, hit accepted at cycle %0d after %0d fills, response at cycle %0d, %0d cycles, axi_arready high from cycle %0d, %s",
               name, taken, serial_accept[s], fills, serial_accept[s] + latency, latency, released, verdict);
      if (latency > HIT_LATENCY_LIMIT)
        full_misses.push_back($sformatf("%s: %0d cycles for the hit accepted at cycle %0d", name, latency, serial_accept[s]));
    end
    idle_for(16);
  endtask

  // IUs X1 to X8 each have a merge of sub-unit 0 held at the back end, and
  // their lines are cached. With axi_arready low, COUNT misses fill the
  // table. Each round then shows a miss M and a lookup L of Xi in consecutive
  // cycles and releases Xi's completion once L is taken. L was accepted
  // before the completion, and no WRITE or UPDATE of Xi is open, so it must
  // answer the old address with pending 0001. Rounds stop when the intake no
  // longer takes L, and axi_arready then rises. Some L must be taken as the
  // table's last operation, at its limit.
  task automatic full_lookup_pass(int count, int tag, int set);
    bit [29:0] x[$];
    bit [31:0] old[$];
    bit [31:0] committed[$];
    int lookups[$];
    int held[$];
    int rounds;
    int taken;
    int m;
    int l;
    int prior;
    int deepest;
    unit_state_t start;
    bit [31:0] address;
    bit found;
    longint begin_cycle;
    longint completion;
    longint released;
    rsp_word_t r;
    string name;
    string state;
    string position;

    for (int i = 0; i < 8; i++) begin
      x.push_back(unit_id(tag, set + i / 4, i % 4));
      history_hold(x[i], start, address, found);
      if (!found) bench_fail($sformatf("full table: no merge of IU %h is held", x[i]));
      old.push_back(start.current);
      committed.push_back(address);
    end
    idle_for(16);

    u_axi.arready_pct = 0;
    full_misses_shown(count, taken);
    if (taken != count) bench_fail($sformatf("full table: the port took %0d of %0d misses below the table's limit", taken, count));
    step(12);
    foreign_completions.delete();
    foreign_watch = 1;
    begin_cycle = cycle;
    rounds = 0;
    deepest = 0;
    for (int i = 0; i < 8; i++) begin
      m = lookup(next_filler(1));
      l = lookup(x[i], 1);
      model.judged_by_test[l] = 1;
      for (int t = 0; t < 40 && !serial_accept.exists(l); t++) step(1);
      if (!serial_accept.exists(l)) begin
        position = serial_accept.exists(m) ? "M" : "neither M";
        $display("full table, %0d misses, round %0d: the intake took %s and not L in 40 cycles, so the rounds end",
                 count, i + 1, position);
        break;
      end
      lookups.push_back(l);
      held.push_back(table_held());
      if (held[i] > deepest) deepest = held[i];
      step(2);
      prior = u_flash.accepted;
      if (!u_flash.release_unit(x[i])) bench_fail($sformatf("full table: the merge of IU %h was released early", x[i]));
      for (int t = 0; t < 200 && u_flash.accepted == prior; t++) step(1);
      if (u_flash.accepted == prior)
        bench_fail($sformatf("full table, %0d misses, round %0d: the completion of IU %h was not accepted in 200 cycles",
                             count, i + 1, x[i]));
      step(20);
      rounds++;
    end
    released = cycle;
    u_axi.arready_pct = 100;
    wait_ops_idle();
    foreign_watch = 0;

    full_cases++;
    if (deepest == TABLE_LIMIT) begin
      $display("full table, %0d misses: %0d rounds, the last L taken with %0d operations held, PASS", count, rounds, deepest);
    end else begin
      $display("full table, %0d misses: %0d rounds, the last L taken with %0d operations held, not as planned, FAIL", count,
               rounds, deepest);
      full_misses.push_back($sformatf("%0d misses: no L was taken at the table's limit, the deepest with %0d held", count, deepest));
    end

    for (int i = 0; i < rounds; i++) begin
      l = lookups[i];
      name = $sformatf("%0d misses, round %0d", count, i + 1);
      full_cases++;
      completion = completion_cycle(x[i], begin_cycle);
      r = serial_rsp[l];
      state = serial_done[l] < released ? "before axi_arready rose" : $sformatf("after axi_arready rose at cycle %0d", released);
      if (completion < 0 || serial_accept[l] >= completion) begin
        $display("full table, %s: L accepted at cycle %0d, completion at cycle %0d: not as planned, FAIL", name,
                 serial_accept[l], completion);
        full_misses.push_back($sformatf("%s: not run as planned", name));
      end else if (r.status == ST_OK && r.address == old[i] && r.pending == 16'h0001) begin
        $display("full table, %s: L accepted at cycle %0d with %0d held, completion at cycle %0d, L answered at cycle %0d %s with the old address %h, pending 0001, PASS",
                 name, serial_accept[l], held[i], completion, serial_done[l], state, r.address);
      end else begin
        if (r.address == committed[i] && r.pending == 16'h0) full_committed++;
        $display("full table, %s: L accepted at cycle %0d with %0d held, completion at cycle %0d, L answered at cycle %0d %s with status %0d, address %h%s, pending %h, where %h, pending 0001, is required, FAIL",
                 name, serial_accept[l], held[i], completion, serial_done[l], state, r.status, r.address,
                 r.address == committed[i] ? " (the committed address)" : "", r.pending, old[i]);
        full_misses.push_back($sformatf("%s: L accepted at cycle %0d before the completion at cycle %0d returned %h, pending %h, not %h, pending 0001",
                                        name, serial_accept[l], completion, r.address, r.pending, old[i]));
      end
    end
    history_drain();
  endtask

  task automatic test_full_table();
    bit [29:0] h;
    string message;
    start_engine();
    u_flash.gate = 0;
    u_flash.latency_min = 0;
    u_flash.latency_max = 0;
    h = unit_id(30, 80, 3);
    cache_units('{h});
    table_watch = 1;

    // A hit shown below the table's limit, at it and one past it
    full_hit_case(TABLE_LIMIT - 1, 200, h);
    full_hit_case(TABLE_LIMIT - 1, 1000, h);
    full_hit_case(TABLE_LIMIT, 200, h);
    full_hit_case(TABLE_LIMIT, 1000, h);
    full_hit_case(TABLE_LIMIT + 1, 200, h);

    // Lookups held against their IU's commit up to the table's limit
    full_lookup_pass(TABLE_LIMIT - 4, 31, 76);
    full_lookup_pass(TABLE_LIMIT - 8, 32, 78);

    table_watch = 0;
    u_flash.gate = 1;
    settle();
    print_figure_int("full_table_hit_max_cycles", full_hit_worst);
    print_figure_int("full_table_lookups_committed", full_committed);
    print_figure_int("full_table_held_max", table_held_max);
    $display("full table: %0d cases, %0d pass, %0d fail, %0d hits not judged; at most %0d operations held",
             full_cases, full_cases - full_misses.size() - full_unjudged, full_misses.size(), full_unjudged, table_held_max);
    if (full_misses.size() != 0) begin
      message = $sformatf("full table: %0d of %0d cases failed:", full_misses.size(), full_cases);
      foreach (full_misses[i]) message = {message, i == 0 ? " " : "; ", full_misses[i]};
      bench_fail(message);
    end
  endtask

  //--------------------------------------------------------------------------
  // Constrained-random traffic with collisions on IUs, lines and merge slots

  task automatic test_random();
    int tags;
    int sets[$];
    start_engine();
    if (seed % 2 == 1) begin
      tags = 6;
      sets = '{3, 200};
      u_axi.read_latency_min = 1;
      u_axi.read_latency_max = 40;
      u_axi.write_latency_min = 1;
      u_axi.write_latency_max = 60;
      u_axi.arready_pct = 70;
      u_axi.awready_pct = 70;
      u_axi.wready_pct = 70;
      u_flash.latency_min = 1;
      u_flash.latency_max = 200;
      u_flash.req_ready_pct = 80;
      u_flash.bogus_pct = 4;
      u_flash.duplicate_pct = 4;
      u_flash.cpl_gap = 1;
      rsp_ready_pct = 85;
      op_gap_pct = 20;
    end else begin
      tags = 3;
      for (int k = 0; k < 32; k++) sets.push_back(8 * k + 3);
      u_axi.read_latency_min = 1;
      u_axi.read_latency_max = 100;
      u_axi.write_latency_min = 1;
      u_axi.write_latency_max = 150;
      u_axi.arready_pct = 50;
      u_axi.awready_pct = 50;
      u_axi.wready_pct = 60;
      u_axi.read_error_pct = 3;
      u_axi.write_error_pct = 3;
      u_flash.latency_min = 1;
      u_flash.latency_max = 400;
      u_flash.req_ready_pct = 50;
      u_flash.bogus_pct = 3;
      u_flash.duplicate_pct = 3;
      rsp_ready_pct = 60;
      op_gap_pct = 10;
    end
    u_axi.read_out_of_order = 1;
    for (int t = 0; t < tags; t++)
      foreach (sets[s])
        for (int w = 0; w < 4; w++) pool.push_back(unit_id(t * 37 + 1, sets[s], w));
    for (int round = 0; round < 5; round++) begin
      filler_kind = FILL_RANDOM;
      if (round == 1) begin
        step(1000);
        rsp_hold = 1;
        step(300);
        rsp_hold = 0;
        step(1700);
      end else if (round == 2) begin
        step(1000);
        u_axi.awready_hold = 1;
        step(400);
        u_axi.awready_hold = 0;
        step(1600);
      end else begin
        step(3000);
      end
      settle();
    end
  endtask

  //--------------------------------------------------------------------------

  initial begin
    model = new();
    u_axi.model = model;
    u_flash.model = model;
    op_current = empty_op();
    op_next = empty_op();
    foreach (count_hist[i, j]) count_hist[i][j] = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("case=%d", only_case));
    if ($test$plusargs("verbose")) model.verbose = 1;
    rng = 32'h2F6E_2B1D ^ (seed * 32'h9E37_79B9);
    if (rng == 0) rng = 1;
    u_axi.rng = rng ^ 32'h5555_AAAA;
    u_flash.rng = rng ^ 32'h0F0F_3C3C;
    u_axi.quiet_required = 1;
    u_flash.quiet_required = 1;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(2.1);
        forever #(reg_half_ns) reg_clk = ~reg_clk;
      end
    join_none

    case (test)
      "workload": test_workload();
      "line": test_line();
      "same_bank": test_same_bank();
      "slot_share": test_slot_share();
      "displace": test_displace();
      "awready_hold": test_awready_hold();
      "core_reset": test_core_reset();
      "wake": test_wake();
      "hit_bound": test_hit_bound();
      "hit_bound_room": test_hit_bound_room();
      "room_replay": test_room_replay();
      "hit_bound_stall": test_hit_bound_stall();
      "lookup_order": test_lookup_order();
      "lookup_history": test_lookup_history();
      "order_foreign": test_order_foreign();
      "cpl_hold": test_cpl_hold();
      "hit_mixed": test_hit_mixed();
      "write_same_bank": test_write_same_bank();
      "write_four_banks": test_write_four_banks();
      "full_table": test_full_table();
      "stage1_order": test_stage1_order();
      "reg_reset": test_reg_reset();
      "protocol": test_protocol();
      "murphi": test_murphi();
      "random": test_random();
      "axi_w_first": test_axi_w_first();
      "base_change": test_base_change();
      "base_change_wait": test_base_change_wait();
      "reset_request": test_reset_request();
      "reset_overlap": test_reset_overlap();
      default: bench_fail($sformatf("unknown test %s", test));
    endcase

    $display("%0d operations, %0d responses, %0d fills, %0d map writes, %0d merges, %0d commits, %0d cycles",
             accepted_total, responses_total, u_axi.ar_count, u_axi.w_count, u_flash.requests, u_flash.committed,
             cycle);
    if (held_gap_max >= 0)
      $display("fbe_cpl_ready low at most %0d cycles after a held lookup met a waiting response", held_gap_max);
    if (!bench_failed) $display("BENCH PASS");
    $finish;
  end

endmodule
