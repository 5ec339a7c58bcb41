// Map cache: four ways of 256 lines of four 32-bit entries, with tags in two macros.
// Reads issue in stage 1, each way is cut to its 32-bit entry before the capture
// flops, and stage 3 compares tags and selects the way. Tag and line writes wait in
// a one-entry write buffer for a cycle without tag reads, and the buffer and the
// entry drained last are bypassed into the stage 3 compare.
module l2p_map_cache (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         unit_reset,
  input  wire         clear_active,
  input  wire [7:0]   clear_row,

  input  wire         read_tags,
  input  wire         read_data,
  input  wire [7:0]   s1_set,
  input  wire [1:0]   s2_word,
  input  wire [29:0]  s3_iu,

  input  wire         install,
  input  wire         install_buffer,
  input  wire         touch,
  input  wire         invalidate,
  input  wire [19:0]  displaced_tag,
  input  wire [127:0] line0,
  input  wire [127:0] line1,

  output wire         hit,
  output reg  [31:0]  word,
  output wire         displaced_present,
  output reg          write_pending,
  output reg          write_buffer,
  output reg          drained_pending,
  output reg          drained_buffer
);

  wire [127:0] data_read [0:3];
  wire [63:0]  tag_read [0:1];

  reg          s2_read_tags;
  reg          s2_read_data;
  reg  [20:0]  captured_tag [0:3];
  reg  [31:0]  captured_word [0:3];

  reg  [7:0]   write_set;
  reg  [20:0]  write_tag [0:3];
  reg  [1:0]   write_tag_enable;
  reg  [3:0]   write_way;
  reg  [7:0]   drained_set;
  reg  [20:0]  drained_tag [0:3];
  reg  [3:0]   drained_way;

  wire [2:0]   plru [0:255];

  wire         drain;
  wire [127:0] write_line;
  wire [7:0]   s3_set;
  wire [19:0]  s3_tag;
  wire         write_match;
  wire         drained_match;
  wire [127:0] drained_line;
  wire [31:0]  write_word;
  wire [31:0]  drained_word;
  wire [2:0]   plru_bits;
  reg  [20:0]  tag [0:3];
  reg  [31:0]  data [0:3];
  reg  [3:0]   way_hit;
  reg  [3:0]   displaced_hit;
  reg  [3:0]   victim_way;
  reg  [1:0]   chosen;
  reg  [2:0]   plru_next;
  reg  [20:0]  new_tag [0:3];
  wire         tag_write;
  wire [2:0]   touched_way;
  wire         plru_update;
  integer      w;

  // Macros
  assign drain = write_pending & ~read_tags & ~clear_active;
  assign write_line = write_buffer ? line1 : line0;

  l2p_sram_256x128 u_data0 (
    .clk        (clk),
    .enable     (read_data | (drain & write_way[0])),
    .write      (drain & write_way[0]),
    .address    (read_data ? s1_set : write_set),
    .write_data (write_line),
    .read_data  (data_read[0])
  );

  l2p_sram_256x128 u_data1 (
    .clk        (clk),
    .enable     (read_data | (drain & write_way[1])),
    .write      (drain & write_way[1]),
    .address    (read_data ? s1_set : write_set),
    .write_data (write_line),
    .read_data  (data_read[1])
  );

  l2p_sram_256x128 u_data2 (
    .clk        (clk),
    .enable     (read_data | (drain & write_way[2])),
    .write      (drain & write_way[2]),
    .address    (read_data ? s1_set : write_set),
    .write_data (write_line),
    .read_data  (data_read[2])
  );

  l2p_sram_256x128 u_data3 (
    .clk        (clk),
    .enable     (read_data | (drain & write_way[3])),
    .write      (drain & write_way[3]),
    .address    (read_data ? s1_set : write_set),
    .write_data (write_line),
    .read_data  (data_read[3])
  );

  l2p_sram_256x64 u_tag0 (
    .clk        (clk),
    .enable     (clear_active | read_tags | (drain & write_tag_enable[0])),
    .write      (clear_active | (drain & write_tag_enable[0])),
    .address    (clear_active ? clear_row : read_tags ? s1_set : write_set),
    .write_data (clear_active ? 64'd0 : {11'd0, write_tag[1], 11'd0, write_tag[0]}),
    .read_data  (tag_read[0])
  );

  l2p_sram_256x64 u_tag1 (
    .clk        (clk),
    .enable     (clear_active | read_tags | (drain & write_tag_enable[1])),
    .write      (clear_active | (drain & write_tag_enable[1])),
    .address    (clear_active ? clear_row : read_tags ? s1_set : write_set),
    .write_data (clear_active ? 64'd0 : {11'd0, write_tag[3], 11'd0, write_tag[2]}),
    .read_data  (tag_read[1])
  );

  // Capture, with each line cut to its entry
  wire tag_capture_clk;
  wire data_capture_clk;

  always @(posedge clk) begin
    if (unit_reset) begin
      s2_read_tags <= 1'b0;
      s2_read_data <= 1'b0;
    end else begin
      s2_read_tags <= read_tags;
      s2_read_data <= read_data;
    end
  end

  l2p_clock_gate u_tag_capture_gate (
    .clk         (clk),
    .enable      (s2_read_tags),
    .scan_enable (scan_en),
    .gated_clk   (tag_capture_clk)
  );

  l2p_clock_gate u_data_capture_gate (
    .clk         (clk),
    .enable      (s2_read_data),
    .scan_enable (scan_en),
    .gated_clk   (data_capture_clk)
  );

  always @(posedge tag_capture_clk) begin
    captured_tag[0] <= tag_read[0][20:0];
    captured_tag[1] <= tag_read[0][52:32];
    captured_tag[2] <= tag_read[1][20:0];
    captured_tag[3] <= tag_read[1][52:32];
  end

  always @(posedge data_capture_clk) begin
    captured_word[0] <= data_read[0][s2_word*32 +: 32];
    captured_word[1] <= data_read[1][s2_word*32 +: 32];
    captured_word[2] <= data_read[2][s2_word*32 +: 32];
    captured_word[3] <= data_read[3][s2_word*32 +: 32];
  end

  // Stage 3 bypass
  assign s3_set = s3_iu[9:2];
  assign s3_tag = s3_iu[29:10];
  assign write_match = write_pending & (write_set == s3_set);
  assign drained_match = drained_pending & (drained_set == s3_set);
  assign drained_line = drained_buffer ? line1 : line0;
  assign write_word = write_line[s3_iu[1:0]*32 +: 32];
  assign drained_word = drained_line[s3_iu[1:0]*32 +: 32];

  always @* begin
    for (w = 0; w < 4; w = w + 1) begin
      tag[w] = write_match ? write_tag[w] : drained_match ? drained_tag[w] : captured_tag[w];
      data[w] = (write_match & write_way[w]) ? write_word : (drained_match & drained_way[w]) ? drained_word : captured_word[w];
      way_hit[w] = tag[w][20] & (tag[w][19:0] == s3_tag);
      displaced_hit[w] = tag[w][20] & (tag[w][19:0] == displaced_tag);
    end
  end

  assign hit = way_hit != 4'd0;
  assign displaced_present = displaced_hit != 4'd0;

  always @* begin
    word = 32'd0;
    for (w = 0; w < 4; w = w + 1)
      word = word | ({32{way_hit[w]}} & data[w]);
  end

  // Victim choice, invalid ways first
  assign plru_bits = plru[s3_set];

  always @* begin
    if (!tag[0][20])
      chosen = 2'd0;
    else if (!tag[1][20])
      chosen = 2'd1;
    else if (!tag[2][20])
      chosen = 2'd2;
    else if (!tag[3][20])
      chosen = 2'd3;
    else if (!plru_bits[0])
      chosen = {1'b0, plru_bits[1]};
    else
      chosen = {1'b1, plru_bits[2]};
    victim_way = 4'd1 << chosen;
  end

  always @* begin
    for (w = 0; w < 4; w = w + 1) begin
      new_tag[w] = tag[w];
      if (install && victim_way[w])
        new_tag[w] = {1'b1, s3_tag};
      if (invalidate && displaced_hit[w])
        new_tag[w][20] = 1'b0;
    end
  end

  // Write buffer and the entry drained last
  assign tag_write = install | invalidate;

  always @(posedge clk) begin
    if (unit_reset) begin
      write_pending <= 1'b0;
      drained_pending <= 1'b0;
    end else begin
      write_pending <= tag_write | (write_pending & ~drain);
      drained_pending <= drain;
    end
  end

  wire buffer_clk;

  l2p_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (tag_write | drain),
    .scan_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    if (tag_write) begin
      write_set <= s3_set;
      write_buffer <= install_buffer;
      write_way <= install ? victim_way : 4'd0;
      write_tag_enable[0] <= install ? ~chosen[1] : (displaced_hit[0] | displaced_hit[1]);
      write_tag_enable[1] <= install ? chosen[1] : (displaced_hit[2] | displaced_hit[3]);
      for (w = 0; w < 4; w = w + 1)
        write_tag[w] <= new_tag[w];
    end
    if (drain) begin
      drained_set <= write_set;
      drained_buffer <= write_buffer;
      drained_way <= write_way;
      for (w = 0; w < 4; w = w + 1)
        drained_tag[w] <= write_tag[w];
    end
  end

  // Pseudo-LRU, pointing away from the way last used
  assign touched_way = install ? victim_way[2:0] : way_hit[2:0];
  assign plru_update = touch | install;

  always @* begin
    plru_next = plru_bits;
    if (touched_way[0] | touched_way[1]) begin
      plru_next[0] = 1'b1;
      plru_next[1] = touched_way[0];
    end else begin
      plru_next[0] = 1'b0;
      plru_next[2] = touched_way[2];
    end
  end

  genvar g;
  genvar s;
  generate
    for (g = 0; g < 16; g = g + 1) begin : gen_plru
      localparam [3:0] GROUP = g;
      wire group_clk;

      l2p_clock_gate u_plru_gate (
        .clk         (clk),
        .enable      (unit_reset | (plru_update & (s3_set[7:4] == GROUP))),
        .scan_enable (scan_en),
        .gated_clk   (group_clk)
      );

      for (s = 0; s < 16; s = s + 1) begin : gen_set
        localparam [3:0] SET = s;
        reg [2:0] bits;

        assign plru[g * 16 + s] = bits;

        always @(posedge group_clk) begin
          if (unit_reset)
            bits <= 3'd0;
          else if (s3_set[3:0] == SET)
            bits <= plru_next;
        end
      end
    end
  endgenerate

endmodule
