// Integrated clock gate, transparent in scan shift
module l2p_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_enable,
  output wire gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .CLK  (clk)
  );

endmodule
