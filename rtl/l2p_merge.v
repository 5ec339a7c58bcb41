// Merge manager storage: merge records and sub-unit bitmaps in four banks by IU[1:0].
// Stage 1 reads one bank of each, and the stage 4 write lands in a three-slot buffer
// of that bank, which drains in a cycle in which the bank is not read. A write to a
// row already in the buffer replaces that slot. The stage 2 capture takes the row
// from the stage 4 write, the buffer or the macro, newest first, so stage 3 only
// has to prefer the write of the slot just ahead of it. The unit also queues merge
// requests for the flash back end.
module l2p_merge (
  input  wire        clk,
  input  wire        engine_clk,
  input  wire        engine_stopped,
  input  wire        scan_en,
  input  wire        unit_reset,
  input  wire        full_reset,
  input  wire        running,
  input  wire        clear_active,
  input  wire [7:0]  clear_row,

  input  wire        read_merge,
  input  wire [9:0]  s1_slot,
  input  wire [9:0]  s2_slot,
  input  wire        s3_slot_forward,
  output wire [55:0] record,
  output wire [31:0] bitmap,

  input  wire [9:0]  s4_slot,
  input  wire        buffer_write,
  input  wire        buffer_record_write,
  input  wire [55:0] buffer_record,
  input  wire [33:0] buffer_bitmap,
  output wire [1:0]  buffer_count0,
  output wire [1:0]  buffer_count1,
  output wire [1:0]  buffer_count2,
  output wire [1:0]  buffer_count3,

  input  wire        merge_push,
  input  wire [79:0] merge_request,
  output wire [3:0]  merge_occupancy,
  output reg         fbe_req_valid,
  input  wire        fbe_req_ready,
  output reg  [95:0] fbe_req_data,

  output reg         count_merge,
  output wire        empty,
  output wire        busy
);

  wire [63:0] record_read [0:3];
  wire [33:0] bitmap_read [0:3];

  reg         s2_read;
  reg  [55:0] captured_record;
  reg  [31:0] captured_bitmap;
  wire        capture_clk;

  // Bank write buffers
  localparam SLOTS = 3;

  wire [1:0]  pending [0:3];
  wire [SLOTS-1:0] slot_valid [0:3];
  wire [7:0]  slot_row [0:3][0:SLOTS-1];
  wire [55:0] slot_record [0:3][0:SLOTS-1];
  wire [33:0] slot_bitmap [0:3][0:SLOTS-1];

  wire [7:0]  s2_row;
  wire [1:0]  s2_bank;
  wire [7:0]  s4_row;
  wire [1:0]  s4_bank;
  wire [3:0]  bank_read;
  wire [3:0]  drain;
  wire [3:0]  record_enable_pin;
  wire [3:0]  record_write_pin;
  wire [3:0]  bitmap_enable_pin;
  wire [3:0]  bitmap_write_pin;
  wire [7:0]  address_pin [0:3];
  wire [63:0] record_data_pin [0:3];
  wire [33:0] bitmap_data_pin [0:3];

  assign s2_row = s2_slot[9:2];
  assign s2_bank = s2_slot[1:0];
  assign s4_row = s4_slot[9:2];
  assign s4_bank = s4_slot[1:0];

  // Each buffer has three slots in fixed places, and a row is held by at most one
  // of them. A write to a held row replaces that slot, even one that drains in
  // the same cycle, and then stays to be written again. The pipeline's credits
  // leave a free slot for every other write, so the drain, which stage 1 decides
  // late, only clears a valid bit and never steers data.
  genvar b;
  genvar k;
  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_bank
      localparam [1:0] BANK = b;
      reg  [SLOTS-1:0] bank_valid;
      reg  [SLOTS-1:0] bank_record_enable;
      reg  [7:0]       bank_row [0:SLOTS-1];
      reg  [55:0]      bank_record [0:SLOTS-1];
      reg  [33:0]      bank_bitmap [0:SLOTS-1];

      wire             bank_push;
      wire [SLOTS-1:0] held;
      wire [SLOTS-1:0] free_first;
      wire [SLOTS-1:0] fill;
      wire [SLOTS-1:0] drain_first;
      wire [SLOTS-1:0] drained;
      wire             buffer_clk;
      wire [7:0]       drain_row;
      wire [55:0]      drain_record;
      wire [33:0]      drain_bitmap;

      assign bank_read[b] = read_merge & (s1_slot[1:0] == BANK);
      assign drain[b] = (bank_valid != {SLOTS{1'b0}}) & ~bank_read[b] & ~clear_active;

      // Slot choice, lowest first
      assign drain_first = {bank_valid[2] & ~bank_valid[1] & ~bank_valid[0], bank_valid[1] & ~bank_valid[0], bank_valid[0]};
      assign free_first = {~bank_valid[2] & bank_valid[1] & bank_valid[0], ~bank_valid[1] & bank_valid[0], ~bank_valid[0]};
      assign drained = {SLOTS{drain[b]}} & drain_first;

      assign drain_row = ({8{drain_first[0]}} & bank_row[0]) | ({8{drain_first[1]}} & bank_row[1]) | ({8{drain_first[2]}} & bank_row[2]);
      assign drain_record = ({56{drain_first[0]}} & bank_record[0]) | ({56{drain_first[1]}} & bank_record[1]) | ({56{drain_first[2]}} & bank_record[2]);
      assign drain_bitmap = ({34{drain_first[0]}} & bank_bitmap[0]) | ({34{drain_first[1]}} & bank_bitmap[1]) | ({34{drain_first[2]}} & bank_bitmap[2]);

      assign record_enable_pin[b] = clear_active | bank_read[b] | (drain[b] & ((drain_first & bank_record_enable) != {SLOTS{1'b0}}));
      assign record_write_pin[b] = clear_active | (drain[b] & ((drain_first & bank_record_enable) != {SLOTS{1'b0}}));
      assign bitmap_enable_pin[b] = clear_active | bank_read[b] | drain[b];
      assign bitmap_write_pin[b] = clear_active | drain[b];
      assign address_pin[b] = clear_active ? clear_row : bank_read[b] ? s1_slot[9:2] : drain_row;
      assign record_data_pin[b] = clear_active ? 64'd0 : {drain_record[55:52], 8'd0, drain_record[51:0]};
      assign bitmap_data_pin[b] = clear_active ? 34'd0 : drain_bitmap;

      assign slot_valid[b] = bank_valid;
      assign pending[b] = {1'b0, bank_valid[0]} + {1'b0, bank_valid[1]} + {1'b0, bank_valid[2]};

      assign bank_push = buffer_write & (s4_bank == BANK);
      assign fill = {SLOTS{bank_push}} & ((held != {SLOTS{1'b0}}) ? held : free_first);

      l2p_clock_gate u_buffer_gate (
        .clk         (engine_clk),
        .enable      (unit_reset | bank_push | drain[b]),
        .scan_enable (scan_en),
        .gated_clk   (buffer_clk)
      );

      always @(posedge buffer_clk) begin
        if (unit_reset)
          bank_valid <= {SLOTS{1'b0}};
        else
          bank_valid <= fill | (bank_valid & ~drained);
      end

      for (k = 0; k < SLOTS; k = k + 1) begin : gen_slot
        assign held[k] = bank_valid[k] & (bank_row[k] == s4_row);
        assign slot_row[b][k] = bank_row[k];
        assign slot_record[b][k] = bank_record[k];
        assign slot_bitmap[b][k] = bank_bitmap[k];

        always @(posedge buffer_clk) begin
          if (fill[k]) begin
            bank_row[k] <= s4_row;
            bank_record[k] <= buffer_record;
            bank_bitmap[k] <= buffer_bitmap;
            bank_record_enable[k] <= buffer_record_write | (held[k] & bank_record_enable[k]);
          end
        end
      end
    end
  endgenerate

  // Macros
  l2p_sram_256x64 u_record0 (
    .clk        (engine_clk),
    .enable     (record_enable_pin[0]),
    .write      (record_write_pin[0]),
    .address    (address_pin[0]),
    .write_data (record_data_pin[0]),
    .read_data  (record_read[0])
  );

  l2p_sram_256x64 u_record1 (
    .clk        (engine_clk),
    .enable     (record_enable_pin[1]),
    .write      (record_write_pin[1]),
    .address    (address_pin[1]),
    .write_data (record_data_pin[1]),
    .read_data  (record_read[1])
  );

  l2p_sram_256x64 u_record2 (
    .clk        (engine_clk),
    .enable     (record_enable_pin[2]),
    .write      (record_write_pin[2]),
    .address    (address_pin[2]),
    .write_data (record_data_pin[2]),
    .read_data  (record_read[2])
  );

  l2p_sram_256x64 u_record3 (
    .clk        (engine_clk),
    .enable     (record_enable_pin[3]),
    .write      (record_write_pin[3]),
    .address    (address_pin[3]),
    .write_data (record_data_pin[3]),
    .read_data  (record_read[3])
  );

  l2p_sram_256x34 u_bitmap0 (
    .clk        (engine_clk),
    .enable     (bitmap_enable_pin[0]),
    .write      (bitmap_write_pin[0]),
    .address    (address_pin[0]),
    .write_data (bitmap_data_pin[0]),
    .read_data  (bitmap_read[0])
  );

  l2p_sram_256x34 u_bitmap1 (
    .clk        (engine_clk),
    .enable     (bitmap_enable_pin[1]),
    .write      (bitmap_write_pin[1]),
    .address    (address_pin[1]),
    .write_data (bitmap_data_pin[1]),
    .read_data  (bitmap_read[1])
  );

  l2p_sram_256x34 u_bitmap2 (
    .clk        (engine_clk),
    .enable     (bitmap_enable_pin[2]),
    .write      (bitmap_write_pin[2]),
    .address    (address_pin[2]),
    .write_data (bitmap_data_pin[2]),
    .read_data  (bitmap_read[2])
  );

  l2p_sram_256x34 u_bitmap3 (
    .clk        (engine_clk),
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

  // Capture of the bank read, with the newer copies in flight
  // A bank read in stage 1 keeps that bank from draining in the same cycle, so a
  // drained slot is already in the macro data captured here. Every buffer slot
  // and the stage 4 write hold the whole row, so one hit serves both the record
  // and the bitmap.
  wire             stage_hit;
  wire [SLOTS-1:0] slot_hit;
  reg  [55:0]      newest_record;
  reg  [31:0]      newest_bitmap;
  integer          n;

  always @(posedge clk) begin
    if (unit_reset)
      s2_read <= 1'b0;
    else
      s2_read <= read_merge;
  end

  l2p_clock_gate u_capture_gate (
    .clk         (engine_clk),
    .enable      (s2_read),
    .scan_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  assign stage_hit = buffer_write & (s4_slot == s2_slot);

  generate
    for (k = 0; k < SLOTS; k = k + 1) begin : gen_slot_hit
      assign slot_hit[k] = slot_valid[s2_bank][k] & (slot_row[s2_bank][k] == s2_row);
    end
  endgenerate

  always @* begin
    newest_record = {record_read[s2_bank][63:60], record_read[s2_bank][51:0]};
    newest_bitmap = bitmap_read[s2_bank][31:0];
    for (n = 0; n < SLOTS; n = n + 1) begin
      if (slot_hit[n]) begin
        newest_record = slot_record[s2_bank][n];
        newest_bitmap = slot_bitmap[s2_bank][n][31:0];
      end
    end
    if (stage_hit) begin
      newest_record = buffer_record;
      newest_bitmap = buffer_bitmap[31:0];
    end
  end

  always @(posedge capture_clk) begin
    captured_record <= newest_record;
    captured_bitmap <= newest_bitmap;
  end

  // Stage 3 takes the write of the slot ahead when it is the same slot
  assign record = (buffer_write & s3_slot_forward) ? buffer_record : captured_record;
  assign bitmap = (buffer_write & s3_slot_forward) ? buffer_bitmap[31:0] : captured_bitmap;

  // Merge requests
  wire [79:0] head;
  wire [3:0]  count;
  wire        port_load;
  wire        from_queue;
  wire        from_push;
  wire        queue_push;
  wire        port_clk;
  reg         ready_seen;
  reg         valid_seen;

  assign port_load = ~fbe_req_valid | fbe_req_ready;
  assign from_queue = port_load & (count != 4'd0) & running;
  assign from_push = port_load & (count == 4'd0) & merge_push & running;
  assign queue_push = merge_push & ~from_push;

  l2p_fifo #(
    .WIDTH        (80),
    .DEPTH        (8),
    .POINTER_BITS (3)
  ) u_queue (
    .clk            (clk),
    .engine_clk     (engine_clk),
    .engine_stopped (engine_stopped),
    .scan_en        (scan_en),
    .reset          (unit_reset),
    .push           (queue_push),
    .push_data      (merge_request),
    .pop            (from_queue),
    .head           (head),
    .count          (count)
  );

  always @(posedge clk) begin
    if (full_reset)
      fbe_req_valid <= 1'b0;
    else if (port_load)
      fbe_req_valid <= from_queue | from_push;
  end

  l2p_clock_gate u_port_gate (
    .clk         (engine_clk),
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

  assign merge_occupancy = count + {3'd0, fbe_req_valid};
  assign empty = (count == 4'd0) & ~fbe_req_valid & (pending[0] == 2'd0) & (pending[1] == 2'd0) & (pending[2] == 2'd0) & (pending[3] == 2'd0);

  // count_merge follows a transfer at the port by a cycle, and the counters
  // run on engine_clk.
  assign busy = ~empty | valid_seen;

  // Engine clock check
  always @(posedge clk) begin
    macros_clocked: assert (!(engine_stopped && (record_enable_pin | bitmap_enable_pin) != 4'd0));
    buffer_gates_clocked: assert (!(engine_stopped && (unit_reset || buffer_write || drain != 4'd0)));
    capture_gate_clocked: assert (!(engine_stopped && s2_read));
    port_gate_clocked: assert (!(engine_stopped && (from_queue || from_push)));
  end

endmodule
