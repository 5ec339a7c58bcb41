// DRAM controller model holding the map, with the interface's AXI rules
module l2p_axi_slave (
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [3:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [127:0] axi_rdata,
  output logic [3:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [39:0]  axi_awaddr,
  input  logic [3:0]   axi_awid,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp
);
  import l2p_model_pkg::*;

  l2p_model model = null;
  longint cycle = 0;
  bit judge = 0;
  bit quiet_required = 0;
  bit no_new_reads = 0;
  // Handshakes dropped by a power-on reset are not judged
  bit abandoned = 0;

  // Knobs
  int read_latency_min = 4;
  int read_latency_max = 12;
  int write_latency_min = 2;
  int write_latency_max = 8;
  int arready_pct = 100;
  int awready_pct = 100;
  int wready_pct = 100;
  bit awready_hold = 0;
  // Cycles from showing an AW or W to taking it, for the slowest controller allowed
  int accept_delay = 0;
  int w_delay_after_aw = 0;
  // A controller that raises awready and wready only after a cycle in which
  // both valids were high, which AXI4 allows a slave to do
  bit ready_after_both = 0;
  int aw_alone_limit = 256;
  bit read_out_of_order = 0;
  int read_error_pct = 0;
  int write_error_pct = 0;
  bit [39:0] bases[$];
  int unsigned rng = 32'h1234_5678;

  // DRAM words written by the engine, by word address
  bit [31:0] memory[bit [37:0]];

  typedef struct {
    bit [3:0] id;
    bit [27:0] line;
    bit [127:0] data;
    bit [1:0] resp;
    longint due;
  } read_t;

  typedef struct {
    bit [29:0] iu;
    bit [37:0] word;
    longint accepted;
  } aw_t;

  typedef struct {
    bit [37:0] word;
    bit [31:0] value;
    bit [1:0] resp;
    longint due;
  } b_t;

  read_t reads[$];
  read_t r_current;
  bit r_active = 0;
  bit r_taken = 0;
  aw_t aw_waiting[$];
  bit [144:0] w_early[$];
  b_t b_queue[$];
  b_t b_current;
  bit b_active = 0;
  bit b_taken = 0;
  int writes_outstanding = 0;

  // Statistics for the tests
  int ar_count = 0;
  int aw_count = 0;
  int w_count = 0;
  int line_fills[bit [27:0]];
  bit aw_half_done = 0;

  // Previous-cycle values for the stability checks
  bit ar_hold = 0;
  bit [56:0] ar_prev = 0;
  bit aw_hold = 0;
  bit [56:0] aw_prev = 0;
  bit w_hold = 0;
  bit [144:0] w_prev = 0;
  int aw_age = 0;
  int w_age = 0;
  bit both_seen = 0;
  int aw_alone = 0;

  initial begin
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = 0;
    axi_rid = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
    r_current = '{default: 0};
    b_current = '{default: 0};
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

  // Finds the map offset of a byte address from the nearest base below it.
  // With more than one candidate base (a configuration write cut by a
  // register reset) the first access settles which one the core holds.
  function int base_below(bit [39:0] address);
    int best;
    best = -1;
    foreach (bases[i])
      if (address >= bases[i] && address - bases[i] < 40'h1_0000_0000 &&
          (best < 0 || bases[i] > bases[best]))
        best = i;
    return best;
  endfunction

  function bit [31:0] map_offset(bit [39:0] address, string what);
    int i;
    bit [39:0] offset;
    i = base_below(address);
    if (i < 0) begin
      bench_fail($sformatf("%s address %h is outside the map at base %h", what, address, model.map_base));
      return 0;
    end
    offset = address - bases[i];
    if (bases.size() > 1) begin
      bases = '{bases[i]};
      model.map_base = bases[0];
    end
    return offset[31:0];
  endfunction

  function bit [31:0] read_word(bit [37:0] word);
    int i;
    bit [39:0] offset;
    if (memory.exists(word)) return memory[word];
    i = base_below({word, 2'b00});
    offset = i < 0 ? {word, 2'b00} : {word, 2'b00} - bases[i];
    return map_initial(offset[31:2]);
  endfunction

  // Firmware's copy of the map to a new base: the words written so far, since
  // the rest reads as the initial map at any base
  function void copy_map(bit [39:0] from, bit [39:0] to);
    bit [31:0] copied[bit [37:0]];
    bit [39:0] offset;
    foreach (memory[word]) begin
      offset = {word, 2'b00} - from;
      if ({word, 2'b00} >= from && offset < 40'h1_0000_0000) copied[38'((to + offset) >> 2)] = memory[word];
    end
    foreach (copied[word]) memory[word] = copied[word];
  endfunction

  // Power-on reset: the controller drops its transfers in flight, and a W
  // beat already taken still lands
  function void power_on_clear();
    foreach (b_queue[i]) memory[b_queue[i].word] = b_queue[i].value;
    if (b_active) memory[b_current.word] = b_current.value;
    reads.delete();
    r_active = 0;
    r_taken = 0;
    aw_waiting.delete();
    w_early.delete();
    b_queue.delete();
    b_active = 0;
    b_taken = 0;
    writes_outstanding = 0;
    ar_hold = 0;
    aw_hold = 0;
    w_hold = 0;
    both_seen = 0;
    aw_alone = 0;
    abandoned = 1;
  endfunction

  function bit idle();
    return reads.size() == 0 && !r_active && aw_waiting.size() == 0 && w_early.size() == 0 && b_queue.size() == 0 && !b_active &&
           writes_outstanding == 0;
  endfunction

  function int reads_outstanding();
    return reads.size() + (r_active ? 1 : 0);
  endfunction

  function bit line_in_flight(bit [27:0] line);
    if (r_active && r_current.line == line) return 1;
    foreach (reads[i]) if (reads[i].line == line) return 1;
    return 0;
  endfunction

  function bit id_in_flight(bit [3:0] id);
    if (r_active && r_current.id == id) return 1;
    foreach (reads[i]) if (reads[i].id == id) return 1;
    return 0;
  endfunction

  function void accept_read();
    read_t r;
    bit [31:0] offset;
    if (axi_arlen != 0 || axi_arsize != 3'd4 || axi_arburst != 2'b01)
      bench_fail($sformatf("fill read with arlen %0d, arsize %0d, arburst %0d", axi_arlen, axi_arsize, axi_arburst));
    if (axi_arid > 3) bench_fail($sformatf("fill read with arid %0d", axi_arid));
    if (axi_araddr[3:0] != 0) bench_fail($sformatf("fill read address %h is not line aligned", axi_araddr));
    offset = map_offset(axi_araddr, "fill read");
    r.line = offset[31:4];
    if (reads_outstanding() >= 4) bench_fail("a fifth fill read was issued while four were outstanding");
    if (id_in_flight(axi_arid)) bench_fail($sformatf("fill read reuses arid %0d while it is outstanding", axi_arid));
    if (line_in_flight(r.line)) bench_fail($sformatf("second fill of line %h while one is in flight", r.line));
    r.id = axi_arid;
    for (int j = 0; j < 4; j++) r.data[32 * j +: 32] = read_word(axi_araddr[39:2] + 38'(j));
    r.resp = chance(read_error_pct) ? 2'b10 : 2'b00;
    r.due = cycle + pick(read_latency_min, read_latency_max);
    reads.push_back(r);
    ar_count++;
    if (line_fills.exists(r.line)) line_fills[r.line]++;
    else line_fills[r.line] = 1;
    model.count[CNT_FILLS]++;
  endfunction

  function void accept_aw();
    aw_t a;
    bit [31:0] offset;
    if (axi_awlen != 0 || axi_awsize != 3'd2 || axi_awburst != 2'b01 || axi_awid != 0)
      bench_fail($sformatf("map write with awlen %0d, awsize %0d, awburst %0d, awid %0d",
                           axi_awlen, axi_awsize, axi_awburst, axi_awid));
    if (axi_awaddr[1:0] != 0) bench_fail($sformatf("map write address %h is not word aligned", axi_awaddr));
    offset = map_offset(axi_awaddr, "map write");
    if (writes_outstanding >= 16) bench_fail("a seventeenth map write was issued while sixteen were outstanding");
    a.iu = offset[31:2];
    a.word = axi_awaddr[39:2];
    a.accepted = cycle;
    if (w_early.size() != 0) pair_write(a, w_early.pop_front());
    else aw_waiting.push_back(a);
    writes_outstanding++;
    aw_count++;
  endfunction

  function void pair_write(aw_t a, bit [144:0] beat);
    b_t b;
    bit [127:0] data;
    bit [15:0] strobe;
    bit [31:0] value;
    data = beat[144:17];
    strobe = beat[16:1];
    value = data[31:0];
    if (!beat[0]) bench_fail("map write beat without wlast");
    if (strobe != (16'hF << (4 * a.iu[1:0])))
      bench_fail($sformatf("map write of IU %h has wstrb %h", a.iu, strobe));
    if (data != {4{value}})
      bench_fail($sformatf("map write of IU %h does not carry one address in all four lanes: %h", a.iu, data));
    b.word = a.word;
    b.value = value;
    b.resp = chance(write_error_pct) ? 2'b10 : 2'b00;
    b.due = cycle + pick(write_latency_min, write_latency_max);
    b_queue.push_back(b);
    w_count++;
    model.observe_map_write(a.iu, value);
  endfunction

  // A beat may be taken in the cycle its AW is presented, before the AW
  function void accept_w();
    if (aw_waiting.size() == 0) w_early.push_back({axi_wdata, axi_wstrb, axi_wlast});
    else pair_write(aw_waiting.pop_front(), {axi_wdata, axi_wstrb, axi_wlast});
  endfunction

  function void sample();
    if (!judge) return;

    if (quiet_required && (axi_arvalid || axi_awvalid || axi_wvalid))
      bench_fail("AXI valid high while the block is in power-on reset");

    // Payloads hold until taken
    if (abandoned) begin
      ar_hold = 0;
      aw_hold = 0;
      w_hold = 0;
    end
    if (ar_hold && (!axi_arvalid || {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst} != ar_prev))
      bench_fail($sformatf("AR changed or fell before it was accepted: %b %h after %h", axi_arvalid,
                           {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst}, ar_prev));
    if (aw_hold && (!axi_awvalid || {axi_awaddr, axi_awid, axi_awlen, axi_awsize, axi_awburst} != aw_prev))
      bench_fail("AW changed or fell before it was accepted");
    if (w_hold && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_prev))
      bench_fail("W changed or fell before it was accepted");
    if (no_new_reads && axi_arvalid && !ar_hold && !abandoned)
      bench_fail("a fill read started while the core is in reset");
    if (axi_wvalid && aw_waiting.size() == 0 && !axi_awvalid)
      bench_fail("W beat presented before its AW");
    if (axi_wvalid && w_early.size() != 0)
      bench_fail("a second W beat presented before the AW of the first");
    aw_alone = axi_awvalid && !axi_wvalid ? aw_alone + 1 : 0;
    if (ready_after_both && aw_alone > aw_alone_limit)
      bench_fail($sformatf("map write stuck: axi_awvalid high for %0d cycles with axi_wvalid low, and the DRAM controller raises awready and wready only after a cycle with both valids high",
                           aw_alone));

    if (axi_arvalid && axi_arready) accept_read();
    if (axi_rvalid && axi_rready) begin
      r_taken = 1;
      if (r_current.resp != 0) begin
        model.count[CNT_AXI_ERRORS]++;
      end
    end
    if (axi_awvalid && axi_awready) accept_aw();
    if (axi_wvalid && axi_wready) accept_w();
    if (axi_bvalid && axi_bready) begin
      b_taken = 1;
      memory[b_current.word] = b_current.value;
      writes_outstanding--;
      if (b_current.resp != 0) begin
        model.count[CNT_AXI_ERRORS]++;
      end
    end
    aw_half_done = aw_waiting.size() != 0;
    both_seen = axi_awvalid && axi_wvalid && !(axi_awvalid && axi_awready) && !(axi_wvalid && axi_wready);

    if (axi_awvalid && axi_awready) aw_age = 0;
    if (axi_wvalid && axi_wready) w_age = 0;
    ar_hold = axi_arvalid && !axi_arready;
    ar_prev = {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst};
    aw_hold = axi_awvalid && !axi_awready;
    aw_prev = {axi_awaddr, axi_awid, axi_awlen, axi_awsize, axi_awburst};
    w_hold = axi_wvalid && !axi_wready;
    w_prev = {axi_wdata, axi_wstrb, axi_wlast};
  endfunction

  function void drive();
    int choice;
    if (!judge) begin
      axi_arready = 0;
      axi_awready = 0;
      axi_wready = 0;
      axi_rvalid = 0;
      axi_bvalid = 0;
      return;
    end

    // Read data, in order or by any ready ID
    if (r_active && r_taken) r_active = 0;
    r_taken = 0;
    if (!r_active && reads.size() != 0) begin
      choice = -1;
      if (read_out_of_order) begin
        for (int i = 0; i < reads.size(); i++)
          if (reads[i].due <= cycle && (choice < 0 || chance(50))) choice = i;
      end else if (reads[0].due <= cycle) begin
        choice = 0;
      end
      if (choice >= 0) begin
        r_current = reads[choice];
        reads.delete(choice);
        r_active = 1;
      end
    end
    axi_rvalid = r_active;
    axi_rdata = r_active ? r_current.data : 128'h0;
    axi_rid = r_active ? r_current.id : 4'h0;
    axi_rresp = r_active ? r_current.resp : 2'b00;
    axi_rlast = r_active;

    // Write responses, in order since every write has ID 0
    if (b_active && b_taken) b_active = 0;
    b_taken = 0;
    if (!b_active && b_queue.size() != 0 && b_queue[0].due <= cycle) begin
      b_current = b_queue.pop_front();
      b_active = 1;
    end
    axi_bvalid = b_active;
    axi_bid = 4'h0;
    axi_bresp = b_active ? b_current.resp : 2'b00;

    axi_arready = chance(arready_pct);
    // Ages count the cycles each transfer has been shown
    aw_age = axi_awvalid ? aw_age + 1 : 0;
    w_age = axi_wvalid ? w_age + 1 : 0;
    axi_awready = !awready_hold && chance(awready_pct) && aw_age >= accept_delay && (!ready_after_both || both_seen);
    // With a delay set, each beat waits that long after its own AW
    axi_wready = (w_delay_after_aw == 0 || (aw_waiting.size() != 0 && cycle >= aw_waiting[0].accepted + w_delay_after_aw))
                 && chance(wready_pct) && w_age >= accept_delay && (!ready_after_both || both_seen);
  endfunction

endmodule
