// Commit sequencer queues: the completion journal and the write-through journal.
// Completions are written into the completion journal in arrival order and read
// ahead into a two-entry queue, from which each takes a pipeline slot to commit.
// A completion that finds the journal empty goes straight into that queue.
// The port takes a completion only while the pipeline reports room for its map
// write and follow-up, so no commit ever waits for queue space. Map writes of
// commits and UPDATE operations enter the write-through journal in commit order
// and leave as single-beat AXI writes. An AW may run up to four writes ahead of
// the W beats, and a W beat is presented only after its AW has been taken.
module l2p_commit (
  input  wire         clk,
  input  wire         engine_clk,
  input  wire         engine_stopped,
  input  wire         scan_en,
  input  wire         unit_reset,
  input  wire         accepting,
  input  wire [35:0]  map_base,

  input  wire         fbe_cpl_valid,
  output reg          fbe_cpl_ready,
  input  wire [63:0]  fbe_cpl_data,

  input  wire         completion_room,
  input  wire         commit_retire,
  output wire [7:0]   completions_owed,
  output reg  [7:0]   completions_waiting,

  output wire         commit_coming,
  output wire         completion_late,
  output wire         commit_valid,
  output wire [29:0]  commit_iu,
  output wire [1:0]   commit_seq,
  output wire [31:0]  commit_address,
  input  wire         commit_take,

  input  wire         map_write,
  input  wire [61:0]  map_write_entry,
  output reg  [7:0]   map_count,
  output reg  [8:0]   map_writes_queued,
  output reg  [8:0]   map_writes_done,

  output reg          axi_awvalid,
  input  wire         axi_awready,
  output reg  [39:0]  axi_awaddr,
  output reg          axi_wvalid,
  input  wire         axi_wready,
  output reg  [127:0] axi_wdata,
  output reg  [15:0]  axi_wstrb,
  input  wire         axi_bvalid,
  output reg          axi_bready,
  input  wire [1:0]   axi_bresp,

  output reg          count_error,
  output wire         completions_empty,
  output wire         map_writes_empty
);

  wire [63:0] completion_read;
  wire [63:0] map_write_read;

  // Completion port
  reg         cpl_valid;
  reg         cpl_ready_seen;
  reg  [63:0] cpl_data;
  wire        cpl_clk;
  wire        cpl_accepted;

  l2p_clock_gate u_cpl_gate (
    .clk         (clk),
    .enable      (fbe_cpl_valid),
    .scan_enable (scan_en),
    .gated_clk   (cpl_clk)
  );

  always @(posedge clk) begin
    cpl_valid <= fbe_cpl_valid;
    if (unit_reset)
      cpl_ready_seen <= 1'b0;
    else
      cpl_ready_seen <= fbe_cpl_ready;
  end

  always @(posedge cpl_clk) begin
    cpl_data <= fbe_cpl_data;
  end

  assign cpl_accepted = cpl_valid & cpl_ready_seen;

  // Completion journal
  reg  [6:0]  cpl_tail;
  reg  [6:0]  cpl_head;
  reg  [7:0]  cpl_count;
  reg         cpl_reading;
  reg  [7:0]  owed;
  wire        cpl_read;
  wire        cpl_bypass;
  wire        cpl_write;
  wire [1:0]  candidate_count;
  wire [63:0] candidate;
  reg  [7:0]  cpl_count_next;

  assign cpl_read = (cpl_count != 8'd0) & (({1'b0, candidate_count} - {1'b0, commit_take} + {2'd0, cpl_reading}) <= 3'd1);
  assign cpl_bypass = cpl_accepted & (cpl_count == 8'd0) & ~cpl_reading & (candidate_count != 2'd2);
  assign cpl_write = cpl_accepted & ~cpl_bypass;

  l2p_regfile_128x64 u_cpl_journal (
    .clk           (engine_clk),
    .read_enable   (cpl_read),
    .read_address  (cpl_head),
    .read_data     (completion_read),
    .write_enable  (cpl_write),
    .write_address (cpl_tail),
    .write_data    (cpl_data)
  );

  always @* begin
    cpl_count_next = cpl_count + {7'd0, cpl_write} - {7'd0, cpl_read};
  end

  always @(posedge clk) begin
    if (unit_reset) begin
      cpl_tail <= 7'd0;
      cpl_head <= 7'd0;
      cpl_count <= 8'd0;
      cpl_reading <= 1'b0;
      owed <= 8'd0;
      completions_waiting <= 8'd0;
      fbe_cpl_ready <= 1'b0;
    end else begin
      if (cpl_write)
        cpl_tail <= cpl_tail + 7'd1;
      if (cpl_read)
        cpl_head <= cpl_head + 7'd1;
      cpl_count <= cpl_count_next;
      cpl_reading <= cpl_read;
      owed <= owed + {7'd0, cpl_accepted} - {7'd0, commit_retire};
      completions_waiting <= completions_waiting + {7'd0, cpl_accepted} - {7'd0, commit_take};
      fbe_cpl_ready <= accepting & completion_room;
    end
  end

  // Late completions
  // Commits leave in acceptance order, so a completion taken four or more cycles
  // before this one still waits after this cycle exactly when more wait than
  // were taken in the last four cycles. Both compares come from flops, and the
  // commit decision only selects between them.
  reg  [2:0]  accepted_history;
  wire [2:0]  accepted_recent;
  wire [8:0]  waiting_after;

  always @(posedge clk) begin
    if (unit_reset)
      accepted_history <= 3'd0;
    else
      accepted_history <= {accepted_history[1:0], cpl_accepted};
  end

  assign accepted_recent = {2'd0, cpl_accepted} + {2'd0, accepted_history[0]} + {2'd0, accepted_history[1]} + {2'd0, accepted_history[2]};
  assign waiting_after = {1'b0, completions_waiting} + {8'd0, cpl_accepted};
  assign completion_late = commit_take ? (waiting_after > {6'd0, accepted_recent} + 9'd1) : (waiting_after > {6'd0, accepted_recent});

  // Completions owed a commit, counting one taken now and one the port may take
  assign completions_owed = owed + {7'd0, cpl_accepted} + {7'd0, fbe_cpl_ready};

  l2p_fifo #(
    .WIDTH        (64),
    .DEPTH        (2),
    .POINTER_BITS (1)
  ) u_candidates (
    .clk            (clk),
    .engine_clk     (engine_clk),
    .engine_stopped (engine_stopped),
    .scan_en        (scan_en),
    .reset          (unit_reset),
    .push           (cpl_reading | cpl_bypass),
    .push_data      (cpl_reading ? completion_read : cpl_data),
    .pop            (commit_take),
    .head           (candidate),
    .count          (candidate_count)
  );

  assign commit_valid = candidate_count != 2'd0;
  assign commit_coming = cpl_read | cpl_bypass | ((candidate_count == 2'd2) & ~commit_take) | ((candidate_count == 2'd1) & cpl_reading & ~commit_take);
  assign commit_seq = candidate[63:62];
  assign commit_iu = candidate[61:32];
  assign commit_address = candidate[31:0];

  // Write-through journal
  reg  [6:0]  map_tail;
  reg  [6:0]  map_head;
  reg         map_reading;
  wire        map_read;
  wire [1:0]  staged_count;
  wire [69:0] staged;
  wire [35:0] read_entry_address;
  wire        aw_load;
  wire [2:0]  w_count;
  reg  [4:0]  outstanding;

  assign aw_load = (staged_count != 2'd0) & (~axi_awvalid | axi_awready) & (outstanding != 5'd16) & (w_count != 3'd4);
  // The read-ahead does not count the AW taken in this cycle, which keeps
  // axi_awready off the journal read at the cost of one write every two cycles.
  assign map_read = (map_count != 8'd0) & (({1'b0, staged_count} + {2'd0, map_reading}) <= 3'd1);

  l2p_regfile_128x64 u_wt_journal (
    .clk           (engine_clk),
    .read_enable   (map_read),
    .read_address  (map_head),
    .read_data     (map_write_read),
    .write_enable  (map_write),
    .write_address (map_tail),
    .write_data    ({2'd0, map_write_entry})
  );

  always @(posedge clk) begin
    if (unit_reset) begin
      map_tail <= 7'd0;
      map_head <= 7'd0;
      map_count <= 8'd0;
      map_reading <= 1'b0;
      map_writes_queued <= 9'd0;
    end else begin
      if (map_write)
        map_tail <= map_tail + 7'd1;
      if (map_read)
        map_head <= map_head + 7'd1;
      map_count <= map_count + {7'd0, map_write} - {7'd0, map_read};
      map_reading <= map_read;
      if (map_write)
        map_writes_queued <= map_writes_queued + 9'd1;
    end
  end

  // The entry's DRAM address is added on the way into staging, a cycle ahead of
  // the AW register.
  assign read_entry_address = map_base + {8'd0, map_write_read[61:34]};

  l2p_fifo #(
    .WIDTH        (70),
    .DEPTH        (2),
    .POINTER_BITS (1)
  ) u_staging (
    .clk            (clk),
    .engine_clk     (engine_clk),
    .engine_stopped (engine_stopped),
    .scan_en        (scan_en),
    .reset          (unit_reset),
    .push           (map_reading),
    .push_data      ({read_entry_address, map_write_read[33:0]}),
    .pop            (aw_load),
    .head           (staged),
    .count          (staged_count)
  );

  // Write address and data
  wire [1:0]  staged_word;
  wire [31:0] staged_address;
  wire [35:0] entry_address;
  wire        write_clk;

  assign entry_address = staged[69:34];
  assign staged_word = staged[33:32];
  assign staged_address = staged[31:0];

  // W data queue
  // A beat enters with its AW load and is presented from the next cycle, without
  // waiting for awready, because a controller may hold awready until it sees both
  // valids.
  wire        w_load;
  wire [33:0] w_head;

  assign w_load = (w_count != 3'd0) & (~axi_wvalid | axi_wready);

  l2p_fifo #(
    .WIDTH        (34),
    .DEPTH        (4),
    .POINTER_BITS (2)
  ) u_w_queue (
    .clk            (clk),
    .engine_clk     (engine_clk),
    .engine_stopped (engine_stopped),
    .scan_en        (scan_en),
    .reset          (unit_reset),
    .push           (aw_load),
    .push_data      ({staged_word, staged_address}),
    .pop            (w_load),
    .head           (w_head),
    .count          (w_count)
  );

  always @(posedge clk) begin
    if (unit_reset) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
    end else begin
      if (aw_load)
        axi_awvalid <= 1'b1;
      else if (axi_awready)
        axi_awvalid <= 1'b0;
      if (w_load)
        axi_wvalid <= 1'b1;
      else if (axi_wready)
        axi_wvalid <= 1'b0;
    end
  end

  l2p_clock_gate u_write_gate (
    .clk         (engine_clk),
    .enable      (aw_load),
    .scan_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    axi_awaddr <= {entry_address, staged_word, 2'd0};
  end

  wire data_clk;

  l2p_clock_gate u_data_gate (
    .clk         (engine_clk),
    .enable      (w_load),
    .scan_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    axi_wdata <= {4{w_head[31:0]}};
    axi_wstrb <= 16'h000F << {w_head[33:32], 2'd0};
  end

  // Write responses
  reg         b_valid;
  reg         b_ready_seen;
  reg  [1:0]  b_resp;
  wire        b_clk;
  wire        b_accepted;
  reg  [4:0]  outstanding_next;

  l2p_clock_gate u_b_gate (
    .clk         (engine_clk),
    .enable      (axi_bvalid),
    .scan_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always @(posedge clk) begin
    b_valid <= axi_bvalid;
    if (unit_reset)
      b_ready_seen <= 1'b0;
    else
      b_ready_seen <= axi_bready;
  end

  always @(posedge b_clk) begin
    b_resp <= axi_bresp;
  end

  assign b_accepted = b_valid & b_ready_seen;

  always @* begin
    outstanding_next = outstanding + {4'd0, aw_load} - {4'd0, b_accepted};
  end

  always @(posedge clk) begin
    if (unit_reset) begin
      outstanding <= 5'd0;
      axi_bready <= 1'b0;
      map_writes_done <= 9'd0;
      count_error <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      axi_bready <= outstanding_next != 5'd0;
      if (b_accepted)
        map_writes_done <= map_writes_done + 9'd1;
      count_error <= b_accepted & (b_resp != 2'd0);
    end
  end

  assign completions_empty = (cpl_count == 8'd0) & ~cpl_reading & (candidate_count == 2'd0) & ~cpl_accepted;
  assign map_writes_empty = (map_count == 8'd0) & ~map_reading & (staged_count == 2'd0) & ~axi_awvalid & ~axi_wvalid & (w_count == 3'd0) & (outstanding == 5'd0);

  // Engine clock check
  always @(posedge clk) begin
    completion_journal_clocked: assert (!(engine_stopped && (cpl_read || cpl_write)));
    write_journal_clocked: assert (!(engine_stopped && (map_read || map_write)));
    write_gate_clocked: assert (!(engine_stopped && aw_load));
    data_gate_clocked: assert (!(engine_stopped && w_load));
    b_gate_clocked: assert (!(engine_stopped && axi_bvalid));
  end

endmodule
