// Port-level testbench of release 1.2: one-record epochs and the table of seven epochs in flight
`timescale 1ns/1ps

module release12_tb;

  import journal_model::*;
  import bench_traffic::*;

  localparam int  NUM_GROUPS  = 48;
  localparam real RCLK_PERIOD = 1.28;
  localparam int  PLACES      = 7;
  localparam int  WINDOW      = 3000;

  // The first record after a marker cannot reach the link before the marker's count has come
  // back to clk and the walk has run. The release 1.2 RTL (8ef4588) gave 10 rclk cycles in
  // marker_full_table and rrst_across_rst with rep_ready high. Records queued behind the marker
  // follow it within 1 to 4 cycles, as release 1.1 showed.
  localparam int  MARKER_GAP  = 6;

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
  longint       rclk_cycle;
  realtime      clk_edge_time;
  realtime      clk_last_period;
  realtime      rclk_edge_time;
  string        test;
  int unsigned  seed;
  // Cycles from a drained engine to the start of a throughput window
  int           settle;
  JournalModel  model;
  Rng           rng;
  CommandSource source;
  MediaPath     media;
  TrafficMix    mix;
  bit           armed;
  bit           functional;
  bit           finished;

  bit           cmd_offer;
  bit           cpl_offer;
  logic [31:0]  cpl_current;
  bit           cpl_drop;
  int           jrn_ready_pct;
  int           rep_ready_pct;
  int           rep_allow;
  bit           rep_bursts;
  int           burst_left;
  int           stall_left;

  logic         cmd_valid_next;
  logic [127:0] cmd_data_next;
  logic         cpl_valid_next;
  logic [31:0]  cpl_data_next;
  logic         jrn_ready_next;
  logic         rep_ready_next;

  int           clk_reset_edges;
  int           rclk_reset_edges;
  longint       since_release;
  bit           ready_seen;
  bit           jrn_stalled;
  logic [127:0] jrn_stalled_data;
  bit           rep_stalled;
  logic [127:0] rep_stalled_data;
  bit           held_valid;
  logic [127:0] held_word;

  // Link and journal counts
  longint       commits_seen;
  longint       commits_at_reset;
  longint       words_at_reset;
  longint       marker_rclk;
  bit           marker_waiting;
  int           marker_gap;
  longint       marker_applied;
  bit           link_logging;
  longint       link_rclk [$];
  bit           link_commit [$];
  int           written [NUM_GROUPS];
  bit           busy_on;
  logic [41:0]  busy_region_of_held;

  // Measurement window
  longint       window_start;
  longint       window_end;
  longint       window_ops;
  longint       window_words;
  longint       window_offered;
  longint       window_stalls;
  longint       window_rclk;
  longint       window_link_busy;

  // Release state from the bound probe, when it is there
  bit           probes_bound = 1'b0;
  int           table_places;
  int           table_count;
  int           table_peak;
  int           table_groups [$];
  int           pick_group_log [$];
  int           pick_place_log [$];
  longint       walk_starts;
  int           scrub_peak;
  longint       window_walk;
  longint       window_bank;
  longint       window_table;

  // End of run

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
      $display("clk cycles %0d, journal words %0d, link words %0d, epochs applied %0d, repeats dropped %0d, partial epochs dropped %0d, markers %0d",
               cycle, model.journal_words, model.link_words, model.remote.applied, model.remote.repeats,
               model.remote.dropped_partials, model.markers);
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Clocks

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
    rclk_cycle     = 0;
    rclk_edge_time = -1.0;
    #0.293;
    forever begin
      #(RCLK_PERIOD / 2.0);
      rclk_cycle     = rclk_cycle + 1;
      rclk_edge_time = $realtime;
      rclk           = 1'b1;
      #(RCLK_PERIOD / 2.0);
      rclk           = 1'b0;
    end
  end

  // Inputs change a quarter period after the edge of their clock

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

  function automatic bit in_window();
    return cycle >= window_start && cycle < window_end;
  endfunction

  // clk side: commands, journal words, completions and port checks

  always @(posedge clk) begin
    if (model != null && !finished) begin
      if (!rst_n) clk_reset_edges++;
      else clk_reset_edges = 0;
      if (clk_reset_edges > 0 && (cmd_ready !== 1'b0 || cpl_ready !== 1'b0 || jrn_valid !== 1'b0)) begin
        fail("a clk-domain ready or valid output is not low while rst_n is asserted");
      end

      // command port
      if (cmd_valid && rst_n && in_window()) begin
        window_offered++;
        if (!cmd_ready) window_stalls++;
      end
      if (cmd_valid && cmd_ready && rst_n) begin
        model.command_accepted(cmd_data);
        if (in_window() && cmd_data[127:124] == 4'd1) window_ops++;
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
      if (jrn_valid && jrn_ready && rst_n && functional) begin
        model.journal_word(jrn_data, cycle);
        media.journal_taken(jrn_data, cycle);
      end else if (armed && jrn_stalled && rst_n && (!jrn_valid || jrn_data != jrn_stalled_data)) begin
        fail($sformatf("journal word %h withdrawn or changed before it moved", jrn_stalled_data));
      end
      jrn_stalled      = jrn_valid && !jrn_ready && rst_n;
      jrn_stalled_data = jrn_data;
      jrn_ready_next   = functional && (jrn_ready_pct >= 100 || rng.chance(jrn_ready_pct));

      // completion port
      if (cpl_valid && cpl_ready && rst_n) begin
        model.completion_taken(cpl_data);
        cpl_offer = 1'b0;
      end
      if (cpl_drop) begin
        cpl_drop  = 1'b0;
        cpl_offer = 1'b0;
        media.items.delete();
      end
      if (!cpl_offer) cpl_offer = media.next(cycle, cpl_current);
      cpl_valid_next = cpl_offer;
      cpl_data_next  = cpl_current;

      // outputs after reset
      if (!rst_n) begin
        since_release = 0;
        ready_seen    = 1'b0;
      end else if (armed && functional) begin
        since_release++;
        if (cmd_ready) ready_seen = 1'b1;
        if (!ready_seen && since_release > 300) fail("cmd_ready still low 300 cycles after rst_n rose");
        if (since_release > 8 && cpl_ready !== 1'b1) fail("cpl_ready not high 8 cycles after rst_n rose");
        if (since_release > 4 && (err_status & ~(model.err_expected | model.err_recent_clear)) != 0) begin
          fail($sformatf("err_status %b, expected at most %b", err_status, model.err_expected | model.err_recent_clear));
        end
      end

      if (model.error_count > 0) fail(model.first_error);
    end
  end

  // rclk side: the link and the remote site

  always @(posedge rclk) begin
    if (model != null && !finished) begin
      if (!rrst_n) rclk_reset_edges++;
      else rclk_reset_edges = 0;
      if (rclk_reset_edges > 0 && rep_valid !== 1'b0) fail("rep_valid not low while rrst_n is asserted");
      if (in_window()) begin
        window_rclk++;
        if (rep_valid === 1'b1) window_link_busy++;
      end

      // The word on the port when rst_n fell may still move before the marker, since the
      // source of a stream never withdraws a word.
      if (rep_valid && rep_ready && rrst_n && functional) begin
        model.link_word(rep_data, cycle, !rst_n || (held_valid && model.need_marker && rep_data == held_word));
        held_valid = 1'b0;
        if (rep_data[127:126] == 2'd3) begin
          marker_rclk    = rclk_cycle;
          marker_waiting = 1'b1;
          marker_applied = model.remote.applied;
        end else if (marker_waiting) begin
          marker_gap     = int'(rclk_cycle - marker_rclk);
          marker_waiting = 1'b0;
        end
        if (rep_data[127:126] == 2'd1 || rep_data[127:126] == 2'd2) commits_seen++;
        if (link_logging) begin
          link_rclk.push_back(rclk_cycle);
          link_commit.push_back(rep_data[127:126] == 2'd1 || rep_data[127:126] == 2'd2);
        end
        if (in_window()) window_words++;
        if (rep_allow > 0) rep_allow--;
      end else if (armed && rep_stalled && rrst_n && rst_n && (!rep_valid || rep_data != rep_stalled_data)) begin
        fail($sformatf("link word %h withdrawn or changed before it moved", rep_stalled_data));
      end
      rep_stalled      = rep_valid && !rep_ready && rrst_n && rst_n;
      rep_stalled_data = rep_data;
      if (armed && rrst_n && functional && $isunknown(rep_valid)) fail("unknown value on rep_valid after reset");
      if (rep_allow >= 0) begin
        rep_ready_next = functional && rep_allow > 0;
      end else if (rep_bursts) begin
        if (burst_left == 0 && stall_left == 0) begin
          burst_left = rng.range(1, 3);
          stall_left = rng.range(1, 15);
        end
        rep_ready_next = functional && burst_left > 0;
        if (burst_left > 0) burst_left--;
        else stall_left--;
      end else begin
        rep_ready_next = functional && (rep_ready_pct >= 100 || rng.chance(rep_ready_pct));
      end
      if (model.error_count > 0) fail(model.first_error);
    end
  end

  always @(negedge clk) begin
    if (armed && !finished) begin
      if ($isunknown({cmd_ready, cpl_ready, jrn_valid, err_status})) begin
        fail($sformatf("unknown control output: cmd_ready %b, cpl_ready %b, jrn_valid %b, err_status %b",
                       cmd_ready, cpl_ready, jrn_valid, err_status));
      end
      if (jrn_valid === 1'b1 && $isunknown(jrn_data)) fail($sformatf("journal word %h with unknown bits", jrn_data));
    end
  end

  always @(negedge rclk) begin
    if (armed && !finished && rrst_n) begin
      if ($isunknown(rep_valid)) fail("unknown value on rep_valid");
      if (rep_valid === 1'b1 && $isunknown(rep_data)) fail($sformatf("link word %h with unknown bits", rep_data));
    end
  end

  // Release state, sampled at every clk edge by the probe bound into the release unit

  function automatic void release_sample(bit reset, int count, int places, bit picking, int pick_group, int insert_place,
                                         bit freeing, bit walk_busy, bit walk_start, bit walk_blocked, bit table_blocked,
                                         logic [31:0] scrub_fill);
    table_places = places;
    table_count  = count;
    if (reset) begin
      table_groups.delete();
      return;
    end
    if (count > table_peak) table_peak = count;
    if (picking) begin
      table_groups.push_back(pick_group);
      pick_group_log.push_back(pick_group);
      pick_place_log.push_back(insert_place);
    end
    if (freeing && table_groups.size() > 0) void'(table_groups.pop_front());
    if (walk_start) walk_starts++;
    for (int w = 0; w < 8; w++) begin
      if (int'(scrub_fill[4*w +: 4]) > scrub_peak) scrub_peak = int'(scrub_fill[4*w +: 4]);
    end
    if (in_window()) begin
      if (walk_busy) window_walk++;
      if (walk_blocked) window_bank++;
      if (table_blocked) window_table++;
    end
  endfunction

  function automatic int in_table(int g);
    int n;
    n = 0;
    foreach (table_groups[i]) begin
      if (table_groups[i] == g) n++;
    end
    return n;
  endfunction

  // Waits

  function automatic void set_rates(int jrn_pct, int rep_pct, int delay_min, int delay_max);
    jrn_ready_pct   = jrn_pct;
    rep_ready_pct   = rep_pct;
    rep_allow       = -1;
    rep_bursts      = 1'b0;
    media.delay_min = delay_min;
    media.delay_max = delay_max;
    media.shuffle   = 1'b0;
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

  function automatic int completions_due();
    int count;
    count = 0;
    foreach (media.items[i]) begin
      if (!media.items[i].held) count++;
    end
    return count;
  endfunction

  task automatic wait_completed(int limit = 2000);
    longint start;
    start = cycle;
    while (cpl_valid || completions_due() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("completions not taken within %0d cycles", limit));
    end
  endtask

  task automatic drain();
    media.hold = 1'b0;
    media.release_held(-1, cycle);
    jrn_ready_pct = 100;
    rep_ready_pct = 100;
    rep_allow     = -1;
    rep_bursts    = 1'b0;
    wait_journaled();
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (model.open_records(g) > 0) void'(source.close(g));
    end
    wait_journaled();
    wait_released();
    cycles(24);
    if (err_status !== model.err_expected) fail($sformatf("err_status %b, expected %b", err_status, model.err_expected));
    model.err_recent_clear = '0;
  endtask

  // The table holds exactly n epochs within limit cycles, where the probe can tell
  task automatic wait_table(int n, string what, int limit = 400);
    longint start;
    start = cycle;
    if (!probes_bound) begin
      cycles(limit);
      return;
    end
    while (table_count != n) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("%s: the release table holds %0d epochs, not %0d", what, table_count, n));
    end
  endtask

  task automatic expect_table(int n, string what);
    if (probes_bound && table_count != n) fail($sformatf("%s: the release table holds %0d epochs, not %0d", what, table_count, n));
  endtask

  task automatic expect_outcome(int id, string want);
    if (!model.outcome.exists(id) || model.outcome[id] != want) begin
      fail($sformatf("write %0d was recorded as \"%s\", expected \"%s\"", id, model.outcome.exists(id) ? model.outcome[id] : "",
                     want));
    end
  endtask

  // Stimulus

  // Each group's region for one-record epochs, in a set of its own
  function automatic logic [41:0] record_lba(int g, int sector);
    return sector_at(mix.tag_of[g], 8'(5 * g + 3), sector);
  endfunction

  // Two sectors that partly overlap the group's previous write of this kind
  function automatic int one_record(int g);
    int id;
    id = source.write(g, record_lba(g, written[g] % 2), 2);
    written[g]++;
    return id;
  endfunction

  function automatic void closed_epoch(int g);
    void'(one_record(g));
    void'(source.close(g));
  endfunction

  function automatic int spread(int index);
    return (index * 37 + 5) % NUM_GROUPS;
  endfunction

  // Closed one-record epochs, each group's in a row
  function automatic void closed_epochs(int count, int first, int per_group);
    for (int k = 0; k < count; k++) closed_epoch(spread(first + k / per_group));
  endfunction

  // Resets, at least 20 ps away from every clock edge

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

  task automatic assert_resets(bit clk_side, bit link_side);
    off_edge();
    if (clk_side) begin
      rst_n      = 1'b0;
      held_valid = rep_valid === 1'b1 && !link_side;
      held_word  = rep_data;
      model.clk_reset(link_side);
      commits_at_reset = commits_seen;
      words_at_reset   = model.journal_words;
      if (link_side) cpl_drop = 1'b1;
    end
    if (link_side) begin
      rrst_n = 1'b0;
      model.link_reset();
    end
  endtask

  task automatic pulse_reset(bit clk_side, bit link_side);
    assert_resets(clk_side, link_side);
    fork
      begin
        if (clk_side) begin
          #(32.0 * clk_period + 0.05);
          off_edge();
          rst_n = 1'b1;
        end
      end
      begin
        if (link_side) begin
          #(32.0 * RCLK_PERIOD + 0.05);
          off_edge();
          rrst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (cmd_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 400) fail("cmd_ready did not rise within 400 cycles of reset");
    end
  endtask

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
    wait_ready();
  endtask

  task automatic expect_applied(longint base, int count, string what);
    if (model.remote.applied - base != count) begin
      fail($sformatf("%s: %0d epochs applied, %0d expected", what, model.remote.applied - base, count));
    end
  endtask

  // Epochs that were walked while the link was stalled wait in the link FIFO, so once the link
  // resumes their words move in consecutive rclk cycles. An epoch walked only after an
  // earlier commit was counted back comes a round trip later. One idle cycle is allowed.
  task automatic resume_link();
    link_rclk.delete();
    link_commit.delete();
    link_logging = 1'b1;
    rep_allow    = -1;
  endtask

  task automatic expect_streamed(int count, string what);
    int commits;
    int last;
    link_logging = 1'b0;
    commits      = 0;
    last         = -1;
    foreach (link_commit[i]) begin
      if (link_commit[i]) commits++;
      if (commits == count && last < 0) last = i;
    end
    if (last < 0) fail($sformatf("%s: %0d commits after the link resumed, %0d expected", what, commits, count));
    if (link_rclk[last] - link_rclk[0] > last + 1) begin
      fail($sformatf("%s: the %0d words of the first %0d epochs after the link resumed took %0d rclk cycles, so not all of them were in flight",
                     what, last + 1, count, link_rclk[last] - link_rclk[0] + 1));
    end
  endtask

  // Run: throughput of one-record epochs with the command source kept full

  // Bounds, about 3% under the lowest of eight windows with +test=throughput +seed=1 at each
  // count of groups and pattern, bursts of four, over 1, 2, 4, 16 and 48 groups. At 1.111 ns on
  // the release 1.2 RTL (8ef4588): 62, 125, 267, 312 and 313 in turn and 62, 98, 98, 98 and 102
  // in bursts. At 1.000 ns on the release 1.2 RTL: 62, 125, 266, 310 and 312 in turn and 62,
  // 96, 96, 96 and 100 in bursts. The specification asks for at least 250 from four groups in
  // turn up at either grade. Seeds 2 to 10 gave the same to within 1, except four groups in
  // turn at 1.000 ns.
  function automatic int throughput_bound(int groups, string pattern, bit grade_1g);
    if (pattern == "turns") begin
      case (groups)
        1:       return 60;
        2:       return 120;
        // At 1.000 ns four groups in turn can lock into 8 operations every 32 cycles, which are
        // exactly 25 rclk cycles, so that grade's bound is the specification's 250.
        4:       return grade_1g ? 250 : 258;
        16:      return grade_1g ? 300 : 302;
        48:      return grade_1g ? 302 : 303;
        default: return 250;
      endcase
    end
    case (groups)
      1:       return 60;
      48:      return grade_1g ? 97 : 98;
      default: return grade_1g ? 93 : 95;
    endcase
  endfunction

  function automatic string share(longint part, longint whole);
    if (whole == 0) return "-";
    return $sformatf("%0d%%", (part * 100 + whole / 2) / whole);
  endfunction

  // One window of one-record writes, with its rate in region operations per 1,000 cycles
  task automatic throughput_window(int groups, string pattern, int burst, int turn, output int rate);
    int     writes;
    longint commits;
    longint applied;
    real    words_per_op;
    commits          = commits_seen;
    applied          = model.remote.applied;
    writes           = 0;
    window_ops       = 0;
    window_words     = 0;
    window_offered   = 0;
    window_stalls    = 0;
    window_rclk      = 0;
    window_link_busy = 0;
    window_walk      = 0;
    window_bank      = 0;
    window_table     = 0;
    window_start     = cycle + settle;
    window_end       = window_start + WINDOW;
    while (cycle < window_end) begin
      while (source.items.size() < 4) begin
        int index;
        index = pattern == "turns" ? writes % groups : (writes / burst) % groups;
        void'(one_record(spread(index)));
        writes++;
      end
      @(posedge clk);
    end
    wait_journaled();
    drain();

    rate         = int'((window_ops * 1000 + WINDOW / 2) / WINDOW);
    words_per_op = window_ops > 0 ? real'(window_words) / real'(window_ops) : 0.0;
    $display("one-record epochs, %0d groups in %s, window %0d: %0d region operations and %0d link words in %0d cycles, %0.3f words per operation",
             groups, pattern, turn, window_ops, window_words, WINDOW, words_per_op);
    $display("one-record epochs, %0d groups in %s, window %0d: cmd_ready low in %s of the cycles with a command offered, rep_valid high in %s of the rclk cycles",
             groups, pattern, turn, share(window_stalls, window_offered), share(window_link_busy, window_rclk));
    if (probes_bound) begin
      $display("one-record epochs, %0d groups in %s, window %0d: walk busy in %s of the cycles, waiting on a store bank in %s, an epoch waiting on a full table of %0d in %s",
               groups, pattern, turn, share(window_walk, WINDOW), share(window_bank, WINDOW), table_places, share(window_table, WINDOW));
    end
    if (commits_seen - commits != writes) fail($sformatf("%0d one-record writes gave %0d commits", writes, commits_seen - commits));
    expect_applied(applied, writes, "one-record epochs");
    if (words_per_op > 1.05) fail($sformatf("%0.3f link words per operation; the commit should ride in the record word", words_per_op));
  endtask

  // The groups settle into a steady pattern that depends on how the window starts, so the
  // figure is the lowest of several windows, each after a drain and with the media path's
  // delays drawn from a seed of its own
  task automatic test_throughput(int groups, string pattern, int burst, int windows);
    int    rate;
    int    lowest;
    int    bound;
    bit    grade_1g;
    string rates;
    if (groups < 1 || groups > NUM_GROUPS) fail($sformatf("+groups=%0d is outside 1 to %0d", groups, NUM_GROUPS));
    if (pattern != "turns" && pattern != "bursts") fail($sformatf("unknown pattern %s", pattern));

    // bounds of the speed grade
    if (clk_period > 0.9995 && clk_period < 1.0005) grade_1g = 1'b1;
    else if (clk_period > 1.1105 && clk_period < 1.1115) grade_1g = 1'b0;
    else fail($sformatf("no throughput bounds for a clk period of %0.3f ns, only for 1.111 and 1.000 ns", clk_period));

    set_rates(100, 100, 2, 10);
    lowest = -1;
    rates  = "";
    for (int turn = 0; turn < windows; turn++) begin
      media.rng = new(seed * 1000 + turn);
      throughput_window(groups, pattern, burst, turn, rate);
      rates = {rates, $sformatf(" %0d", rate)};
      if (lowest < 0 || rate < lowest) lowest = rate;
    end
    bound = throughput_bound(groups, pattern, grade_1g);
    $display("FIGURE one_record_ops_per_kcycle_%0d_%s %0d", groups, pattern, lowest);
    $display("one-record epochs, %0d groups in %s: windows of%s, lowest %0d, bound %0d at %0.3f ns", groups, pattern, rates, lowest, bound,
             clk_period);
    if (lowest < bound) fail($sformatf("one-record epochs over %0d groups in %s: %0d region operations per 1,000 cycles, at least %0d expected",
                                       groups, pattern, lowest, bound));
  endtask

  // Epoch A of group 0, open with every completion held: sixteen records in set 160 and six in
  // sets 150 to 155, all six in the one way that group 2 leaves free there. Group 3's busy
  // region lies in that way of set 170, so full writes to it keep the way written back and
  // A's six scrubs wait. With spare_set, group 2 leaves the same way free in set 156 as well.
  task automatic held_epoch(bit spare_set, output logic [41:0] busy_region);
    logic [29:0] busy_tag;
    busy_tag    = mix.tag_of[3] + 30'(7 * 4099);
    busy_region = sector_at(busy_tag, 170, 0);
    media.hold  = 1'b1;
    for (int i = 0; i < 16; i++) void'(source.write(0, sector_at(mix.tag_of[0], 160, i), 1));

    // seven ways of each set for group 2, and one more record a set that takes no way, so that
    // the same way is left in every set
    for (int s = 0; s < (spare_set ? 7 : 6); s++) begin
      for (int k = 0; k < 7; k++) void'(source.write(2, sector_at(mix.tag_of[2] + 30'(k * 4099), 8'(150 + s), 0), 1));
      void'(source.write(2, sector_at(mix.tag_of[2], 8'(150 + s), 1), 1));
    end
    for (int s = 0; s < 6; s++) void'(source.write(0, sector_at(mix.tag_of[0] + 30'd5, 8'(150 + s), 0), 4));

    // group 3 puts its busy region in that way of set 170 and leaves one way for group 0
    for (int k = 0; k < 3; k++) void'(source.write(3, sector_at(mix.tag_of[3], 8'(171 + k), 0), 1));
    for (int k = 1; k < 7; k++) void'(source.write(3, sector_at(mix.tag_of[3] + 30'(k * 4099), 170, 0), 1));
    void'(source.write(3, busy_region, 16));
  endtask

  // Run: a scrub held at one place of the release table. Scrubs of epoch A of group 0 are held
  // in one way while the group closes four epochs in a row. A's place is the count of epochs
  // released since the reset, modulo seven, and the way left free in sets 150 to 155 follows
  // the count of records since the reset, modulo eight. If A left its closing slot before its
  // scrubs were done, the group's epoch value would come round to A's while A's entries are
  // still there, and the partial writes at the end would meet them. Each place runs with two
  // ways.

  task automatic test_held_scrub(int place);
    if (place < 0 || place >= PLACES) fail($sformatf("+place=%0d is outside 0 to %0d", place, PLACES - 1));
    set_rates(100, 100, 3, 12);
    for (int turn = 0; turn < 2; turn++) begin
      int          pad;
      int          way;
      int          first_epoch;
      int          picks;
      int          id [7];
      logic [41:0] busy_region;

      // A's place, then the free way
      pad = (place - int'((commits_seen - commits_at_reset) % PLACES) + PLACES) % PLACES;
      for (int i = 0; i < pad; i++) begin
        void'(source.write(9, sector_at(mix.tag_of[9], 8'(221 + i), 0), 1));
        void'(source.close(9));
      end
      wait_journaled();
      wait_released();
      way = (place + 4 * turn) % 8;
      pad = (way - int'((model.journal_words - words_at_reset) % 8) + 8) % 8;
      for (int i = 0; i < pad; i++) void'(source.write(10, sector_at(mix.tag_of[10], 220, 0), 16));
      wait_journaled();
      cycles(turn == 0 ? 600 : 20);
      picks       = pick_place_log.size();
      scrub_peak  = 0;
      first_epoch = model.open_epoch(0);
      held_epoch(1'b0, busy_region);

      // A closes, B pends and C is open. The one-record epochs of groups 4 to 6 go right
      // behind A, so that their commits are taken while A waits for its scrubs. With three of
      // them, B's place is not the one whose tag differs from A's in bit 2 alone, so a scrub
      // counted against that place cannot hold B in A's stead.
      void'(source.close(0));
      for (int g = 4; g < 7; g++) begin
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

      // full writes to the busy region keep its way written back while A is released, and
      // closes C and D go in between
      for (int i = 0; i < 10; i++) void'(source.write(3, busy_region, 16));
      cycles(4);
      media.release_held(0, cycle);
      for (int g = 4; g < 7; g++) media.release_held(g, cycle);
      for (int i = 0; i < 100; i++) void'(source.write(3, busy_region, 16));
      void'(source.close(0));
      for (int i = 0; i < 40; i++) void'(source.write(3, busy_region, 16));
      void'(source.write(0, sector_at(mix.tag_of[0] + 30'd11, 170, 0), 1));
      void'(source.close(0));

      // E has A's epoch value, and its writes overlap A's records in part
      for (int s = 0; s < 6; s++) begin
        id[s] = source.write(0, sector_at(mix.tag_of[0] + 30'd5, 8'(150 + s), 2), 4);
        void'(source.write(3, busy_region, 16));
        void'(source.write(3, busy_region, 16));
      end
      id[6] = source.write(0, sector_at(mix.tag_of[0], 160, 2), 4);
      for (int i = 0; i < 20; i++) void'(source.write(3, busy_region, 16));
      wait_journaled();
      for (int s = 0; s < 7; s++) expect_outcome(id[s], $sformatf("%0dN", first_epoch));

      if (probes_bound) begin
        int a_place;
        a_place = -1;
        for (int i = picks; i < pick_group_log.size(); i++) begin
          if (pick_group_log[i] == 0) begin
            a_place = pick_place_log[i];
            break;
          end
        end
        if (a_place != place) fail($sformatf("held scrub: epoch A of group 0 took place %0d of the release table, not %0d", a_place, place));
        if (scrub_peak < 6) fail($sformatf("held scrub: at most %0d scrubs waited in one way, A's six were not held", scrub_peak));
        $display("held scrub, turn %0d: A of group 0 at place %0d with up to %0d scrubs waiting in one way, E's seven writes new in epoch %0d",
                 turn, a_place, scrub_peak, first_epoch);
      end else begin
        $display("held scrub, turn %0d: place %0d by count, E's seven writes new in epoch %0d", turn, place, first_epoch);
      end
      drain();
    end
  endtask

  // Run: exactly n one-record epochs in flight behind a stalled link, records of open epochs
  // written meanwhile, then the link resumes

  task automatic test_occupancy(int epochs);
    longint applied;
    if (epochs < 1 || epochs > PLACES) fail($sformatf("+epochs=%0d is outside 1 to %0d", epochs, PLACES));
    set_rates(100, 100, 2, 8);
    for (int round = 0; round < 2; round++) begin
      applied   = model.remote.applied;
      rep_allow = 0;
      closed_epochs(epochs, 8 * round, 2);
      wait_journaled();
      wait_completed();
      cycles(100);

      // new records take free slots while the epochs wait, so a slot freed before its commit
      // has been taken would be reused
      for (int i = 0; i < 24; i++) void'(source.write(spread(40 + i % 3), sector_at(mix.tag_of[spread(40 + i % 3)], 8'(i), 0), 1));
      wait_journaled();
      wait_table(epochs, "occupancy");
      cycles(300);
      expect_table(epochs, "occupancy after 300 cycles");
      if (model.remote.applied != applied) fail("occupancy: an epoch was applied behind the stalled link");
      if (rep_valid !== 1'b1) fail("occupancy: no word on offer behind the stalled link");
      resume_link();
      wait_released();
      expect_applied(applied, epochs, "occupancy");
      expect_streamed(epochs, "occupancy");
      $display("occupancy, round %0d: %0d epochs in flight for 300 cycles, then applied whole and in order", round, epochs);
      drain();
    end
  endtask

  // Run: a full table behind a link stalled for 4,000 cycles, with more closed epochs waiting
  // and new records written meanwhile, then the link resumes

  task automatic test_full_table_stall();
    longint applied;
    longint words;
    set_rates(100, 100, 2, 8);
    applied   = model.remote.applied;
    rep_allow = 0;

    // Seven one-record epochs of seven groups fill the table. The five behind them, two of
    // them with three records, complete only once it is full.
    for (int k = 0; k < PLACES; k++) closed_epoch(spread(k));
    wait_journaled();
    media.hold = 1'b1;
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 3; i++) void'(source.write(spread(30), sector_at(mix.tag_of[spread(30)], 8'(10 * k + i), 0), 2));
      void'(source.close(spread(30)));
    end
    for (int k = 0; k < 3; k++) closed_epoch(spread(k));
    wait_journaled();
    wait_completed();
    wait_table(PLACES, "full table");
    media.hold = 1'b0;
    media.release_held(-1, cycle);
    wait_completed();

    // new records of open epochs go on being journaled
    words = model.journal_words;
    for (int step = 0; step < 8; step++) begin
      for (int i = 0; i < 8; i++) void'(source.write(spread(20 + step % 4), sector_at(mix.tag_of[spread(20 + step % 4)], 8'(8 * step + i), 0), 1));
      wait_journaled();
      cycles(500);
      expect_table(PLACES, $sformatf("full table after %0d cycles", 500 * (step + 1)));
      if (model.remote.applied != applied) fail("full table: an epoch was applied behind the stalled link");
    end
    if (model.journal_words - words != 64) fail($sformatf("full table: %0d journal words while the link was stalled, 64 expected", model.journal_words - words));
    resume_link();
    wait_released(4000);
    expect_applied(applied, PLACES + 5, "full table");
    expect_streamed(PLACES, "full table");
    $display("full table: %0d epochs in flight and 5 more closed for 4,000 cycles of a stalled link, 64 records journaled meanwhile, then %0d applied in order",
             PLACES, PLACES + 5);
    drain();
  endtask

  // Run: a link reset with seven epochs in flight, first with none of them taken, then just
  // after three commits have moved

  task automatic test_rewind_seven();
    longint applied;
    longint repeats;
    longint starts;
    longint words;
    set_rates(100, 100, 2, 8);
    for (int round = 0; round < 2; round++) begin
      int allowed;
      allowed   = round == 0 ? 0 : 3;
      applied   = model.remote.applied;
      repeats   = model.remote.repeats;
      rep_allow = 0;
      closed_epochs(PLACES, 10 * round, 2);
      wait_journaled();
      wait_completed();
      wait_table(PLACES, "rewind");
      cycles(100);
      if (allowed > 0) begin
        rep_allow = allowed;
        while (rep_allow > 0) @(posedge rclk);
        #(0.1);
      end
      starts = walk_starts;
      words  = model.link_words;
      pulse_reset(1'b0, 1'b1);
      cycles(200);
      if (model.link_words != words) fail("rewind: a link word moved while rep_ready was low");
      rep_allow = -1;
      wait_released(2000);
      expect_applied(applied, PLACES, "rewind");
      if (model.link_words - words < PLACES - allowed) begin
        fail($sformatf("rewind: %0d link words after the link reset, at least %0d expected", model.link_words - words, PLACES - allowed));
      end
      if (probes_bound && walk_starts - starts < PLACES - allowed) begin
        fail($sformatf("rewind: %0d walks after the link reset, at least %0d expected", walk_starts - starts, PLACES - allowed));
      end
      $display("rewind, round %0d: link reset with %0d epochs in flight and %0d commits taken, %0d walks after it, %0d words sent again, %0d repeats dropped, %0d applied once each",
               round, PLACES, allowed, walk_starts - starts, model.link_words - words, model.remote.repeats - repeats, PLACES);
      drain();

      // the same groups close again, and their sequence numbers must go on without a gap
      applied = model.remote.applied;
      closed_epochs(PLACES, 10 * round, 2);
      drain();
      expect_applied(applied, PLACES, "after the rewind");
    end
  endtask

  // Run: rst_n with seven epochs in flight and the link stalled, which restarts at a swept
  // offset after the reset. The groups that held two epochs in flight close again after it.

  task automatic test_reset_seven();
    int offsets [4] = '{0, 3, 9, 40};
    set_rates(100, 100, 2, 8);
    for (int step = 0; step < 5; step++) begin
      longint markers;
      markers   = model.markers;
      rep_allow = 0;
      closed_epochs(PLACES, 10 * step, 2);
      wait_journaled();
      wait_completed();
      wait_table(PLACES, "reset");
      #(0.13 * step);
      if (step < 4) begin
        fork
          pulse_reset(1'b1, 1'b0);
          begin
            wait (rst_n === 1'b0);
            repeat (offsets[step]) @(posedge rclk);
            rep_allow = -1;
          end
        join
      end else begin
        // the link stays stalled until the new epochs have been picked behind the marker
        pulse_reset(1'b1, 1'b0);
      end
      wait_ready();
      expect_table(0, "after rst_n");
      closed_epochs(step < 4 ? 4 : PLACES, 10 * step, step < 4 ? 2 : 1);
      if (step == 4) begin
        wait_journaled();
        wait_completed();
        wait_table(PLACES, "after rst_n");
        cycles(100);
        marker_gap = -1;
        rep_allow  = -1;
        wait_released();
        if (marker_gap < MARKER_GAP) begin
          fail($sformatf("the first record went out %0d rclk cycles after the marker, before the marker could have been counted back", marker_gap));
        end
      end
      drain();
      if (model.markers != markers + 1) fail($sformatf("reset: %0d markers after the reset", model.markers - markers));
      expect_applied(marker_applied, step < 4 ? 4 : PLACES, "after the marker");
      if (step < 4) begin
        $display("reset, step %0d: rst_n with %0d epochs in flight, link restarted %0d rclk cycles into the reset, 4 new epochs of the same groups applied",
                 step, PLACES, offsets[step]);
      end else begin
        $display("reset, step %0d: rst_n with %0d epochs in flight, link stalled until %0d new epochs were picked, first record %0d rclk cycles after the marker",
                 step, PLACES, PLACES, marker_gap);
      end
    end
  endtask

  // Run: rrst_n held across the end of rst_n with commands waiting, so that the table fills
  // before the link is up. In the third round the link takes words in bursts of one to three
  // with stalls of up to 15 rclk cycles, which moves the taken words against the count's way
  // back, and the gap after the marker is not judged there.

  task automatic test_rrst_across_rst();
    longint applied;
    set_rates(100, 100, 2, 8);
    for (int round = 0; round < 3; round++) begin
      int count;
      count = round == 1 ? PLACES + 3 : PLACES;
      table_peak = 0;
      assert_resets(1'b1, 1'b1);
      applied = model.remote.applied;
      closed_epochs(count, 12 * round, 1);
      #(32.0 * clk_period + 0.05);
      off_edge();
      rst_n = 1'b1;
      wait_ready();
      wait_journaled();
      wait_completed();
      wait_table(PLACES, "link held in reset");
      cycles(100);
      expect_table(PLACES, "link held in reset");
      rep_bursts = round == 2;
      off_edge();
      rrst_n = 1'b1;
      marker_gap = -1;
      wait_released();
      expect_applied(applied, count, "after the link came up");
      if (round < 2 && marker_gap < MARKER_GAP) begin
        fail($sformatf("the first record went out %0d rclk cycles after the marker, before the marker could have been counted back", marker_gap));
      end
      $display("link held in reset, round %0d: %0d epochs closed, %0d in the table before the link came up, first record %0d rclk cycles after the marker%s",
               round, count, table_peak, marker_gap, round == 2 ? ", link in bursts" : "");
      drain();
    end

    // later traffic still flows
    applied = model.remote.applied;
    closed_epochs(2 * PLACES, 30, 2);
    drain();
    expect_applied(applied, 2 * PLACES, "after the rounds");
  endtask

  // Run: the reset marker held at a stalled link while the table fills behind it, the third
  // round with the link in bursts

  task automatic test_marker_full_table();
    longint applied;
    set_rates(100, 100, 2, 8);
    for (int round = 0; round < 3; round++) begin
      longint markers;
      markers   = model.markers;
      rep_allow = 0;
      pulse_reset(1'b1, 1'b0);
      applied = model.remote.applied;
      closed_epochs(PLACES + round % 2, 10 * round, 1);
      wait_ready();
      wait_journaled();
      wait_completed();
      wait_table(PLACES, "marker held");
      cycles(100);
      if (model.markers != markers) fail("marker held: the marker moved while rep_ready was low");
      marker_gap = -1;
      rep_allow  = -1;
      rep_bursts = round == 2;
      wait_released();
      expect_applied(applied, PLACES + round % 2, "after the marker");
      if (round < 2 && marker_gap < MARKER_GAP) begin
        fail($sformatf("the first record went out %0d rclk cycles after the marker, before the marker could have been counted back", marker_gap));
      end
      $display("marker held, round %0d: %0d epochs closed behind the marker, first record %0d rclk cycles after it%s", round,
               PLACES + round % 2, marker_gap, round == 2 ? ", link in bursts" : "");
      drain();
    end

    // later traffic still flows
    applied = model.remote.applied;
    closed_epochs(2 * PLACES, 30, 2);
    drain();
    expect_applied(applied, 2 * PLACES, "after the rounds");
  endtask

  // Full writes to the busy region while busy_on is set, so that its way has no free cycle
  task automatic busy_writes(logic [41:0] region);
    while (busy_on && !finished) begin
      @(posedge clk);
      if (busy_on && source.items.size() < 4) void'(source.write(3, region, 16));
    end
  endtask

  // Busy writes ahead of a write of group g. A close packet would leave the held way a free
  // cycle, so the group's epochs close by partial writes, and a write that had to wait for the
  // group's room would stop the busy writes, so they are spaced well apart. Any other write
  // back also leaves the held way free for one scrub.
  function automatic int spaced_write(int g, logic [41:0] lba);
    for (int i = 0; i < 12; i++) void'(source.write(3, busy_region_of_held, 16));
    return source.write(g, lba, 2);
  endfunction

  task automatic wait_written(int id, string what, int limit = 400);
    longint start;
    start = cycle;
    while (!model.outcome.exists(id) || model.outcome[id] == "") begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("%s: write %0d not journaled within %0d cycles", what, id, limit));
    end
  endtask

  // Every epoch of group g up to sequence number last is closed, and its commit taken
  task automatic wait_group_taken(int g, int last, string what, int limit = 1000);
    longint start;
    start = cycle;
    while (model.groups[g].next_seq <= last || model.groups[g].closed.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("%s: group %0d still has %0d epochs not taken after %0d cycles", what, g,
                                                model.groups[g].closed.size(), limit));
    end
  endtask

  // Run: one group with two epochs in the table during a link reset, in three steps. First
  // the group's first epoch has left its closing slot and its next epoch, whose completion is
  // held, has taken it. The link reset walks the first one again, which must not free the slot
  // a second time. Then two epochs are walked and sent behind a stalled link while the group's
  // next close waits. Last, the oldest entry of the table is an epoch of group 0 whose scrubs
  // are held, so that nothing leaves the table. The group's first two epochs are taken behind
  // it, two more are walked and sent while the link is stalled again, and the group's open
  // epoch has come round to the value of its oldest epoch in the table when the link resets.

  task automatic test_group_two_in_table_rewind();
    int          g;
    int          first_value;
    int          id;
    int          seq;
    int          held_seq;
    longint      applied;
    longint      starts;
    logic [41:0] busy_region;
    set_rates(100, 100, 2, 8);
    g = 17;

    // one closing free for each entry
    applied   = model.remote.applied;
    seq       = model.groups[g].next_seq;
    rep_allow = 0;
    closed_epoch(g);
    wait_journaled();
    wait_completed();
    wait_table(1, "one closing free");
    cycles(40);
    media.hold = 1'b1;
    closed_epoch(g);
    wait_journaled();
    cycles(40);
    pulse_reset(1'b0, 1'b1);
    cycles(100);
    rep_allow = -1;
    cycles(300);
    if (model.remote.wanted[g] != seq + 1) begin
      fail($sformatf("one closing free: group %0d applied up to sequence %0d with its second epoch's completion held, %0d expected",
                     g, model.remote.wanted[g] - 1, seq));
    end
    media.hold = 1'b0;
    media.release_held(g, cycle);
    closed_epoch(g);
    drain();
    expect_applied(applied, 3, "one closing free");
    if (model.remote.wanted[g] != seq + 3) fail($sformatf("one closing free: group %0d applied up to sequence %0d, %0d expected", g, model.remote.wanted[g] - 1, seq + 2));
    $display("two of one group: group %0d's first epoch walked again after its closing free, the next one held for its completion, sequences %0d to %0d applied",
             g, seq, seq + 2);

    // two closed epochs of group g with one of another group between them, then g's open epoch
    // and its next close
    applied     = model.remote.applied;
    rep_allow   = 0;
    first_value = model.open_epoch(g);
    closed_epoch(g);
    closed_epoch(spread(3));
    closed_epoch(g);
    void'(one_record(g));
    wait_journaled();
    wait_completed();
    wait_table(3, "two of one group");
    if (probes_bound && in_table(g) != 2) fail($sformatf("two of one group: group %0d holds %0d epochs in the table, not 2", g, in_table(g)));
    void'(source.close(g));
    void'(one_record(g));
    cycles(300);
    $display("two of one group: group %0d with %0d epochs in the table and its open epoch at %0d, the next close waiting, when the link resets",
             g, in_table(g), model.open_epoch(g));
    pulse_reset(1'b0, 1'b1);
    cycles(200);
    rep_allow = -1;
    void'(one_record(g));
    drain();
    expect_applied(applied, 6, "two of one group");

    // epoch X of group 0 takes the oldest place and keeps it while its scrubs are held
    applied  = model.remote.applied;
    seq      = model.groups[g].next_seq;
    held_seq = model.groups[0].next_seq;
    held_epoch(1'b1, busy_region);
    busy_region_of_held = busy_region;
    void'(source.close(0));
    wait_journaled();
    media.hold = 1'b0;
    media.release_held(2, cycle);
    media.release_held(3, cycle);
    busy_on = 1'b1;
    fork
      busy_writes(busy_region);
    join_none
    cycles(4);
    media.release_held(0, cycle);
    wait_group_taken(0, held_seq, "held epoch");

    // A and B of group g are taken behind X, C and D are walked and sent while the link is
    // stalled, and E is open with A's epoch value. The group's region in set 156 can only take
    // the held way, so its write-backs leave that way no free cycle, and each write there
    // closes the epoch before it and takes over its entry, which then needs no scrub. A also
    // holds a record in set 170, whose scrub goes to another way.
    first_value = model.open_epoch(g);
    void'(spaced_write(g, sector_at(mix.tag_of[g], 170, 0)));
    for (int k = 0; k < 3; k++) void'(spaced_write(g, sector_at(mix.tag_of[g], 156, k % 2)));
    wait_group_taken(g, seq + 1, "epochs A and B");
    rep_allow = 0;
    for (int k = 3; k < 5; k++) void'(spaced_write(g, sector_at(mix.tag_of[g], 156, k % 2)));

    // E's write meets A's record in set 170 in part, and is new unless A's entry is still there
    id = spaced_write(g, sector_at(mix.tag_of[g], 170, 1));
    wait_written(id, "epoch E");
    cycles(40);
    expect_table(5, "behind the held epoch");
    if (model.open_epoch(g) != first_value) begin
      fail($sformatf("behind the held epoch: group %0d's open epoch is %0d, not %0d", g, model.open_epoch(g), first_value));
    end
    if (probes_bound && (in_table(g) != 4 || table_groups[0] != 0)) begin
      fail($sformatf("behind the held epoch: group %0d holds %0d epochs in the table and group %0d the oldest place, not 4 and group 0",
                     g, in_table(g), table_groups[0]));
    end
    expect_outcome(id, $sformatf("%0dN", first_value));
    $display("two of one group: group %0d with four epochs in the table behind a held epoch of group 0, two of them taken, its open epoch back at %0d, when the link resets",
             g, first_value);

    // every busy write keeps a slot until group 3's epoch closes, so they stop with the reset
    starts = walk_starts;
    pulse_reset(1'b0, 1'b1);
    busy_on = 1'b0;
    cycles(20);
    rep_allow = -1;
    wait_group_taken(g, seq + 3, "epochs C and D");
    if (probes_bound && walk_starts - starts < 2) fail($sformatf("behind the held epoch: %0d walks after the link reset, C and D not walked again", walk_starts - starts));
    drain();
    $display("two of one group: commits of group 0 %s, group 2 %s, group 3 %s, group %0d %s", model.groups[0].commits,
             model.groups[2].commits, model.groups[3].commits, g, model.groups[g].commits);
    expect_applied(applied, 8, "behind the held epoch");
    if (model.remote.wanted[g] != seq + 5) fail($sformatf("group %0d: sequence %0d applied last, %0d expected", g, model.remote.wanted[g] - 1, seq + 4));
    $display("two of one group: group %0d's commits %s", g, model.groups[g].commits);
  endtask

  // Watchdog

  initial begin
    longint limit;
    limit = 80000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: run still going after %0d clk cycles", limit));
  end

  // Main

  initial begin
    int    groups;
    int    burst;
    int    place;
    int    epochs;
    int    windows;
    string pattern;
    rst_n            = 1'b1;
    rrst_n           = 1'b1;
    mbist_en         = 1'b0;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    armed            = 1'b0;
    functional       = 1'b1;
    finished         = 1'b0;
    cmd_offer        = 1'b0;
    cpl_offer        = 1'b0;
    cpl_current      = '0;
    cpl_drop         = 1'b0;
    cmd_valid_next   = 1'b0;
    cmd_data_next    = '0;
    cpl_valid_next   = 1'b0;
    cpl_data_next    = '0;
    jrn_ready_next   = 1'b0;
    rep_ready_next   = 1'b0;
    clk_reset_edges  = 0;
    rclk_reset_edges = 0;
    since_release    = 0;
    ready_seen       = 1'b0;
    jrn_stalled      = 1'b0;
    rep_stalled      = 1'b0;
    held_valid       = 1'b0;
    commits_seen     = 0;
    commits_at_reset = 0;
    words_at_reset   = 0;
    marker_waiting   = 1'b0;
    busy_on          = 1'b0;
    rep_bursts       = 1'b0;
    burst_left       = 0;
    stall_left       = 0;
    marker_gap       = -1;
    window_start     = -1;
    window_end       = -1;
    foreach (written[g]) written[g] = 0;

    test    = "throughput";
    seed    = 1;
    groups  = 16;
    pattern = "turns";
    burst   = 4;
    place   = 0;
    epochs  = PLACES;
    windows = 8;
    settle  = 500;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("groups=%d", groups));
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("burst=%d", burst));
    void'($value$plusargs("place=%d", place));
    void'($value$plusargs("epochs=%d", epochs));
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("settle=%d", settle));
    rng    = new(seed);
    source = new();
    media  = new(rng);
    mix    = new(rng, NUM_GROUPS);
    model  = new(NUM_GROUPS);
    set_rates(100, 100, 2, 8);
    power_up();
    $display("test %s, seed %0d, clk period %0.3f ns, release probes %s", test, seed, clk_period, probes_bound ? "bound" : "absent");
    case (test)
      "throughput":                test_throughput(groups, pattern, burst, windows);
      "held_scrub":                test_held_scrub(place);
      "occupancy":                 test_occupancy(epochs);
      "full_table_stall":          test_full_table_stall();
      "rewind_seven":              test_rewind_seven();
      "reset_seven":               test_reset_seven();
      "rrst_across_rst":           test_rrst_across_rst();
      "marker_full_table":         test_marker_full_table();
      "group_two_in_table_rewind": test_group_two_in_table_rewind();
      default:                     fail($sformatf("unknown test %s", test));
    endcase
    pass();
  end

endmodule
