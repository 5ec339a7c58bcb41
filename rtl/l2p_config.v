// Core side of the register handshake: configuration, merge arming and counters.
// A transfer from the register block is taken when its synchronized request is
// seen and the acknowledge is low, and the held payload is used in that cycle. The
// acknowledge is cleared while the core is down or the register block is in reset.
module l2p_config (
  input  wire        clk,
  input  wire        engine_clk,
  input  wire        engine_stopped,
  input  wire        scan_en,
  input  wire        unit_reset,
  input  wire        link_up,
  input  wire        register_reset_seen,

  input  wire        transfer_request,
  input  wire [44:0] transfer_payload,
  output reg         transfer_acknowledge,
  output reg  [31:0] transfer_return,

  output reg         enable,
  output reg  [35:0] map_base,
  output reg         armed,
  output wire        config_applied,

  input  wire        count_lookup,
  input  wire        count_write,
  input  wire        count_update,
  input  wire        count_fill,
  input  wire        count_merge,
  input  wire        count_commit,
  input  wire        count_drop,
  input  wire        count_read_error,
  input  wire        count_write_error
);

  localparam [1:0] TRANSFER_CONFIG = 2'd0;
  localparam [1:0] TRANSFER_ARM = 2'd1;

  wire        request_seen;
  wire        take;
  wire [1:0]  transfer_kind;
  wire [2:0]  transfer_fields;
  wire        config_write;
  wire [2:0]  counter_index;
  wire        counter_clk;
  wire        counter_event;
  reg  [31:0] counter [0:7];

  l2p_sync u_request_sync (
    .clk (clk),
    .d   (transfer_request),
    .q   (request_seen)
  );

  assign transfer_kind = transfer_payload[44:43];
  assign transfer_fields = transfer_payload[42:40];
  assign counter_index = transfer_payload[2:0];
  assign take = link_up & ~register_reset_seen & request_seen & ~transfer_acknowledge;
  assign config_write = take & (transfer_kind == TRANSFER_CONFIG);
  assign config_applied = config_write & (transfer_fields == 3'b111);

  // Handshake
  always @(posedge clk) begin
    if (unit_reset || !link_up || register_reset_seen)
      transfer_acknowledge <= 1'b0;
    else if (take)
      transfer_acknowledge <= 1'b1;
    else if (!request_seen)
      transfer_acknowledge <= 1'b0;
  end

  wire return_clk;
  wire config_clk;

  l2p_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (take),
    .scan_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always @(posedge return_clk) begin
    transfer_return <= counter[counter_index];
  end

  // Configuration
  l2p_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (unit_reset | take),
    .scan_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    if (unit_reset) begin
      enable <= 1'b0;
      map_base <= 36'd0;
      armed <= 1'b0;
    end else begin
      if (config_write && transfer_fields[0])
        enable <= transfer_payload[39];
      if (config_write && transfer_fields[1])
        map_base[27:0] <= transfer_payload[30:3];
      if (config_write && transfer_fields[2])
        map_base[35:28] <= transfer_payload[38:31];
      if (take && transfer_kind == TRANSFER_ARM)
        armed <= 1'b1;
    end
  end

  // Counters
  assign counter_event = count_lookup | count_write | count_update | count_fill | count_merge | count_commit | count_drop | count_read_error | count_write_error;

  l2p_clock_gate u_counter_gate (
    .clk         (engine_clk),
    .enable      (unit_reset | counter_event),
    .scan_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always @(posedge counter_clk) begin
    if (unit_reset) begin
      counter[0] <= 32'd0;
      counter[1] <= 32'd0;
      counter[2] <= 32'd0;
      counter[3] <= 32'd0;
      counter[4] <= 32'd0;
      counter[5] <= 32'd0;
      counter[6] <= 32'd0;
      counter[7] <= 32'd0;
    end else begin
      if (count_lookup)
        counter[0] <= counter[0] + 32'd1;
      if (count_write)
        counter[1] <= counter[1] + 32'd1;
      if (count_update)
        counter[2] <= counter[2] + 32'd1;
      if (count_fill)
        counter[3] <= counter[3] + 32'd1;
      if (count_merge)
        counter[4] <= counter[4] + 32'd1;
      if (count_commit)
        counter[5] <= counter[5] + 32'd1;
      if (count_drop)
        counter[6] <= counter[6] + 32'd1;
      if (count_read_error && count_write_error)
        counter[7] <= counter[7] + 32'd2;
      else if (count_read_error || count_write_error)
        counter[7] <= counter[7] + 32'd1;
    end
  end

  // Engine clock check
  always @(posedge clk) begin
    counter_gate_clocked: assert (!(engine_stopped && (unit_reset || counter_event)));
  end

endmodule
