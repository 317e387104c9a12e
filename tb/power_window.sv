// Activity dump of one window of a top-level testbench run, for power analysis
`timescale 1ns/1ps

module power_window;

  tb_piculet_cgj bench ();

  // Transfers at each port inside the window

  bit     in_window;
  longint clk_cycles;
  longint commands;
  longint completions;
  longint journal_words;
  longint link_words;

  always @(posedge bench.clk) begin
    if (in_window) clk_cycles++;
    if (in_window && bench.rst_n && bench.cmd_valid && bench.cmd_ready) commands++;
    if (in_window && bench.rst_n && bench.cpl_valid && bench.cpl_ready) completions++;
    if (in_window && bench.rst_n && bench.jrn_valid && bench.jrn_ready) journal_words++;
  end

  always @(posedge bench.rclk) begin
    if (in_window && bench.rrst_n && bench.rep_valid && bench.rep_ready) link_words++;
  end

  // Idle engine: the command port is held low from the first write that the bench
  // offers, so the configuration packets ahead of it are taken and nothing after.
  // A write shows on cmd_valid a quarter period after the edge and is pulled low at
  // the falling edge, before any edge can take it.
  bit     hold_traffic;
  longint hold_cycle;

  always @(negedge bench.clk) begin
    if (hold_traffic && hold_cycle < 0 && bench.cmd_valid === 1'b1 && bench.cmd_data[127:124] == 4'd1) begin
      force bench.cmd_valid = 1'b0;
      hold_cycle = bench.cycle;
    end
  end

  // +window=time dumps from +from_ns to +to_ns; +window=mbist dumps while the BIST runs.
  // +window=idle holds the traffic off, waits +settle_cycles after the hold began and
  // dumps +cycles clk cycles; +from_ns places that window at a fixed time instead.
  // The run ends with the window.
  initial begin
    string file;
    string window;
    longint from_ns;
    longint to_ns;
    longint settle_cycles;
    longint window_cycles;
    real start_ns;
    in_window    = 1'b0;
    hold_traffic = 1'b0;
    hold_cycle   = -1;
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
      in_window = 1'b1;
      $dumpvars(1, bench.dut);
      #(1.0 * (to_ns - from_ns));
    end else if (window == "mbist") begin
      wait (bench.mbist_en === 1'b1);
      @(posedge bench.clk);
      start_ns = $realtime;
      in_window = 1'b1;
      $dumpvars(1, bench.dut);
      wait (bench.mbist_done === 1'b1);
    end else if (window == "idle") begin
      settle_cycles = 500;
      window_cycles = 2000;
      void'($value$plusargs("settle_cycles=%d", settle_cycles));
      void'($value$plusargs("cycles=%d", window_cycles));
      hold_traffic = 1'b1;
      if ($value$plusargs("from_ns=%d", from_ns)) begin
        #(1.0 * from_ns);
      end else begin
        wait (hold_cycle >= 0);
        $display("POWER HOLD traffic held from clk cycle %0d, %0.3f ns", hold_cycle, $realtime);
        repeat (settle_cycles) @(posedge bench.clk);
      end
      #(bench.clk_period / 8.0);
      start_ns = $realtime;
      in_window = 1'b1;
      $dumpvars(1, bench.dut);
      repeat (window_cycles) @(posedge bench.clk);
      #(bench.clk_period / 8.0);
    end else begin
      $display("POWER FAIL: unknown window %s", window);
      $fatal(1);
    end
    $dumpflush;
    in_window = 1'b0;
    $display("POWER TRANSFERS commands %0d completions %0d journal %0d link %0d in %0d clk cycles",
             commands, completions, journal_words, link_words, clk_cycles);
    $display("POWER WINDOW %0.3f %0.3f", start_ns, $realtime);
    $finish;
  end

endmodule
