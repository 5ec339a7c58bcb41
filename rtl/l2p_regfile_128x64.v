// Journal register file, one read and one write port on one clock
module l2p_regfile_128x64 (
  input  wire        clk,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .rclk      (clk),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .wclk      (clk),
    .wdata_in  (write_data),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}})
  );

endmodule
