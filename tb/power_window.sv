// Activity dump of one window of a top-level testbench run, for power analysis
`timescale 1ns/1ps

module power_window;

  tb_piculet_cgj bench ();

  // +window=time dumps from +from_ns to +to_ns; +window=mbist dumps while the BIST runs.
  // The run ends with the window.
  initial begin
    string file;
    string window;
    longint from_ns;
    longint to_ns;
    real start_ns;
    if (!$value$plusargs("vcd=%s", file) || !$value$plusargs("window=%s", window)) begin
      $display("POWER FAIL: +vcd and +window are needed");
      $fatal(1);
    end
    $dumpfile(file);
    if (window == "time") begin
      if (!$value$plusargs("from_ns=%d", from_ns) || !$value$plusargs("to_ns=%d", to_ns) || to_ns <= from_ns) begin
        $display("POWER FAIL: +from_ns and +to_ns are needed, in order");
        $fatal(1);
      end
      #(1.0 * from_ns);
      start_ns = $realtime;
      $dumpvars(1, bench.dut);
      #(1.0 * (to_ns - from_ns));
    end else if (window == "mbist") begin
      wait (bench.mbist_en === 1'b1);
      @(posedge bench.clk);
      start_ns = $realtime;
      $dumpvars(1, bench.dut);
      wait (bench.mbist_done === 1'b1);
    end else begin
      $display("POWER FAIL: unknown window %s", window);
      $fatal(1);
    end
    $dumpflush;
    $display("POWER WINDOW %0.3f %0.3f", start_ns, $realtime);
    $finish;
  end

endmodule
