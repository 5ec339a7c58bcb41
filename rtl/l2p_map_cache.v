// Map cache: four ways of 256 lines of four 32-bit entries, with tags in two macros.
// Reads issue in stage 1, each way is cut to its 32-bit entry before the capture
// flops, and stage 3 compares tags, selects the way and picks the victim. Stage 4
// builds the tag write, which waits in a one-entry write buffer for a cycle without
// tag reads. The stage 2 capture takes the stage 4 write and the buffer ahead of
// the macro data, and stage 3 only prefers the tag write of the slot just ahead.
module l2p_map_cache (
  input  wire         clk,
  input  wire         engine_clk,
  input  wire         engine_stopped,
  input  wire         scan_en,
  input  wire         unit_reset,
  input  wire         clear_active,
  input  wire [7:0]   clear_row,

  input  wire         read_tags,
  input  wire         read_data,
  input  wire [7:0]   s1_set,
  input  wire [9:0]   s2_slot,
  input  wire         s3_active,
  input  wire         s3_install,
  input  wire [29:0]  s3_iu,
  input  wire         s3_set_forward,
  input  wire [27:0]  s4_line,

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
  output reg          write_buffer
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

  reg  [20:0]  stage_tag [0:3];
  reg  [3:0]   stage_displaced_hit;
  reg  [3:0]   stage_victim;
  reg  [2:0]   stage_plru_next;

  wire [2:0]   plru [0:255];

  wire         drain;
  wire [127:0] write_line;
  wire [7:0]   s2_set;
  wire [1:0]   s2_word;
  wire [7:0]   s3_set;
  wire [19:0]  s3_tag;
  wire [7:0]   s4_set;
  wire [19:0]  s4_tag;
  wire         stage_hit;
  wire         write_hit;
  wire         stage_match;
  wire [127:0] stage_line;
  wire [31:0]  stage_capture_word;
  wire [31:0]  write_capture_word;
  wire [31:0]  stage_word;
  reg  [20:0]  newest_tag [0:3];
  reg  [31:0]  newest_word [0:3];
  wire         plru_forward;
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
  wire         stage_clk;
  integer      w;

  // Macros
  assign drain = write_pending & ~read_tags & ~clear_active;
  assign write_line = write_buffer ? line1 : line0;

  l2p_sram_256x128 u_data0 (
    .clk        (engine_clk),
    .enable     (read_data | (drain & write_way[0])),
    .write      (drain & write_way[0]),
    .address    (read_data ? s1_set : write_set),
    .write_data (write_line),
    .read_data  (data_read[0])
  );

  l2p_sram_256x128 u_data1 (
    .clk        (engine_clk),
    .enable     (read_data | (drain & write_way[1])),
    .write      (drain & write_way[1]),
    .address    (read_data ? s1_set : write_set),
    .write_data (write_line),
    .read_data  (data_read[1])
  );

  l2p_sram_256x128 u_data2 (
    .clk        (engine_clk),
    .enable     (read_data | (drain & write_way[2])),
    .write      (drain & write_way[2]),
    .address    (read_data ? s1_set : write_set),
    .write_data (write_line),
    .read_data  (data_read[2])
  );

  l2p_sram_256x128 u_data3 (
    .clk        (engine_clk),
    .enable     (read_data | (drain & write_way[3])),
    .write      (drain & write_way[3]),
    .address    (read_data ? s1_set : write_set),
    .write_data (write_line),
    .read_data  (data_read[3])
  );

  l2p_sram_256x64 u_tag0 (
    .clk        (engine_clk),
    .enable     (clear_active | read_tags | (drain & write_tag_enable[0])),
    .write      (clear_active | (drain & write_tag_enable[0])),
    .address    (clear_active ? clear_row : read_tags ? s1_set : write_set),
    .write_data (clear_active ? 64'd0 : {11'd0, write_tag[1], 11'd0, write_tag[0]}),
    .read_data  (tag_read[0])
  );

  l2p_sram_256x64 u_tag1 (
    .clk        (engine_clk),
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
    .clk         (engine_clk),
    .enable      (s2_read_tags),
    .scan_enable (scan_en),
    .gated_clk   (tag_capture_clk)
  );

  l2p_clock_gate u_data_capture_gate (
    .clk         (engine_clk),
    .enable      (s2_read_data),
    .scan_enable (scan_en),
    .gated_clk   (data_capture_clk)
  );

  // A tag read in stage 1 keeps the buffer from draining in the same cycle, so a
  // drained write is already in the macro data captured here.
  assign s2_set = s2_slot[9:2];
  assign s2_word = s2_slot[1:0];
  assign s4_set = s4_line[7:0];
  assign s4_tag = s4_line[27:8];
  assign stage_hit = tag_write & (s4_set == s2_set);
  assign write_hit = write_pending & (write_set == s2_set);
  assign stage_line = install_buffer ? line1 : line0;
  assign stage_capture_word = stage_line[s2_word*32 +: 32];
  assign write_capture_word = write_line[s2_word*32 +: 32];

  always @* begin
    newest_tag[0] = tag_read[0][20:0];
    newest_tag[1] = tag_read[0][52:32];
    newest_tag[2] = tag_read[1][20:0];
    newest_tag[3] = tag_read[1][52:32];
    for (w = 0; w < 4; w = w + 1) begin
      if (stage_hit)
        newest_tag[w] = new_tag[w];
      else if (write_hit)
        newest_tag[w] = write_tag[w];
      if (stage_hit & install & stage_victim[w])
        newest_word[w] = stage_capture_word;
      else if (write_hit & write_way[w])
        newest_word[w] = write_capture_word;
      else
        newest_word[w] = data_read[w][s2_word*32 +: 32];
    end
  end

  always @(posedge tag_capture_clk) begin
    for (w = 0; w < 4; w = w + 1)
      captured_tag[w] <= newest_tag[w];
  end

  always @(posedge data_capture_clk) begin
    for (w = 0; w < 4; w = w + 1)
      captured_word[w] <= newest_word[w];
  end

  // Stage 3 takes the tag write of the slot ahead when it is the same set
  assign s3_set = s3_iu[9:2];
  assign s3_tag = s3_iu[29:10];
  assign stage_match = tag_write & s3_set_forward;
  assign stage_word = stage_line[s3_iu[1:0]*32 +: 32];

  always @* begin
    for (w = 0; w < 4; w = w + 1) begin
      tag[w] = stage_match ? new_tag[w] : captured_tag[w];
      data[w] = (stage_match & install & stage_victim[w]) ? stage_word : captured_word[w];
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
  assign plru_forward = plru_update & s3_set_forward;
  assign plru_bits = plru_forward ? stage_plru_next : plru[s3_set];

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

  // Pseudo-LRU, pointing away from the way last used
  assign touched_way = s3_install ? victim_way[2:0] : way_hit[2:0];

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

  // Stage 4 tag write
  l2p_clock_gate u_stage_gate (
    .clk         (engine_clk),
    .enable      (s3_active),
    .scan_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    for (w = 0; w < 4; w = w + 1)
      stage_tag[w] <= tag[w];
    stage_displaced_hit <= displaced_hit;
    stage_victim <= victim_way;
    stage_plru_next <= plru_next;
  end

  always @* begin
    for (w = 0; w < 4; w = w + 1) begin
      new_tag[w] = stage_tag[w];
      if (install && stage_victim[w])
        new_tag[w] = {1'b1, s4_tag};
      if (invalidate && stage_displaced_hit[w])
        new_tag[w][20] = 1'b0;
    end
  end

  // Write buffer
  assign tag_write = install | invalidate;

  always @(posedge clk) begin
    if (unit_reset)
      write_pending <= 1'b0;
    else
      write_pending <= tag_write | (write_pending & ~drain);
  end

  wire buffer_clk;

  l2p_clock_gate u_buffer_gate (
    .clk         (engine_clk),
    .enable      (tag_write),
    .scan_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    write_set <= s4_set;
    write_buffer <= install_buffer;
    write_way <= install ? stage_victim : 4'd0;
    write_tag_enable[0] <= install ? (stage_victim[0] | stage_victim[1]) : (stage_displaced_hit[0] | stage_displaced_hit[1]);
    write_tag_enable[1] <= install ? (stage_victim[2] | stage_victim[3]) : (stage_displaced_hit[2] | stage_displaced_hit[3]);
    for (w = 0; w < 4; w = w + 1)
      write_tag[w] <= new_tag[w];
  end

  assign plru_update = touch | install;

  genvar g;
  genvar s;
  generate
    for (g = 0; g < 16; g = g + 1) begin : gen_plru
      localparam [3:0] GROUP = g;
      wire group_clk;

      l2p_clock_gate u_plru_gate (
        .clk         (engine_clk),
        .enable      (unit_reset | (plru_update & (s4_set[7:4] == GROUP))),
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
          else if (s4_set[3:0] == SET)
            bits <= stage_plru_next;
        end
      end
    end
  endgenerate

  // Engine clock check
  always @(posedge clk) begin
    data_macros_clocked: assert (!(engine_stopped && (read_data || (drain && write_way != 4'd0))));
    tag_macros_clocked: assert (!(engine_stopped && (clear_active || read_tags || (drain && write_tag_enable != 2'd0))));
    tag_capture_gate_clocked: assert (!(engine_stopped && s2_read_tags));
    data_capture_gate_clocked: assert (!(engine_stopped && s2_read_data));
    stage_gate_clocked: assert (!(engine_stopped && s3_active));
    buffer_gate_clocked: assert (!(engine_stopped && tag_write));
    plru_gates_clocked: assert (!(engine_stopped && (unit_reset || plru_update)));
  end

endmodule
