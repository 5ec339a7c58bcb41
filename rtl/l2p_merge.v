// Merge manager storage: merge records and sub-unit bitmaps in four banks by IU[1:0].
// Stage 1 reads one bank of each, and stage 3 writes land in a two-entry buffer of
// that bank, which drains in a cycle in which the bank is not read. A write to a
// row already in the buffer is combined with it, and the buffer and the entry
// drained last are bypassed into stage 3. The unit also queues merge requests for
// the flash back end.
module l2p_merge (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        unit_reset,
  input  wire        full_reset,
  input  wire        running,
  input  wire        clear_active,
  input  wire [7:0]  clear_row,

  input  wire        read_merge,
  input  wire [9:0]  s1_slot,
  input  wire [1:0]  s2_bank,
  input  wire [9:0]  s3_slot,
  output wire [55:0] record,
  output wire [31:0] bitmap,

  input  wire        buffer_write,
  input  wire        buffer_record_write,
  input  wire [63:0] buffer_record,
  input  wire [33:0] buffer_bitmap,
  output wire [1:0]  buffer_count0,
  output wire [1:0]  buffer_count1,
  output wire [1:0]  buffer_count2,
  output wire [1:0]  buffer_count3,

  input  wire        merge_push,
  input  wire [79:0] merge_request,
  output wire [2:0]  merge_occupancy,
  output reg         fbe_req_valid,
  input  wire        fbe_req_ready,
  output reg  [95:0] fbe_req_data,

  output reg         count_merge,
  output wire        empty
);

  wire [63:0] record_read [0:3];
  wire [33:0] bitmap_read [0:3];

  reg         s2_read;
  reg  [55:0] captured_record;
  reg  [31:0] captured_bitmap;
  wire        capture_clk;

  // Bank write buffers, entry 0 oldest
  wire [1:0]  pending [0:3];
  wire [7:0]  row0 [0:3];
  wire [7:0]  row1 [0:3];
  wire [63:0] record0 [0:3];
  wire [63:0] record1 [0:3];
  wire [33:0] bitmap0 [0:3];
  wire [33:0] bitmap1 [0:3];
  wire [3:0]  record_enable0;
  wire [3:0]  record_enable1;
  wire [3:0]  drained;
  wire [7:0]  drained_row [0:3];
  wire [63:0] drained_record [0:3];
  wire [33:0] drained_bitmap [0:3];
  wire [3:0]  drained_record_enable;

  wire [7:0]  s3_row;
  wire [1:0]  s3_bank;
  wire [3:0]  bank_read;
  wire [3:0]  drain;
  wire [3:0]  record_enable_pin;
  wire [3:0]  record_write_pin;
  wire [3:0]  bitmap_enable_pin;
  wire [3:0]  bitmap_write_pin;
  wire [7:0]  address_pin [0:3];
  wire [63:0] record_data_pin [0:3];
  wire [33:0] bitmap_data_pin [0:3];

  assign s3_row = s3_slot[9:2];
  assign s3_bank = s3_slot[1:0];

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_bank
      localparam [1:0] BANK = b;
      reg  [1:0]  bank_pending;
      reg  [7:0]  bank_row0;
      reg  [7:0]  bank_row1;
      reg  [63:0] bank_record0;
      reg  [63:0] bank_record1;
      reg  [33:0] bank_bitmap0;
      reg  [33:0] bank_bitmap1;
      reg         bank_record_enable0;
      reg         bank_record_enable1;
      reg         bank_drained;
      reg  [7:0]  bank_drained_row;
      reg  [63:0] bank_drained_record;
      reg  [33:0] bank_drained_bitmap;
      reg         bank_drained_record_enable;

      wire        bank_push;
      wire        match0;
      wire        match1;
      wire        combine0;
      wire        combine1;
      wire        buffer_clk;
      wire [63:0] combined_record0;
      wire [63:0] combined_record1;

      assign bank_read[b] = read_merge & (s1_slot[1:0] == BANK);
      assign drain[b] = (bank_pending != 2'd0) & ~bank_read[b] & ~clear_active;

      assign record_enable_pin[b] = clear_active | bank_read[b] | (drain[b] & bank_record_enable0);
      assign record_write_pin[b] = clear_active | (drain[b] & bank_record_enable0);
      assign bitmap_enable_pin[b] = clear_active | bank_read[b] | drain[b];
      assign bitmap_write_pin[b] = clear_active | drain[b];
      assign address_pin[b] = clear_active ? clear_row : bank_read[b] ? s1_slot[9:2] : bank_row0;
      assign record_data_pin[b] = clear_active ? 64'd0 : bank_record0;
      assign bitmap_data_pin[b] = clear_active ? 34'd0 : bank_bitmap0;

      // A write to a row in the buffer joins that entry, unless the entry drains now.
      assign pending[b] = bank_pending;
      assign row0[b] = bank_row0;
      assign row1[b] = bank_row1;
      assign record0[b] = bank_record0;
      assign record1[b] = bank_record1;
      assign bitmap0[b] = bank_bitmap0;
      assign bitmap1[b] = bank_bitmap1;
      assign record_enable0[b] = bank_record_enable0;
      assign record_enable1[b] = bank_record_enable1;
      assign drained[b] = bank_drained;
      assign drained_row[b] = bank_drained_row;
      assign drained_record[b] = bank_drained_record;
      assign drained_bitmap[b] = bank_drained_bitmap;
      assign drained_record_enable[b] = bank_drained_record_enable;

      assign bank_push = buffer_write & (s3_bank == BANK);
      assign match0 = (bank_pending != 2'd0) & (bank_row0 == s3_row);
      assign match1 = (bank_pending == 2'd2) & (bank_row1 == s3_row);
      assign combine0 = bank_push & match0 & ~drain[b];
      assign combine1 = bank_push & match1;
      assign combined_record0 = buffer_record_write ? buffer_record : bank_record0;
      assign combined_record1 = buffer_record_write ? buffer_record : bank_record1;

      l2p_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (unit_reset | bank_push | drain[b]),
        .scan_enable (scan_en),
        .gated_clk   (buffer_clk)
      );

      always @(posedge buffer_clk) begin
        if (unit_reset)
          bank_pending <= 2'd0;
        else
          bank_pending <= bank_pending + {1'b0, bank_push & ~combine0 & ~combine1} - {1'b0, drain[b]};
      end

      always @(posedge buffer_clk) begin
        if (combine0) begin
          bank_record0 <= combined_record0;
          bank_bitmap0 <= buffer_bitmap;
          bank_record_enable0 <= bank_record_enable0 | buffer_record_write;
        end else if (drain[b] && combine1) begin
          bank_record0 <= combined_record1;
          bank_bitmap0 <= buffer_bitmap;
          bank_record_enable0 <= bank_record_enable1 | buffer_record_write;
          bank_row0 <= bank_row1;
        end else if (drain[b] && bank_pending == 2'd2) begin
          bank_record0 <= bank_record1;
          bank_bitmap0 <= bank_bitmap1;
          bank_record_enable0 <= bank_record_enable1;
          bank_row0 <= bank_row1;
        end else if (bank_push && (bank_pending == 2'd0 || (bank_pending == 2'd1 && drain[b]))) begin
          bank_record0 <= buffer_record;
          bank_bitmap0 <= buffer_bitmap;
          bank_record_enable0 <= buffer_record_write;
          bank_row0 <= s3_row;
        end
        if (combine1 && !drain[b]) begin
          bank_record1 <= combined_record1;
          bank_bitmap1 <= buffer_bitmap;
          bank_record_enable1 <= bank_record_enable1 | buffer_record_write;
        end else if (bank_push && !combine0 && !combine1) begin
          bank_record1 <= buffer_record;
          bank_bitmap1 <= buffer_bitmap;
          bank_record_enable1 <= buffer_record_write;
          bank_row1 <= s3_row;
        end
      end

      always @(posedge clk) begin
        if (unit_reset)
          bank_drained <= 1'b0;
        else
          bank_drained <= drain[b];
      end

      always @(posedge buffer_clk) begin
        if (drain[b]) begin
          bank_drained_row <= bank_row0;
          bank_drained_record <= bank_record0;
          bank_drained_bitmap <= bank_bitmap0;
          bank_drained_record_enable <= bank_record_enable0;
        end
      end
    end
  endgenerate

  // Macros
  l2p_sram_256x64 u_record0 (
    .clk        (clk),
    .enable     (record_enable_pin[0]),
    .write      (record_write_pin[0]),
    .address    (address_pin[0]),
    .write_data (record_data_pin[0]),
    .read_data  (record_read[0])
  );

  l2p_sram_256x64 u_record1 (
    .clk        (clk),
    .enable     (record_enable_pin[1]),
    .write      (record_write_pin[1]),
    .address    (address_pin[1]),
    .write_data (record_data_pin[1]),
    .read_data  (record_read[1])
  );

  l2p_sram_256x64 u_record2 (
    .clk        (clk),
    .enable     (record_enable_pin[2]),
    .write      (record_write_pin[2]),
    .address    (address_pin[2]),
    .write_data (record_data_pin[2]),
    .read_data  (record_read[2])
  );

  l2p_sram_256x64 u_record3 (
    .clk        (clk),
    .enable     (record_enable_pin[3]),
    .write      (record_write_pin[3]),
    .address    (address_pin[3]),
    .write_data (record_data_pin[3]),
    .read_data  (record_read[3])
  );

  l2p_sram_256x34 u_bitmap0 (
    .clk        (clk),
    .enable     (bitmap_enable_pin[0]),
    .write      (bitmap_write_pin[0]),
    .address    (address_pin[0]),
    .write_data (bitmap_data_pin[0]),
    .read_data  (bitmap_read[0])
  );

  l2p_sram_256x34 u_bitmap1 (
    .clk        (clk),
    .enable     (bitmap_enable_pin[1]),
    .write      (bitmap_write_pin[1]),
    .address    (address_pin[1]),
    .write_data (bitmap_data_pin[1]),
    .read_data  (bitmap_read[1])
  );

  l2p_sram_256x34 u_bitmap2 (
    .clk        (clk),
    .enable     (bitmap_enable_pin[2]),
    .write      (bitmap_write_pin[2]),
    .address    (address_pin[2]),
    .write_data (bitmap_data_pin[2]),
    .read_data  (bitmap_read[2])
  );

  l2p_sram_256x34 u_bitmap3 (
    .clk        (clk),
    .enable     (bitmap_enable_pin[3]),
    .write      (bitmap_write_pin[3]),
    .address    (address_pin[3]),
    .write_data (bitmap_data_pin[3]),
    .read_data  (bitmap_read[3])
  );

  assign buffer_count0 = pending[0];
  assign buffer_count1 = pending[1];
  assign buffer_count2 = pending[2];
  assign buffer_count3 = pending[3];

  // Capture of the bank read
  always @(posedge clk) begin
    if (unit_reset)
      s2_read <= 1'b0;
    else
      s2_read <= read_merge;
  end

  l2p_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (s2_read),
    .scan_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    captured_record <= {record_read[s2_bank][63:60], record_read[s2_bank][51:0]};
    captured_bitmap <= bitmap_read[s2_bank][31:0];
  end

  // Stage 3 bypass
  wire        hit0;
  wire        hit1;
  wire        hit_drained;
  wire        record_hit0;
  wire        record_hit1;
  wire        record_hit_drained;

  assign hit0 = (pending[s3_bank] != 2'd0) & (row0[s3_bank] == s3_row);
  assign hit1 = (pending[s3_bank] == 2'd2) & (row1[s3_bank] == s3_row);
  assign hit_drained = drained[s3_bank] & (drained_row[s3_bank] == s3_row);
  assign record_hit1 = hit1 & record_enable1[s3_bank];
  assign record_hit0 = hit0 & record_enable0[s3_bank];
  assign record_hit_drained = hit_drained & drained_record_enable[s3_bank];

  wire [63:0] buffered_record;
  wire [33:0] buffered_bitmap;

  assign buffered_record = record_hit1 ? record1[s3_bank] : record_hit0 ? record0[s3_bank] : drained_record[s3_bank];
  assign buffered_bitmap = hit1 ? bitmap1[s3_bank] : hit0 ? bitmap0[s3_bank] : drained_bitmap[s3_bank];
  assign record = (record_hit1 | record_hit0 | record_hit_drained) ? {buffered_record[63:60], buffered_record[51:0]} : captured_record;
  assign bitmap = (hit1 | hit0 | hit_drained) ? buffered_bitmap[31:0] : captured_bitmap;

  // Merge requests
  wire [79:0] head;
  wire [2:0]  count;
  wire        port_load;
  wire        from_queue;
  wire        from_push;
  wire        queue_push;
  wire        port_clk;
  reg         ready_seen;
  reg         valid_seen;

  assign port_load = ~fbe_req_valid | fbe_req_ready;
  assign from_queue = port_load & (count != 3'd0) & running;
  assign from_push = port_load & (count == 3'd0) & merge_push;
  assign queue_push = merge_push & ~from_push;

  l2p_fifo #(
    .WIDTH        (80),
    .DEPTH        (4),
    .POINTER_BITS (2)
  ) u_queue (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (unit_reset),
    .push      (queue_push),
    .push_data (merge_request),
    .pop       (from_queue),
    .head      (head),
    .count     (count)
  );

  always @(posedge clk) begin
    if (full_reset)
      fbe_req_valid <= 1'b0;
    else if (port_load)
      fbe_req_valid <= from_queue | from_push;
  end

  l2p_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (from_queue | from_push),
    .scan_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    fbe_req_data <= {16'd0, from_queue ? head : merge_request};
  end

  always @(posedge clk) begin
    ready_seen <= fbe_req_ready;
    if (full_reset) begin
      valid_seen <= 1'b0;
      count_merge <= 1'b0;
    end else begin
      valid_seen <= fbe_req_valid;
      count_merge <= valid_seen & ready_seen;
    end
  end

  assign merge_occupancy = count + {2'd0, fbe_req_valid};
  assign empty = (count == 3'd0) & ~fbe_req_valid & (pending[0] == 2'd0) & (pending[1] == 2'd0) & (pending[2] == 2'd0) & (pending[3] == 2'd0);

endmodule
