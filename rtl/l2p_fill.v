// Fill unit: up to four line fills over the AXI read channels.
// A miss takes a fill entry in stage 4 together with a snapshot of the map writes
// queued so far, and its read address is issued only when that many write
// responses have come back, so a fill never overtakes a write-through of its line.
// Stage 3 sees the fill state as stage 4 leaves it. Read data goes into one of
// two line buffers, and the line is installed through a pipeline slot.
module l2p_fill (
  input  wire         clk,
  input  wire         engine_clk,
  input  wire         engine_stopped,
  input  wire         scan_en,
  input  wire         unit_reset,
  input  wire         running,
  input  wire         draining,
  input  wire [35:0]  map_base,
  input  wire [8:0]   map_writes_queued,
  input  wire [8:0]   map_writes_done,

  input  wire [27:0]  s3_line,
  input  wire         s3_line_forward,
  input  wire [19:0]  displaced_tag,
  input  wire         alloc,
  input  wire [1:0]   alloc_id,
  input  wire [27:0]  alloc_line,
  output wire         line_fill_hit,
  output wire [1:0]   line_fill_id,
  output wire         displaced_fill_hit,
  output wire [1:0]   displaced_fill_id,
  output wire         fill_free,
  output wire [1:0]   fill_free_id,

  output wire         install_valid,
  output wire [1:0]   install_id,
  output wire [27:0]  install_line,
  input  wire         install_take,
  input  wire         install,
  input  wire [1:0]   install_id_done,
  output wire         install_buffer,
  input  wire         write_pending,
  input  wire         write_buffer,
  output reg  [127:0] line0,
  output reg  [127:0] line1,

  output reg          axi_arvalid,
  input  wire         axi_arready,
  output reg  [39:0]  axi_araddr,
  output reg  [3:0]   axi_arid,
  input  wire         axi_rvalid,
  output reg          axi_rready,
  input  wire [127:0] axi_rdata,
  input  wire [3:0]   axi_rid,
  input  wire [1:0]   axi_rresp,

  output reg          count_fill,
  output reg          count_error,
  output wire         reads_outstanding,
  output wire         empty
);

  localparam [2:0] FILL_FREE = 3'd0;
  localparam [2:0] FILL_WAIT = 3'd1;
  localparam [2:0] FILL_READ = 3'd2;
  localparam [2:0] FILL_DATA = 3'd3;
  localparam [2:0] FILL_INSTALL = 3'd4;

  reg  [2:0]   state [0:3];
  reg  [27:0]  line [0:3];
  reg  [8:0]   snapshot [0:3];
  reg  [3:0]   buffer;

  reg          r_valid;
  reg          r_ready_seen;
  reg  [127:0] r_data;
  reg  [1:0]   r_id;
  reg  [1:0]   r_resp;
  reg          ar_ready_seen;
  reg          ar_valid_seen;
  reg  [3:0]   snapshot_reached;
  reg  [1:0]   buffer_busy;
  reg  [1:0]   buffer_installed;

  wire         r_clk;
  wire         line0_clk;
  wire         line1_clk;
  wire         r_accepted;
  wire         r_keep;
  wire         r_buffer;
  wire [1:0]   buffer_release;
  wire         ar_load;
  wire [8:0]   ar_distance [0:3];
  reg  [3:0]   ar_eligible;
  reg  [3:0]   line_match;
  reg  [3:0]   displaced_match;
  reg  [3:0]   is_free;
  reg  [3:0]   free_now;
  reg  [3:0]   busy_now;
  wire [3:0]   alloc_select;
  wire [3:0]   installing;
  wire         alloc_line_match;
  wire         alloc_displaced_match;
  reg  [3:0]   in_read;
  reg  [3:0]   in_data;
  reg  [1:0]   ar_pick;
  reg  [1:0]   install_pick;
  reg  [1:0]   free_pick;
  reg  [1:0]   line_pick;
  reg  [1:0]   displaced_pick;
  reg  [1:0]   buffers_free_next;
  wire [27:0]  displaced_line;
  wire [35:0]  line_address;
  integer      f;

  // Entry lookups
  assign displaced_line = {displaced_tag, s3_line[7:0]};

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_distance
      assign ar_distance[g] = map_writes_done - snapshot[g];
    end
  endgenerate

  // Stage 3 sees the entry taken in stage 4 as held, and the entry installed in
  // stage 4 as free, because that install's tag write is already in its bypass.
  assign alloc_select = {4{alloc}} & (4'd1 << alloc_id);
  assign installing = {4{install}} & (4'd1 << install_id_done);
  assign alloc_line_match = alloc & s3_line_forward;
  assign alloc_displaced_match = alloc & (alloc_line == displaced_line);

  always @* begin
    for (f = 0; f < 4; f = f + 1) begin
      is_free[f] = state[f] == FILL_FREE;
      busy_now[f] = ~is_free[f] & ~installing[f];
      free_now[f] = ~busy_now[f] & ~alloc_select[f];
      in_read[f] = state[f] == FILL_READ;
      in_data[f] = state[f] == FILL_DATA;
      line_match[f] = busy_now[f] & (line[f] == s3_line);
      displaced_match[f] = busy_now[f] & (line[f] == displaced_line);
      ar_eligible[f] = (state[f] == FILL_WAIT) & snapshot_reached[f];
    end
  end

  always @* begin
    ar_pick = 2'd0;
    install_pick = 2'd0;
    free_pick = 2'd0;
    line_pick = 2'd0;
    displaced_pick = 2'd0;
    for (f = 3; f >= 0; f = f - 1) begin
      if (ar_eligible[f])
        ar_pick = f[1:0];
      if (in_data[f])
        install_pick = f[1:0];
      if (free_now[f])
        free_pick = f[1:0];
      if (line_match[f])
        line_pick = f[1:0];
      if (displaced_match[f])
        displaced_pick = f[1:0];
    end
  end

  assign line_fill_hit = (line_match != 4'd0) | alloc_line_match;
  assign line_fill_id = alloc_line_match ? alloc_id : line_pick;
  assign displaced_fill_hit = (displaced_match != 4'd0) | alloc_displaced_match;
  assign displaced_fill_id = alloc_displaced_match ? alloc_id : displaced_pick;
  assign fill_free = free_now != 4'd0;
  assign fill_free_id = free_pick;

  assign install_valid = in_data != 4'd0;
  assign install_id = install_pick;
  assign install_line = line[install_pick];
  assign install_buffer = buffer[install_id_done];

  // A fill may read once the write responses reach its snapshot. The check is
  // registered, and cleared when the entry is taken, because the snapshot changes
  // then.
  always @(posedge clk) begin
    for (f = 0; f < 4; f = f + 1) begin
      if (unit_reset || alloc_select[f])
        snapshot_reached[f] <= 1'b0;
      else
        snapshot_reached[f] <= ~ar_distance[f][8];
    end
  end

  // Read address channel
  assign ar_load = running & (ar_eligible != 4'd0) & (~axi_arvalid | axi_arready);
  assign line_address = map_base + {8'd0, line[ar_pick]};

  always @(posedge clk) begin
    if (unit_reset) begin
      axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  wire ar_clk;

  l2p_clock_gate u_ar_gate (
    .clk         (engine_clk),
    .enable      (ar_load),
    .scan_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always @(posedge ar_clk) begin
    axi_araddr <= {line_address, 4'd0};
    axi_arid <= {2'd0, ar_pick};
  end

  always @(posedge clk) begin
    ar_ready_seen <= axi_arready;
    if (unit_reset)
      ar_valid_seen <= 1'b0;
    else
      ar_valid_seen <= axi_arvalid;
  end

  // Read data channel
  l2p_clock_gate u_r_gate (
    .clk         (engine_clk),
    .enable      (axi_rvalid),
    .scan_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always @(posedge clk) begin
    r_valid <= axi_rvalid;
    if (unit_reset)
      r_ready_seen <= 1'b0;
    else
      r_ready_seen <= axi_rready;
  end

  always @(posedge r_clk) begin
    r_data <= axi_rdata;
    r_id <= axi_rid[1:0];
    r_resp <= axi_rresp;
  end

  assign r_accepted = r_valid & r_ready_seen;
  assign r_keep = r_accepted & ~draining & (state[r_id] == FILL_READ);
  assign r_buffer = buffer_busy[0];

  // A beat accepted at this edge reaches a buffer one cycle later, so rready stays
  // high only while a buffer is left for it and for one more.
  always @* begin
    buffers_free_next = {1'b0, (~buffer_busy[0] | buffer_release[0]) & ~(r_keep & ~r_buffer)} + {1'b0, (~buffer_busy[1] | buffer_release[1]) & ~(r_keep & r_buffer)};
  end

  always @(posedge clk) begin
    if (unit_reset)
      axi_rready <= 1'b0;
    else
      axi_rready <= ((in_read != 4'd0) | ar_load) & (draining | (buffers_free_next > {1'b0, axi_rready}));
  end

  // Line buffers
  assign buffer_release[0] = buffer_busy[0] & buffer_installed[0] & ~(write_pending & ~write_buffer);
  assign buffer_release[1] = buffer_busy[1] & buffer_installed[1] & ~(write_pending & write_buffer);

  l2p_clock_gate u_line0_gate (
    .clk         (engine_clk),
    .enable      (r_keep & ~r_buffer),
    .scan_enable (scan_en),
    .gated_clk   (line0_clk)
  );

  l2p_clock_gate u_line1_gate (
    .clk         (engine_clk),
    .enable      (r_keep & r_buffer),
    .scan_enable (scan_en),
    .gated_clk   (line1_clk)
  );

  always @(posedge line0_clk) begin
    line0 <= r_data;
  end

  always @(posedge line1_clk) begin
    line1 <= r_data;
  end

  always @(posedge clk) begin
    if (unit_reset) begin
      buffer_busy <= 2'd0;
      buffer_installed <= 2'd0;
    end else begin
      if (r_keep && !r_buffer) begin
        buffer_busy[0] <= 1'b1;
        buffer_installed[0] <= 1'b0;
      end else if (buffer_release[0]) begin
        buffer_busy[0] <= 1'b0;
      end else if (install && !install_buffer) begin
        buffer_installed[0] <= 1'b1;
      end
      if (r_keep && r_buffer) begin
        buffer_busy[1] <= 1'b1;
        buffer_installed[1] <= 1'b0;
      end else if (buffer_release[1]) begin
        buffer_busy[1] <= 1'b0;
      end else if (install && install_buffer) begin
        buffer_installed[1] <= 1'b1;
      end
    end
  end

  // Entries
  wire entry_clk;

  l2p_clock_gate u_entry_gate (
    .clk         (engine_clk),
    .enable      (alloc | r_accepted),
    .scan_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    for (f = 0; f < 4; f = f + 1) begin
      if (alloc_select[f]) begin
        line[f] <= alloc_line;
        snapshot[f] <= map_writes_queued;
      end
      if (r_accepted && r_id == f[1:0])
        buffer[f] <= r_buffer;
    end
  end

  always @(posedge clk) begin
    for (f = 0; f < 4; f = f + 1) begin
      if (unit_reset) begin
        state[f] <= FILL_FREE;
      end else if (alloc_select[f]) begin
        state[f] <= FILL_WAIT;
      end else if (ar_load && ar_pick == f[1:0]) begin
        state[f] <= FILL_READ;
      end else if (r_accepted && r_id == f[1:0] && state[f] == FILL_READ) begin
        state[f] <= draining ? FILL_FREE : FILL_DATA;
      end else if (install_take && install_pick == f[1:0]) begin
        state[f] <= FILL_INSTALL;
      end else if (install && install_id_done == f[1:0]) begin
        state[f] <= FILL_FREE;
      end
    end
  end

  always @(posedge clk) begin
    if (unit_reset) begin
      count_fill <= 1'b0;
      count_error <= 1'b0;
    end else begin
      count_fill <= ar_valid_seen & ar_ready_seen;
      count_error <= r_accepted & (r_resp != 2'd0);
    end
  end

  assign reads_outstanding = axi_arvalid | (in_read != 4'd0);
  assign empty = ~axi_arvalid & (is_free == 4'hF);

  // Engine clock check
  always @(posedge clk) begin
    ar_gate_clocked: assert (!(engine_stopped && ar_load));
    r_gate_clocked: assert (!(engine_stopped && axi_rvalid));
    line_gates_clocked: assert (!(engine_stopped && r_keep));
    entry_gate_clocked: assert (!(engine_stopped && (alloc || r_accepted)));
  end

endmodule
