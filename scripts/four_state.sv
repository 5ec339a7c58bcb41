// Four-state run of l2p from an unknown start, in which no control output may be X or Z after reset
`timescale 1ns / 1ps

module four_state;

  localparam real CLK_PERIOD = 1.176;
  localparam real REG_CLK_PERIOD = 5.0;
  localparam int RESET_REG_CYCLES = 40;
  localparam int RUN_LIMIT = 6000;
  localparam int IDLE_TAIL = 100;
  localparam int OUTPUTS = 12;
  localparam int RESPONSES = 7;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  logic         op_valid = 1'b0;
  logic [95:0]  op_data = '0;
  logic         rsp_ready = 1'b1;
  logic         axi_arready = 1'b1;
  logic         axi_rvalid = 1'b0;
  logic [127:0] axi_rdata = '0;
  logic [3:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b1;
  logic         axi_awready = 1'b1;
  logic         axi_wready = 1'b1;
  logic         axi_bvalid = 1'b0;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         fbe_req_ready = 1'b1;
  logic         fbe_cpl_valid = 1'b0;
  logic [63:0]  fbe_cpl_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  wire          op_ready;
  wire          rsp_valid;
  wire [63:0]   rsp_data;
  wire          axi_arvalid;
  wire [39:0]   axi_araddr;
  wire [3:0]    axi_arid;
  wire [7:0]    axi_arlen;
  wire [2:0]    axi_arsize;
  wire [1:0]    axi_arburst;
  wire          axi_rready;
  wire          axi_awvalid;
  wire [39:0]   axi_awaddr;
  wire [3:0]    axi_awid;
  wire [7:0]    axi_awlen;
  wire [2:0]    axi_awsize;
  wire [1:0]    axi_awburst;
  wire          axi_wvalid;
  wire [127:0]  axi_wdata;
  wire [15:0]   axi_wstrb;
  wire          axi_wlast;
  wire          axi_bready;
  wire          fbe_req_valid;
  wire [95:0]   fbe_req_data;
  wire          fbe_cpl_ready;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [7:0]    scan_out;

  l2p dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_data       (op_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awid      (axi_awid),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .fbe_req_valid (fbe_req_valid),
    .fbe_req_ready (fbe_req_ready),
    .fbe_req_data  (fbe_req_data),
    .fbe_cpl_valid (fbe_cpl_valid),
    .fbe_cpl_ready (fbe_cpl_ready),
    .fbe_cpl_data  (fbe_cpl_data),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // Control outputs
  // A reduction XOR is X when any bit is X or Z.
  string names [OUTPUTS];
  wire [OUTPUTS-1:0] unknown = {
    op_ready === 1'bx || op_ready === 1'bz,
    rsp_valid === 1'bx || rsp_valid === 1'bz,
    axi_arvalid === 1'bx || axi_arvalid === 1'bz,
    axi_rready === 1'bx || axi_rready === 1'bz,
    axi_awvalid === 1'bx || axi_awvalid === 1'bz,
    axi_wvalid === 1'bx || axi_wvalid === 1'bz,
    axi_wlast === 1'bx || axi_wlast === 1'bz,
    axi_bready === 1'bx || axi_bready === 1'bz,
    fbe_req_valid === 1'bx || fbe_req_valid === 1'bz,
    fbe_cpl_ready === 1'bx || fbe_cpl_ready === 1'bz,
    reg_ack === 1'bx || reg_ack === 1'bz,
    ^scan_out === 1'bx
  };

  int cycle = 0;
  int checked_cycles = 0;
  bit checking = 1'b0;
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];

  initial begin
    names[0] = "op_ready";
    names[1] = "rsp_valid";
    names[2] = "axi_arvalid";
    names[3] = "axi_rready";
    names[4] = "axi_awvalid";
    names[5] = "axi_wvalid";
    names[6] = "axi_wlast";
    names[7] = "axi_bready";
    names[8] = "fbe_req_valid";
    names[9] = "fbe_cpl_ready";
    names[10] = "reg_ack";
    names[11] = "scan_out";
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[OUTPUTS - 1 - i]) begin
          unknown_cycles[i]++;
          if (first_unknown[i] < 0)
            first_unknown[i] = checked_cycles;
        end
      end
    end
  end

  // AXI read slave: each line read is answered six cycles later
  int read_due [$];
  logic [3:0] read_id [$];
  logic [39:0] read_address [$];
  int fills = 0;
  logic [39:0] line_address;

  always @(posedge clk) begin
    if (axi_arvalid === 1'b1 && axi_arready) begin
      read_due.push_back(cycle + 6);
      read_id.push_back(axi_arid);
      read_address.push_back(axi_araddr);
      fills++;
    end
    if (axi_rvalid && axi_rready === 1'b1) begin
      axi_rvalid <= 1'b0;
      void'(read_due.pop_front());
      void'(read_id.pop_front());
      void'(read_address.pop_front());
    end else if (!axi_rvalid && read_due.size() > 0 && read_due[0] <= cycle) begin
      line_address = read_address[0];
      axi_rvalid <= 1'b1;
      axi_rid <= read_id[0];
      axi_rdata <= {line_address[31:0] + 32'h30, line_address[31:0] + 32'h20,
                    line_address[31:0] + 32'h10, line_address[31:0]};
    end
  end

  // AXI write slave: one response for each address and data pair
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;

  always @(posedge clk) begin
    if (axi_awvalid === 1'b1 && axi_awready)
      aw_count <= aw_count + 1;
    if (axi_wvalid === 1'b1 && axi_wready)
      w_count <= w_count + 1;
    if (axi_bvalid && axi_bready === 1'b1) begin
      axi_bvalid <= 1'b0;
      b_count <= b_count + 1;
    end else if (!axi_bvalid && b_count < aw_count && b_count < w_count) begin
      axi_bvalid <= 1'b1;
    end
  end

  // Flash back end: each merge completes twenty cycles after its request
  int merge_due [$];
  logic [63:0] merge_completion [$];
  int merges = 0;
  int completions = 0;

  always @(posedge clk) begin
    if (fbe_req_valid === 1'b1 && fbe_req_ready) begin
      merge_due.push_back(cycle + 20);
      merge_completion.push_back({fbe_req_data[79:78], fbe_req_data[61:32], fbe_req_data[31:0] ^ 32'h8000_0000});
      merges++;
    end
    if (fbe_cpl_valid && fbe_cpl_ready === 1'b1) begin
      fbe_cpl_valid <= 1'b0;
      completions++;
    end else if (!fbe_cpl_valid && merge_due.size() > 0 && merge_due[0] <= cycle) begin
      fbe_cpl_valid <= 1'b1;
      fbe_cpl_data <= merge_completion.pop_front();
      void'(merge_due.pop_front());
    end
  end

  int responses = 0;

  always @(posedge clk) begin
    if (rsp_valid === 1'b1 && rsp_ready)
      responses++;
  end

  // Traffic
  bit traffic_done = 1'b0;
  bit traffic_stuck = 1'b0;
  string stuck_at = "";

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1 && !traffic_stuck) begin
      traffic_stuck = 1'b1;
      stuck_at = $sformatf("register access to %03h not acknowledged", address);
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic operation(input logic [3:0] opcode, input logic [13:0] tag, input logic [15:0] mask,
                           input logic [29:0] iu, input logic [31:0] address);
    int waited;
    @(negedge clk);
    op_valid = 1'b1;
    op_data = {opcode, tag, mask, iu, address};
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (op_ready !== 1'b1 && waited < 500);
    if (op_ready !== 1'b1 && !traffic_stuck) begin
      traffic_stuck = 1'b1;
      stuck_at = $sformatf("operation with tag %0d not accepted", tag);
    end
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  task automatic wait_status(input logic [1:0] wanted);
    logic [31:0] value;
    int reads;
    reads = 0;
    value = '0;
    while (!traffic_stuck && (value[1:0] & wanted) !== wanted && reads < 100) begin
      register_access(1'b0, 12'h014, 32'd0, value);
      reads++;
    end
    if (!traffic_stuck && (value[1:0] & wanted) !== wanted) begin
      traffic_stuck = 1'b1;
      stuck_at = $sformatf("STATUS reads %h, waiting for %b", value, wanted);
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin : traffic
    logic [31:0] value;
    int waited;

    // Power-on reset, both resets low together for 40 register clock cycles (170 core cycles)
    #(RESET_REG_CYCLES * REG_CLK_PERIOD + 0.3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    // Configuration, then arming once the core is ready
    register_access(1'b1, 12'h008, 32'h0010_0000, value);
    register_access(1'b1, 12'h00C, 32'h0000_0000, value);
    register_access(1'b1, 12'h004, 32'h0000_0001, value);
    wait_status(2'b01);
    if (!traffic_stuck) register_access(1'b1, 12'h010, 32'h0000_0001, value);
    wait_status(2'b11);

    // Lookups that miss, a partial write, an update, a hit and an invalid opcode
    if (!traffic_stuck) operation(4'h1, 14'd1, 16'h0000, 30'h100, 32'd0);
    if (!traffic_stuck) operation(4'h1, 14'd2, 16'h0000, 30'h101, 32'd0);
    if (!traffic_stuck) operation(4'h2, 14'd3, 16'h0003, 30'h205, 32'd0);
    if (!traffic_stuck) operation(4'h3, 14'd4, 16'h0000, 30'h300, 32'hABCD_0000);
    if (!traffic_stuck) operation(4'h1, 14'd5, 16'h0000, 30'h100, 32'd0);
    if (!traffic_stuck) operation(4'h0, 14'd6, 16'h0000, 30'h0, 32'd0);

    // The merge completes, and its IU is looked up after the commit
    waited = 0;
    while (completions < 1 && waited < 2000 && !traffic_stuck) begin
      wait_clk(1);
      waited++;
    end
    wait_clk(10);
    if (!traffic_stuck) operation(4'h1, 14'd7, 16'h0000, 30'h205, 32'd0);
    waited = 0;
    while (responses < RESPONSES && waited < 2000) begin
      wait_clk(1);
      waited++;
    end

    // A counter read through the core handshake
    if (!traffic_stuck) register_access(1'b0, 12'h034, 32'd0, value);
    traffic_done = 1'b1;
  end

  // Report
  initial begin : report
    int failures;
    string failed;
    bit traffic_ok;
    string note;

    wait (traffic_done || cycle >= RUN_LIMIT);
    wait_clk(IDLE_TAIL);
    checking = 1'b0;

    failures = 0;
    failed = "";
    for (int i = 0; i < OUTPUTS; i++) begin
      note = "";
      if (unknown_cycles[i] != 0) begin
        note = $sformatf(" (first in cycle %0d after reset)", first_unknown[i]);
        failures++;
        failed = {failed, failures > 1 ? ", " : "", names[i]};
      end
      $display("%-28s %8d   limit %-8d %s%s", {names[i], " unknown cycles"}, unknown_cycles[i], 0,
               unknown_cycles[i] == 0 ? "PASS" : "FAIL", note);
    end
    $display("%-28s %8d   limit %-8d %s", "cycles checked", checked_cycles, 200,
             checked_cycles >= 200 ? "PASS" : "FAIL");
    if (checked_cycles < 200) begin
      failures++;
      failed = {failed, failures > 1 ? ", " : "", "cycles checked"};
    end
    traffic_ok = traffic_done && !traffic_stuck && responses == RESPONSES && merges == 1 && completions == 1;
    if (traffic_stuck)
      stuck_at = {" (", stuck_at, ")"};
    $display("%-28s %8s   limit %-8s %s%s", "responses and merges", $sformatf("%0d/%0d", responses, merges),
             $sformatf("%0d/1", RESPONSES), traffic_ok ? "PASS" : "FAIL", stuck_at);
    if (!traffic_ok) begin
      failures++;
      failed = {failed, failures > 1 ? ", " : "", "traffic"};
    end
    $display("  fills %0d, map writes %0d, completions %0d, cycles %0d", fills, b_count, completions, cycle);
    if (failures > 0)
      $fatal(1, "four-state: FAIL (%s)", failed);
    $display("four-state: PASS");
    $finish;
  end

endmodule
