// Activity dump of the MBIST run at the 1 GHz grade, for power analysis
`timescale 1ns/1ps

module mbist_power_1g;

  localparam real PERIOD_NS = 1.000;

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

  // Clock of the grade
  // The bench takes its period from +period_ns and falls back to 1.111 ns without it, so the
  // run stops unless the bench's setting and the first two clk edges both give 1.000 ns.
  initial begin
    realtime first_edge;
    @(posedge bench.clk);
    first_edge = $realtime;
    @(posedge bench.clk);
    if (bench.clk_period < PERIOD_NS - 0.0005 || bench.clk_period > PERIOD_NS + 0.0005 ||
        $realtime - first_edge < PERIOD_NS - 0.0005 || $realtime - first_edge > PERIOD_NS + 0.0005) begin
      $display("POWER FAIL: clk period %0.3f ns (%0.3f ns between the first two edges), not %0.3f ns; give +period_ns=1.000",
               bench.clk_period, $realtime - first_edge, PERIOD_NS);
      $fatal(1);
    end
  end

  // The window is the one that the 900 MHz power check dumps with +window=mbist: from the
  // first clk edge with mbist_en high (the run from power-up under +test=mbist) to mbist_done.
  initial begin
    string   file;
    realtime start_ns;
    in_window = 1'b0;
    if (!$value$plusargs("vcd=%s", file)) begin
      $display("POWER FAIL: +vcd is needed");
      $fatal(1);
    end
    $dumpfile(file);

    wait (bench.mbist_en === 1'b1);
    @(posedge bench.clk);
    start_ns  = $realtime;
    in_window = 1'b1;
    $dumpvars(1, bench.dut);
    wait (bench.mbist_done === 1'b1);
    $dumpflush;
    in_window = 1'b0;

    // a power figure of a failing run would mean nothing
    if (bench.mbist_fail !== 14'h0) begin
      $display("POWER FAIL: mbist_fail %b at the end of the run", bench.mbist_fail);
      $fatal(1);
    end
    $display("POWER MBIST done after %0d clk cycles at %0.3f ns", clk_cycles, PERIOD_NS);
    $display("POWER TRANSFERS commands %0d completions %0d journal %0d link %0d in %0d clk cycles",
             commands, completions, journal_words, link_words, clk_cycles);
    $display("POWER WINDOW %0.3f %0.3f", start_ns, $realtime);
    $finish;
  end

endmodule
