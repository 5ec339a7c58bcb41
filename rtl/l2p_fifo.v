// Small flop FIFO with a gated storage clock, depth a power of two
module l2p_fifo #(
  parameter WIDTH = 64,
  parameter DEPTH = 4,
  parameter POINTER_BITS = 2
) (
  input  wire                  clk,
  input  wire                  engine_clk,
  input  wire                  engine_stopped,
  input  wire                  scan_en,
  input  wire                  reset,
  input  wire                  push,
  input  wire [WIDTH-1:0]      push_data,
  input  wire                  pop,
  output wire [WIDTH-1:0]      head,
  output reg  [POINTER_BITS:0] count
);

  wire storage_clk;

  reg [WIDTH-1:0]        storage [0:DEPTH-1];
  reg [POINTER_BITS-1:0] read_pointer;
  reg [POINTER_BITS-1:0] write_pointer;

  l2p_clock_gate u_storage_gate (
    .clk         (engine_clk),
    .enable      (push),
    .scan_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always @(posedge storage_clk) begin
    storage[write_pointer] <= push_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= {POINTER_BITS{1'b0}};
      write_pointer <= {POINTER_BITS{1'b0}};
      count <= {(POINTER_BITS+1){1'b0}};
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  assign head = storage[read_pointer];

  // Engine clock check
  always @(posedge clk) begin
    storage_gate_clocked: assert (!(engine_stopped && push));
  end

endmodule
