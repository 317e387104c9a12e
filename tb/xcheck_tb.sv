// Four-state check: no control output may be unknown once reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real RCLK_PERIOD = 1.28;
  // Minimum reset length of either domain, in its own cycles
  localparam int RESET_CYCLES = 32;
  localparam int REPORT_LIMIT = 5;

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

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    rclk = 1'b0;
    #(RCLK_PERIOD / 3.0);
    forever #(RCLK_PERIOD / 2.0) rclk = ~rclk;
  end

  // Unknown-value monitor
  // Checking starts when the first reset of both domains has ended and never stops, so the
  // later resets, the traffic and MBIST are covered too.
  bit      checking;
  longint  clk_cycle;
  longint  rclk_cycle;
  longint  checked_cycles;
  int      unknown_count;
  string   unknown_first;

  task automatic unknown(string name, logic [13:0] value, longint cycle);
    unknown_count++;
    if (unknown_count == 1) unknown_first = $sformatf("%s at clk cycle %0d", name, cycle);
    if (unknown_count <= REPORT_LIMIT) $display("unknown %s = %b at %0.3f ns (cycle %0d)", name, value, $realtime, cycle);
  endtask

  always @(negedge clk) begin
    clk_cycle++;
    if (checking) begin
      checked_cycles++;
      if ($isunknown(cmd_ready)) unknown("cmd_ready", 14'(cmd_ready), clk_cycle);
      if ($isunknown(cpl_ready)) unknown("cpl_ready", 14'(cpl_ready), clk_cycle);
      if ($isunknown(jrn_valid)) unknown("jrn_valid", 14'(jrn_valid), clk_cycle);
      if ($isunknown(err_status)) unknown("err_status", 14'(err_status), clk_cycle);
      if ($isunknown(mbist_done)) unknown("mbist_done", 14'(mbist_done), clk_cycle);
      if ($isunknown(mbist_fail)) unknown("mbist_fail", mbist_fail, clk_cycle);
    end
  end

  always @(negedge rclk) begin
    rclk_cycle++;
    if (checking && $isunknown(rep_valid)) unknown("rep_valid", 14'(rep_valid), clk_cycle);
  end

  // Command source: one queued word at a time, changed on the falling edge
  logic [127:0] commands [$];
  bit           cmd_taken;
  longint       journal_words;
  longint       link_words;
  longint       unknown_words;

  always @(posedge clk) begin
    cmd_taken <= cmd_valid && cmd_ready;
  end

  always @(negedge clk) begin
    if (cmd_taken || !cmd_valid) begin
      if (cmd_taken && commands.size() > 0) void'(commands.pop_front());
      cmd_valid = commands.size() > 0;
      cmd_data = cmd_valid ? commands[0] : '0;
      cmd_taken = 1'b0;
    end
  end

  // Journal sink and completions: every journal word that moves is completed a few cycles later
  logic [31:0] completions [$];
  bit          cpl_taken;

  always @(posedge clk) begin
    if (jrn_valid === 1'b1 && jrn_ready === 1'b1) begin
      journal_words++;
      if ($isunknown(jrn_data)) begin
        unknown_words++;
      end else begin
        completions.push_back({8'd0, 3'd0, jrn_data[98:95], jrn_data[85:84], jrn_data[83:78], jrn_data[94:86]});
      end
    end
    cpl_taken <= cpl_valid && cpl_ready;
  end

  always @(negedge clk) begin
    if (cpl_taken || !cpl_valid) begin
      cpl_valid = completions.size() > 0;
      cpl_data = cpl_valid ? completions.pop_front() : '0;
      cpl_taken = 1'b0;
    end
  end

  always @(posedge rclk) begin
    if (rep_valid === 1'b1 && rep_ready === 1'b1) begin
      link_words++;
      if ($isunknown(rep_data)) unknown_words++;
    end
  end

  // Command words, as in the interface specification
  function automatic logic [127:0] write_word(logic [5:0] group, logic [41:0] lba, int sectors);
    logic [127:0] word;
    word = '0;
    word[127:124] = 4'd1;
    word[41:0] = lba;
    word[50:42] = 9'(sectors - 1);
    word[56:51] = group;
    word[88:57] = 32'(lba) ^ 32'h5a5a_0000;
    return word;
  endfunction

  function automatic logic [127:0] close_word(logic [5:0] group);
    logic [127:0] word;
    word = '0;
    word[127:124] = 4'd2;
    word[123:120] = 4'd1;
    word[5:0] = group;
    return word;
  endfunction

  // Words still queued are dropped when the clk domain goes into reset
  task automatic flush();
    commands.delete();
    completions.delete();
    cmd_valid = 1'b0;
    cmd_data = '0;
    cpl_valid = 1'b0;
    cpl_data = '0;
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (cmd_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        $display("XCHECK FAIL: cmd_ready did not rise within 2000 cycles of reset");
        $fatal(1);
      end
    end
  endtask

  task automatic traffic(int writes);
    for (int k = 0; k < writes; k++) begin
      logic [5:0] group;
      logic [41:0] lba;
      group = 6'($urandom_range(0, 7));
      lba = {30'($urandom_range(0, 3)), 8'($urandom_range(0, 255)), 4'($urandom_range(0, 15))};
      commands.push_back(write_word(group, lba, (k % 9 == 0) ? 24 : 1));
      if (k % 16 == 15) commands.push_back(close_word(group));
    end
    for (int g = 0; g < 8; g++) commands.push_back(close_word(6'(g)));
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((commands.size() > 0 || completions.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  int          bist_cycles;
  logic [13:0] bist_fail;
  logic        mbist_done_seen;

  always @(negedge clk) begin
    if (mbist_en && mbist_done === 1'b1) mbist_done_seen = 1'b1;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    rst_n = 1'b0;
    rrst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    jrn_ready = 1'b1;
    rep_ready = 1'b1;
    checking = 1'b0;
    mbist_done_seen = 1'b0;

    // Both resets from time 0, each held for its minimum length
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge rclk);
        #(RCLK_PERIOD / 4.0);
        rrst_n = 1'b1;
      end
    join
    checking = 1'b1;

    wait_ready();
    traffic(60);
    clk_cycles(300);

    // rclk domain alone, in mid-traffic
    traffic(30);
    clk_cycles(40);
    rrst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge rclk);
    #(RCLK_PERIOD / 4.0);
    rrst_n = 1'b1;
    clk_cycles(300);

    // clk domain alone
    traffic(30);
    clk_cycles(40);
    rst_n = 1'b0;
    flush();
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    wait_ready();
    traffic(30);
    drain(3000);
    clk_cycles(200);

    // Memory BIST, then the reset that must follow it
    @(negedge clk);
    mbist_en = 1'b1;
    flush();
    bist_cycles = 0;
    while (mbist_done !== 1'b1 && bist_cycles < 4000) begin
      @(negedge clk);
      bist_cycles++;
    end
    bist_fail = mbist_fail;
    clk_cycles(20);
    rst_n = 1'b0;
    rrst_n = 1'b0;
    clk_cycles(4);
    mbist_en = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge rclk);
        #(RCLK_PERIOD / 4.0);
        rrst_n = 1'b1;
      end
    join
    wait_ready();
    traffic(20);
    drain(2000);
    clk_cycles(100);

    $display("journal words %0d, link words %0d, words with unknown data %0d, err_status %b", journal_words,
             link_words, unknown_words, err_status);
    $display("MBIST ended after %0d cycles with mbist_done %b, mbist_fail %b", bist_cycles, mbist_done_seen, bist_fail);
    if (journal_words == 0 || link_words == 0) begin
      $display("XCHECK FAIL: no traffic moved (journal words %0d, link words %0d)", journal_words, link_words);
      $error("no traffic");
    end else if (unknown_count == 0) begin
      $display("XCHECK PASS: no unknown control output in %0d clk cycles after reset", checked_cycles);
    end else begin
      $display("XCHECK FAIL: %0d unknown control output samples in %0d clk cycles, first %s", unknown_count,
               checked_cycles, unknown_first);
      $error("unknown control outputs");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * 40000);
    $display("XCHECK FAIL: watchdog after 40000 cycles");
    $fatal(1);
  end

endmodule
