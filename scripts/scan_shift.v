// Scan shift through every chain of the l2p netlist

module scan_shift;

  localparam CHAINS = 8;
  localparam MARGIN = 64;
  localparam DEPTH = 8192;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  l2p dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(1'b0),
    .reg_rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer length [0:CHAINS-1];
  reg sent [0:CHAINS-1][0:DEPTH-1];
  reg seen [0:CHAINS-1][0:DEPTH-1];
  reg [31:0] random_state [0:CHAINS-1];
  integer cycles;
  integer chain;
  integer cycle;
  integer delay;
  integer errors;
  integer failed;
  integer found;
  reg polarity;
  reg match;
  reg [8*16-1:0] argument;

  task pulse;
    begin
      #5;
      clk = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk = 1'b0;
      reg_clk = 1'b0;
    end
  endtask

  initial begin
    // Expected lengths
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(argument, "length%0d=%%d", chain);
      if (!$value$plusargs(argument, length[chain])) begin
        $display("scan shift: FAIL, no +length%0d", chain);
        $fatal(1);
      end
      if (2 * length[chain] + MARGIN > cycles) begin
        cycles = 2 * length[chain] + MARGIN;
      end
    end
    if (cycles > DEPTH) begin
      $display("scan shift: FAIL, chains longer than %0d", (DEPTH - MARGIN) / 2);
      $fatal(1);
    end

    // Patterns: alternating bits, then pairs, then a 32-bit LFSR of its own per chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      random_state[chain] = 32'h1234_5678 + chain * 32'h0101_0101;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        if (cycle < 32) begin
          sent[chain][cycle] = cycle[0];
        end else if (cycle < 64) begin
          sent[chain][cycle] = cycle[1];
        end else begin
          random_state[chain] = {random_state[chain][30:0], random_state[chain][31] ^ random_state[chain][21] ^ random_state[chain][1] ^ random_state[chain][0]};
          sent[chain][cycle] = random_state[chain][0];
        end
      end
    end

    // Shift with scan_en held at 1 for twice the longest chain, so that the
    // random part fills every chain and comes out again, sampling each output
    // before the next edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = sent[chain][cycle];
      end
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][cycle] = scan_out[chain];
      end
      pulse;
    end

    // Each output must repeat its input after exactly the chain's length,
    // inverted once for every flop, because the flops shift through QN.
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      polarity = length[chain] % 2;
      errors = 0;
      for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ polarity)) begin
          errors = errors + 1;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %0d bits back in order", chain, length[chain], cycles - length[chain]);
      end else begin
        failed = failed + 1;
        found = -1;
        // Only delays that leave the random part of the pattern to compare
        for (delay = 1; delay < cycles - 2 * MARGIN && found < 0; delay = delay + 1) begin
          match = 1'b1;
          for (cycle = delay; cycle < cycles && match; cycle = cycle + 1) begin
            if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ delay[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            found = delay;
          end
        end
        if (found >= 0) begin
          $display("chain %0d: FAIL, %0d of %0d bits wrong; the output follows the input after %0d cycles, not %0d",
                   chain, errors, cycles - length[chain], found, length[chain]);
        end else begin
          $display("chain %0d: FAIL, %0d of %0d bits wrong; the output follows the input at no length",
                   chain, errors, cycles - length[chain]);
        end
      end
    end

    // Outputs at 0 in operation
    scan_en = 1'b0;
    #1;
    if (scan_out !== 0) begin
      $display("scan_out: FAIL, %b with scan_en at 0", scan_out);
      failed = failed + 1;
    end

    if (failed == 0) begin
      $display("scan shift: pass, %0d chains, %0d cycles", CHAINS, cycles);
      $finish;
    end else begin
      $display("scan shift: FAIL, %0d chains or outputs wrong", failed);
      $fatal(1);
    end
  end

endmodule
