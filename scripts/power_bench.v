`timescale 1ns/1ps

// Testbench run with the activity of the engine dumped up to a given time

module power_bench;

  l2p_tb tb ();

  real to_ns;
  reg [8*512-1:0] file;

  // Without +dump_file the run goes to the testbench's own end. With it, the
  // dump starts at time 0 and the run stops at +dump_to_ns, because the
  // simulator's SAIF counts from time 0 whenever the dump starts. A window's
  // activity is then the difference of two such dumps.
  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= 0.0) begin
        $display("power dump: FAIL, +dump_file needs +dump_to_ns above 0");
        $fatal(1);
      end
      $dumpfile(file);
      $dumpvars(0, tb.dut);
      #(to_ns);
      $dumpflush;
      $display("power dump: to %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
