// Register block on reg_clk.
// Local registers are answered two cycles after the request, and a write of the
// configuration, an ARM command or a counter read goes to the core as a four-phase
// transfer over synchronizers, with its payload held until the transfer ends. While
// the core is down, such accesses are acknowledged at once and counters read 0.
module l2p_regs (
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        scan_en,

  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,

  input  wire        core_link_up,
  input  wire        core_config_wanted,
  input  wire        core_ready,
  input  wire        core_armed,
  input  wire        core_idle,
  output reg         transfer_request,
  output reg  [44:0] transfer_payload,
  input  wire        transfer_acknowledge,
  input  wire [31:0] transfer_return
);

  localparam [1:0] ACCESS_IDLE = 2'd0;
  localparam [1:0] ACCESS_TRANSFER = 2'd1;
  localparam [1:0] ACCESS_WAIT = 2'd2;
  localparam [1:0] ACCESS_SKIP = 2'd3;
  localparam [1:0] CHANNEL_IDLE = 2'd0;
  localparam [1:0] CHANNEL_REQUEST = 2'd1;
  localparam [1:0] CHANNEL_RELEASE = 2'd2;
  localparam [1:0] TRANSFER_CONFIG = 2'd0;
  localparam [1:0] TRANSFER_ARM = 2'd1;
  localparam [1:0] TRANSFER_COUNTER = 2'd2;

  wire        register_reset_n;
  wire        reset;
  wire        link_up_seen;
  wire        config_wanted_seen;
  wire        ready_seen;
  wire        armed_seen;
  wire        idle_seen;
  wire        acknowledge_seen;
  wire        capture_clk;

  reg         request;
  reg         write;
  reg  [11:0] address;
  reg  [31:0] write_data;
  reg  [1:0]  access_state;
  reg  [1:0]  channel_state;
  reg  [1:0]  pending_kind;
  reg  [2:0]  pending_index;
  reg  [2:0]  pending_fields;
  reg         enable;
  reg  [35:0] map_base;

  // Synchronizers
  l2p_sync u_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (register_reset_n)
  );

  assign reset = ~register_reset_n;

  l2p_sync u_link_sync (
    .clk (reg_clk),
    .d   (core_link_up),
    .q   (link_up_seen)
  );

  l2p_sync u_config_sync (
    .clk (reg_clk),
    .d   (core_config_wanted),
    .q   (config_wanted_seen)
  );

  l2p_sync u_ready_sync (
    .clk (reg_clk),
    .d   (core_ready),
    .q   (ready_seen)
  );

  l2p_sync u_armed_sync (
    .clk (reg_clk),
    .d   (core_armed),
    .q   (armed_seen)
  );

  l2p_sync u_idle_sync (
    .clk (reg_clk),
    .d   (core_idle),
    .q   (idle_seen)
  );

  l2p_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (transfer_acknowledge),
    .q   (acknowledge_seen)
  );

  // Port capture
  l2p_clock_gate u_capture_gate (
    .clk         (reg_clk),
    .enable      (reg_req),
    .scan_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge reg_clk) begin
    request <= reg_req;
  end

  always @(posedge capture_clk) begin
    write <= reg_we;
    address <= reg_addr;
    write_data <= reg_wdata;
  end

  // Decode
  wire        in_counters;
  wire        is_ctrl;
  wire        is_base_low;
  wire        is_base_high;
  wire        is_cmd;
  wire        needs_transfer;
  reg  [31:0] local_data;

  assign in_counters = address[11:5] == 7'd1;
  assign is_ctrl = address == 12'h004;
  assign is_base_low = address == 12'h008;
  assign is_base_high = address == 12'h00C;
  assign is_cmd = address == 12'h010;
  assign needs_transfer = write ? (is_ctrl | is_base_low | is_base_high | (is_cmd & write_data[0])) : in_counters;

  always @* begin
    local_data = 32'd0;
    if (!write) begin
      case (address)
        12'h000: local_data = 32'h4C325001;
        12'h004: local_data = {31'd0, enable};
        12'h008: local_data = {map_base[27:0], 4'd0};
        12'h00C: local_data = {24'd0, map_base[35:28]};
        12'h014: local_data = {29'd0, idle_seen, armed_seen, ready_seen};
        default: local_data = 32'd0;
      endcase
    end
  end

  // Accesses
  wire access_start;
  wire copy_start;
  wire transfer_done;
  wire transfer_lost;
  wire acknowledge_now;

  assign access_start = access_state == ACCESS_TRANSFER && channel_state == CHANNEL_IDLE && link_up_seen;
  assign copy_start = access_state == ACCESS_IDLE && !(request && needs_transfer) && channel_state == CHANNEL_IDLE && link_up_seen && config_wanted_seen;
  assign transfer_done = channel_state == CHANNEL_REQUEST && link_up_seen && acknowledge_seen;
  assign transfer_lost = channel_state == CHANNEL_REQUEST && !link_up_seen;
  assign acknowledge_now = (access_state == ACCESS_IDLE && request && !needs_transfer) ||
                           (access_state == ACCESS_TRANSFER && !link_up_seen) ||
                           (access_state == ACCESS_WAIT && (transfer_done || transfer_lost || channel_state == CHANNEL_IDLE));

  always @(posedge reg_clk) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      enable <= 1'b0;
      map_base <= 36'd0;
    end else begin
      reg_ack <= acknowledge_now;
      if (acknowledge_now) begin
        reg_rdata <= (access_state == ACCESS_WAIT && transfer_done && pending_kind == TRANSFER_COUNTER) ? transfer_return : local_data;
        access_state <= ACCESS_SKIP;
      end else if (access_state == ACCESS_IDLE && request) begin
        access_state <= ACCESS_TRANSFER;
        pending_kind <= !write ? TRANSFER_COUNTER : is_cmd ? TRANSFER_ARM : TRANSFER_CONFIG;
        pending_index <= address[4:2];
        pending_fields <= {is_base_high, is_base_low, is_ctrl};
        if (write && is_ctrl)
          enable <= write_data[0];
        if (write && is_base_low)
          map_base[27:0] <= write_data[31:4];
        if (write && is_base_high)
          map_base[35:28] <= write_data[7:0];
      end else if (access_start) begin
        access_state <= ACCESS_WAIT;
      end else if (access_state == ACCESS_SKIP && !reg_ack) begin
        access_state <= ACCESS_IDLE;
      end
    end
  end

  // Transfer channel
  always @(posedge reg_clk) begin
    if (reset || !link_up_seen) begin
      channel_state <= CHANNEL_IDLE;
      transfer_request <= 1'b0;
    end else begin
      case (channel_state)
        CHANNEL_IDLE: begin
          if (access_start || copy_start) begin
            channel_state <= CHANNEL_REQUEST;
            transfer_request <= 1'b1;
          end
        end
        CHANNEL_REQUEST: begin
          if (acknowledge_seen) begin
            channel_state <= CHANNEL_RELEASE;
            transfer_request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_seen)
            channel_state <= CHANNEL_IDLE;
        end
      endcase
    end
  end

  // A register write carries only its own field, so a write after a register reset
  // leaves the other fields that the core holds unchanged. The copy carries all.
  always @(posedge reg_clk) begin
    if (access_start)
      transfer_payload <= {pending_kind, pending_fields, enable, map_base, pending_index};
    else if (copy_start)
      transfer_payload <= {TRANSFER_CONFIG, 3'b111, enable, map_base, 3'd0};
  end

endmodule
