// Scan shift through every chain: each returns its own pattern, in the stitched polarity, after exactly its length
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RCLK_CHAIN = 15;
  localparam int MAX_LENGTH = 4096;
  // Bits compared after the longest chain has filled
  localparam int WINDOW = 512;
  localparam real PERIOD = 10.0;

  logic         clk;
  logic         rclk;
  logic         rst_n;
  logic         rrst_n;
  logic         cmd_valid;
  logic [127:0] cmd_data;
  logic         cmd_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic         cpl_ready;
  logic         jrn_valid;
  logic         jrn_ready;
  logic [127:0] jrn_data;
  logic         rep_valid;
  logic         rep_ready;
  logic [127:0] rep_data;
  logic [7:0]   err_status;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_en;
  logic         mbist_done;
  logic [13:0]  mbist_fail;

  piculet_cgj dut (
    .clk        (clk),
    .rclk       (rclk),
    .rst_n      (rst_n),
    .rrst_n     (rrst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .jrn_valid  (jrn_valid),
    .jrn_ready  (jrn_ready),
    .jrn_data   (jrn_data),
    .rep_valid  (rep_valid),
    .rep_ready  (rep_ready),
    .rep_data   (rep_data),
    .err_status (err_status),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  int   length [CHAINS];
  bit   invert [CHAINS];
  int   cycles;
  bit   pattern [CHAINS][MAX_LENGTH + WINDOW];
  logic seen [CHAINS][MAX_LENGTH + WINDOW];
  int   edges [2];
  bit   done [2];

  // Chain lengths from the stitching report, one plusarg a chain
  initial begin
    int longest;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), length[c])) begin
        $display("SCAN FAIL: no length given for chain %0d", c);
        $fatal(1);
      end
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", c, length[c]);
        $fatal(1);
      end
      if (length[c] > longest) longest = length[c];
    end
    cycles = longest + WINDOW;
  end

  // Expected polarity per chain, from the stitching. Without +invertN we take the plain rule of a
  // chain that passes QN to SI at every flop, which the power runs rely on.
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if ($value$plusargs($sformatf("invert%0d=%%d", c), value)) begin
        invert[c] = value[0];
      end else begin
        wait (length[c] > 0);
        invert[c] = length[c][0];
        $display("chain %0d: no polarity given, inverted if its length is odd", c);
      end
    end
  end

  // Patterns from a 31-bit LFSR, seeded differently for each chain
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      logic [30:0] lfsr;
      lfsr = 31'h1234567 + 31'(c) * 31'h9e3779b;
      for (int k = 0; k < MAX_LENGTH + WINDOW; k++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[c][k] = lfsr[0];
      end
      scan_in[c] = pattern[c][0];
    end

    // Any two chains must disagree in about half of their bits, in both polarities and at lags a
    // few bits apart, so that two swapped chains of about the same length cannot pass.
    wait (cycles > 0);
    for (int a = 0; a < CHAINS; a++) begin
      for (int b = a + 1; b < CHAINS; b++) begin
        for (int offset = -2; offset <= 2; offset++) begin
          int agree;
          agree = 0;
          for (int k = 2; k < cycles - 2; k++) agree += (pattern[a][k] == pattern[b][k + offset]);
          if (agree < (cycles - 4) / 4 || agree > (cycles - 4) * 3 / 4) begin
            $display("SCAN FAIL: patterns of chains %0d and %0d agree in %0d of %0d bits at offset %0d", a, b, agree,
                     cycles - 4, offset);
            $fatal(1);
          end
        end
      end
    end
  end

  // Shift mode: 100 MHz on both clocks, rclk offset so that the two never share an edge
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    rclk = 1'b0;
    #(PERIOD * 0.3);
    forever #(PERIOD / 2.0) rclk = ~rclk;
  end

  initial begin
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b1;
    rrst_n    = 1'b1;
    mbist_en  = 1'b0;
    cmd_valid = 1'b0;
    cmd_data  = '0;
    cpl_valid = 1'b0;
    cpl_data  = '0;
    jrn_ready = 1'b0;
    rep_ready = 1'b0;
    edges     = '{0, 0};
    done      = '{0, 0};
  end

  // Inputs change and outputs are sampled on the falling edge, away from the capturing edge.
  // Rising edge n takes pattern bit n - 1, so after it scan_out shows bit n - length.
  task automatic shift_step(int domain);
    for (int c = 0; c < CHAINS; c++) begin
      if ((c == RCLK_CHAIN) != (domain == 1)) continue;
      if (edges[domain] > 0 && edges[domain] <= cycles) seen[c][edges[domain] - 1] = scan_out[c];
      if (edges[domain] < cycles) scan_in[c] = pattern[c][edges[domain]];
    end
    if (edges[domain] == cycles) done[domain] = 1'b1;
  endtask

  always @(negedge clk) begin
    if (!done[0]) shift_step(0);
  end

  always @(posedge clk) edges[0]++;

  always @(negedge rclk) begin
    if (!done[1]) shift_step(1);
  end

  always @(posedge rclk) edges[1]++;

  // With +vcd=FILE, the activity of the steady shift after every chain has filled is dumped
  // for power analysis.
  string dump_file;
  real   dump_start_ns;

  initial begin
    if ($value$plusargs("vcd=%s", dump_file)) begin
      $dumpfile(dump_file);
      wait (edges[0] == cycles - WINDOW && cycles > 0);
      @(negedge clk);
      dump_start_ns = $realtime;
      $dumpvars(1, dut);
    end
  end

  // Bits seen at lag L, counted from sample index L - 1
  function automatic int mismatches(int c, int lag, bit flip, int count);
    int errors;
    errors = 0;
    for (int k = 0; k < count; k++) begin
      if (seen[c][k + lag - 1] !== (pattern[c][k] ^ flip)) errors++;
    end
    return errors;
  endfunction

  function automatic bit carries(int c, int source, int lag, bit flip, int count);
    for (int k = 0; k < count; k++) begin
      if (seen[c][k + lag - 1] !== (pattern[source][k] ^ flip)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Diagnosis of a failing chain: which pattern comes out, at which lag and polarity
  function automatic string diagnosis(int c);
    int last_lag;
    last_lag = cycles - WINDOW / 2 + 1;
    for (int step = 0; step < CHAINS; step++) begin
      int source;
      source = (c + step) % CHAINS;
      for (int lag = 1; lag <= last_lag; lag++) begin
        for (int flip = 0; flip < 2; flip++) begin
          if (carries(c, source, lag, flip[0], WINDOW / 2)) begin
            string polarity;
            polarity = (flip[0] != invert[c]) ? "inverted" : "with the stitched polarity";
            if (source != c) return $sformatf("carries the pattern of chain %0d at lag %0d, %s", source, lag, polarity);
            if (lag != length[c]) return $sformatf("shows its pattern at lag %0d, %s", lag, polarity);
            if (flip[0] != invert[c]) return "shows its pattern at its length, inverted";
            return "shows its pattern at its length at first, and wrong bits later";
          end
        end
      end
    end
    return "shows no chain's pattern at any lag";
  endfunction

  initial begin
    int failed;
    int total;
    wait (done[0] && done[1]);
    if (dump_file != "") begin
      $dumpflush;
      $display("POWER WINDOW %0.3f %0.3f", dump_start_ns, $realtime);
    end
    failed = 0;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int count;
      int errors;
      count = cycles - length[c] + 1;
      errors = mismatches(c, length[c], invert[c], count);
      total += length[c];
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %0d bits back after exactly %0d shifts, %s", c, length[c], count, length[c],
                 invert[c] ? "inverted" : "not inverted");
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong; it %s", c, length[c], errors, count, diagnosis(c));
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, each shifted out after exactly its length", CHAINS, total);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains do not shift", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * (MAX_LENGTH + WINDOW + 100));
    $display("SCAN FAIL: watchdog, shifting did not finish");
    $fatal(1);
  end

endmodule
