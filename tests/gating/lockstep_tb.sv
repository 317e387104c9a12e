// Lockstep run of the current RTL against release 1.0.1 (module names prefixed r101_)
`timescale 1ns/1ps

module lockstep_tb;

  import journal_model::*;
  import bench_traffic::*;

  localparam int  NUM_GROUPS  = 48;
  localparam real CLK_PERIOD  = 1.111;
  localparam real RCLK_PERIOD = 1.28;
  localparam int  SHOW_LIMIT  = 5;

  // Inputs, shared

  logic         clk = 1'b0;
  logic         rclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         rrst_n = 1'b1;
  logic         cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic         cpl_valid = 1'b0;
  logic [31:0]  cpl_data = '0;
  logic         jrn_ready = 1'b0;
  logic         rep_ready = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         mbist_en = 1'b0;

  // Outputs of each design

  typedef struct packed {
    logic         cmd_ready;
    logic         cpl_ready;
    logic         jrn_valid;
    logic [127:0] jrn_data;
    logic [7:0]   err_status;
    logic [15:0]  scan_out;
    logic         mbist_done;
    logic [13:0]  mbist_fail;
  } clk_outputs_t;

  typedef struct packed {
    logic         rep_valid;
    logic [127:0] rep_data;
  } rclk_outputs_t;

  clk_outputs_t  current_clk;
  clk_outputs_t  release_clk;
  rclk_outputs_t current_rclk;
  rclk_outputs_t release_rclk;

  piculet_cgj dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (current_clk.cmd_ready),
    .cmd_data   (cmd_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (current_clk.cpl_ready),
    .cpl_data   (cpl_data),
    .jrn_valid  (current_clk.jrn_valid),
    .jrn_ready  (jrn_ready),
    .jrn_data   (current_clk.jrn_data),
    .rep_valid  (current_rclk.rep_valid),
    .rep_ready  (rep_ready),
    .rep_data   (current_rclk.rep_data),
    .err_status (current_clk.err_status),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (current_clk.scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (current_clk.mbist_done),
    .mbist_fail (current_clk.mbist_fail)
  );

  r101_piculet_cgj reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (release_clk.cmd_ready),
    .cmd_data   (cmd_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (release_clk.cpl_ready),
    .cpl_data   (cpl_data),
    .jrn_valid  (release_clk.jrn_valid),
    .jrn_ready  (jrn_ready),
    .jrn_data   (release_clk.jrn_data),
    .rep_valid  (release_rclk.rep_valid),
    .rep_ready  (rep_ready),
    .rep_data   (release_rclk.rep_data),
    .err_status (release_clk.err_status),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (release_clk.scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (release_clk.mbist_done),
    .mbist_fail (release_clk.mbist_fail)
  );

  // Clocks

  longint  cycle = 0;
  longint  rclk_cycle = 0;
  realtime clk_edge_time = -1.0;
  realtime rclk_edge_time = -1.0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      cycle++;
      clk_edge_time = $realtime;
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #0.377;
    forever begin
      #(RCLK_PERIOD / 2.0);
      rclk_cycle++;
      rclk_edge_time = $realtime;
      rclk = 1'b1;
      #(RCLK_PERIOD / 2.0);
      rclk = 1'b0;
    end
  end

  // Comparison at every falling edge, from the end of the first reset of each domain

  bit     comparing_clk;
  bit     comparing_rclk;
  longint compared_clk;
  longint compared_rclk;
  int     mismatches;
  string  first_mismatch;

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches == 1) first_mismatch = text;
    if (mismatches <= SHOW_LIMIT) $display("mismatch: %s", text);
  endfunction

  // A data word under a low valid carries no meaning, so there a bit that is unknown in either
  // design is not compared. Every other bit of every output is compared in every cycle.
  function automatic logic [127:0] unknown_bits(logic [127:0] one, logic [127:0] other);
    logic [127:0] mask;
    for (int i = 0; i < 128; i++) mask[i] = $isunknown(one[i]) || $isunknown(other[i]);
    return mask;
  endfunction

  longint masked_cycles;

  always @(negedge clk) begin
    clk_outputs_t current;
    clk_outputs_t previous;
    if (comparing_clk) begin
      compared_clk++;
      current  = current_clk;
      previous = release_clk;
      if (current.jrn_valid === 1'b0 && previous.jrn_valid === 1'b0) begin
        logic [127:0] mask;
        mask = unknown_bits(current.jrn_data, previous.jrn_data);
        if (mask != '0) masked_cycles++;
        current.jrn_data  = current.jrn_data & ~mask;
        previous.jrn_data = previous.jrn_data & ~mask;
      end
      if (current !== previous) begin
        mismatch($sformatf("clk cycle %0d: current cmd_ready %b cpl_ready %b jrn_valid %b jrn_data %h err_status %b mbist_done %b mbist_fail %b scan_out %h, release %b %b %b %h %b %b %b %h",
                           cycle, current_clk.cmd_ready, current_clk.cpl_ready, current_clk.jrn_valid, current_clk.jrn_data,
                           current_clk.err_status, current_clk.mbist_done, current_clk.mbist_fail, current_clk.scan_out,
                           release_clk.cmd_ready, release_clk.cpl_ready, release_clk.jrn_valid, release_clk.jrn_data,
                           release_clk.err_status, release_clk.mbist_done, release_clk.mbist_fail, release_clk.scan_out));
      end
    end
  end

  always @(negedge rclk) begin
    rclk_outputs_t current;
    rclk_outputs_t previous;
    if (comparing_rclk) begin
      compared_rclk++;
      current  = current_rclk;
      previous = release_rclk;
      if (current.rep_valid === 1'b0 && previous.rep_valid === 1'b0) begin
        logic [127:0] mask;
        mask = unknown_bits(current.rep_data, previous.rep_data);
        if (mask != '0) masked_cycles++;
        current.rep_data  = current.rep_data & ~mask;
        previous.rep_data = previous.rep_data & ~mask;
      end
      if (current !== previous) begin
        mismatch($sformatf("rclk cycle %0d (clk cycle %0d): current rep_valid %b rep_data %h, release %b %h", rclk_cycle, cycle,
                           current_rclk.rep_valid, current_rclk.rep_data, release_rclk.rep_valid, release_rclk.rep_data));
      end
    end
  end

  // Bad case: one bit of a write's address differs at the release's input in the cycle that
  // takes the write (+bad=input_bit), which the comparison must report.
  bit bad_input;

  initial begin
    string bad;
    bad_input = 1'b0;
    if ($value$plusargs("bad=%s", bad)) begin
      if (bad != "input_bit") begin
        $display("LOCKSTEP FAIL: unknown bad case %s", bad);
        $fatal(1);
      end
      wait (cycle == 3000);
      do @(negedge clk); while (!(cmd_valid && cmd_data[127:124] == 4'd1 && current_clk.cmd_ready === 1'b1));
      force reference.cmd_data = cmd_data ^ (128'd1 << 2);
      bad_input = 1'b1;
      @(negedge clk);
      release reference.cmd_data;
    end
  end

  // Stimulus: commands from a random mix, completions echoing the journal words, random
  // readies with stalls, resets of either domain and MBIST runs. Inputs change a quarter
  // period after the edge of their clock.

  Rng           rng;
  CommandSource source;
  TrafficMix    mix;
  int           jrn_ready_pct;
  int           rep_ready_pct;
  int           cpl_delay_max;
  logic [31:0]  completions[$];
  longint       completion_due[$];
  longint       journal_words;
  longint       link_words;
  longint       commands;
  int           traffic_mode;

  always @(posedge clk) begin
    bit cmd_moved;
    bit cpl_moved;
    cmd_moved = cmd_valid && current_clk.cmd_ready === 1'b1;
    cpl_moved = cpl_valid && current_clk.cpl_ready === 1'b1;
    if (current_clk.jrn_valid === 1'b1 && jrn_ready) begin
      logic [31:0] completion;
      journal_words++;
      completion = completion_of(current_clk.jrn_data, 0);
      // now and then a failing status, a stale generation or a duplicate first
      if (rng.chance(4)) begin
        logic [31:0] wrong;
        wrong = completion;
        if (rng.chance(50)) wrong[23:21] = 3'(rng.range(1, 7));
        else if (rng.chance(50)) wrong[20:17] = wrong[20:17] + 4'd1;
        completions.push_back(wrong);
        completion_due.push_back(cycle + rng.range(1, cpl_delay_max));
      end
      completions.push_back(completion);
      completion_due.push_back(cycle + rng.range(1, cpl_delay_max));
    end
    if (cmd_moved) begin
      commands++;
      void'(source.items.pop_front());
    end
    if (traffic_mode > 0 && source.items.size() < 2) begin
      if (rng.chance(2)) void'(source.push({4'(rng.range(0, 15)), 124'(rng.next())}, rng.range(0, 3)));
      else mix.next(source);
    end
    #(CLK_PERIOD / 4.0);
    if (cmd_moved || !cmd_valid) begin
      if (source.items.size() > 0 && source.items[0].gap > 0) begin
        source.items[0].gap--;
        cmd_valid = 1'b0;
      end else begin
        cmd_valid = source.items.size() > 0;
      end
      cmd_data = cmd_valid ? source.items[0].data : 128'(rng.next());
    end
    if (cpl_moved || !cpl_valid) begin
      cpl_valid = 1'b0;
      cpl_data  = 32'(rng.next());
      for (int i = 0; i < completions.size() && i < 4; i++) begin
        if (completion_due[i] <= cycle && (i == 0 || rng.chance(40))) begin
          cpl_valid = 1'b1;
          cpl_data  = completions[i];
          completions.delete(i);
          completion_due.delete(i);
          break;
        end
      end
    end
    jrn_ready = rng.chance(jrn_ready_pct);
  end

  always @(posedge rclk) begin
    if (current_rclk.rep_valid === 1'b1 && rep_ready) link_words++;
    #(RCLK_PERIOD / 4.0);
    rep_ready = rng.chance(rep_ready_pct);
  end

  // Resets and MBIST, at least 20 ps away from every clock edge

  task automatic off_edge();
    while ($realtime - clk_edge_time < 0.02 || clk_edge_time + CLK_PERIOD - $realtime < 0.02 ||
           $realtime - rclk_edge_time < 0.02 || rclk_edge_time + RCLK_PERIOD - $realtime < 0.02) #0.007;
  endtask

  task automatic forget();
    completions.delete();
    completion_due.delete();
  endtask

  task automatic reset(bit clk_side, bit link_side, int length);
    off_edge();
    if (clk_side) rst_n = 1'b0;
    if (link_side) rrst_n = 1'b0;
    if (clk_side && link_side) forget();
    #(length * RCLK_PERIOD);
    off_edge();
    rst_n  = 1'b1;
    rrst_n = 1'b1;
  endtask

  task automatic mbist_run(bit reset_in_hold);
    longint start;
    @(posedge clk);
    #(CLK_PERIOD * (0.1 + 0.6 * rng.range(0, 99) / 100.0));
    mbist_en = 1'b1;
    forget();
    start = cycle;
    wait (current_clk.mbist_done === 1'b1 || cycle - start > 3500);
    repeat (rng.range(5, 60)) @(posedge clk);
    if (reset_in_hold) begin
      reset(1'b1, 1'b1, 32);
      repeat (rng.range(1, 20)) @(posedge clk);
      off_edge();
      mbist_en = 1'b0;
    end else begin
      off_edge();
      rst_n  = 1'b0;
      rrst_n = 1'b0;
      repeat (4) @(posedge clk);
      off_edge();
      mbist_en = 1'b0;
      #(32 * RCLK_PERIOD);
      off_edge();
      rst_n  = 1'b1;
      rrst_n = 1'b1;
    end
  endtask

  task automatic close_all();
    for (int g = 0; g < NUM_GROUPS; g++) void'(source.close(g));
  endtask

  // Main

  initial begin
    int unsigned seed;
    longint      length;
    int          mbist_runs;
    int          resets;
    seed   = 1;
    length = 40000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", length));
    rng    = new(seed);
    source = new();
    mix    = new(rng, NUM_GROUPS);
    jrn_ready_pct = 100;
    rep_ready_pct = 100;
    cpl_delay_max = 20;
    traffic_mode  = 0;
    mbist_runs    = 0;
    resets        = 0;
    $display("lockstep run, seed %0d, %0d clk cycles", seed, length);

    #0.1;
    reset(1'b1, 1'b1, 32);
    @(negedge clk);
    comparing_clk = 1'b1;
    @(negedge rclk);
    comparing_rclk = 1'b1;

    while (cycle < length) begin
      int pick;
      pick = rng.range(0, 99);
      if (pick < 50) begin
        // traffic at random rates and sizes
        mix.profile(rng.range(2, 24), rng.range(1, 64), rng.range(0, 20), rng.range(0, 4), rng.range(0, 2), rng.range(0, 4));
        if (rng.chance(30)) mix.random_pool(rng.range(2, 12), NUM_GROUPS);
        mix.fill      = rng.chance(15);
        jrn_ready_pct = rng.chance(50) ? 100 : rng.range(20, 100);
        rep_ready_pct = rng.chance(50) ? 100 : rng.range(10, 100);
        cpl_delay_max = rng.chance(20) ? 400 : rng.range(1, 40);
        traffic_mode  = 1;
        repeat (rng.range(300, 2500)) @(posedge clk);
        traffic_mode  = 0;
        mix.fill      = 1'b0;
      end else if (pick < 62) begin
        // stalled link or journal port
        rep_ready_pct = rng.chance(70) ? 0 : 100;
        jrn_ready_pct = rep_ready_pct == 0 ? 100 : 0;
        traffic_mode  = 1;
        repeat (rng.range(100, 800)) @(posedge clk);
        traffic_mode  = 0;
        jrn_ready_pct = 100;
        rep_ready_pct = 100;
      end else if (pick < 72) begin
        // quiet, then every epoch closed
        traffic_mode  = 0;
        jrn_ready_pct = 100;
        rep_ready_pct = 100;
        cpl_delay_max = 8;
        repeat (rng.range(50, 600)) @(posedge clk);
        close_all();
        repeat (rng.range(200, 800)) @(posedge clk);
      end else if (pick < 90) begin
        // a reset of one domain or both, in whatever state the engine is
        int kind;
        kind = rng.range(0, 2);
        traffic_mode = rng.range(0, 1);
        #(rng.range(0, 999) / 1000.0 * CLK_PERIOD);
        reset(kind != 1, kind != 0, rng.range(32, 48));
        resets++;
        repeat (rng.range(50, 400)) @(posedge clk);
      end else begin
        traffic_mode = 1;
        mbist_run(rng.chance(50));
        traffic_mode = 0;
        mbist_runs++;
        repeat (rng.range(50, 300)) @(posedge clk);
      end
    end

    $display("%0d commands, %0d journal words, %0d link words, %0d resets, %0d MBIST runs", commands, journal_words,
             link_words, resets, mbist_runs);
    if (bad_input) $display("bad case: lba bit 2 of one write flipped at the release's input after clk cycle 3000");
    if (mismatches > 0) begin
      $display("LOCKSTEP FAIL: %0d mismatches in %0d clk and %0d rclk cycles, first at %s", mismatches, compared_clk,
               compared_rclk, first_mismatch);
      $error("outputs differ");
    end else if (journal_words < 1000 || link_words < 300 || mbist_runs == 0 || resets == 0) begin
      $display("LOCKSTEP FAIL: too little happened (%0d journal words, %0d link words, %0d MBIST runs, %0d resets)",
               journal_words, link_words, mbist_runs, resets);
      $error("weak run");
    end else begin
      $display("LOCKSTEP PASS: every output equal in %0d clk and %0d rclk cycles (%0d journal words, %0d link words, %0d resets, %0d MBIST runs; unknown data under a low valid in %0d cycles)",
               compared_clk, compared_rclk, journal_words, link_words, resets, mbist_runs, masked_cycles);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * 400000);
    $display("LOCKSTEP FAIL: watchdog");
    $fatal(1);
  end

endmodule
