// Simulation model of the kit's clock gate cell
`timescale 1ns / 1ps

// The kit's Verilog of the clock gate is for RVT only, and its timing checks
// drive the delayed inputs, which Icarus 12 leaves undriven. Our own
// simulations use this model of the cell instead: a latch open while CLK is
// low, ANDed with CLK.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enabled <= ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
