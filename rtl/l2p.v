// Bogbean-L2P map engine
module l2p #(
  parameter MATCH_DEPTH = 55
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  input  wire         op_valid,
  output wire         op_ready,
  input  wire [95:0]  op_data,
  output wire         rsp_valid,
  input  wire         rsp_ready,
  output wire [63:0]  rsp_data,

  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [39:0]  axi_araddr,
  output wire [3:0]   axi_arid,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,
  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [127:0] axi_rdata,
  input  wire [3:0]   axi_rid,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,
  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [39:0]  axi_awaddr,
  output wire [3:0]   axi_awid,
  output wire [7:0]   axi_awlen,
  output wire [2:0]   axi_awsize,
  output wire [1:0]   axi_awburst,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output wire [127:0] axi_wdata,
  output wire [15:0]  axi_wstrb,
  output wire         axi_wlast,
  input  wire         axi_bvalid,
  output wire         axi_bready,
  input  wire [3:0]   axi_bid,
  input  wire [1:0]   axi_bresp,

  output wire         fbe_req_valid,
  input  wire         fbe_req_ready,
  output wire [95:0]  fbe_req_data,
  input  wire         fbe_cpl_valid,
  output wire         fbe_cpl_ready,
  input  wire [63:0]  fbe_cpl_data,

  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [11:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata
);


  function integer index_bits;
    input integer depth;
    integer remaining;
    begin
      index_bits = 0;
      remaining = depth - 1;
      while (remaining > 0) begin
        index_bits = index_bits + 1;
        remaining = remaining >> 1;
      end
    end
  endfunction

  localparam INDEX_BITS = index_bits(MATCH_DEPTH);

  // Reset and configuration
  wire        unit_reset;
  wire        full_reset;
  wire        running;
  wire        reset_request;
  wire        draining;
  wire        link_up;
  wire        config_wanted;
  wire        register_reset_seen;
  wire        clear_active;
  wire [7:0]  clear_row;
  wire        drain_done;
  wire        config_applied;
  wire        enable;
  wire [35:0] map_base;
  wire        armed;
  wire        transfer_request;
  wire [44:0] transfer_payload;
  wire        transfer_acknowledge;
  wire [31:0] transfer_return;
  reg         idle;

  // Engine clock
  wire        engine_busy_next;
  reg         engine_busy;
  wire        engine_clk;
  wire        engine_stopped;

  // Intake and match table
  wire                  candidate_valid;
  wire                  candidate_delayed;
  wire                  candidate_first;
  wire [1:0]            candidate_kind;
  wire [13:0]           candidate_tag;
  wire [29:0]           candidate_iu;
  wire [31:0]           candidate_operand;
  wire                  candidate_issue;
  wire                  intake_empty;
  wire                  alloc;
  wire                  must_wait;
  wire                  room_wait;
  wire [INDEX_BITS-1:0] alloc_index;
  wire                  can_alloc;
  wire [2:0]            table_spare;
  wire                  replay_valid;
  wire [1:0]            replay_kind;
  wire [13:0]           replay_tag;
  wire [29:0]           replay_iu;
  wire [31:0]           replay_operand;
  wire [INDEX_BITS-1:0] replay_index;
  wire                  replay_take;
  wire                  table_empty;
  wire                  table_parked;
  wire                  table_free;
  wire [INDEX_BITS-1:0] table_index;
  wire                  table_wait;
  wire                  table_wait_slot;
  wire [2:0]            table_wait_fill;
  wire                  fill_done_valid;
  wire [1:0]            fill_done_id;
  wire                  slot_release_valid;
  wire [9:0]            slot_release;

  // Lookup history
  wire                  s2_valid;
  wire [29:0]           s2_iu;
  wire [INDEX_BITS-1:0] s2_index;
  wire                  s3_commit;
  wire                  history_fill;
  wire                  history_unfill;
  wire                  history_answered;
  wire [31:0]           history_record_address;
  wire [15:0]           history_record_pending;
  wire                  history_valid;
  wire [31:0]           history_address;
  wire [15:0]           history_pending;
  wire [2:0]            history_spare;

  // Pipeline
  wire        s1_read_tags;
  wire        s1_read_data;
  wire        s1_read_merge;
  wire [9:0]  s1_slot;
  wire [9:0]  s2_slot;
  wire        s3_active;
  wire        s3_install;
  wire [29:0] s3_iu;
  wire        s3_slot_forward;
  wire        s3_set_forward;
  wire        s3_line_forward;
  wire [29:0] s4_iu;
  wire        install;
  wire [1:0]  install_done_id;
  wire        pipe_busy;
  wire [55:0] record;
  wire [31:0] bitmap;
  wire        cache_hit;
  wire [31:0] cache_word;
  wire        displaced_present;
  wire        cache_touch;
  wire        cache_invalidate;

  // Fill
  wire         line_fill_hit;
  wire [1:0]   line_fill_id;
  wire         displaced_fill_hit;
  wire [1:0]   displaced_fill_id;
  wire         fill_free;
  wire [1:0]   fill_free_id;
  wire         fill_alloc;
  wire [1:0]   fill_alloc_id;
  wire         install_valid;
  wire [1:0]   install_id;
  wire [27:0]  install_line;
  wire         install_take;
  wire         install_buffer;
  wire         write_pending;
  wire         write_buffer;
  wire [127:0] line0;
  wire [127:0] line1;
  wire         reads_outstanding;
  wire         fill_empty;

  // Merge and commit
  wire        buffer_write;
  wire        buffer_record_write;
  wire [55:0] buffer_record;
  wire [33:0] buffer_bitmap;
  wire [1:0]  buffer_count0;
  wire [1:0]  buffer_count1;
  wire [1:0]  buffer_count2;
  wire [1:0]  buffer_count3;
  wire        merge_push;
  wire [79:0] merge_request;
  wire [3:0]  merge_occupancy;
  wire        merge_empty;
  wire        merge_busy;
  wire        completion_room;
  wire        journal_near;
  wire [2:0]  bank_load0;
  wire [2:0]  bank_load1;
  wire [2:0]  bank_load2;
  wire [2:0]  bank_load3;
  wire        commit_retire;
  wire [7:0]  completions_owed;
  wire        commit_coming;
  wire        completion_late;
  wire        intake_hold;
  wire        commit_hold;
  wire [7:0]  completions_waiting;
  wire        commit_valid;
  wire [29:0] commit_iu;
  wire [1:0]  commit_seq;
  wire [31:0] commit_address;
  wire        commit_take;
  wire        map_write;
  wire [61:0] map_write_entry;
  wire [7:0]  map_count;
  wire [8:0]  map_writes_queued;
  wire [8:0]  map_writes_done;
  wire        completions_empty;
  wire        map_writes_empty;

  // Response
  wire        response_push;
  wire [63:0] response;
  wire [2:0]  response_occupancy;

  // Counter events
  wire count_lookup;
  wire count_write;
  wire count_update;
  wire count_fill;
  wire count_merge;
  wire count_commit;
  wire count_drop;
  wire count_read_error;
  wire count_write_error;

  // Fixed fields and scan
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_awid = 4'd0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd2;
  assign axi_awburst = 2'b01;
  assign axi_wlast = 1'b1;
  assign scan_out = 8'd0;

  l2p_reset_ctrl u_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_rst_n           (reg_rst_n),
    .drain_done          (drain_done),
    .config_applied      (config_applied),
    .unit_reset          (unit_reset),
    .full_reset          (full_reset),
    .running             (running),
    .reset_request       (reset_request),
    .draining            (draining),
    .link_up             (link_up),
    .config_wanted       (config_wanted),
    .register_reset_seen (register_reset_seen),
    .clear_active        (clear_active),
    .clear_row           (clear_row)
  );

  assign drain_done = completions_empty & map_writes_empty & ~pipe_busy & ~reads_outstanding & ~fbe_req_valid;

  // With CTRL.ENABLE at 0 the completion port is closed, so operations that wait
  // for a merge slot cannot move until the engine is enabled again, and they do
  // not keep STATUS.IDLE low.
  always @(posedge clk) begin
    idle <= intake_empty & (table_empty | (~enable & table_parked)) & ~pipe_busy & fill_empty & merge_empty & completions_empty & map_writes_empty & (response_occupancy == 3'd0);
  end

  // Engine clock gate
  // The gate sits near the clock root, well ahead of the flops, so its enable
  // comes straight from a flop. The next value covers an operation or
  // completion taken at this edge as well as every unit that holds work, so a
  // gate on engine_clk never misses the edge it is enabled for.
  assign engine_busy_next = (op_valid & op_ready) | (fbe_cpl_valid & fbe_cpl_ready) | ~running | reset_request | ~intake_empty | ~table_empty | ~can_alloc | pipe_busy | write_pending | ~fill_empty | merge_busy | ~completions_empty | ~map_writes_empty | (response_occupancy != 3'd0);

  always @(posedge clk) begin
    engine_busy <= engine_busy_next;
  end

  l2p_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_busy),
    .scan_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Flops hold random values until the reset has acted, so the units' checks
  // of engine_clk wait for rst_n.
  assign engine_stopped = rst_n & ~engine_busy;

  l2p_intake u_intake (
    .clk               (clk),
    .engine_clk        (engine_clk),
    .engine_stopped    (engine_stopped),
    .scan_en           (scan_en),
    .unit_reset        (unit_reset),
    .flush             (draining),
    .accepting         (running & enable & ~reset_request),
    .commit_coming     (commit_coming),
    .completion_late   (completion_late),
    .stage_hold        (intake_hold),
    .commit_iu         (commit_iu),
    .commit_take       (commit_take),
    .completions_waiting (completions_waiting),
    .journal_near      (journal_near),
    .bank_load0        (bank_load0),
    .bank_load1        (bank_load1),
    .bank_load2        (bank_load2),
    .bank_load3        (bank_load3),
    .history_spare     (history_spare),
    .table_spare       (table_spare),
    .commit_hold       (commit_hold),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_data           (op_data),
    .candidate_valid   (candidate_valid),
    .candidate_delayed (candidate_delayed),
    .candidate_first   (candidate_first),
    .candidate_kind    (candidate_kind),
    .candidate_tag     (candidate_tag),
    .candidate_iu      (candidate_iu),
    .candidate_operand (candidate_operand),
    .candidate_issue   (candidate_issue),
    .empty             (intake_empty),
    .count_lookup      (count_lookup),
    .count_write       (count_write),
    .count_update      (count_update)
  );

  l2p_match_table #(
    .DEPTH      (MATCH_DEPTH),
    .INDEX_BITS (INDEX_BITS)
  ) u_match (
    .clk                (clk),
    .engine_clk         (engine_clk),
    .engine_stopped     (engine_stopped),
    .scan_en            (scan_en),
    .unit_reset         (unit_reset),
    .flush              (draining),
    .alloc              (alloc),
    .key_iu             (candidate_iu),
    .key_is_wu          (candidate_kind == 2'd1 || candidate_kind == 2'd2),
    .alloc_kind         (candidate_kind),
    .alloc_tag          (candidate_tag),
    .alloc_operand      (candidate_operand),
    .alloc_room_wait    (room_wait),
    .must_wait          (must_wait),
    .alloc_index        (alloc_index),
    .can_alloc          (can_alloc),
    .table_spare        (table_spare),
    .free_valid         (table_free),
    .free_index         (table_index),
    .wait_valid         (table_wait),
    .wait_index         (table_index),
    .wait_on_slot       (table_wait_slot),
    .wait_fill          (table_wait_fill),
    .fill_done_valid    (fill_done_valid),
    .fill_done_id       (fill_done_id),
    .slot_release_valid (slot_release_valid),
    .slot_release       (slot_release),
    .replay_valid       (replay_valid),
    .replay_kind        (replay_kind),
    .replay_tag         (replay_tag),
    .replay_iu          (replay_iu),
    .replay_operand     (replay_operand),
    .replay_index       (replay_index),
    .replay_take        (replay_take),
    .empty              (table_empty),
    .parked             (table_parked)
  );

  l2p_pipe #(
    .INDEX_BITS (INDEX_BITS)
  ) u_pipe (
    .clk                (clk),
    .engine_clk         (engine_clk),
    .engine_stopped     (engine_stopped),
    .scan_en            (scan_en),
    .unit_reset         (unit_reset),
    .running            (running),
    .draining           (draining | reset_request),
    .armed              (armed),
    .candidate_valid    (candidate_valid),
    .candidate_delayed  (candidate_delayed),
    .candidate_first    (candidate_first),
    .candidate_kind     (candidate_kind),
    .candidate_tag      (candidate_tag),
    .candidate_iu       (candidate_iu),
    .candidate_operand  (candidate_operand),
    .candidate_issue    (candidate_issue),
    .alloc              (alloc),
    .must_wait          (must_wait),
    .room_wait          (room_wait),
    .alloc_index        (alloc_index),
    .can_alloc          (can_alloc),
    .replay_valid       (replay_valid),
    .replay_kind        (replay_kind),
    .replay_tag         (replay_tag),
    .replay_iu          (replay_iu),
    .replay_operand     (replay_operand),
    .replay_index       (replay_index),
    .replay_take        (replay_take),
    .commit_valid       (commit_valid),
    .commit_hold        (commit_hold),
    .commit_iu          (commit_iu),
    .commit_seq         (commit_seq),
    .commit_address     (commit_address),
    .commit_take        (commit_take),
    .intake_hold        (intake_hold),
    .install_valid      (install_valid),
    .install_id         (install_id),
    .install_line       (install_line),
    .install_take       (install_take),
    .tag_write_pending  (write_pending),
    .response_occupancy (response_occupancy),
    .merge_occupancy    (merge_occupancy),
    .map_count          (map_count),
    .completions_owed   (completions_owed),
    .completion_room    (completion_room),
    .journal_near       (journal_near),
    .bank_load0         (bank_load0),
    .bank_load1         (bank_load1),
    .bank_load2         (bank_load2),
    .bank_load3         (bank_load3),
    .buffer_count0      (buffer_count0),
    .buffer_count1      (buffer_count1),
    .buffer_count2      (buffer_count2),
    .buffer_count3      (buffer_count3),
    .s1_read_tags       (s1_read_tags),
    .s1_read_data       (s1_read_data),
    .s1_read_merge      (s1_read_merge),
    .s1_slot            (s1_slot),
    .s2_slot            (s2_slot),
    .s2_valid           (s2_valid),
    .s2_iu              (s2_iu),
    .s2_index           (s2_index),
    .s3_active          (s3_active),
    .s3_commit          (s3_commit),
    .s3_install         (s3_install),
    .s3_iu              (s3_iu),
    .s3_slot_forward    (s3_slot_forward),
    .s3_set_forward     (s3_set_forward),
    .s3_line_forward    (s3_line_forward),
    .s4_iu              (s4_iu),
    .install            (install),
    .install_done_id    (install_done_id),
    .record             (record),
    .bitmap             (bitmap),
    .cache_hit          (cache_hit),
    .cache_word         (cache_word),
    .displaced_present     (displaced_present),
    .line_fill_hit      (line_fill_hit),
    .line_fill_id       (line_fill_id),
    .displaced_fill_hit    (displaced_fill_hit),
    .displaced_fill_id     (displaced_fill_id),
    .fill_free          (fill_free),
    .fill_free_id       (fill_free_id),
    .history_fill       (history_fill),
    .history_unfill     (history_unfill),
    .history_answered   (history_answered),
    .history_record_address (history_record_address),
    .history_record_pending (history_record_pending),
    .history_valid      (history_valid),
    .history_address    (history_address),
    .history_pending    (history_pending),
    .cache_touch        (cache_touch),
    .cache_invalidate   (cache_invalidate),
    .fill_alloc         (fill_alloc),
    .fill_alloc_id      (fill_alloc_id),
    .buffer_write       (buffer_write),
    .buffer_record      (buffer_record),
    .buffer_bitmap      (buffer_bitmap),
    .buffer_record_write (buffer_record_write),
    .merge_push         (merge_push),
    .merge_request      (merge_request),
    .map_write          (map_write),
    .map_write_entry    (map_write_entry),
    .response_push      (response_push),
    .response           (response),
    .table_free         (table_free),
    .table_index        (table_index),
    .table_wait         (table_wait),
    .table_wait_slot    (table_wait_slot),
    .table_wait_fill    (table_wait_fill),
    .fill_done_valid    (fill_done_valid),
    .fill_done_id       (fill_done_id),
    .slot_release_valid (slot_release_valid),
    .slot_release       (slot_release),
    .commit_retire      (commit_retire),
    .count_commit       (count_commit),
    .count_drop         (count_drop),
    .busy               (pipe_busy)
  );

  l2p_lookup_history #(
    .INDEX_BITS (INDEX_BITS)
  ) u_history (
    .clk             (clk),
    .engine_clk      (engine_clk),
    .engine_stopped  (engine_stopped),
    .scan_en         (scan_en),
    .unit_reset      (unit_reset),
    .lookup_alloc    (alloc & (candidate_kind == 2'd0)),
    .must_wait       (must_wait),
    .alloc_index     (alloc_index),
    .alloc_iu        (candidate_iu),
    .s2_valid        (s2_valid),
    .s2_iu           (s2_iu),
    .s2_index        (s2_index),
    .s3_active       (s3_active),
    .s3_commit       (s3_commit),
    .commit_match    (history_fill),
    .write_answered  (history_unfill),
    .lookup_answered (history_answered),
    .record_address  (history_record_address),
    .record_pending  (history_record_pending),
    .answer_valid    (history_valid),
    .answer_address  (history_address),
    .answer_pending  (history_pending),
    .spare           (history_spare)
  );

  l2p_map_cache u_cache (
    .clk             (clk),
    .engine_clk      (engine_clk),
    .engine_stopped  (engine_stopped),
    .scan_en         (scan_en),
    .unit_reset      (unit_reset),
    .clear_active    (clear_active),
    .clear_row       (clear_row),
    .read_tags       (s1_read_tags),
    .read_data       (s1_read_data),
    .s1_set          (s1_slot[9:2]),
    .s2_slot         (s2_slot),
    .s3_active       (s3_active),
    .s3_install      (s3_install),
    .s3_iu           (s3_iu),
    .s3_set_forward  (s3_set_forward),
    .s4_line         (s4_iu[29:2]),
    .install         (install),
    .install_buffer  (install_buffer),
    .touch           (cache_touch),
    .invalidate      (cache_invalidate),
    .displaced_tag      (record[51:32]),
    .line0           (line0),
    .line1           (line1),
    .hit             (cache_hit),
    .word            (cache_word),
    .displaced_present  (displaced_present),
    .write_pending   (write_pending),
    .write_buffer    (write_buffer)
  );

  l2p_fill u_fill (
    .clk               (clk),
    .engine_clk        (engine_clk),
    .engine_stopped    (engine_stopped),
    .scan_en           (scan_en),
    .unit_reset        (unit_reset),
    .running           (running & ~reset_request),
    .draining          (draining),
    .map_base          (map_base),
    .map_writes_queued (map_writes_queued),
    .map_writes_done   (map_writes_done),
    .s3_line           (s3_iu[29:2]),
    .s3_line_forward   (s3_line_forward),
    .displaced_tag     (record[51:32]),
    .alloc             (fill_alloc),
    .alloc_id          (fill_alloc_id),
    .alloc_line        (s4_iu[29:2]),
    .line_fill_hit     (line_fill_hit),
    .line_fill_id      (line_fill_id),
    .displaced_fill_hit   (displaced_fill_hit),
    .displaced_fill_id    (displaced_fill_id),
    .fill_free         (fill_free),
    .fill_free_id      (fill_free_id),
    .install_valid     (install_valid),
    .install_id        (install_id),
    .install_line      (install_line),
    .install_take      (install_take),
    .install           (install),
    .install_id_done   (install_done_id),
    .install_buffer    (install_buffer),
    .write_pending     (write_pending),
    .write_buffer      (write_buffer),
    .line0             (line0),
    .line1             (line1),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rid           (axi_rid),
    .axi_rresp         (axi_rresp),
    .count_fill        (count_fill),
    .count_error       (count_read_error),
    .reads_outstanding (reads_outstanding),
    .empty             (fill_empty)
  );

  l2p_merge u_merge (
    .clk                 (clk),
    .engine_clk          (engine_clk),
    .engine_stopped      (engine_stopped),
    .scan_en             (scan_en),
    .unit_reset          (unit_reset),
    .full_reset          (full_reset),
    .running             (running & ~reset_request),
    .clear_active        (clear_active),
    .clear_row           (clear_row),
    .read_merge          (s1_read_merge),
    .s1_slot             (s1_slot),
    .s2_slot             (s2_slot),
    .s3_slot_forward     (s3_slot_forward),
    .record              (record),
    .bitmap              (bitmap),
    .s4_slot             (s4_iu[9:0]),
    .buffer_write        (buffer_write),
    .buffer_record_write (buffer_record_write),
    .buffer_record       (buffer_record),
    .buffer_bitmap       (buffer_bitmap),
    .buffer_count0       (buffer_count0),
    .buffer_count1       (buffer_count1),
    .buffer_count2       (buffer_count2),
    .buffer_count3       (buffer_count3),
    .merge_push          (merge_push),
    .merge_request       (merge_request),
    .merge_occupancy     (merge_occupancy),
    .fbe_req_valid       (fbe_req_valid),
    .fbe_req_ready       (fbe_req_ready),
    .fbe_req_data        (fbe_req_data),
    .count_merge         (count_merge),
    .empty               (merge_empty),
    .busy                (merge_busy)
  );

  l2p_commit u_commit (
    .clk               (clk),
    .engine_clk        (engine_clk),
    .engine_stopped    (engine_stopped),
    .scan_en           (scan_en),
    .unit_reset        (unit_reset),
    .accepting         (running & enable & ~reset_request),
    .map_base          (map_base),
    .fbe_cpl_valid     (fbe_cpl_valid),
    .fbe_cpl_ready     (fbe_cpl_ready),
    .fbe_cpl_data      (fbe_cpl_data),
    .completion_room   (completion_room),
    .commit_retire     (commit_retire),
    .completions_owed  (completions_owed),
    .completions_waiting (completions_waiting),
    .commit_coming     (commit_coming),
    .completion_late   (completion_late),
    .commit_valid      (commit_valid),
    .commit_iu         (commit_iu),
    .commit_seq        (commit_seq),
    .commit_address    (commit_address),
    .commit_take       (commit_take),
    .map_write         (map_write),
    .map_write_entry   (map_write_entry),
    .map_count         (map_count),
    .map_writes_queued (map_writes_queued),
    .map_writes_done   (map_writes_done),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .count_error       (count_write_error),
    .completions_empty (completions_empty),
    .map_writes_empty  (map_writes_empty)
  );

  l2p_response u_response (
    .clk            (clk),
    .engine_clk     (engine_clk),
    .engine_stopped (engine_stopped),
    .scan_en        (scan_en),
    .full_reset     (full_reset),
    .push           (response_push),
    .push_data      (response),
    .occupancy      (response_occupancy),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data)
  );

  l2p_config u_config (
    .clk                  (clk),
    .engine_clk           (engine_clk),
    .engine_stopped       (engine_stopped),
    .scan_en              (scan_en),
    .unit_reset           (unit_reset),
    .link_up              (link_up),
    .register_reset_seen  (register_reset_seen),
    .transfer_request     (transfer_request),
    .transfer_payload     (transfer_payload),
    .transfer_acknowledge (transfer_acknowledge),
    .transfer_return      (transfer_return),
    .enable               (enable),
    .map_base             (map_base),
    .armed                (armed),
    .config_applied       (config_applied),
    .count_lookup         (count_lookup),
    .count_write          (count_write),
    .count_update         (count_update),
    .count_fill           (count_fill),
    .count_merge          (count_merge),
    .count_commit         (count_commit),
    .count_drop           (count_drop),
    .count_read_error     (count_read_error),
    .count_write_error    (count_write_error)
  );

  l2p_regs u_regs (
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n),
    .scan_en              (scan_en),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .core_link_up         (link_up),
    .core_config_wanted   (config_wanted),
    .core_ready           (running),
    .core_armed           (armed),
    .core_idle            (idle),
    .transfer_request     (transfer_request),
    .transfer_payload     (transfer_payload),
    .transfer_acknowledge (transfer_acknowledge),
    .transfer_return      (transfer_return)
  );

endmodule
