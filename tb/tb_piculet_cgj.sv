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
  realtime      rclk_edge_time;
  string        test;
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
  realtime      clk_reset_time;
  realtime      rclk_reset_time;

  int           clk_reset_edges;
  int           mbist_edges;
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
  bit           probe_pending;
  bit           probe_waiting;
  longint       probe_accept;
  int           probe_latency;
  int           worst_latency;
  longint       commits_seen;
  int           first_accesses;
  logic [127:0] journal_log[$];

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
    clk           = 1'b0;
    cycle         = 0;
    clk_edge_time = -1.0;
    forever begin
      #(clk_period / 2.0);
      cycle         = cycle + 1;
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

  // clk side: command driver, media path and port checks

  always @(posedge clk) begin
    if (model != null && !finished) begin

      // command port
      if (cmd_valid && cmd_ready) begin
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
      cmd_valid <= cmd_offer;
      cmd_data  <= cmd_offer ? source.items[0].data : '0;

      // journal port; a word at the first edge of a reset is not taken
      if (probe_waiting && jrn_valid && rst_n) begin
        probe_waiting = 1'b0;
        probe_latency = int'(cycle - probe_accept);
      end
      if (jrn_valid && jrn_ready && rst_n && !mbist_en && functional) begin
        model.journal_word(jrn_data, cycle);
        media.journal_taken(jrn_data, cycle);
        journal_log.push_back(jrn_data);
        if (journal_log.size() > 64) void'(journal_log.pop_front());
      end else if (armed && jrn_stalled && rst_n && !mbist_en && (!jrn_valid || jrn_data != jrn_stalled_data)) begin
        fail($sformatf("journal word %h withdrawn or changed before it moved", jrn_stalled_data));
      end
      jrn_stalled      = jrn_valid && !jrn_ready && rst_n && !mbist_en;
      jrn_stalled_data = jrn_data;
      jrn_ready <= functional && (jrn_ready_pct >= 100 || rng.chance(jrn_ready_pct));

      // completion port
      if (cpl_valid && cpl_ready) begin
        model.completion_taken(cpl_data);
        cpl_offer = 1'b0;
      end
      if (cpl_drop) begin
        cpl_drop  = 1'b0;
        cpl_offer = 1'b0;
        media.items.delete();
      end
      if (!cpl_offer) cpl_offer = media.next(cycle, cpl_current);
      cpl_valid <= cpl_offer;
      cpl_data  <= cpl_current;

      // ports while the clk domain is in reset or in MBIST
      // a reset asserted at the very time of this edge is judged from the next one
      if (!rst_n && $realtime > clk_reset_time) clk_reset_edges++;
      else if (rst_n) clk_reset_edges = 0;
      if (mbist_en) mbist_edges++;
      else mbist_edges = 0;
      if (armed && (clk_reset_edges > 0 || mbist_edges > 0)) begin
        if (cmd_ready) fail("cmd_ready high while the clk domain is in reset");
        if (cpl_ready) fail("cpl_ready high while the clk domain is in reset");
        if (jrn_valid && (clk_reset_edges > 1 || mbist_edges > 1)) fail("jrn_valid high while the clk domain is in reset");
      end

      // ports out of reset
      if (!rst_n || mbist_en) begin
        since_release = 0;
        ready_seen    = 1'b0;
      end else if (armed && functional) begin
        since_release++;
        if (cmd_ready) ready_seen = 1'b1;
        if (!ready_seen && since_release > 300) fail("cmd_ready still low 300 cycles after rst_n rose");
        if (since_release > 8 && !cpl_ready) fail("cpl_ready low while the clk domain is out of reset");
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
      if (rep_valid && rep_ready && rrst_n && functional) begin
        model.link_word(rep_data, cycle, !rst_n || mbist_en);
        if (rep_data[127:126] == 2'd1 || rep_data[127:126] == 2'd2) commits_seen++;
      end else if (armed && rep_stalled && rrst_n && rst_n && !mbist_en && (!rep_valid || rep_data != rep_stalled_data)) begin
        fail($sformatf("link word %h withdrawn or changed before it moved", rep_stalled_data));
      end
      rep_stalled      = rep_valid && !rep_ready && rrst_n && rst_n && !mbist_en;
      rep_stalled_data = rep_data;
      if (mbist_en) rclk_mbist_edges++;
      else rclk_mbist_edges = 0;
      if (armed && rep_valid && ((!rrst_n && $realtime > rclk_reset_time) || rclk_mbist_edges > 3)) begin
        fail("rep_valid high while the rclk domain is in reset");
      end
      if (armed && rrst_n && !mbist_en && functional && $isunknown(rep_valid)) fail("unknown value on rep_valid after reset");
      if (!rrst_n) rep_force = rep_force_enable ? 4 : 0;
      else if (rep_force > 0) rep_force--;
      rep_ready <= functional && (rep_force > 0 || rep_ready_pct >= 100 || rng.chance(rep_ready_pct));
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

  // A reset that falls on a rising clock edge would race the edge, so it is
  // moved at least 5 ps away from the last and the next edge of both clocks
  function automatic bit near_edge();
    realtime now;
    now = $realtime;
    return now - clk_edge_time < 0.005 || clk_edge_time + clk_period - now < 0.005 ||
           now - rclk_edge_time < 0.005 || rclk_edge_time + RCLK_PERIOD - now < 0.005;
  endfunction

  task automatic off_edge();
    while (near_edge()) #0.011;
  endtask

  task automatic pulse_reset(bit clk_side, bit link_side, real clk_length = 32.0, real rclk_length = 32.0);
    off_edge();
    if (clk_side) begin
      clk_reset_time = $realtime;
      rst_n = 1'b0;
      model.clk_reset(link_side);
      if (link_side) cpl_drop = 1'b1;
    end
    if (link_side) begin
      rclk_reset_time = $realtime;
      rrst_n = 1'b0;
      model.link_reset();
    end
    fork
      begin
        if (clk_side) begin
          #(clk_length * clk_period);
          rst_n = 1'b1;
        end
      end
      begin
        if (link_side) begin
          #(rclk_length * RCLK_PERIOD);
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

  task automatic power_up();
    fork
      begin
        #(32.0 * clk_period);
        rst_n = 1'b1;
      end
      begin
        #(32.0 * RCLK_PERIOD);
        rrst_n = 1'b1;
      end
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
      int epoch;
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
    set_rates(100, 100, 4, 24, 1'b1);
    mix.profile(8, 1, 0, 0, 0, 0);
    foreach (mix.pool[i]) void'(source.setup(mix.pool[i], 1'b1, 32));
    start    = cycle;
    start_ns = $realtime;
    for (int k = 0; k < 14000; k++) begin
      int g;
      while (source.items.size() > 8) @(posedge clk);
      g = mix.pool[rng.range(0, 7)];
      void'(source.write(g, sector_at(mix.tag_of[g], 8'(rng.range(0, 255)), rng.range(0, 15)), 1));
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
    clk_reset_with_access(0.37);
    cycles(1500);
    clk_reset_with_access(0.81);
    cycles(1000);
    drain();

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

    // in the middle of an epoch
    for (int i = 0; i < 6; i++) begin
      start = cycle;
      while (model.remote.partial.size() == 0) begin
        @(posedge rclk);
        if (cycle - start > 4000) fail("no epoch in flight on the link");
      end
      repeat (rng.range(0, 2)) @(posedge rclk);
      #(0.23 + 0.11 * i);
      pulse_reset(1'b0, 1'b1);
      cycles(300);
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
    if (fault && !$test$plusargs("sram_fault")) fail("this run needs +sram_fault=u_ram");
    set_rates(100, 100, 2, 8, 1'b0);
    if (!fault) begin
      mix.profile(4, 16, 10, 0, 0, 2);
      traffic_on = 1'b1;
      fork
        traffic();
      join_none
      cycles(600);
    end
    if (mbist_done !== 1'b0) fail("mbist_done high before MBIST");
    @(posedge clk);
    #(0.2 * clk_period);
    traffic_on = 1'b0;
    mbist_en   = 1'b1;
    model.clk_reset(1'b1);
    cpl_drop   = 1'b1;
    if (source.items.size() == 0) void'(source.write(1, sector_at(mix.tag_of[1], 5, 0), 1));
    start = cycle;
    while (mbist_done !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 3000) fail("mbist_done not high within 3000 cycles");
    end
    $display("MBIST done after %0d cycles, mbist_fail %b", cycle - start, mbist_fail);
    repeat (100) begin
      @(posedge clk);
      if (mbist_done !== 1'b1) fail("mbist_done fell while mbist_en was high");
      if (fault && mbist_fail !== 14'h3fff) fail($sformatf("mbist_fail %b with a fault planted in every macro", mbist_fail));
      if (!fault && mbist_fail !== 14'h0) fail($sformatf("mbist_fail %b with no fault planted", mbist_fail));
    end

    // reset before functional use; mbist_en falls while both resets are held
    functional = 1'b0;
    #(0.3 * clk_period);
    clk_reset_time  = $realtime;
    rclk_reset_time = $realtime;
    rst_n  = 1'b0;
    rrst_n = 1'b0;
    model.clk_reset(1'b1);
    model.link_reset();
    cycles(4);
    off_edge();
    mbist_en   = 1'b0;
    functional = 1'b1;
    fork
      begin
        #(32.0 * clk_period);
        rst_n = 1'b1;
      end
      begin
        #(32.0 * RCLK_PERIOD);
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

    // groups at or above NUM_GROUPS
    if (NUM_GROUPS < 64) begin
      void'(source.write(NUM_GROUPS, sector_at(mix.tag_of[0], 3, 0), 1));
      void'(source.write(63, sector_at(mix.tag_of[0], 3, 0), 1));
      void'(source.setup(63, 1'b1, 4));
      void'(source.close(NUM_GROUPS));
      wait_journaled();
      check_errors();
      void'(source.clear(8'h02));
      wait_journaled();
      check_errors();
    end else begin
      $display("NOTE: NUM_GROUPS is 64, so no group number lies at or above it");
    end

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

    // every slot in turn: its completion, then a duplicate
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
      wait_error(3, 1'b1);
      void'(source.clear(8'h08));
      wait_error(3, 1'b0);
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
    rst_n            = 1'b0;
    rrst_n           = 1'b0;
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
    clk_reset_time   = 0.0;
    rclk_reset_time  = 0.0;
    clk_reset_edges  = 0;
    mbist_edges      = 0;
    rclk_mbist_edges = 0;
    since_release    = 0;
    ready_seen       = 1'b0;
    jrn_stalled      = 1'b0;
    rep_stalled      = 1'b0;
    window_start     = -1;
    window_end       = -1;
    window_ops       = 0;
    probe_pending    = 1'b0;
    probe_waiting    = 1'b0;
    probe_latency    = 0;
    worst_latency    = 0;
    commits_seen     = 0;
    first_accesses   = 0;
    journal_log.delete();

    test = "rules";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng    = new(seed);
    source = new();
    media  = new(rng);
    mix    = new(rng);
    set_rates(100, 100, 2, 8, 1'b0);
    model  = new(NUM_GROUPS);
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period);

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
