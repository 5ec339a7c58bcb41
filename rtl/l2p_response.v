// Response queue and the registered response port.
// Stage 3 writes straight into the port register when it is free, else into a
// four-entry queue. Every response already pushed belongs to an operation that
// has taken effect, so the queue and the port keep draining through a core reset
// and only a power-on reset clears them.
module l2p_response (
  input  wire        clk,
  input  wire        engine_clk,
  input  wire        engine_stopped,
  input  wire        scan_en,
  input  wire        full_reset,
  input  wire        push,
  input  wire [63:0] push_data,
  output wire [2:0]  occupancy,
  output reg         rsp_valid,
  input  wire        rsp_ready,
  output reg  [63:0] rsp_data
);

  wire [63:0] head;
  wire [2:0]  count;
  wire        port_load;
  wire        from_queue;
  wire        from_push;
  wire        queue_push;
  wire        port_clk;

  assign port_load = ~rsp_valid | rsp_ready;
  assign from_queue = port_load & (count != 3'd0);
  assign from_push = port_load & (count == 3'd0) & push;
  assign queue_push = push & ~from_push;

  l2p_fifo #(
    .WIDTH        (64),
    .DEPTH        (4),
    .POINTER_BITS (2)
  ) u_queue (
    .clk            (clk),
    .engine_clk     (engine_clk),
    .engine_stopped (engine_stopped),
    .scan_en        (scan_en),
    .reset          (full_reset),
    .push           (queue_push),
    .push_data      (push_data),
    .pop            (from_queue),
    .head           (head),
    .count          (count)
  );

  always @(posedge clk) begin
    if (full_reset)
      rsp_valid <= 1'b0;
    else if (port_load)
      rsp_valid <= from_queue | from_push;
  end

  l2p_clock_gate u_port_gate (
    .clk         (engine_clk),
    .enable      (from_queue | from_push),
    .scan_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    rsp_data <= from_queue ? head : push_data;
  end

  assign occupancy = count + {2'd0, rsp_valid};

  // Engine clock check
  always @(posedge clk) begin
    port_gate_clocked: assert (!(engine_stopped && (from_queue || from_push)));
  end

endmodule
