// Core reset sequencing: drain, clear pass, hold and configuration copy.
// A core reset lets the block finish every started handshake and commit what it
// accepted before the state is cleared, also while the register domain is in
// reset. Only both resets held low together for 128 cycles, as at power-on,
// clear at once from any state. The clear pass writes zeros to every row of the
// tag, bitmap and record macros, and the core then waits for a configuration copy.
module l2p_reset_ctrl (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       reg_rst_n,
  input  wire       drain_done,
  input  wire       config_applied,
  output reg        unit_reset,
  output reg        full_reset,
  output reg        running,
  output wire       reset_request,
  output reg        draining,
  output reg        link_up,
  output reg        config_wanted,
  output reg        register_reset_seen,
  output reg        clear_active,
  output reg  [7:0] clear_row
);

  localparam [2:0] STATE_RUN = 3'd0;
  localparam [2:0] STATE_DRAIN = 3'd1;
  localparam [2:0] STATE_CLEAR = 3'd2;
  localparam [2:0] STATE_HOLD = 3'd3;
  localparam [2:0] STATE_CONFIG = 3'd4;

  wire core_reset_n;
  wire register_reset_n;
  wire both_in_reset;
  wire power_on;

  reg [6:0] overlap_cycles;

  reg [2:0] state;
  reg [2:0] state_next;

  l2p_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  l2p_sync u_register_reset_sync (
    .clk (clk),
    .d   (reg_rst_n),
    .q   (register_reset_n)
  );

  assign reset_request = ~core_reset_n;
  assign both_in_reset = reset_request & ~register_reset_n;
  assign power_on = overlap_cycles == 7'd127;

  // Power-on detection
  // A register reset that overlaps a core reset for less than 128 cycles leaves
  // the drain alone, because the far ends may still hold its handshakes. The
  // count saturates, so it gets there from any start value.
  always @(posedge clk) begin
    if (both_in_reset) begin
      if (!power_on)
        overlap_cycles <= overlap_cycles + 7'd1;
    end else begin
      overlap_cycles <= 7'd0;
    end
  end

  // Next state
  always @* begin
    state_next = state;
    case (state)
      STATE_RUN: begin
        if (reset_request)
          state_next = STATE_DRAIN;
      end
      STATE_DRAIN: begin
        if (drain_done)
          state_next = STATE_CLEAR;
      end
      STATE_CLEAR: begin
        if (clear_active && clear_row == 8'd255)
          state_next = STATE_HOLD;
      end
      STATE_HOLD: begin
        if (!reset_request)
          state_next = STATE_CONFIG;
      end
      STATE_CONFIG: begin
        if (reset_request)
          state_next = STATE_CLEAR;
        else if (config_applied)
          state_next = STATE_RUN;
      end
      default: state_next = STATE_CLEAR;
    endcase
    if (power_on)
      state_next = STATE_CLEAR;
  end

  // The row counter is held at zero through a power-on reset, because the state
  // register may start in the clear state with any count, and it counts only the
  // rows actually written.
  always @(posedge clk) begin
    state <= state_next;
    if (power_on || state != STATE_CLEAR || !clear_active)
      clear_row <= 8'd0;
    else
      clear_row <= clear_row + 8'd1;
  end

  // Registered controls
  always @(posedge clk) begin
    unit_reset <= state_next == STATE_CLEAR || state_next == STATE_HOLD;
    full_reset <= power_on;
    running <= state_next == STATE_RUN;
    draining <= state_next == STATE_DRAIN;
    link_up <= state_next == STATE_RUN || state_next == STATE_CONFIG;
    config_wanted <= state_next == STATE_CONFIG;
    register_reset_seen <= ~register_reset_n;
    clear_active <= state_next == STATE_CLEAR && !power_on;
  end

endmodule
