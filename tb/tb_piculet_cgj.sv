// Self-checking top-level testbench of piculet_cgj
`timescale 1ns/1ps

module tb_piculet_cgj;

  import journal_model::*;
  import bench_traffic::*;

  localparam int  NUM_GROUPS  = 48;
  localparam real RCLK_PERIOD = 1.28;

  // Ports

  logic         clk;
  logic         rclk;
  logic         rst_n;
  logic         rrst_n;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         cpl_valid = 1'b0;
  logic         cpl_ready;
  logic [31:0]  cpl_data = '0;
  logic         jrn_valid;
  logic         jrn_ready = 1'b0;
  logic [127:0] jrn_data;
  logic         rep_valid;
  logic         rep_ready = 1'b0;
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
    .rst_n      (rst_n),
    .rclk       (rclk),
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

  // Run state

  real          clk_period;
  longint       cycle;
  realtime      clk_edge_time;
  realtime      clk_last_period;
  realtime      rclk_edge_time;
  string        test;
  string        range_case;
  int unsigned  seed;
  JournalModel  model;
  Rng           rng;
  CommandSource source;
  MediaPath     media;
  TrafficMix    mix;
  bit           armed;
  bit           functional;
  bit           finished;
  bit           traffic_on;

  bit           cmd_offer;
  bit           cpl_offer;
  logic [31:0]  cpl_current;
  bit           cpl_drop;
  int           jrn_ready_pct;
  int           rep_ready_pct;
  bit           rep_force_enable;
  int           rep_force;

  // Input values for the next cycle, driven a quarter period after the edge
  logic         cmd_valid_next;
  logic [127:0] cmd_data_next;
  logic         cpl_valid_next;
  logic [31:0]  cpl_data_next;
  logic         jrn_ready_next;
  logic         rep_ready_next;

  int           clk_reset_edges;
  int           rclk_reset_edges;
  int           mbist_edges;
  realtime      mbist_sample_time;
  int           rclk_mbist_edges;
  longint       since_release;
  bit           ready_seen;
  bit           jrn_stalled;
  logic [127:0] jrn_stalled_data;
  bit           rep_stalled;
  logic [127:0] rep_stalled_data;

  longint       window_start;
  longint       window_end;
  longint       window_ops;
  longint       window_words;
  longint       window_stalls;
  longint       window_rclk;
  longint       window_link_idle;
  bit           probe_pending;
  bit           probe_waiting;
  longint       probe_accept;
  int           probe_latency;
  int           worst_latency;
  longint       commits_seen;
  longint       commits_base;
  longint       words_base;
  int           first_accesses;
  logic [127:0] journal_log[$];
  bit           link_watch;
  logic [127:0] link_first;

  // Failure and end of run

  task automatic fail(string text);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s (test %s, clk cycle %0d)", text, test, cycle);
      $error("%s", text);
      $finish;
    end
  endtask

  task automatic pass();
    if (model.error_count > 0) fail(model.first_error);
    if (!finished) begin
      finished = 1'b1;
      $display("clk cycles %0d, journal words %0d, link words %0d, epochs applied %0d, repeats dropped %0d, partial epochs dropped %0d, markers %0d, forced closes %0d",
               cycle, model.journal_words, model.link_words, model.remote.applied, model.remote.repeats,
               model.remote.dropped_partials, model.markers, model.forced_group.size());
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Clocks; rclk starts at an odd phase

  initial begin
    clk_period = 1.111;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk             = 1'b0;
    cycle           = 0;
    clk_edge_time   = -1.0;
    clk_last_period = clk_period;
    forever begin
      #(clk_period / 2.0);
      cycle = cycle + 1;
      if (clk_edge_time >= 0.0) clk_last_period = $realtime - clk_edge_time;
      clk_edge_time = $realtime;
      clk           = 1'b1;
      #(clk_period / 2.0);
      clk           = 1'b0;
    end
  end

  initial begin
    rclk           = 1'b0;
    rclk_edge_time = -1.0;
    #0.377;
    forever begin
      #(RCLK_PERIOD / 2.0);
      rclk_edge_time = $realtime;
      rclk           = 1'b1;
      #(RCLK_PERIOD / 2.0);
      rclk           = 1'b0;
    end
  end

  function automatic int regions_of(logic [127:0] w);
    longint first;
    longint last;
    if (w[127:124] != 4'd1) return 0;
    first = longint'(w[41:0]);
    last  = first + longint'(w[50:42]);
    return int'((last >> 4) - (first >> 4) + 1);
  endfunction

  // Inputs change a quarter period after the rising edge of their clock, so
  // that none of them moves in the time step of an edge

  always @(posedge clk) begin
    #(clk_period / 4.0);
    cmd_valid = cmd_valid_next;
    cmd_data  = cmd_data_next;
    cpl_valid = cpl_valid_next;
    cpl_data  = cpl_data_next;
    jrn_ready = jrn_ready_next;
  end

  always @(posedge rclk) begin
    #(RCLK_PERIOD / 4.0);
    rep_ready = rep_ready_next;
  end

  // clk side: command driver, media path and port checks

  always @(posedge clk) begin
    if (model != null && !finished) begin

      // edges in reset and in MBIST; mbist_en is sampled like any input
      if (!rst_n) clk_reset_edges++;
      else clk_reset_edges = 0;
      if (mbist_en) mbist_edges++;
      else mbist_edges = 0;
      if (mbist_edges == 1) mbist_sample_time = $realtime;

      // ports forced low in every cycle of a clk-domain reset
      if (clk_reset_edges > 0) begin
        if (cmd_ready !== 1'b0) fail("cmd_ready not low while rst_n is asserted");
        if (cpl_ready !== 1'b0) fail("cpl_ready not low while rst_n is asserted");
        if (jrn_valid !== 1'b0) fail("jrn_valid not low while rst_n is asserted");
      end

      // a word may still move at the edge that samples mbist_en high, and none after it
      if (armed && mbist_edges > 1) begin
        if (cmd_valid && cmd_ready) fail("command taken after mbist_en was sampled high");
        if (cpl_valid && cpl_ready) fail("completion taken after mbist_en was sampled high");
        if (jrn_valid && jrn_ready) fail("journal word moved after mbist_en was sampled high");
      end

      // command port
      if (cmd_valid && !cmd_ready && rst_n && cycle >= window_start && cycle < window_end) window_stalls++;
      if (cmd_valid && cmd_ready && rst_n) begin
        model.command_accepted(cmd_data);
        if (!ready_seen) first_accesses++;
        if (cycle >= window_start && cycle < window_end) window_ops += regions_of(cmd_data);
        if (probe_pending) begin
          probe_pending = 1'b0;
          probe_waiting = 1'b1;
          probe_accept  = cycle;
        end
        void'(source.items.pop_front());
        cmd_offer = 1'b0;
      end
      if (!cmd_offer && source.items.size() > 0) begin
        if (source.items[0].gap > 0) begin
          source.items[0].gap = source.items[0].gap - 1;
        end else begin
          cmd_offer = 1'b1;
        end
      end
      cmd_valid_next = cmd_offer;
      cmd_data_next  = cmd_offer ? source.items[0].data : '0;

      // journal port
      if (probe_waiting && jrn_valid && rst_n) begin
        probe_waiting = 1'b0;
        probe_latency = int'(cycle - probe_accept);
      end
      if (jrn_valid && jrn_ready && rst_n && functional) begin
        model.journal_word(jrn_data, cycle);
        media.journal_taken(jrn_data, cycle);
        journal_log.push_back(jrn_data);
        if (journal_log.size() > 64) void'(journal_log.pop_front());
      end else if (armed && jrn_stalled && rst_n && mbist_edges < 2 && (!jrn_valid || jrn_data != jrn_stalled_data)) begin
        fail($sformatf("journal word %h withdrawn or changed before it moved", jrn_stalled_data));
      end
      jrn_stalled      = jrn_valid && !jrn_ready && rst_n && mbist_edges == 0;
      jrn_stalled_data = jrn_data;
      jrn_ready_next   = functional && (jrn_ready_pct >= 100 || rng.chance(jrn_ready_pct));

      // completion port
      if (cpl_valid && cpl_ready && rst_n) begin
        model.completion_taken(cpl_data);
        cpl_offer = 1'b0;
      end

      // the engine forgets everything from the edge that samples mbist_en high
      if (mbist_edges == 1) model.clk_reset(1'b1);

      if (cpl_drop) begin
        cpl_drop  = 1'b0;
        cpl_offer = 1'b0;
        media.items.delete();
      end
      if (!cpl_offer) cpl_offer = media.next(cycle, cpl_current);
      cpl_valid_next = cpl_offer;
      cpl_data_next  = cpl_current;

      // ports out of reset
      if (!rst_n || mbist_en) begin
        since_release = 0;
        ready_seen    = 1'b0;
      end else if (armed && functional) begin
        since_release++;
        if (cmd_ready) ready_seen = 1'b1;
        if (!ready_seen && since_release > 300) fail("cmd_ready still low 300 cycles after rst_n rose");
        if (since_release > 8 && cpl_ready !== 1'b1) fail("cpl_ready not high 8 cycles after rst_n rose");
        if (since_release > 2 && $isunknown({cmd_ready, cpl_ready, jrn_valid, err_status, mbist_done})) begin
          fail("unknown value on a control output after reset");
        end
        if (since_release > 4 && (err_status & ~(model.err_expected | model.err_recent_clear)) != 0) begin
          fail($sformatf("err_status %b, expected at most %b", err_status, model.err_expected | model.err_recent_clear));
        end
      end

      if (model.error_count > 0) fail(model.first_error);
    end
  end

  // rclk side: link model and port checks

  always @(posedge rclk) begin
    if (model != null && !finished) begin
      if (!rrst_n) rclk_reset_edges++;
      else rclk_reset_edges = 0;
      if (mbist_en && mbist_edges > 0 && $realtime > mbist_sample_time) rclk_mbist_edges++;
      else if (!mbist_en) rclk_mbist_edges = 0;

      // rep_valid is forced low in every cycle of a link reset, and the link
      // may finish a word only in the first three rclk cycles of MBIST
      if (rclk_reset_edges > 0 && rep_valid !== 1'b0) fail("rep_valid not low while rrst_n is asserted");
      if (armed && rclk_mbist_edges > 3 && rep_valid && rep_ready) fail("link word moved more than three rclk cycles into MBIST");

      if (rep_valid && rep_ready && rrst_n && functional) begin
        model.link_word(rep_data, cycle, !rst_n || mbist_en);
        if (link_watch) link_first = rep_data;
        link_watch = 1'b0;
        if (rep_data[127:126] == 2'd1 || rep_data[127:126] == 2'd2) commits_seen++;
        if (cycle >= window_start && cycle < window_end) window_words++;
      end else if (armed && rep_stalled && rrst_n && rst_n && !mbist_en && (!rep_valid || rep_data != rep_stalled_data)) begin
        fail($sformatf("link word %h withdrawn or changed before it moved", rep_stalled_data));
      end
      if (cycle >= window_start && cycle < window_end) begin
        window_rclk++;
        if (rep_valid !== 1'b1) window_link_idle++;
      end
      rep_stalled      = rep_valid && !rep_ready && rrst_n && rst_n && !mbist_en;
      rep_stalled_data = rep_data;
      if (armed && rrst_n && !mbist_en && functional && $isunknown(rep_valid)) fail("unknown value on rep_valid after reset");
      if (!rrst_n) rep_force = rep_force_enable ? 4 : 0;
      else if (rep_force > 0) rep_force--;
      rep_ready_next = functional && (rep_force > 0 || rep_ready_pct >= 100 || rng.chance(rep_ready_pct));
      if (model.error_count > 0) fail(model.first_error);
    end
  end

  // Waits and checks

  function automatic void set_rates(int jrn_pct, int rep_pct, int delay_min, int delay_max, bit shuffle);
    jrn_ready_pct   = jrn_pct;
    rep_ready_pct   = rep_pct;
    media.delay_min = delay_min;
    media.delay_max = delay_max;
    media.shuffle   = shuffle;
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_journaled(int limit = 6000);
    longint start;
    start = cycle;
    while (source.items.size() > 0 || !model.journaled()) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("commands not journaled within %0d cycles", limit));
    end
  endtask

  task automatic wait_released(int limit = 20000);
    longint start;
    start = cycle;
    while (source.items.size() > 0 || !model.released()) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("closed epochs not replicated within %0d cycles", limit));
    end
  endtask

  task automatic expect_outcome(int id, string want);
    string got;
    got = model.outcome.exists(id) ? model.outcome[id] : "(not accepted)";
    if (got != want) fail($sformatf("command %0d recorded as \"%s\", expected \"%s\"", id, got, want));
  endtask

  // Every region operation of a write in one epoch
  task automatic expect_same_epoch(int id);
    string got;
    got = model.outcome.exists(id) ? model.outcome[id] : "";
    if (got.len() < 2) fail($sformatf("command %0d not journaled", id));
    for (int i = 2; i < got.len(); i += 2) begin
      if (got[i] != got[0]) fail($sformatf("command %0d recorded as \"%s\", across epochs", id, got));
    end
  endtask

  task automatic expect_unjournaled(int id);
    if (model.outcome.exists(id) && model.outcome[id] != "") fail($sformatf("command %0d journaled during a stall", id));
  endtask

  task automatic expect_commits(int group, string want);
    if (model.groups[group].commits != want) begin
      fail($sformatf("group %0d committed \"%s\", expected \"%s\"", group, model.groups[group].commits, want));
    end
  endtask

  // A slot that no record of the current generation holds
  function automatic int free_slot();
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (model.slot_owner[slot] == null) return slot;
    end
    return 0;
  endfunction

  // Waits for one err_status bit to take a value, within a few cycles
  task automatic wait_error(int bit_index, bit value);
    longint start;
    start = cycle;
    while (err_status[bit_index] !== value || model.err_expected[bit_index] != value) begin
      @(posedge clk);
      if (cycle - start > 16) fail($sformatf("err_status[%0d] not %b within 16 cycles", bit_index, value));
    end
  endtask

  task automatic check_errors();
    cycles(24);
    if (err_status !== model.err_expected) fail($sformatf("err_status %b, expected %b", err_status, model.err_expected));
    model.err_recent_clear = '0;
  endtask

  // An out-of-range command sets err_status[1] and [5] at the same edge. Both
  // must be clear when this starts, before the command is taken, and they are
  // sampled at the falling edge so that the check cannot race the flags.
  task automatic expect_range_error();
    longint start;
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > 400) fail($sformatf("err_status %b: no flag for an out-of-range command", err_status));
    end while (err_status[1] !== 1'b1 && err_status[5] !== 1'b1);
    if (err_status[1] !== 1'b1 || err_status[5] !== 1'b1) begin
      fail($sformatf("err_status %b: bits 1 and 5 not set in one cycle by an out-of-range command", err_status));
    end
  endtask

  // Out-of-range command slipped into the traffic, up to its flag
  task automatic range_error_in_traffic(logic [127:0] w);
    void'(source.push(w));
    expect_range_error();
    wait_error(5, 1'b1);
  endtask

  // Closes every open epoch and waits until the link has taken every commit
  task automatic drain();
    traffic_on = 1'b0;
    media.hold = 1'b0;
    media.release_held(-1, cycle);
    jrn_ready_pct = 100;
    rep_ready_pct = 100;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (!model.enabled[g]) void'(source.setup(g, 1'b1, model.limit[g]));
    end
    wait_journaled();
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (model.open_records(g) > 0) void'(source.close(g));
    end
    wait_journaled();
    wait_released();
    check_errors();
  endtask

  task automatic traffic();
    while (traffic_on && !finished) begin
      @(posedge clk);
      if (traffic_on && source.items.size() < 3) mix.next(source);
    end
  endtask

  // Resets

  // Resets change at least 20 ps away from the last and the next edge of
  // both clocks, so that no reset edge shares a time step with a clock edge
  function automatic bit near_edge();
    realtime now;
    realtime margin;
    now    = $realtime;
    margin = 0.020;
    return now - clk_edge_time < margin || clk_edge_time + clk_last_period - now < margin ||
           now - rclk_edge_time < margin || rclk_edge_time + RCLK_PERIOD - now < margin;
  endfunction

  task automatic off_edge();
    while (near_edge()) #0.007;
  endtask

  // The ready and valid outputs fall as soon as their reset is asserted
  task automatic check_forced_low(bit clk_side, bit link_side);
    #0.002;
    if (clk_side && (cmd_ready !== 1'b0 || cpl_ready !== 1'b0 || jrn_valid !== 1'b0)) begin
      fail($sformatf("cmd_ready %b, cpl_ready %b, jrn_valid %b just after rst_n fell", cmd_ready, cpl_ready, jrn_valid));
    end
    if (link_side && rep_valid !== 1'b0) fail("rep_valid high just after rrst_n fell");
  endtask

  task automatic pulse_reset(bit clk_side, bit link_side, real clk_length = 32.0, real rclk_length = 32.0);
    off_edge();
    if (clk_side) begin
      rst_n = 1'b0;
      model.clk_reset(link_side);
      if (link_side) cpl_drop = 1'b1;
    end
    if (link_side) begin
      rrst_n = 1'b0;
      model.link_reset();
    end
    check_forced_low(clk_side, link_side);
    fork
      begin
        if (clk_side) begin
          #(clk_length * clk_period - 0.002);
          off_edge();
          rst_n = 1'b1;
        end
      end
      begin
        if (link_side) begin
          #(rclk_length * RCLK_PERIOD - 0.002);
          off_edge();
          rrst_n = 1'b1;
        end
      end
    join
  endtask

  // clk-domain reset with a command waiting through it, which must be taken
  // in the first cycle that cmd_ready is high
  task automatic clk_reset_with_access(real offset);
    int accesses;
    longint start;
    #(offset * clk_period);
    accesses = first_accesses;
    fork
      pulse_reset(1'b1, 1'b0);
      begin
        #0.05;
        if (source.items.size() == 0) void'(source.write(0, {mix.tag_of[0], 8'd251, 4'd0}, 1));
      end
    join
    start = cycle;
    while (!ready_seen) begin
      @(posedge clk);
      if (cycle - start > 400) fail("cmd_ready did not rise after reset");
    end
    @(posedge clk);
    if (first_accesses != accesses + 1) fail("command offered through the reset not taken in the first ready cycle");
  endtask

  // Both resets are asserted a little after time 0, so that their falling
  // edges clear the synchronizers before the first clock edge
  task automatic power_up();
    #0.1;
    fork
      pulse_reset(1'b1, 1'b1);
      begin
        repeat (4) @(posedge clk);
        repeat (4) @(posedge rclk);
        armed = 1'b1;
      end
    join
  endtask

  // Run 1: journal rules, one case at a time

  task automatic test_rules();
    int id[16];
    int multi;
    int epoch;
    int first_seq;
    string earlier;
    logic [29:0] tag;
    set_rates(100, 100, 3, 12, 1'b0);

    // new, add, coalesce of a chain, partial
    tag   = mix.tag_of[1];
    id[0] = source.write(1, sector_at(tag, 10, 0), 4);
    id[1] = source.write(1, sector_at(tag, 10, 4), 4);
    id[2] = source.write(1, sector_at(tag, 10, 8), 2);
    id[3] = source.write(1, sector_at(tag, 10, 10), 1);
    id[4] = source.write(1, sector_at(tag, 10, 0), 16);
    id[5] = source.write(1, sector_at(tag, 10, 0), 4);
    wait_journaled();
    wait_released();
    expect_outcome(id[0], "0N");
    expect_outcome(id[1], "0A");
    expect_outcome(id[2], "0A");
    expect_outcome(id[3], "0A");
    expect_outcome(id[4], "0C");
    expect_outcome(id[5], "1N");
    expect_commits(1, "0/1 ");

    // the same region in two groups, and a cover of exactly the mask
    id[0] = source.write(2, sector_at(tag, 10, 0), 4, 5);
    id[1] = source.write(1, sector_at(tag, 10, 4), 4);
    id[2] = source.write(2, sector_at(tag, 10, 4), 4);
    id[3] = source.write(2, sector_at(tag, 10, 0), 8);
    id[4] = source.write(1, sector_at(tag, 10, 0), 16);
    wait_journaled();
    expect_outcome(id[0], "0N");
    expect_outcome(id[1], "1A");
    expect_outcome(id[2], "0A");
    expect_outcome(id[3], "0C");
    expect_outcome(id[4], "1C");

    // close packets, the second one on an empty epoch
    void'(source.close(1));
    void'(source.close(1, 3));
    id[0] = source.write(1, sector_at(tag, 11, 0), 1, 3);
    void'(source.close(1));
    void'(source.close(2));
    wait_journaled();
    wait_released();
    expect_outcome(id[0], "2N");
    expect_commits(1, "0/1 1/1 2/1 ");
    expect_commits(2, "0/1 ");

    // descriptor limit, then a two-region write that would pass it
    tag = mix.tag_of[3];
    void'(source.setup(3, 1'b1, 4));
    for (int i = 0; i < 5; i++) id[i] = source.write(3, sector_at(tag, 8'(20 + i), 0), 1);
    id[5] = source.write(3, sector_at(tag, 30, 0), 1);
    id[6] = source.write(3, sector_at(tag, 31, 0), 1);
    id[7] = source.write(3, {tag, 8'd40, 4'd8}, 16);
    void'(source.close(3));
    wait_journaled();
    wait_released();
    for (int i = 0; i < 4; i++) expect_outcome(id[i], "0N");
    expect_outcome(id[4], "1N");
    expect_outcome(id[6], "1N");
    expect_outcome(id[7], "2N2N");
    expect_commits(3, "0/4 1/3 2/2 ");
    void'(source.setup(3, 1'b1, 0));

    // back to back in one set, then in four sets
    tag   = mix.tag_of[4];
    id[0] = source.write(4, sector_at(tag, 50, 0), 1);
    id[1] = source.write(4, sector_at(tag, 50, 1), 1);
    id[2] = source.write(4, sector_at(tag, 50, 0), 2);
    id[3] = source.write(4, sector_at(tag, 50, 5), 1);
    id[4] = source.write(4, sector_at(tag, 50, 0), 2);
    id[5] = source.write(4, sector_at(tag, 51, 0), 1);
    id[6] = source.write(4, sector_at(tag, 52, 0), 1);
    id[7] = source.write(4, sector_at(tag, 53, 0), 1);
    id[8] = source.write(4, sector_at(tag, 54, 0), 1);
    id[9] = source.write(4, sector_at(tag, 51, 1), 1);
    void'(source.close(4));
    wait_journaled();
    wait_released();
    expect_outcome(id[0], "0N");
    expect_outcome(id[1], "0A");
    expect_outcome(id[2], "0C");
    expect_outcome(id[3], "0A");
    expect_outcome(id[4], "1N");
    expect_outcome(id[5], "1N");
    expect_outcome(id[8], "1N");
    expect_outcome(id[9], "1A");
    expect_commits(4, "0/2 1/6 ");

    // 12 KiB writes over two and three regions, then a cover of the first
    tag   = mix.tag_of[5];
    id[0] = source.write(5, {tag, 8'd60, 4'd0}, 24);
    id[1] = source.write(5, {tag, 8'd70, 4'd10}, 24);
    id[2] = source.write(5, {tag, 8'd60, 4'd0}, 24);
    void'(source.close(5));
    wait_journaled();
    wait_released();
    expect_outcome(id[0], "0N0N");
    expect_outcome(id[1], "0N0N0N");
    expect_outcome(id[2], "0C0C");
    expect_commits(5, "0/5 ");

    // a write over three regions whose DRAM address carries through bit 31
    source.dram_next = 32'hFFFF_FFE9;
    id[0] = source.write(10, {mix.tag_of[10], 8'd100, 4'd7}, 40);
    void'(source.close(10));
    wait_journaled();
    wait_released();
    expect_outcome(id[0], "0N0N0N");

    // second region of a write overlaps partially: the whole write moves on
    tag   = mix.tag_of[6];
    id[0] = source.write(6, {tag, 8'd81, 4'd0}, 4);
    id[1] = source.write(6, {tag, 8'd82, 4'd0}, 1);
    multi = source.write(6, {tag, 8'd80, 4'd8}, 10);
    void'(source.close(6));
    wait_journaled();
    wait_released();
    expect_outcome(id[0], "0N");
    expect_outcome(id[1], "0N");
    expect_outcome(multi, "1N1N");
    expect_commits(6, "0/2 1/2 ");

    // sixteen one-sector writes to one region put every scrub on one way
    tag = mix.tag_of[8];
    for (int i = 0; i < 16; i++) id[i] = source.write(8, sector_at(tag, 90, i), 1);
    void'(source.close(8));
    wait_journaled();
    wait_released();
    expect_outcome(id[0], "0N");
    for (int i = 1; i < 16; i++) expect_outcome(id[i], "0A");
    expect_commits(8, "0/16 ");

    // release scrub against a new write to the same entry, swept over the race
    tag = mix.tag_of[7];
    for (int delay = 0; delay < 32; delay++) begin
      media.hold = 1'b1;
      id[0]    = source.write(7, sector_at(tag, 77, 0), 4);
      void'(source.close(7));
      wait_journaled();
      cycles(4);
      media.hold = 1'b0;
      media.release_held(7, cycle);
      cycles(delay);
      id[1] = source.write(7, sector_at(tag, 77, 0), 4);
      id[2] = source.write(7, sector_at(tag, 77, 4), 1);
      id[3] = source.write(7, sector_at(tag, 77, 5), 1, 3);
      id[4] = source.write(7, sector_at(tag, 77, 6), 1, 8);
      id[5] = source.write(7, sector_at(tag, 77, 2), 5, 4);
      void'(source.close(7));
      wait_journaled();
      wait_released();
      epoch = (delay * 3 + 1) % 4;
      expect_outcome(id[1], $sformatf("%0dN", epoch));
      expect_outcome(id[2], $sformatf("%0dA", epoch));
      expect_outcome(id[3], $sformatf("%0dA", epoch));
      expect_outcome(id[4], $sformatf("%0dA", epoch));
      expect_outcome(id[5], $sformatf("%0dN", (epoch + 1) % 4));
    end

    // two one-sector writes back to back in different regions, both on the link
    tag       = mix.tag_of[0];
    earlier   = model.groups[0].commits;
    first_seq = model.groups[0].next_seq;
    id[0]     = source.write(0, sector_at(tag, 30, 0), 1);
    id[1]     = source.write(0, sector_at(tag, 31, 0), 1);
    void'(source.close(0));
    wait_journaled();
    wait_released();
    expect_outcome(id[0], "0N");
    expect_outcome(id[1], "0N");
    expect_commits(0, $sformatf("%s%0d/2 ", earlier, first_seq));

    // a full-region write, then at once its sector 0: partial, so the epoch closes
    epoch = model.open_epoch(0);
    id[0] = source.write(0, sector_at(tag, 32, 0), 16);
    id[1] = source.write(0, sector_at(tag, 32, 0), 1);
    void'(source.close(0));
    wait_journaled();
    wait_released();
    expect_outcome(id[0], $sformatf("%0dN", epoch));
    expect_outcome(id[1], $sformatf("%0dN", (epoch + 1) % 4));
    expect_commits(0, $sformatf("%s%0d/2 %0d/1 %0d/1 ", earlier, first_seq, first_seq + 1, first_seq + 2));

    // a close packet acts on a disabled group
    tag   = mix.tag_of[9];
    id[0] = source.write(9, sector_at(tag, 33, 0), 2);
    void'(source.setup(9, 1'b0, 0));
    id[1] = source.write(9, sector_at(tag, 33, 2), 2);
    void'(source.close(9));
    wait_journaled();
    wait_released();
    expect_outcome(id[0], "0N");
    expect_outcome(id[1], "dropped");
    expect_commits(9, "0/1 ");
    void'(source.setup(9, 1'b1, 0));
    void'(source.clear(8'h02));
    id[0] = source.write(9, sector_at(tag, 33, 0), 2);
    void'(source.close(9));
    wait_journaled();
    wait_released();
    expect_outcome(id[0], "1N");

    // writes of more regions than the descriptor limit are recorded whole;
    // the epoch closes first only when it holds a record
    tag = mix.tag_of[11];
    void'(source.setup(11, 1'b1, 2));
    id[0] = source.write(11, {tag, 8'd34, 4'd4}, 40);
    id[1] = source.write(11, sector_at(tag, 40, 0), 1);
    id[2] = source.write(11, {tag, 8'd44, 4'd0}, 48);
    id[3] = source.write(11, {tag, 8'd50, 4'd15}, 2);
    void'(source.close(11));
    wait_journaled();
    wait_released();
    expect_outcome(id[0], "0N0N0N");
    expect_outcome(id[1], "1N");
    expect_outcome(id[2], "2N2N2N");
    expect_outcome(id[3], "3N3N");
    expect_commits(11, "0/3 1/1 2/3 3/2 ");
    void'(source.setup(11, 1'b1, 0));

    // group 1 leaves a way of set 200 to a release scrub, and group 0 takes
    // that way for a new region, swept over the cycles after group 1's last
    // completion; a partial write to that region must still close the epoch
    for (int delay = 0; delay <= 16; delay++) begin
      logic [29:0] other;
      other = mix.tag_of[1] + 30'(delay + 1);
      media.hold = 1'b1;
      epoch = model.open_epoch(0);
      for (int k = 0; k < 7; k++) void'(source.write(0, sector_at(mix.tag_of[0] + 30'(k * 4099), 200, 0), 1));
      void'(source.write(1, sector_at(other, 200, 0), 4));
      void'(source.close(1));
      wait_journaled();
      media.hold = 1'b0;
      media.release_held(1, cycle);
      cycles(1 + delay);
      id[0] = source.write(0, sector_at(mix.tag_of[0] + 30'(7 * 4099), 200, 0), 4);
      id[1] = source.write(0, sector_at(mix.tag_of[0] + 30'(7 * 4099), 200, 2), 4);
      void'(source.close(0));
      wait_journaled();
      media.release_held(0, cycle);
      wait_released();
      expect_outcome(id[0], $sformatf("%0dN", epoch));
      expect_outcome(id[1], $sformatf("%0dN", (epoch + 1) % 4));
    end
    drain();

    // regions 0x7FFF and 0x8000 share set 0x80, which holds seven open
    // entries of group 12: the second region would find the set full of its
    // own group, so the epoch closes before the first region is recorded
    tag   = mix.tag_of[12];
    epoch = model.open_epoch(12);
    for (int k = 0; k < 7; k++) void'(source.write(12, sector_at(tag + 30'(k * 4099), 8'h80, 0), 1));
    multi = source.write(12, {38'h7FFF, 4'd8}, 16);
    void'(source.close(12));
    wait_journaled();
    wait_released();
    expect_same_epoch(multi);
    expect_outcome(multi, $sformatf("%0dN%0dN", (epoch + 1) % 4, (epoch + 1) % 4));
    expect_commits(12, "0/7 1/2 ");
    drain();

    // the partners may lie three regions apart: 0x7FFE and 0x8001 share set
    // 0x81, which holds seven open entries of group 13
    tag = mix.tag_of[13];
    for (int k = 0; k < 7; k++) void'(source.write(13, sector_at(tag + 30'(k * 4099), 8'h81, 0), 1));
    multi = source.write(13, {38'h7FFE, 4'd8}, 41);
    void'(source.close(13));
    wait_journaled();
    wait_released();
    expect_same_epoch(multi);
    expect_outcome(multi, "1N1N1N1N");
    expect_commits(13, "0/7 1/4 ");

    // a write over 33 regions that ends at 0x8000, so that every flag of the
    // first tag's regions is in use and 0x7FFF meets 0x8000 in set 0x80
    tag = mix.tag_of[14];
    for (int k = 0; k < 7; k++) void'(source.write(14, sector_at(tag + 30'(k * 4099), 8'h80, 0), 1));
    multi = source.write(14, {38'h7FE0, 4'd8}, 512);
    void'(source.close(14));
    wait_journaled();
    wait_released();
    expect_same_epoch(multi);
    if (model.outcome[multi].len() != 66 || model.outcome[multi][0] != "1") begin
      fail($sformatf("write %0d journaled as \"%s\", expected 33 regions in epoch 1", multi, model.outcome[multi]));
    end
    expect_commits(14, "0/7 1/33 ");
    drain();
  endtask

  // Every slot is written once with no other slot written between the walk of
  // its last record and the walk of its new one, so the new record must own
  // its entry by its own write. After a reset the k-th record takes slot k.
  // Group 36 takes the slots of even bit parity and group 37 the odd ones, so
  // two slots of one group differ in at least two bits. Group 36 is released
  // and group 38 takes its slots while group 37 holds the rest, then group 39
  // takes group 37's slots in the same way. Once groups 38 and 39 come round
  // to their epoch value again, each of their regions must be new.
  task automatic owner_per_slot();
    int first;
    int last;
    drain();
    pulse_reset(1'b1, 1'b1);
    for (int k = 0; k < SLOTS; k++) begin
      int g;
      g = 36 + $countones(k) % 2;
      void'(source.write(g, sector_at(mix.tag_of[g] + 30'(k / 250), 8'(k % 250), 0), 1));
    end
    wait_journaled();
    for (int k = 0; k < SLOTS; k++) begin
      if (model.slot_owner[k] == null || model.slot_owner[k].group != 36 + $countones(k) % 2) begin
        fail($sformatf("slot %0d not taken by the %0d-th record after reset", k, k));
      end
    end

    for (int g = 36; g < 38; g++) begin
      void'(source.close(g));
      wait_journaled();
      wait_released();
      cycles(600);
      for (int j = 0; j < SLOTS / 2; j++) begin
        void'(source.write(g + 2, sector_at(mix.tag_of[g + 2] + 30'(j / 250), 8'(j % 250), 0), 1));
      end
      wait_journaled();
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (model.slot_owner[k] == null || model.slot_owner[k].group != 38 + $countones(k) % 2) begin
        fail($sformatf("slot %0d not retaken by group %0d", k, 38 + $countones(k) % 2));
      end
    end

    // three more one-record epochs each, in sets that the batches leave alone
    void'(source.close(38));
    void'(source.close(39));
    for (int i = 0; i < 3; i++) begin
      for (int g = 38; g < 40; g++) begin
        void'(source.write(g, sector_at(mix.tag_of[g], 8'(250 + i), 0), 1));
        void'(source.close(g));
      end
    end
    wait_journaled();
    wait_released();
    if (model.open_epoch(38) != 0 || model.open_epoch(39) != 0) fail("groups 38 and 39 not back at epoch 0");
    cycles(600);
    for (int g = 38; g < 40; g++) begin
      for (int j = 0; j < SLOTS / 2; j++) begin
        int id;
        id = source.write(g, sector_at(mix.tag_of[g] + 30'(j / 250), 8'(j % 250), 1), 1);
        if (g == 38 && j == 0) first = id;
        last = id;
      end
    end
    wait_journaled();
    for (int id = first; id <= last; id++) expect_outcome(id, "0N");
    drain();
    cycles(600);
  endtask

  // One scrub of epoch A waits alone in a way that covering writes keep busy,
  // at a chosen place of the release table and index of the way's queue. Both
  // follow from counts since a reset: each epoch takes the next of three
  // places, each released entry queues one scrub in its own way, and a new
  // entry in an empty set takes the way after that of the last write-back.
  // Until the scrub is done, A must hold its group, so the writes that close
  // the next epochs wait. If A were freed, the group would come round to A's
  // epoch value with A's entry still in place, and the last write would meet it.
  task automatic lone_scrub(int way, int index, int place);
    int          pads;
    int          rounds;
    int          set;
    int          id[3];
    logic [29:0] tag;
    logic [41:0] busy_region;
    drain();
    pulse_reset(1'b1, 1'b1);

    // released epochs of group 9 set the place, and their 8 * rounds records
    // in fresh sets queue the same number of scrubs in every way
    pads   = place > 0 ? place : (index > 0 ? 3 : 0);
    rounds = index >= pads ? index : index + 8;
    set    = 0;
    for (int e = 0; e < pads; e++) begin
      int records;
      records = (e < pads - 1) ? 8 : 8 * (rounds - pads + 1);
      for (int k = 0; k < records; k++) begin
        void'(source.write(9, sector_at(mix.tag_of[9], 8'(set), 0), 1));
        set++;
      end
      void'(source.close(9));
      wait_journaled();
      wait_released();
      cycles(100);
    end

    // the busy region and A in the chosen way; group 2 fills the other seven
    // ways of set 150, so that C and the writes that close C and D take that way
    // too and no command after A's release leaves the way free
    tag         = mix.tag_of[0];
    busy_region = sector_at(mix.tag_of[3], 170, 0);
    media.hold  = 1'b1;
    for (int k = 0; k < way; k++) void'(source.write(10, sector_at(mix.tag_of[10], 8'(200 + k), 0), 1));
    void'(source.write(3, busy_region, 16));
    for (int k = 1; k < 8; k++) void'(source.write(2, sector_at(mix.tag_of[2] + 30'(k * 4099), 150, 0), 1));
    void'(source.write(0, sector_at(tag, 160, 0), 1));
    void'(source.close(0));
    void'(source.write(0, sector_at(tag + 30'd9, 170, 0), 1));
    void'(source.close(0));
    void'(source.write(0, sector_at(tag + 30'd10, 150, 0), 2));
    wait_journaled();

    // A and B are released under a stream of covering writes
    for (int i = 0; i < 8; i++) void'(source.write(3, busy_region, 16));
    cycles(8);
    media.hold = 1'b0;
    media.release_held(-1, cycle);
    for (int i = 0; i < 40; i++) void'(source.write(3, busy_region, 16));
    id[0] = source.write(0, sector_at(tag + 30'd10, 150, 1), 2);
    for (int i = 0; i < 40; i++) void'(source.write(3, busy_region, 16));
    id[1] = source.write(0, sector_at(tag + 30'd10, 150, 2), 2);
    for (int i = 0; i < 4; i++) void'(source.write(3, busy_region, 16));
    id[2] = source.write(0, sector_at(tag, 160, 1), 1);
    for (int i = 0; i < 20; i++) void'(source.write(3, busy_region, 16));
    wait_journaled();
    expect_outcome(id[0], "3N");
    expect_outcome(id[1], "0N");
    expect_outcome(id[2], "0N");
    drain();
  endtask

  // Run 2: resource limits

  task automatic test_resources();
    int id[16];
    int epoch;
    int forced;
    int victim;
    int second;
    logic [29:0] tag;
    set_rates(100, 100, 3, 12, 1'b0);

    // Slot reuse straight after reset. Slots are taken lowest first, so the
    // k-th record after reset takes slot k, and group 16 + k % 16 holds it.
    // Releasing those groups one at a time frees the same place in every
    // chunk of sixteen slots while a lower chunk is picked, and group 5 takes
    // the freed slots each time, until its open epoch holds the whole store.
    media.hold = 1'b1;
    forced     = model.forced_group.size();
    for (int k = 0; k < SLOTS; k++) begin
      int g;
      g = 16 + k % 16;
      void'(source.write(g, sector_at(mix.tag_of[g] + 30'(k / 256), 8'(k), 0), 1));
    end
    wait_journaled();
    epoch = model.open_epoch(5);
    for (int place = 15; place >= 0; place--) begin
      longint start;
      void'(source.close(16 + place));
      wait_journaled();
      media.release_held(16 + place, cycle);
      start = cycle;
      while (!model.group_released(16 + place)) begin
        @(posedge clk);
        if (cycle - start > 3000) fail($sformatf("group %0d not released", 16 + place));
      end
      cycles(100);
      for (int c = 0; c < SLOTS / 16; c++) begin
        void'(source.write(5, sector_at(mix.tag_of[5] + 30'(c / 16), 8'(16 * c + place), 0), 1));
      end
      wait_journaled();
    end
    if (model.forced_group.size() != forced) fail("an epoch closed before the store was full");
    if (model.open_records(5) != SLOTS) fail($sformatf("group 5 holds %0d records, expected the whole store", model.open_records(5)));

    // all 512 completions come back while the epoch is open, then a write of
    // group 6 finds the store full and closes group 5
    media.hold = 1'b0;
    media.release_held(5, cycle);
    cycles(200);
    id[0] = source.write(6, sector_at(mix.tag_of[6], 0, 0), 1);
    wait_journaled();
    expect_outcome(id[0], "0N");
    if (model.forced_group.size() != forced + 1 || model.forced_group[forced] != 5) fail("full store: group 5 did not close");
    wait_released();

    // three more epochs of group 5 bring its epoch value round again, and
    // every region of the full epoch is then new: the release must have
    // scrubbed each of their entries
    for (int i = 0; i < 3; i++) begin
      void'(source.write(5, sector_at(mix.tag_of[5] + 30'd2, 8'(i), 0), 1));
      void'(source.close(5));
    end
    wait_journaled();
    wait_released();
    if (model.open_epoch(5) != epoch) fail("group 5 not back at its epoch value");
    cycles(600);
    for (int k = 0; k < SLOTS; k++) begin
      int writes;
      writes = source.write(5, sector_at(mix.tag_of[5] + 30'(k / 256), 8'(k), 1), 1);
      if (k == 0) id[0] = writes;
      if (k == SLOTS - 1) id[1] = writes;
    end
    wait_journaled();
    for (int i = id[0]; i <= id[1]; i++) expect_outcome(i, $sformatf("%0dN", epoch));
    drain();
    cycles(600);

    owner_per_slot();
    lone_scrub(2, 3, 2);

    // the cases below expect every group at epoch 0
    pulse_reset(1'b1, 1'b1);
    cycles(100);
    commits_base = commits_seen;
    words_base   = model.journal_words;

    // eight groups in set 40, then a ninth: exactly one of the eight closes
    for (int g = 10; g < 18; g++) id[g - 10] = source.write(g, sector_at(mix.tag_of[g], 40, 0), 1);
    forced = model.forced_group.size();
    id[8] = source.write(18, sector_at(mix.tag_of[18], 40, 0), 1);
    wait_journaled();
    for (int i = 0; i < 9; i++) expect_outcome(id[i], "0N");
    begin
      longint start;
      start = cycle;
      while (model.evictions.size() > 0) begin
        @(posedge clk);
        if (cycle - start > 3000) fail("no group closed after an eviction from set 40");
      end
    end
    if (model.forced_group.size() != forced + 1 || model.forced_reason[forced] != "evict" ||
        model.forced_group[forced] < 10 || model.forced_group[forced] > 17) begin
      fail("set 40: the ninth group did not close exactly one of the eight");
    end
    drain();

    // seven entries of group 20 and one of group 21: group 21 is the victim
    for (int k = 0; k < 7; k++) id[k] = source.write(20, sector_at(mix.tag_of[20] + 30'(k * 4099), 41, 0), 1);
    id[7] = source.write(21, sector_at(mix.tag_of[21], 41, 0), 1);
    id[8] = source.write(20, sector_at(mix.tag_of[20] + 30'(7 * 4099), 41, 0), 1);
    id[9] = source.write(21, sector_at(mix.tag_of[21], 41, 1), 1, 6);
    wait_journaled();
    expect_outcome(id[8], "0N");
    expect_outcome(id[9], "1N");
    wait_released();
    expect_commits(21, "0/1 ");
    expect_commits(20, "0/8 ");

    // eight entries of group 22, then a ninth region of its own
    for (int k = 0; k < 9; k++) id[k] = source.write(22, sector_at(mix.tag_of[22] + 30'(k * 4099), 42, 0), 1);
    wait_journaled();
    expect_outcome(id[7], "0N");
    expect_outcome(id[8], "1N");
    wait_released();
    expect_commits(22, "0/8 ");
    drain();
    cycles(600);

    // full store: round-robin close of a non-empty group, never the empty requester
    media.hold = 1'b1;
    forced     = model.forced_group.size();
    for (int k = 0; k < 256; k++) begin
      void'(source.write(3, sector_at(mix.tag_of[3], 8'(k), 0), 1));
      void'(source.write(5, sector_at(mix.tag_of[5], 8'(k), 0), 1));
    end
    wait_journaled();
    if (model.forced_group.size() != forced) fail("an epoch closed before the store was full");
    id[0]  = source.write(9, sector_at(mix.tag_of[9], 0, 0), 1);
    cycles(400);
    expect_unjournaled(id[0]);
    media.release_held(-1, cycle);
    wait_journaled();
    expect_outcome(id[0], "0N");
    if (model.forced_group.size() != forced + 1 || model.forced_reason[forced] != "store" ||
        !(model.forced_group[forced] inside {3, 5})) begin
      fail("full store: expected exactly one of groups 3 and 5 to close");
    end
    victim = model.forced_group[forced];
    second = (victim == 3) ? 5 : 9;
    for (int k = 0; k < 255; k++) void'(source.write(victim, sector_at(mix.tag_of[victim], 8'(k), 0), 1));
    wait_journaled();
    if (model.forced_group.size() != forced + 1) fail("an epoch closed before the store was full");
    id[1] = source.write(19, sector_at(mix.tag_of[19], 0, 0), 1);
    media.release_held(-1, cycle);
    wait_journaled();
    expect_outcome(id[1], "0N");
    if (model.forced_group.size() != forced + 2 || model.forced_group[forced + 1] != second) begin
      fail($sformatf("full store: round robin after group %0d should close group %0d", victim, second));
    end
    drain();
    cycles(600);

    // full store of the requester's own group: the coalesce is dropped
    media.hold = 1'b1;
    forced     = model.forced_group.size();
    for (int k = 0; k < 256; k++) begin
      void'(source.write(2, sector_at(mix.tag_of[2], 8'(k), 0), 1));
      void'(source.write(2, sector_at(mix.tag_of[2] + 30'd1, 8'(k), 0), 1));
    end
    wait_journaled();
    if (model.forced_group.size() != forced) fail("an epoch closed before the store was full");
    id[0]  = source.write(2, sector_at(mix.tag_of[2], 0, 0), 1);
    cycles(400);
    expect_unjournaled(id[0]);
    media.release_held(-1, cycle);
    wait_journaled();
    expect_outcome(id[0], "1N");
    if (model.forced_group.size() != forced + 1 || model.forced_group[forced] != 2) fail("full store: group 2 did not close");
    wait_released();
    expect_commits(2, "0/512 ");
    drain();

    // the same with a write over three regions and two free slots
    media.hold = 1'b1;
    forced     = model.forced_group.size();
    for (int k = 0; k < 255; k++) begin
      void'(source.write(2, sector_at(mix.tag_of[2], 8'(k), 0), 1));
      void'(source.write(2, sector_at(mix.tag_of[2] + 30'd1, 8'(k), 0), 1));
    end
    wait_journaled();
    if (model.forced_group.size() != forced) fail("an epoch closed before the store was full");
    epoch = (model.open_epoch(2) + 1) % 4;
    id[0] = source.write(2, {mix.tag_of[2], 8'd10, 4'd0}, 40);
    cycles(400);
    expect_unjournaled(id[0]);
    media.release_held(-1, cycle);
    wait_journaled();
    expect_outcome(id[0], $sformatf("%0dN%0dN%0dN", epoch, epoch, epoch));
    if (model.forced_group.size() != forced + 1 || model.forced_group[forced] != 2) fail("full store: group 2 did not close");
    wait_released();
    drain();

    // pending queue full: nine groups with a closing and a pending epoch each
    media.hold = 1'b1;
    for (int g = 24; g < 33; g++) begin
      id[g - 24] = source.write(g, sector_at(mix.tag_of[g], 90, 0), 1);
      void'(source.close(g));
      void'(source.write(g, sector_at(mix.tag_of[g], 91, 0), 1));
      void'(source.close(g));
    end
    id[9] = source.write(40, sector_at(mix.tag_of[40], 90, 0), 1);
    cycles(400);
    expect_unjournaled(id[9]);
    media.release_held(24, cycle);
    wait_journaled();
    expect_outcome(id[9], "0N");
    drain();

    // a set full of groups that each hold a closing and a pending epoch: the
    // evicted group has no room for its close, so the write waits for a release
    media.hold = 1'b1;
    for (int g = 20; g < 28; g++) begin
      for (int i = 0; i < 2; i++) begin
        void'(source.write(g, sector_at(mix.tag_of[g], 8'(51 + i), 0), 1));
        void'(source.close(g));
      end
      void'(source.write(g, sector_at(mix.tag_of[g], 53, 0), 1));
    end
    epoch = model.open_epoch(28);
    id[0] = source.write(28, sector_at(mix.tag_of[28], 53, 0), 1);
    cycles(300);
    expect_unjournaled(id[0]);
    media.hold = 1'b0;
    media.release_held(-1, cycle);
    wait_journaled();
    expect_outcome(id[0], $sformatf("%0dN", epoch));
    begin
      longint start;
      start = cycle;
      while (model.evictions.size() > 0) begin
        @(posedge clk);
        if (cycle - start > 3000) fail("no group closed after an eviction from set 53");
      end
    end
    drain();

    // a group with closing and pending epochs closes a third time
    media.hold = 1'b1;
    tag = mix.tag_of[44];
    for (int i = 0; i < 3; i++) begin
      void'(source.write(44, sector_at(tag, 8'(100 + i), 0), 1));
      void'(source.close(44));
    end
    id[0] = source.write(45, sector_at(mix.tag_of[45], 100, 0), 1);
    cycles(400);
    expect_unjournaled(id[0]);
    media.release_held(44, cycle);
    id[1] = source.write(44, sector_at(tag, 110, 0), 1);
    wait_journaled();
    expect_outcome(id[0], "0N");
    expect_outcome(id[1], "3N");
    drain();
    expect_commits(44, "0/1 1/1 2/1 3/1 ");

    // in every group, completions of the open epoch come back in the cycles
    // in which its later records are decided; the last completion is held,
    // and the epoch must wait for it
    set_rates(100, 100, 1, 4, 1'b0);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int k = 0; k < 12; k++) void'(source.write(g, sector_at(mix.tag_of[g], 8'(230 + k), 0), 1));
      wait_journaled();
      media.hold = 1'b1;
      void'(source.write(g, sector_at(mix.tag_of[g], 245, 0), 1));
      void'(source.close(g));
      wait_journaled();
      cycles(60);
      media.hold = 1'b0;
      media.release_held(g, cycle);
    end
    wait_released();
    set_rates(100, 100, 3, 12, 1'b0);

    // every group in turn holds a closing, a pending and an open epoch, and
    // gets its completions back newest first
    for (int batch = 0; batch < NUM_GROUPS / 8; batch++) begin
      string earlier[8];
      int    first_seq[8];
      media.hold = 1'b1;
      for (int i = 0; i < 8; i++) begin
        int g;
        g            = batch * 8 + i;
        earlier[i]   = model.groups[g].commits;
        first_seq[i] = model.groups[g].next_seq;
        void'(source.setup(g, 1'b1, 2));
        for (int k = 0; k < 5; k++) void'(source.write(g, sector_at(mix.tag_of[g], 8'(200 + k), 0), 1));
      end
      wait_journaled();
      media.release_newest_first(cycle);
      media.hold = 1'b0;
      for (int i = 0; i < 8; i++) begin
        void'(source.close(batch * 8 + i));
        void'(source.setup(batch * 8 + i, 1'b1, 0));
      end
      wait_journaled();
      wait_released();
      for (int i = 0; i < 8; i++) begin
        expect_commits(batch * 8 + i, $sformatf("%s%0d/2 %0d/2 %0d/1 ", earlier[i], first_seq[i], first_seq[i] + 1, first_seq[i] + 2));
      end
    end

    // one slot short of full, then a two-region write of the only group with
    // records: its epoch closes and both regions go to the next one
    cycles(600);
    if (model.occupied != 0) fail($sformatf("%0d slots still held before the store test", model.occupied));
    media.hold = 1'b1;
    epoch      = model.open_epoch(5);
    for (int k = 0; k < SLOTS - 1; k++) void'(source.write(5, sector_at(mix.tag_of[5] + 30'(k / 256), 8'(k), 0), 1));
    wait_journaled();
    id[0] = source.write(5, {mix.tag_of[5] + 30'd2, 8'd20, 4'd8}, 16);
    cycles(300);
    expect_unjournaled(id[0]);
    media.release_held(-1, cycle);
    wait_journaled();
    expect_outcome(id[0], $sformatf("%0dN%0dN", (epoch + 1) % 4, (epoch + 1) % 4));
    drain();

    // the same with the store held by two groups, one of them the writer
    cycles(600);
    media.hold = 1'b1;
    void'(source.write(5, sector_at(mix.tag_of[5], 3, 0), 1));
    for (int k = 0; k < SLOTS - 2; k++) void'(source.write(3, sector_at(mix.tag_of[3] + 30'(k / 256), 8'(k), 0), 1));
    wait_journaled();
    id[0] = source.write(5, {mix.tag_of[5] + 30'd2, 8'd21, 4'd12}, 8);
    cycles(300);
    expect_unjournaled(id[0]);
    media.release_held(-1, cycle);
    wait_journaled();
    expect_same_epoch(id[0]);
    drain();

    // group 1's second epoch heads the pending queue and group 0's waits behind
    // it; once group 0's first epoch is complete, group 0 closes a third time
    begin
      string  earlier[2];
      int     first_seq[2];
      longint start;
      for (int g = 0; g < 2; g++) begin
        earlier[g]   = model.groups[g].commits;
        first_seq[g] = model.groups[g].next_seq;
      end
      media.hold = 1'b1;
      for (int g = 1; g >= 0; g--) begin
        for (int i = 0; i < 2; i++) begin
          void'(source.write(g, sector_at(mix.tag_of[g], 8'(60 + i), 0), 1));
          void'(source.close(g));
        end
      end
      wait_journaled();
      media.release_epoch(0, model.groups[0].closed[0].value, cycle);
      start = cycle;
      while (model.groups[0].closed.size() > 1) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("group 0's first epoch not released while group 1's waited");
      end
      void'(source.write(0, sector_at(mix.tag_of[0], 62, 0), 1));
      void'(source.close(0));
      wait_journaled();
      media.hold = 1'b0;
      media.release_held(-1, cycle);
      wait_released();
      expect_commits(0, $sformatf("%s%0d/1 %0d/1 %0d/1 ", earlier[0], first_seq[0], first_seq[0] + 1, first_seq[0] + 2));
      expect_commits(1, $sformatf("%s%0d/1 %0d/1 ", earlier[1], first_seq[1], first_seq[1] + 1));
    end
    drain();

    // all 512 slots in group 1's open epoch with every completion in, then a
    // write of group 0: group 1's epoch closes and the write goes through
    cycles(600);
    begin
      string earlier;
      int    first_seq;
      earlier   = model.groups[1].commits;
      first_seq = model.groups[1].next_seq;
      forced    = model.forced_group.size();
      epoch     = model.open_epoch(0);
      for (int k = 0; k < SLOTS; k++) void'(source.write(1, sector_at(mix.tag_of[1] + 30'(k / 256 + 8), 8'(k), 0), 1));
      wait_journaled();
      cycles(100);
      id[0] = source.write(0, sector_at(mix.tag_of[0], 70, 0), 1);
      wait_journaled();
      expect_outcome(id[0], $sformatf("%0dN", epoch));
      wait_released();
      expect_commits(1, $sformatf("%s%0d/512 ", earlier, first_seq));
      if (model.forced_group.size() != forced + 1 || model.forced_group[forced] != 1) fail("full store: group 1 did not close");
    end
    drain();

    // release scrubs held up in one way while group 0 closes four epochs in a
    // row. An epoch freed before its scrubs are done would leave entries that
    // the partial writes at the end meet once the epoch value comes round.
    // The epoch that waits for its scrubs is the first released in the case,
    // so its place in the release table is the count of releases since the
    // reset, modulo three, and the way left free in sets 150 to 155 follows
    // the count of records since the reset, modulo eight. Padding before each
    // turn sets both, so that the 24 turns meet every way with every place.
    for (int turn = 0; turn < 24; turn++) begin
      int pad;
      pad = ((turn / 8) - int'((commits_seen - commits_base) % 3) + 3) % 3;
      for (int i = 0; i < pad; i++) begin
        void'(source.write(9, sector_at(mix.tag_of[9], 8'(221 + i), 0), 1));
        void'(source.close(9));
      end
      wait_journaled();
      wait_released();
      pad = ((turn % 8) - int'((model.journal_words - words_base) % 8) + 8) % 8;
      for (int i = 0; i < pad; i++) void'(source.write(10, sector_at(mix.tag_of[10], 220, 0), 16));
      wait_journaled();
      cycles(turn == 0 ? 600 : 20);
      begin
        int          first_epoch;
        logic [41:0] busy_region;
        first_epoch = model.open_epoch(0);
        busy_region = sector_at(mix.tag_of[3] + 30'(7 * 4099), 170, 0);
        media.hold  = 1'b1;
        for (int i = 0; i < 16; i++) void'(source.write(0, sector_at(mix.tag_of[0], 160, i), 1));

        // group 2 fills seven ways of sets 150 to 155, eight records a set, so
        // that the way left free is the same in every set. Six scrubs in that
        // way leave the walk running, so the commit goes out with them queued.
        for (int s = 0; s < 6; s++) begin
          for (int k = 0; k < 7; k++) void'(source.write(2, sector_at(mix.tag_of[2] + 30'(k * 4099), 8'(150 + s), 0), 1));
          void'(source.write(2, sector_at(mix.tag_of[2], 8'(150 + s), 1), 1));
        end
        for (int s = 0; s < 6; s++) void'(source.write(0, sector_at(mix.tag_of[0] + 30'd5, 8'(150 + s), 0), 4));

        // group 3 puts its busy region in that way of set 170 and leaves one
        // other way of the set free for group 0
        for (int k = 0; k < 3; k++) void'(source.write(3, sector_at(mix.tag_of[3], 8'(171 + k), 0), 1));
        for (int k = 1; k < 7; k++) void'(source.write(3, sector_at(mix.tag_of[3] + 30'(k * 4099), 170, 0), 1));
        void'(source.write(3, busy_region, 16));

        // epochs A (closing) and B (pending) of group 0, and C open; the
        // one-record epochs of groups 4 and 5 are released right behind A, so
        // that their commits are taken while A waits for its scrubs
        void'(source.close(0));
        for (int g = 4; g < 6; g++) begin
          void'(source.write(g, sector_at(mix.tag_of[g], 180, 0), 1));
          void'(source.close(g));
        end
        void'(source.write(0, sector_at(mix.tag_of[0] + 30'd9, 170, 0), 1));
        void'(source.close(0));
        void'(source.write(0, sector_at(mix.tag_of[0] + 30'd10, 170, 0), 1));
        wait_journaled();
        media.hold = 1'b0;
        media.release_held(2, cycle);
        media.release_held(3, cycle);

        // covering writes to the busy region keep its way written back while
        // A is released and closes C and D go in between
        for (int i = 0; i < 10; i++) void'(source.write(3, busy_region, 16));
        cycles(4);
        media.release_held(0, cycle);
        media.release_held(4, cycle);
        media.release_held(5, cycle);
        for (int i = 0; i < 100; i++) void'(source.write(3, busy_region, 16));
        void'(source.close(0));
        for (int i = 0; i < 40; i++) void'(source.write(3, busy_region, 16));
        void'(source.write(0, sector_at(mix.tag_of[0] + 30'd11, 170, 0), 1));
        void'(source.close(0));
        for (int s = 0; s < 6; s++) begin
          id[s] = source.write(0, sector_at(mix.tag_of[0] + 30'd5, 8'(150 + s), 2), 4);
          void'(source.write(3, busy_region, 16));
          void'(source.write(3, busy_region, 16));
        end
        id[6] = source.write(0, sector_at(mix.tag_of[0], 160, 2), 4);
        for (int i = 0; i < 20; i++) void'(source.write(3, busy_region, 16));
        wait_journaled();
        for (int s = 0; s < 7; s++) expect_outcome(id[s], $sformatf("%0dN", first_epoch));
      end
      drain();
    end

    // the store held by every group but 6, eleven slots or fewer each, with
    // two slots free, and a write of group 6 over three regions: one group
    // closes, and the write goes on once that group's few slots are back.
    // The eight groups after it in the rotation must keep their epochs.
    cycles(600);
    begin
      int epochs_before[NUM_GROUPS];
      int others[$];
      int place;
      media.hold = 1'b1;
      forced     = model.forced_group.size();
      for (int g = 0; g < NUM_GROUPS; g++) begin
        epochs_before[g] = model.open_epoch(g);
        if (g != 6) others.push_back(g);
      end
      for (int k = 0; k < SLOTS - 2; k++) begin
        int g;
        g = others[k % others.size()];
        void'(source.write(g, sector_at(mix.tag_of[g], 8'(k % 256), 0), 1));
      end
      wait_journaled();
      epoch = model.open_epoch(6);
      id[0] = source.write(6, {mix.tag_of[6], 8'd10, 4'd0}, 40);
      cycles(400);
      expect_unjournaled(id[0]);
      media.hold = 1'b0;
      media.release_held(-1, cycle);
      wait_journaled();
      expect_outcome(id[0], $sformatf("%0dN%0dN%0dN", epoch, epoch, epoch));
      if (model.forced_group.size() != forced + 1 || model.forced_group[forced] == 6) fail("full store: expected exactly one group other than 6 to close");
      victim = model.forced_group[forced];
      place  = 0;
      foreach (others[i]) if (others[i] == victim) place = i;
      for (int n = 1; n <= 8; n++) begin
        int i;
        int g;
        i     = (place + n) % others.size();
        g     = others[i];
        id[n] = source.write(g, sector_at(mix.tag_of[g], 8'(i), 1), 1);
      end
      wait_journaled();
      for (int n = 1; n <= 8; n++) expect_outcome(id[n], $sformatf("%0dA", epochs_before[others[(place + n) % others.size()]]));
    end
    drain();
    cycles(600);

    // every group closes an epoch of 33 records with none of their
    // completions back, fifteen groups at a time
    for (int first = 0; first < NUM_GROUPS; first += 15) begin
      media.hold = 1'b1;
      for (int i = 0; i < 15 && first + i < NUM_GROUPS; i++) begin
        for (int k = 0; k < 33; k++) void'(source.write(first + i, sector_at(mix.tag_of[first + i], 8'(k * 15 + i), 2), 1));
        void'(source.close(first + i));
      end
      wait_journaled();
      media.hold = 1'b0;
      media.release_held(-1, cycle);
      wait_released();
    end
    drain();
    cycles(600);

    // a write over 33 regions meets a store with 22 free slots: the only
    // open epoch with records closes, and the write waits for its slots
    media.hold = 1'b1;
    forced     = model.forced_group.size();
    for (int k = 0; k < SLOTS - 22; k++) void'(source.write(3, sector_at(mix.tag_of[3] + 30'(k / 256), 8'(k), 3), 1));
    wait_journaled();
    id[0] = source.write(6, {mix.tag_of[6] + 30'd1, 8'd10, 4'd8}, 512);
    cycles(300);
    expect_unjournaled(id[0]);
    media.release_held(-1, cycle);
    wait_journaled();
    expect_same_epoch(id[0]);
    if (model.outcome[id[0]].len() != 66) fail($sformatf("write %0d journaled as \"%s\", expected 33 regions", id[0], model.outcome[id[0]]));
    if (model.forced_group.size() != forced + 1 || model.forced_group[forced] != 3) fail("full store: group 3 did not close for the 33-region write");
    drain();
    cycles(600);
  endtask

  // Full-store cases run at the end of the random run

  // Full-store closes seen since the first 'forced' ones, against the
  // model's prediction for the waiting write
  task automatic expect_store_closes(int forced, group_list_t order, string what);
    string want;
    string got;
    want = "";
    got  = "";
    foreach (order[i]) want = {want, $sformatf(" %0d", order[i])};
    for (int i = forced; i < model.forced_group.size(); i++) begin
      got = {got, $sformatf(" %0d", model.forced_group[i])};
      if (model.forced_reason[i] != "store") got = {got, $sformatf(" (%s)", model.forced_reason[i])};
    end
    if (order.size() == 0) fail($sformatf("%s: the model cannot tell which groups the full store closes", what));
    if (got != want) fail($sformatf("%s: the full store closed groups%s, expected%s", what, got, want));
  endtask

  // Round-robin closes for a write that waits on a full store
  task automatic test_store_rotation();
    group_list_t order;
    int          id[2];
    int          forced;
    int          epoch;
    int          after;
    int          holder;
    int          writer;
    int          bulk;
    int          lone[3];
    pulse_reset(1'b1, 1'b0);
    set_rates(100, 100, 3, 12, 1'b0);
    media.duplicate_pct = 0;

    // Group 20 holds a closing, a pending and an open epoch, which fill the
    // store. Its close for the waiting write must wait for room, and the
    // write must not go ahead on the slots of the closing epoch alone. The
    // later write of group 20 is sent once every release is done, because on
    // a full store it would close the writer's group next.
    holder     = 20;
    writer     = 30;
    forced     = model.forced_group.size();
    media.hold = 1'b1;
    for (int i = 0; i < 2; i++) begin
      void'(source.write(holder, sector_at(mix.tag_of[holder], 8'(i), 0), 1));
      void'(source.close(holder));
    end
    for (int k = 2; k < SLOTS; k++) void'(source.write(holder, sector_at(mix.tag_of[holder] + 30'(k / 256 + 1), 8'(k), 0), 1));
    wait_journaled();
    epoch = model.open_epoch(holder);
    order = model.store_closes(1);
    id[0] = source.write(writer, sector_at(mix.tag_of[writer], 0, 0), 1);
    cycles(300);
    expect_unjournaled(id[0]);
    media.hold = 1'b0;
    media.release_held(-1, cycle);
    wait_journaled();
    wait_released();
    cycles(300);
    id[1] = source.write(holder, sector_at(mix.tag_of[holder] + 30'd1, 8'd2, 1), 1);
    wait_journaled();
    expect_outcome(id[0], "0N");
    expect_outcome(id[1], $sformatf("%0dN", (epoch + 1) % 4));
    expect_store_closes(forced, order, "closing slot busy");
    drain();

    // A write over four regions with one slot free. The three groups next in
    // rotation hold one record each, so the store is still short after each
    // release and the engine must close the next group by itself. In the
    // second pass the writer's own group is one of them, and the write is
    // then new in its next epoch.
    for (int pass = 0; pass < 2; pass++) begin
      string want;
      cycles(600);
      if (model.occupied != 0) fail($sformatf("%0d slots still held before the store test", model.occupied));
      after = model.rotation_last;
      if (after < 0) fail("no group closed on a full store before the rotation case");
      for (int i = 0; i < 3; i++) lone[i] = (after + 1 + 2 * i) % NUM_GROUPS;
      writer = pass == 0 ? (after + 9) % NUM_GROUPS : lone[1];
      bulk   = (after + 20) % NUM_GROUPS;
      forced = model.forced_group.size();
      foreach (lone[i]) void'(source.write(lone[i], sector_at(mix.tag_of[lone[i]] + 30'd1, 8'(i), 0), 1));
      for (int k = 0; k < SLOTS - 4; k++) void'(source.write(bulk, sector_at(mix.tag_of[bulk] + 30'(k / 256), 8'(k), 0), 1));
      wait_journaled();
      epoch = (model.open_epoch(writer) + pass) % 4;
      order = model.store_closes(4);
      if (order.size() != 3) fail($sformatf("pass %0d: the model expects %0d closes, the case needs three", pass, order.size()));
      id[0] = source.write(writer, {mix.tag_of[writer], 8'd10, 4'd0}, 64);
      wait_journaled();
      wait_released();
      want = "";
      repeat (4) want = {want, $sformatf("%0dN", epoch)};
      expect_outcome(id[0], want);
      expect_store_closes(forced, order, $sformatf("store still short, pass %0d", pass));
      drain();
    end
  endtask

  // Two groups hold the store in alternate blocks of 128 slots, and each
  // group's epoch is released while the other is still open. Exactly its
  // own slots must come free: a slot freed with the other group would be
  // taken again while its record is open, and one left behind would stop
  // the last write before the store is full.
  task automatic test_store_blocks();
    int blocks[2];
    int fills[2];
    int forced;
    pulse_reset(1'b1, 1'b0);
    set_rates(100, 100, 3, 12, 1'b0);
    media.duplicate_pct = 0;
    blocks = '{12, 13};
    fills  = '{14, 15};
    forced = model.forced_group.size();

    // slots are taken lowest first after a reset, so record k takes slot k
    for (int k = 0; k < SLOTS; k++) begin
      int g;
      g = blocks[(k / 128) % 2];
      void'(source.write(g, sector_at(mix.tag_of[g] + 30'(k / 256), 8'(k), 0), 1));
    end
    wait_journaled();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (model.slot_owner[slot] == null || model.slot_owner[slot].group != blocks[(slot / 128) % 2]) begin
        fail($sformatf("slot %0d not taken in order after the reset", slot));
      end
    end

    for (int turn = 0; turn < 2; turn++) begin
      void'(source.close(blocks[1 - turn]));
      wait_journaled();
      wait_released();
      cycles(300);
      for (int k = 0; k < SLOTS / 2; k++) void'(source.write(fills[turn], sector_at(mix.tag_of[fills[turn]], 8'(k), 0), 1));
      wait_journaled();
      if (model.forced_group.size() != forced) fail("an epoch closed before the store was full");
    end
    drain();
  endtask

  // Run 3: sustained single-region writes, sixteen groups with a limit of 16.
  // Half of the groups use the even sets and half the odd ones, so that no
  // set holds more than eight open entries.

  task automatic test_throughput();
    set_rates(100, 100, 2, 10, 1'b0);
    mix.profile(16, 1, 0, 0, 0, 0);
    foreach (mix.pool[i]) void'(source.setup(mix.pool[i], 1'b1, 16));
    wait_journaled();
    for (int k = 0; k < 3200; k++) begin
      int i;
      int set;
      i   = k % 16;
      set = 2 * ((k / 16) % 128) + (i % 2);
      void'(source.write(mix.pool[i], sector_at(mix.tag_of[mix.pool[i]], 8'(set), (k / 2048) % 16), 1));
    end
    window_start = cycle + 1000;
    window_end   = window_start + 4000;
    wait_journaled(12000);
    drain();
    $display("FIGURE region_ops_per_kcycle %0d", (window_ops * 1000 + 2000) / 4000);
    if (window_ops < 2000) fail($sformatf("%0d region operations in 4000 cycles, one every two cycles required", window_ops));

    // One-record epochs: each write overlaps the group's previous write in part
    // (sectors 0-1, then 1-2, and so on), so every write closes its group's
    // epoch. The source is kept full until the window ends.
    begin
      longint commits;
      int     writes;
      int     rate;
      real    words_per_op;
      cycles(600);
      commits          = commits_seen;
      writes           = 0;
      window_start     = cycle + 500;
      window_end       = window_start + 3000;
      window_ops       = 0;
      window_words     = 0;
      window_stalls    = 0;
      window_rclk      = 0;
      window_link_idle = 0;
      while (cycle < window_end) begin
        while (source.items.size() < 4) begin
          int i;
          i = writes % 16;
          void'(source.write(mix.pool[i], sector_at(mix.tag_of[mix.pool[i]], 8'(2 * i), (writes / 16) % 2), 2));
          writes++;
        end
        @(posedge clk);
      end
      wait_journaled();
      drain();
      rate         = int'((window_ops * 1000 + 1500) / 3000);
      words_per_op = real'(window_words) / real'(window_ops);
      $display("FIGURE one_record_ops_per_kcycle %0d", rate);
      $display("one-record epochs: %0d region operations and %0d link words in 3000 cycles, %0.3f words per operation",
               window_ops, window_words, words_per_op);
      $display("one-record epochs: cmd_ready low in %0d of 3000 cycles with a command offered, rep_valid low in %0d of %0d rclk cycles",
               window_stalls, window_link_idle, window_rclk);
      if (commits_seen - commits != writes) fail($sformatf("%0d writes of one-record epochs gave %0d commits", writes, commits_seen - commits));

      // The run measured 178 operations per 1,000 cycles and one word per
      // operation; the bounds leave about 5% of margin.
      if (rate < 170) fail($sformatf("one-record epochs: %0d region operations per 1,000 cycles, at least 170 expected", rate));
      if (words_per_op > 1.05) fail($sformatf("one-record epochs: %0.3f link words per operation, the commit should ride in the record word", words_per_op));
    end
  endtask

  // Run 4: journal latency of single-region writes on an idle engine

  task automatic test_latency();
    int sectors[4][2] = '{'{0, 4}, '{4, 4}, '{0, 16}, '{2, 4}};
    set_rates(100, 100, 2, 6, 1'b0);
    mix.profile(4, 1, 0, 0, 0, 0);
    worst_latency = 0;
    for (int i = 0; i < 32; i++) begin
      int g;
      int step;
      g    = mix.pool[i % 4];
      step = (i / 4) % 4;
      wait_journaled();
      wait_released();
      cycles(20 + i % 2);
      probe_latency = -1;
      probe_pending = 1'b1;
      void'(source.write(g, sector_at(mix.tag_of[g], 8'(i / 16), sectors[step][0]), sectors[step][1]));
      wait_journaled();
      if (probe_latency < 0) fail("probe write journaled without jrn_valid seen");
      if (probe_latency > worst_latency) worst_latency = probe_latency;
    end
    drain();
    $display("FIGURE journal_latency_cycles %0d", worst_latency);
    if (worst_latency > 7) fail($sformatf("journal latency %0d cycles, at most 7 allowed", worst_latency));
  endtask

  // Run 5: power virus

  task automatic test_virus();
    longint start;
    real    start_ns;
    set_rates(100, 100, 1, 6, 1'b1);
    // every group takes part, so that every group context's clock gate toggles
    mix.profile(NUM_GROUPS, 1, 0, 0, 0, 0);
    foreach (mix.pool[i]) void'(source.setup(mix.pool[i], 1'b1, 8));
    start    = cycle;
    start_ns = $realtime;
    for (int k = 0; k < 14000; k++) begin
      int g;
      while (source.items.size() > 8) @(posedge clk);
      g = mix.pool[rng.range(0, NUM_GROUPS - 1)];
      // random tags and DRAM addresses, so that the data paths toggle as much as they can
      source.dram_next = {16'(rng.range(0, 65535)), 16'(rng.range(0, 65535))};
      void'(source.write(g, sector_at({15'(rng.range(0, 32767)), 15'(rng.range(0, 32767))}, 8'(rng.range(0, 255)), rng.range(0, 15)), 1));
    end
    wait_journaled();
    $display("FIGURE virus_start_ns %0d", longint'(start_ns));
    $display("FIGURE virus_end_ns %0d", longint'($realtime));
    drain();
    $display("FIGURE virus_cycles %0d", cycle);
    if (cycle >= 50000) fail($sformatf("virus ran %0d cycles, fewer than 50,000 required", cycle));
  endtask

  // Run 6: clk-domain reset alone

  task automatic test_reset_clk();
    int id[8];
    longint stale;
    completion_item_t stash[$];
    set_rates(90, 80, 10, 60, 1'b1);
    mix.profile(4, 24, 10, 0, 0, 4);
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    cycles(1500);
    range_error_in_traffic(write_word(sector_at(mix.tag_of[55], 8'd9, 0), 1, 55, 32'h300));
    clk_reset_with_access(0.37);
    if (err_status[5] !== 1'b0) fail($sformatf("err_status %b after a clk-domain reset in mid-traffic", err_status));
    cycles(1500);
    clk_reset_with_access(0.81);
    cycles(1000);
    drain();

    // every group's open epoch is 0 after a reset, whatever it was before
    for (int i = 0; i < 2; i++) begin
      void'(source.write(6, sector_at(mix.tag_of[6], 8'(110 + i), 0), 1));
      void'(source.close(6));
    end
    id[0] = source.write(6, sector_at(mix.tag_of[6], 112, 0), 1);
    wait_journaled();
    if (model.open_epoch(6) == 0) fail("group 6 still in epoch 0 before the reset");
    pulse_reset(1'b1, 1'b0);
    id[1] = source.write(6, sector_at(mix.tag_of[6], 112, 0), 1);
    void'(source.close(6));
    wait_journaled();
    wait_released();
    expect_outcome(id[1], "0N");
    expect_commits(6, "0/1 ");

    // two resets in a row with a slow completion from before both
    cycles(200);
    pulse_reset(1'b1, 1'b0);
    wait_journaled();
    media.hold = 1'b1;
    for (int i = 0; i < 4; i++) id[i] = source.write(5, sector_at(mix.tag_of[5], 8'(120 + i), 0), 1);
    wait_journaled();
    foreach (media.items[i]) stash.push_back(media.items[i]);
    media.items.delete();
    pulse_reset(1'b1, 1'b0);
    cycles(40);
    pulse_reset(1'b1, 1'b0);
    for (int i = 0; i < 4; i++) id[i] = source.write(5, sector_at(mix.tag_of[5], 8'(120 + i), 0), 1);
    void'(source.close(5));
    wait_journaled();
    for (int i = 0; i < 4; i++) expect_outcome(id[i], "0N");
    stale = model.stale_completions;
    foreach (stash[i]) media.inject(stash[i].data);
    cycles(400);
    if (model.stale_completions != stale + 4) fail("stale completions were not delivered");
    if (model.group_released(5)) fail("group 5 released on completions of an earlier generation");
    media.hold = 1'b0;
    media.release_held(5, cycle);
    wait_released();
    expect_commits(5, "0/4 ");
    check_errors();
    void'(source.clear(8'h04));
    wait_journaled();
    check_errors();

    // more traffic through one more reset
    set_rates(90, 80, 10, 60, 1'b1);
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    cycles(800);
    clk_reset_with_access(0.55);
    cycles(800);
    drain();
  endtask

  // Run 7: rclk-domain reset alone

  task automatic test_reset_rclk();
    longint start;
    longint commits;
    set_rates(100, 55, 4, 20, 1'b1);
    mix.profile(6, 16, 25, 0, 0, 3);
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    cycles(800);
    range_error_in_traffic(close_word(62));

    // in the middle of an epoch; err_status[5] stays set through every link reset
    for (int i = 0; i < 6; i++) begin
      start = cycle;
      while (model.remote.partial.size() == 0) begin
        @(posedge rclk);
        if (cycle - start > 4000) fail("no epoch in flight on the link");
      end
      repeat (rng.range(0, 2)) @(posedge rclk);
      #(0.23 + 0.11 * i);
      pulse_reset(1'b0, 1'b1);
      if (err_status[5] !== 1'b1) fail($sformatf("err_status %b at the end of a reset of the rclk domain alone", err_status));
      cycles(300);
      if (err_status[5] !== 1'b1) fail($sformatf("err_status %b 300 cycles after a reset of the rclk domain alone", err_status));
    end

    // while commits are counted back to the clk domain
    for (int k = 0; k < 8; k++) begin
      commits = commits_seen;
      start   = cycle;
      while (commits_seen == commits) begin
        @(posedge rclk);
        if (cycle - start > 4000) fail("no commit taken by the link");
      end
      repeat (k) @(posedge rclk);
      #(0.31);
      pulse_reset(1'b0, 1'b1);
      cycles(200);
    end
    if (err_status[5] !== 1'b1) fail($sformatf("err_status %b after the link resets while commits were counted back", err_status));

    // the reset marker waits in the link through two link resets
    rep_force_enable = 1'b0;
    rep_ready_pct    = 0;
    cycles(20);
    pulse_reset(1'b1, 1'b0);
    cycles(100);
    pulse_reset(1'b0, 1'b1);
    cycles(60);
    pulse_reset(1'b0, 1'b1);
    cycles(40);
    rep_ready_pct    = 55;
    rep_force_enable = 1'b1;
    cycles(600);
    drain();
    if (model.remote.dropped_partials == 0) fail("no link reset hit an epoch in flight");

    // the link takes the reset marker and the clk side counts it; rrst_n then
    // pulses at swept times while two epochs follow the marker, and new
    // records written while the link is stopped must not reuse their slots
    for (int delay = 0; delay <= 12; delay++) begin
      longint start;
      longint markers;
      rep_ready_pct = 0;
      pulse_reset(1'b1, 1'b0);
      for (int g = 2; g < 4; g++) begin
        void'(source.write(g, sector_at(mix.tag_of[g], 8'(delay), 0), 2));
        void'(source.write(g, sector_at(mix.tag_of[g], 8'(delay + 20), 0), 2));
        void'(source.close(g));
      end
      wait_journaled(1000);
      cycles(80);
      markers       = model.markers;
      rep_ready_pct = 100;
      start         = cycle;
      while (model.markers == markers) begin
        @(posedge clk);
        if (cycle - start > 200) fail("reset marker not taken by the link");
      end
      cycles(delay);
      rep_ready_pct = 0;
      pulse_reset(1'b0, 1'b1);
      for (int g = 4; g < 6; g++) begin
        void'(source.write(g, sector_at(mix.tag_of[g], 8'(delay), 0), 2));
        void'(source.write(g, sector_at(mix.tag_of[g], 8'(delay + 20), 0), 2));
      end
      wait_journaled();
      cycles(50);
      rep_ready_pct = 100;
      for (int g = 4; g < 6; g++) void'(source.close(g));
      wait_released();
      for (int g = 2; g < 6; g++) expect_commits(g, "0/2 ");
    end

    // the marker waits behind a low rep_ready through a link reset; it must
    // lead the link, and the group's sequence 0 after it must be applied
    void'(source.write(6, sector_at(mix.tag_of[6], 3, 0), 1));
    void'(source.close(6));
    wait_released();
    if (model.remote.wanted[6] == 0) fail("group 6 has no epoch applied before the reset");
    rep_force_enable = 1'b0;
    rep_ready_pct    = 0;
    pulse_reset(1'b1, 1'b0);
    void'(source.write(6, sector_at(mix.tag_of[6], 4, 0), 1));
    void'(source.close(6));
    wait_journaled(1000);
    cycles(60);
    pulse_reset(1'b0, 1'b1);
    cycles(40);
    begin
      int repeats;
      repeats    = model.remote.repeats;
      link_watch = 1'b1;
      rep_ready_pct    = 100;
      rep_force_enable = 1'b1;
      wait_released();
      if (link_watch || link_first[127:126] != 2'd3) fail($sformatf("first link word after the held marker is %h", link_first));
      if (model.remote.repeats != repeats) fail("an epoch after the reset marker was dropped as a repeat");
      expect_commits(6, "0/1 ");
    end

    // a second link reset swept over the handshake that ends the first
    for (int gap = 0; gap < 40; gap++) begin
      void'(source.write(7, sector_at(mix.tag_of[7], 8'(gap), 0), 3));
      void'(source.close(7));
      wait_journaled();
      pulse_reset(1'b0, 1'b1);
      #(gap * RCLK_PERIOD / 2.0);
      pulse_reset(1'b0, 1'b1);
      wait_released();
    end
    drain();
  endtask

  // Run 8: both resets, alone and together, swept over a word's crossing

  // One closed epoch of three records per step; the last completion starts its
  // release, and the reset falls at a swept offset from then until just after
  // its commit leaves
  task automatic prepare_epoch(int g, int step);
    longint start;
    media.hold = 1'b1;
    void'(source.write(g, {mix.tag_of[g], 8'(step), 4'd6}, 20));
    void'(source.write(g, {mix.tag_of[g], 8'(step + 100), 4'd0}, 3));
    void'(source.close(g));
    wait_journaled();
    media.hold = 1'b0;
    media.release_held(g, cycle);
    start = cycle;
    while (!model.group_completed(g)) begin
      @(posedge clk);
      if (cycle - start > 200) fail("completions not taken");
    end
  endtask

  task automatic test_reset_both();
    string   moved[3];
    realtime span;
    realtime start;
    longint  commits;
    set_rates(100, 100, 2, 8, 1'b0);

    // calibration: how long the release of such an epoch takes
    prepare_epoch(5, 250);
    start   = $realtime;
    commits = commits_seen;
    while (commits_seen == commits) @(posedge rclk);
    span = $realtime - start + 2.0 * RCLK_PERIOD;
    $display("epoch released %0.2f ns after its last completion", $realtime - start);
    drain();

    for (int iteration = 0; iteration < 72; iteration++) begin
      int      kind;
      int      g;
      int      accesses;
      longint  words;
      realtime offset;
      kind   = iteration % 3;
      offset = span * (iteration / 3) / 23.0;
      g      = (iteration * 37 + 5) % NUM_GROUPS;
      prepare_epoch(g, iteration);
      words = model.link_words;
      #(offset);
      moved[kind] = {moved[kind], $sformatf(" %0d", model.link_words - words)};
      accesses = first_accesses;
      fork
        begin
          case (kind)
            0: pulse_reset(1'b1, 1'b0);
            1: pulse_reset(1'b0, 1'b1);
            default: begin
              if (iteration % 2 == 0) pulse_reset(1'b1, 1'b1);
              else pulse_reset(1'b1, 1'b1, 40.0, 32.0);
            end
          endcase
        end
        begin
          #0.05;
          void'(source.write((g + 1) % NUM_GROUPS, {mix.tag_of[(g + 1) % NUM_GROUPS], 8'(iteration + 200), 4'd0}, 1));
        end
      join
      drain();
      if (kind != 1 && first_accesses != accesses + 1) fail("command offered through the reset not taken in the first ready cycle");
    end
    $display("link words of the epoch moved before a clk reset:%s", moved[0]);
    $display("link words of the epoch moved before a link reset:%s", moved[1]);
    $display("link words of the epoch moved before both resets:%s", moved[2]);
  endtask

  // Runs 9 and 10: memory BIST

  task automatic test_mbist(bit fault);
    longint start;
    logic [127:0] word;
    if (fault && !$test$plusargs("sram_fault")) fail("this run needs +sram_fault=u_ram");
    set_rates(100, 100, 2, 8, 1'b0);

    // mbist_en has been high since power-up, through the first reset. The
    // engine is reset again while it is still high, and it falls afterwards.
    // The group contexts sit behind clock gates that MBIST closes, so each
    // bank of them is checked for epoch 0 and sequence 0.
    if (!fault) begin
      int id[6];
      start = cycle;
      while (mbist_done !== 1'b1) begin
        @(posedge clk);
        if (cycle - start > 3000) fail("mbist_done not high within 3000 cycles of power-up");
      end
      if (mbist_fail !== 14'h0) fail($sformatf("mbist_fail %b after the run from power-up", mbist_fail));
      pulse_reset(1'b1, 1'b1);
      cycles(20);
      off_edge();
      mbist_en = 1'b0;
      cycles(10);
      if (mbist_done !== 1'b0) fail("mbist_done still high after mbist_en fell");
      for (int bank = 0; bank < 6; bank++) begin
        int g;
        g        = bank * 8 + bank;
        id[bank] = source.write(g, sector_at(mix.tag_of[g], 8'(g), 0), 1);
        void'(source.close(g));
      end
      wait_journaled();
      wait_released();
      for (int bank = 0; bank < 6; bank++) begin
        expect_outcome(id[bank], "0N");
        expect_commits(bank * 8 + bank, "0/1 ");
      end
    end

    if (!fault) begin
      mix.profile(4, 16, 10, 0, 0, 2);
      traffic_on = 1'b1;
      fork
        traffic();
      join_none
      cycles(600);
      range_error_in_traffic(setup_word(49, 1'b0, 0));
    end
    if (mbist_done !== 1'b0) fail("mbist_done high before MBIST");

    // Every port has a word on offer from before the edge that samples
    // mbist_en until the run ends: link words behind a low rep_ready, journal
    // words behind a low jrn_ready, stale completions and a clear packet. The
    // readies rise and the packet arrives just after that edge, so that their
    // first chance to move comes one edge (or rclk cycle) after it.
    traffic_on = 1'b0;
    if (!fault) begin
      wait_journaled();
      rep_ready_pct = 0;
      for (int i = 0; i < 6; i++) void'(source.write(2, sector_at(mix.tag_of[2], 8'(60 + i), 0), 1));
      void'(source.close(2));
      wait_journaled();
      cycles(100);
      jrn_ready_pct = 0;
      for (int i = 0; i < 3; i++) void'(source.write(3, sector_at(mix.tag_of[3], 8'(60 + i), 0), 1));
      cycles(30);
      @(posedge clk);
      #(0.2 * clk_period);
      word = journal_log[$];
      word[98:95] = word[98:95] + 4'd1;
      for (int i = 0; i < 6; i++) media.inject(completion_of(word, 0));
    end
    @(posedge clk);
    #(0.2 * clk_period);
    mbist_en      = 1'b1;
    jrn_ready_pct = 100;
    void'(source.clear(8'h00));
    @(posedge clk);
    #(0.1 * clk_period);
    rep_ready_pct = 100;
    start = cycle;
    while (mbist_done !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 3000) fail("mbist_done not high within 3000 cycles");
    end
    $display("MBIST done after %0d cycles, mbist_fail %b", cycle - start, mbist_fail);
    if (err_status !== 8'h00) fail($sformatf("err_status %b in the MBIST hold", err_status));
    repeat (100) begin
      @(posedge clk);
      if (mbist_done !== 1'b1) fail("mbist_done fell while mbist_en was high");
      if (fault && mbist_fail !== 14'h3fff) fail($sformatf("mbist_fail %b with a fault planted in every macro", mbist_fail));
      if (!fault && mbist_fail !== 14'h0) fail($sformatf("mbist_fail %b with no fault planted", mbist_fail));
    end

    // reset before functional use; mbist_en falls while both resets are held
    functional = 1'b0;
    off_edge();
    rst_n  = 1'b0;
    rrst_n = 1'b0;
    model.clk_reset(1'b1);
    model.link_reset();
    cpl_drop = 1'b1;
    check_forced_low(1'b1, 1'b1);
    cycles(4);
    off_edge();
    mbist_en   = 1'b0;
    functional = 1'b1;
    fork
      begin
        #(32.0 * clk_period);
        off_edge();
        rst_n = 1'b1;
      end
      begin
        #(32.0 * RCLK_PERIOD);
        off_edge();
        rrst_n = 1'b1;
      end
    join
    cycles(10);
    if (mbist_done !== 1'b0) fail("mbist_done still high after mbist_en fell");
    if (!fault) begin
      traffic_on = 1'b1;
      fork
        traffic();
      join_none
      cycles(1000);
    end
    drain();
  endtask

  // Run 11: error flags

  task automatic test_errors();
    int id[8];
    logic [127:0] bad;
    logic [127:0] word;
    logic [127:0] retry;
    completion_item_t stash[$];
    set_rates(100, 100, 2, 8, 1'b0);

    // +range_case=NAME runs one case of the range errors alone
    if ($value$plusargs("range_case=%s", range_case)) begin
      test_range_errors();
      return;
    end

    // unknown opcodes and functions
    bad = write_word(sector_at(mix.tag_of[1], 3, 0), 1, 1, 32'h100);
    bad[127:124] = 4'd0;
    void'(source.push(bad));
    bad[127:124] = 4'd3;
    void'(source.push(bad));
    bad[127:124] = 4'd15;
    void'(source.push(bad));
    wait_journaled();
    check_errors();
    void'(source.clear(8'h01));
    bad = close_word(1);
    bad[123:120] = 4'd3;
    void'(source.push(bad));
    bad[123:120] = 4'd15;
    void'(source.push(bad));
    wait_journaled();
    check_errors();
    void'(source.clear(8'hff));
    wait_journaled();
    check_errors();

    // groups at or above NUM_GROUPS: every kind of command flags on its own and
    // leaves the valid groups alone (0, 8 and 16 share low bits with 48 and 56)
    id[0] = source.write(16, sector_at(mix.tag_of[16], 3, 0), 2);
    id[1] = source.write(0, sector_at(mix.tag_of[0], 3, 0), 2);
    wait_journaled();
    check_errors();
    for (int k = 0; k < 9; k++) begin
      int group;
      group = (k % 3 == 0) ? NUM_GROUPS : (k % 3 == 1) ? NUM_GROUPS + 8 : 63;
      case (k / 3)
        0: id[2] = source.write(group, sector_at(mix.tag_of[group - 32], 3, 2), 2);
        1: void'(source.setup(group, 1'b0, 1));
        default: void'(source.close(group));
      endcase
      wait_journaled();
      wait_error(1, 1'b1);
      check_errors();
      if (k / 3 == 0) expect_outcome(id[2], "dropped");
      void'(source.clear(8'h02));
      wait_journaled();
      check_errors();
    end
    id[2] = source.write(16, sector_at(mix.tag_of[16], 3, 2), 1);
    id[3] = source.write(0, sector_at(mix.tag_of[0], 3, 2), 1);
    id[4] = source.write(8, sector_at(mix.tag_of[8], 3, 0), 1);
    id[5] = source.write(8, sector_at(mix.tag_of[8], 3, 1), 1);
    id[6] = source.write(8, sector_at(mix.tag_of[8], 3, 2), 1);
    void'(source.close(16));
    void'(source.close(0));
    void'(source.close(8));
    wait_journaled();
    wait_released();
    check_errors();
    expect_outcome(id[2], "0A");
    expect_outcome(id[3], "0A");
    expect_outcome(id[6], "0A");
    expect_commits(16, "0/2 ");
    expect_commits(0, "0/2 ");
    expect_commits(8, "0/3 ");

    // disabled group
    void'(source.setup(7, 1'b0, 0));
    id[0] = source.write(7, sector_at(mix.tag_of[7], 3, 0), 1);
    void'(source.setup(7, 1'b1, 0));
    id[1] = source.write(7, sector_at(mix.tag_of[7], 3, 0), 1);
    wait_journaled();
    expect_outcome(id[0], "dropped");
    expect_outcome(id[1], "0N");
    check_errors();
    void'(source.clear(8'h02));
    wait_journaled();
    check_errors();

    // stale completion after a clk-domain reset
    media.hold = 1'b1;
    void'(source.write(8, sector_at(mix.tag_of[8], 3, 0), 1));
    wait_journaled();
    foreach (media.items[i]) stash.push_back(media.items[i]);
    media.items.delete();
    media.hold = 1'b0;
    #(0.3 * clk_period);
    pulse_reset(1'b1, 1'b0);
    cycles(320);
    foreach (stash[i]) media.inject(stash[i].data);
    cycles(10);
    check_errors();
    if (err_status != 8'h04) fail("stale completion did not set err_status[2] alone");
    void'(source.clear(8'h04));
    wait_journaled();
    check_errors();

    // completion for a slot that is not outstanding
    id[0] = source.write(9, sector_at(mix.tag_of[9], 3, 0), 1);
    wait_journaled();
    cycles(30);
    word = journal_log[$];
    for (int i = 0; i < 2; i++) begin
      if (i == 1) word[94:86] = 9'(free_slot());
      media.inject(completion_of(word, 0));
      cycles(10);
      check_errors();
      if (err_status != 8'h08) fail("completion for a slot not outstanding did not set err_status[3] alone");
      void'(source.clear(8'h08));
      wait_journaled();
      check_errors();
    end

    // only the first failing check flags: generation, then slot, then status
    media.hold = 1'b1;
    id[0] = source.write(14, sector_at(mix.tag_of[14], 3, 0), 1);
    wait_journaled();
    word = journal_log[$];
    media.drop_held(word);
    media.hold = 1'b0;
    for (int i = 0; i < 3; i++) begin
      logic [31:0] completion;
      completion = completion_of(word, 5 + i % 2);
      if (i == 0) completion[20:17] = completion[20:17] + 4'd1;
      if (i == 1) completion[8:0] = 9'(free_slot());
      media.inject(completion);
      cycles(10);
      check_errors();
      if (err_status != (8'h04 << i)) fail($sformatf("completion check %0d set err_status %b", i, err_status));
      void'(source.clear(8'hff));
      wait_journaled();
      check_errors();
    end
    void'(source.close(14));
    wait_journaled();
    cycles(100);
    if (model.group_released(14)) fail("epoch released while a failed completion was outstanding");
    media.inject(completion_of(word, 0));
    wait_released();
    expect_commits(14, "0/1 ");

    // every slot in turn: its completion, a duplicate right behind it and
    // another one after the flag has been cleared
    drain();
    cycles(600);
    media.hold = 1'b1;
    for (int k = 0; k < 256; k++) begin
      void'(source.write(12, sector_at(mix.tag_of[12], 8'(k), 0), 1));
      void'(source.write(12, sector_at(mix.tag_of[12] + 30'd1, 8'(k), 0), 1));
    end
    wait_journaled();
    stash.delete();
    foreach (media.items[i]) stash.push_back(media.items[i]);
    media.items.delete();
    media.hold = 1'b0;
    foreach (stash[i]) begin
      media.inject(stash[i].data);
      media.inject(stash[i].data);
      for (int round = 0; round < 2; round++) begin
        wait_error(3, 1'b1);
        void'(source.clear(8'h08));
        wait_error(3, 1'b0);
        if (round == 0) media.inject(stash[i].data);
      end
    end
    void'(source.close(12));
    wait_released();
    expect_commits(12, "0/512 ");

    // failing status: the slot stays outstanding until a good retry
    media.hold = 1'b1;
    id[0] = source.write(10, sector_at(mix.tag_of[10], 3, 0), 1);
    id[1] = source.write(10, sector_at(mix.tag_of[10], 4, 0), 1);
    void'(source.close(10));
    wait_journaled();
    word = journal_log[$ - 1];
    media.drop_held(word);
    media.inject(completion_of(word, 5));
    media.release_held(10, cycle);
    media.hold = 1'b0;
    cycles(300);
    check_errors();
    if (err_status != 8'h10) fail("failing completion did not set err_status[4] alone");
    if (model.group_released(10)) fail("epoch released with a failed completion outstanding");
    media.inject(completion_of(word, 0));
    wait_released();
    expect_commits(10, "0/2 ");
    void'(source.clear(8'h10));
    wait_journaled();
    check_errors();

    // clear only the masked bits
    media.hold = 1'b1;
    void'(source.write(11, sector_at(mix.tag_of[11], 3, 0), 1));
    wait_journaled();
    retry = journal_log[$];
    media.drop_held(retry);
    media.hold = 1'b0;
    media.inject(completion_of(retry, 2));
    bad = close_word(1);
    bad[123:120] = 4'd9;
    void'(source.push(bad));
    void'(source.setup(7, 1'b0, 0));
    void'(source.write(7, sector_at(mix.tag_of[7], 9, 0), 1));
    void'(source.setup(7, 1'b1, 0));
    wait_journaled();
    word[94:86] = 9'(free_slot());
    media.inject(completion_of(word, 0));
    check_errors();
    if (err_status != 8'h1b) fail($sformatf("err_status %b, expected 00011011", err_status));
    void'(source.clear(8'h09));
    wait_journaled();
    check_errors();
    if (err_status != 8'h12) fail($sformatf("clear with mask 00001001 left %b", err_status));
    void'(source.clear(8'hff));
    wait_journaled();
    check_errors();
    media.inject(completion_of(retry, 0));
    drain();

    // a completion held through two clk-domain resets meets a new record in
    // its own slot: it is dropped as stale and the new epoch waits for its own
    begin
      logic [127:0] old_word;
      int           slot;
      bit           same_slot;
      pulse_reset(1'b1, 1'b0);
      media.hold = 1'b1;
      void'(source.write(13, sector_at(mix.tag_of[13], 3, 0), 1));
      wait_journaled(1000);
      old_word = journal_log[$];
      slot     = int'(old_word[94:86]);
      media.drop_held(old_word);
      pulse_reset(1'b1, 1'b0);
      cycles(40);
      pulse_reset(1'b1, 1'b0);
      same_slot = 1'b0;
      for (int i = 0; i < 16 && !same_slot; i++) begin
        void'(source.write(13, sector_at(mix.tag_of[13], 8'(10 + i), 0), 1));
        wait_journaled(1000);
        same_slot = int'(journal_log[$][94:86]) == slot;
      end
      if (!same_slot) $display("NOTE: no new record took slot %0d after the resets", slot);
      void'(source.close(13));
      wait_journaled();
      media.inject(completion_of(old_word, 0));
      cycles(10);
      check_errors();
      if (err_status != 8'h04) fail($sformatf("completion from two resets back set err_status %b", err_status));
      cycles(200);
      if (model.group_released(13)) fail("epoch released on a completion from two resets back");
      media.hold = 1'b0;
      media.release_held(13, cycle);
      wait_released();
      void'(source.clear(8'h04));
      wait_journaled();
      check_errors();
    end
    drain();

    test_range_errors();
  endtask

  // Range errors: err_status[5] for a group at or above NUM_GROUPS

  function automatic bit range_case_on(string name);
    return range_case == "" || range_case == name;
  endfunction

  task automatic test_range_errors();
    int id[4];
    logic [127:0] word;
    set_rates(100, 100, 2, 8, 1'b0);
    if (err_status !== 8'h00) fail($sformatf("err_status %b before the range cases", err_status));

    // writes to the first and last group out of range, each followed by a
    // write to the valid group that shares its low bits
    for (int k = 0; k < 2; k++) begin
      int group;
      group = k == 0 ? NUM_GROUPS : 63;
      if (range_case_on(k == 0 ? "write_48" : "write_63")) begin
        id[0] = source.write(group, sector_at(mix.tag_of[group], 8'(40 + k), 0), 1);
        id[1] = source.write(group % 16, sector_at(mix.tag_of[group % 16], 8'(40 + k), 0), 1);
        expect_range_error();
        wait_journaled();
        check_errors();
        if (err_status !== 8'h22) fail($sformatf("err_status %b after a write to group %0d, expected 00100010", err_status, group));
        expect_outcome(id[0], "dropped");
        if (model.outcome[id[1]].len() != 2) fail($sformatf("write to group %0d recorded as \"%s\"", group % 16, model.outcome[id[1]]));
        void'(source.clear(8'h22));
        wait_journaled();
        check_errors();
      end
    end

    // a set-up out of range changes no valid group: a disable of 50 leaves 2 enabled
    if (range_case_on("setup_high")) begin
      void'(source.setup(50, 1'b0, 1));
      expect_range_error();
      id[0] = source.write(2, sector_at(mix.tag_of[2], 8'd42, 0), 1);
      id[1] = source.write(2, sector_at(mix.tag_of[2], 8'd43, 0), 1);
      wait_journaled();
      check_errors();
      if (err_status !== 8'h22) fail($sformatf("err_status %b after a set-up of group 50, expected 00100010", err_status));
      if (model.outcome[id[1]].len() != 2) fail($sformatf("write to group 2 after a set-up of group 50 recorded as \"%s\"", model.outcome[id[1]]));
      void'(source.clear(8'h22));
      wait_journaled();
      check_errors();
    end

    // a close out of range closes nothing
    if (range_case_on("close_high")) begin
      id[0] = source.write(13, sector_at(mix.tag_of[13], 8'd44, 0), 1);
      void'(source.close(61));
      id[1] = source.write(13, sector_at(mix.tag_of[13], 8'd44, 0), 1);
      expect_range_error();
      wait_journaled();
      check_errors();
      if (err_status !== 8'h22) fail($sformatf("err_status %b after a close of group 61, expected 00100010", err_status));
      expect_outcome(id[1], $sformatf("%sC", model.outcome[id[0]].substr(0, 0)));
      void'(source.clear(8'h22));
      wait_journaled();
      check_errors();
    end

    // a write to a disabled group below NUM_GROUPS sets bit 1 alone
    if (range_case_on("disabled_low")) begin
      longint start;
      void'(source.setup(NUM_GROUPS - 1, 1'b0, 0));
      id[0] = source.write(NUM_GROUPS - 1, sector_at(mix.tag_of[NUM_GROUPS - 1], 8'd45, 0), 1);
      void'(source.setup(NUM_GROUPS - 1, 1'b1, 0));
      wait_journaled();
      start = cycle;
      while (cycle - start < 24) begin
        @(posedge clk);
        if (err_status[5] !== 1'b0) fail($sformatf("err_status %b after a write to disabled group %0d", err_status, NUM_GROUPS - 1));
      end
      wait_error(1, 1'b1);
      check_errors();
      if (err_status !== 8'h02) fail($sformatf("err_status %b after a write to disabled group %0d, expected 00000010", err_status, NUM_GROUPS - 1));
      expect_outcome(id[0], "dropped");
      void'(source.clear(8'h02));
      wait_journaled();
      check_errors();
    end

    // clears with and without mask bit 5, among bits 0, 1 and 3
    if (range_case_on("clear_masks")) begin
      logic [127:0] bad;
      void'(source.write(11, sector_at(mix.tag_of[11], 8'd46, 0), 1));
      wait_journaled();
      cycles(30);
      word = journal_log[$];
      word[94:86] = 9'(free_slot());
      media.inject(completion_of(word, 0));
      bad = close_word(1);
      bad[127:124] = 4'd6;
      void'(source.push(bad));
      void'(source.write(57, sector_at(mix.tag_of[57], 8'd46, 0), 1));
      wait_journaled();
      check_errors();
      if (err_status !== 8'h2b) fail($sformatf("err_status %b, expected 00101011", err_status));
      void'(source.clear(8'h20));
      wait_journaled();
      check_errors();
      if (err_status !== 8'h0b) fail($sformatf("clear with mask 00100000 left %b", err_status));
      void'(source.write(63, sector_at(mix.tag_of[63], 8'd46, 0), 1));
      wait_journaled();
      check_errors();
      if (err_status !== 8'h2b) fail($sformatf("err_status %b, expected 00101011", err_status));
      void'(source.clear(8'hdf));
      wait_journaled();
      check_errors();
      if (err_status !== 8'h20) fail($sformatf("clear with mask 11011111 left %b", err_status));
      cycles(200);
      if (err_status !== 8'h20) fail($sformatf("err_status %b 200 cycles after the clear, expected 00100000", err_status));
      void'(source.clear(8'h20));
      wait_journaled();
      check_errors();
    end

    // bit 5 set before a clk-domain reset reads 0 through it and until the
    // out-of-range write that waited through the reset, the first command taken
    if (range_case_on("first_after_reset")) begin
      int accesses;
      longint start;
      void'(source.close(62));
      expect_range_error();
      check_errors();
      accesses = first_accesses;
      fork
        pulse_reset(1'b1, 1'b0);
        begin
          #0.05;
          void'(source.write(NUM_GROUPS, sector_at(mix.tag_of[NUM_GROUPS], 8'd47, 0), 1));
        end
      join

      // sampled at the falling edge, so that no flag can race the check
      start = cycle;
      do begin
        @(negedge clk);
        if (err_status !== 8'h00) fail($sformatf("err_status %b after a clk-domain reset, before the first command", err_status));
        if (cycle - start > 400) fail("cmd_ready did not rise after reset");
      end while (cmd_ready !== 1'b1);
      expect_range_error();
      if (first_accesses != accesses + 1) fail("out-of-range write offered through the reset not taken in the first ready cycle");
      check_errors();
      void'(source.clear(8'h22));
      wait_journaled();
      check_errors();
    end
    drain();
  endtask

  // Run 12: constrained-random mix

  task automatic test_random();
    set_rates(70, 70, 1, 150, 1'b1);
    mix.profile(8, 64, 6, 3, 1, 3);
    mix.random_pool(8, NUM_GROUPS);
    media.duplicate_pct = 3;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    for (int phase = 0; phase < 10; phase++) begin
      bit long_hold;
      long_hold  = phase == 2 || phase == 6;
      media.hold = long_hold || rng.chance(25);
      if (long_hold) begin
        longint start;
        foreach (mix.pool[i]) void'(source.setup(mix.pool[i], 1'b1, 0));
        mix.fill = 1'b1;
        start    = cycle;
        while (model.occupied < SLOTS - 8) begin
          cycles(50);
          if (cycle - start > 8000) fail("store not full after 8000 cycles of held completions");
        end
        cycles(400);
        mix.fill = 1'b0;
      end else begin
        cycles(1200);
      end
      media.hold = 1'b0;
      media.release_held(-1, cycle);
      jrn_ready_pct = rng.range(40, 100);
      rep_ready_pct = rng.range(30, 100);
      cycles(600);
    end
    drain();
    test_store_rotation();
    test_store_blocks();
  endtask
  // Watchdog

  initial begin
    longint limit;
    limit = 200000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: run still going after %0d clk cycles", limit));
  end

  // Main

  initial begin
    rst_n            = 1'b1;
    rrst_n           = 1'b1;
    mbist_en         = 1'b0;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    armed            = 1'b0;
    functional       = 1'b1;
    finished         = 1'b0;
    traffic_on       = 1'b0;
    cmd_offer        = 1'b0;
    cpl_offer        = 1'b0;
    cpl_current      = '0;
    cpl_drop         = 1'b0;
    rep_force_enable = 1'b1;
    rep_force        = 0;
    cmd_valid_next   = 1'b0;
    cmd_data_next    = '0;
    cpl_valid_next   = 1'b0;
    cpl_data_next    = '0;
    jrn_ready_next   = 1'b0;
    rep_ready_next   = 1'b0;
    clk_reset_edges  = 0;
    rclk_reset_edges = 0;
    mbist_edges      = 0;
    mbist_sample_time = 0.0;
    rclk_mbist_edges = 0;
    since_release    = 0;
    ready_seen       = 1'b0;
    jrn_stalled      = 1'b0;
    rep_stalled      = 1'b0;
    window_start     = -1;
    window_end       = -1;
    window_ops       = 0;
    window_words     = 0;
    window_stalls    = 0;
    window_rclk      = 0;
    window_link_idle = 0;
    probe_pending    = 1'b0;
    probe_waiting    = 1'b0;
    probe_latency    = 0;
    worst_latency    = 0;
    commits_seen     = 0;
    commits_base     = 0;
    words_base       = 0;
    first_accesses   = 0;
    journal_log.delete();
    link_watch       = 1'b0;
    link_first       = '0;

    test = "rules";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng    = new(seed);
    source = new();
    media  = new(rng);
    mix    = new(rng, NUM_GROUPS);
    set_rates(100, 100, 2, 8, 1'b0);
    model  = new(NUM_GROUPS);
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period);

    mbist_en = test == "mbist";
    power_up();
    case (test)
      "rules":       test_rules();
      "resources":   test_resources();
      "throughput":  test_throughput();
      "latency":     test_latency();
      "virus":       test_virus();
      "reset_clk":   test_reset_clk();
      "reset_rclk":  test_reset_rclk();
      "reset_both":  test_reset_both();
      "mbist":       test_mbist(1'b0);
      "mbist_fault": test_mbist(1'b1);
      "errors":      test_errors();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    pass();
  end

endmodule
