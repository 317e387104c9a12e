// Port-level testbench of the engine close on a waiting write and of the closing free behind a held scrub
`timescale 1ns/1ps

module survivors_tb;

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
  longint       rclk_cycle;
  realtime      clk_edge_time;
  realtime      clk_last_period;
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

  bit           cmd_offer;
  bit           cpl_offer;
  logic [31:0]  cpl_current;
  int           jrn_ready_pct;
  int           rep_ready_pct;
  int           rep_allow;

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

  // Link words of one group and epoch, by the clk cycle of their first word and of their commit
  int           watch_group;
  int           watch_epoch [2];
  longint       watch_first [2];
  longint       watch_commit [2];
  longint       commits_seen;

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
      $display("clk cycles %0d, journal words %0d, link words %0d, epochs applied %0d, markers %0d",
               cycle, model.journal_words, model.link_words, model.remote.applied, model.markers);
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

  // clk side: commands, journal words, completions and port checks

  always @(posedge clk) begin
    if (model != null && !finished) begin
      if (!rst_n) clk_reset_edges++;
      else clk_reset_edges = 0;
      if (clk_reset_edges > 0 && (cmd_ready !== 1'b0 || cpl_ready !== 1'b0 || jrn_valid !== 1'b0)) begin
        fail("a clk-domain ready or valid output is not low while rst_n is asserted");
      end

      // command port
      if (cmd_valid && cmd_ready && rst_n) begin
        model.command_accepted(cmd_data);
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

      if (rep_valid && rep_ready && rrst_n && functional) begin
        model.link_word(rep_data, cycle, !rst_n);
        if (rep_data[127:126] == 2'd1 || rep_data[127:126] == 2'd2) commits_seen++;
        if (rep_data[127:126] != 2'd3 && int'(rep_data[83:78]) == watch_group) begin
          for (int k = 0; k < 2; k++) begin
            if (int'(rep_data[85:84]) == watch_epoch[k]) begin
              if (watch_first[k] < 0) watch_first[k] = cycle;
              if (rep_data[127:126] != 2'd0 && watch_commit[k] < 0) watch_commit[k] = cycle;
            end
          end
        end
        if (rep_allow > 0) rep_allow--;
      end else if (armed && rep_stalled && rrst_n && rst_n && (!rep_valid || rep_data != rep_stalled_data)) begin
        fail($sformatf("link word %h withdrawn or changed before it moved", rep_stalled_data));
      end
      rep_stalled      = rep_valid && !rep_ready && rrst_n && rst_n;
      rep_stalled_data = rep_data;
      if (armed && rrst_n && functional && $isunknown(rep_valid)) fail("unknown value on rep_valid after reset");
      if (rep_allow >= 0) begin
        rep_ready_next = functional && rep_allow > 0;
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

  // Waits

  function automatic void set_rates(int jrn_pct, int rep_pct, int delay_min, int delay_max);
    jrn_ready_pct   = jrn_pct;
    rep_ready_pct   = rep_pct;
    rep_allow       = -1;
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

  task automatic expect_outcome(int id, string want, string what);
    if (!model.outcome.exists(id) || model.outcome[id] != want) begin
      fail($sformatf("%s: write %0d was recorded as \"%s\", expected \"%s\"", what, id,
                     model.outcome.exists(id) ? model.outcome[id] : "", want));
    end
  endtask

  function automatic void watch(int g, int first_epoch, int second_epoch);
    watch_group     = g;
    watch_epoch[0]  = first_epoch;
    watch_epoch[1]  = second_epoch;
    watch_first     = '{-1, -1};
    watch_commit    = '{-1, -1};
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

  task automatic power_up();
    longint start;
    #0.1;
    off_edge();
    rst_n  = 1'b0;
    rrst_n = 1'b0;
    model.clk_reset(1'b1);
    model.link_reset();
    fork
      begin
        #(32.0 * clk_period + 0.05);
        off_edge();
        rst_n = 1'b1;
      end
      begin
        #(32.0 * RCLK_PERIOD + 0.05);
        off_edge();
        rrst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk);
        repeat (4) @(posedge rclk);
        armed = 1'b1;
      end
    join
    start = cycle;
    while (cmd_ready !== 1'b1 || model.markers == 0) begin
      @(posedge clk);
      if (cycle - start > 400) fail("cmd_ready or the reset marker not seen within 400 cycles of reset");
    end
  endtask

  // Run: a write that waits for slots while the release table holds two sent epochs.
  // Group 0's epoch of coalesced writes holds most of the store behind a stalled link, and the
  // 32-region write of group 5 finds too few slots. Its store close takes group 1, whose epoch
  // joins group 0's in the table. Once both are sent and scrubbed nothing is closing or pending,
  // but their slots come back with the commits, so the release is still under way and group 2
  // must stay open.

  task automatic test_store_wait(int bulk);
    int     wide;
    int     first;
    int     second;
    int     forced;
    longint words;
    string  want;
    set_rates(100, 100, 2, 8);
    rep_allow = 0;
    for (int i = 0; i < bulk; i++) void'(source.write(0, sector_at(mix.tag_of[0], 8'd40, 0), 16));
    void'(source.close(0));
    void'(source.write(1, sector_at(mix.tag_of[1], 8'd41, 0), 1));
    void'(source.write(2, sector_at(mix.tag_of[2], 8'd42, 0), 1));
    wait_journaled();
    wait_completed();
    cycles(2 * bulk + 400);

    // the wide write waits, and group 1 goes to the table
    forced = model.forced_group.size();
    words  = model.journal_words;
    wide   = source.write(5, sector_at(mix.tag_of[5], 8'd60, 0), 512);
    cycles(1500);
    if (model.journal_words != words) fail("store wait: the 32-region write went on with the store short");

    // the commits come back and free the slots
    rep_allow = -1;
    wait_journaled();
    first  = source.write(1, sector_at(mix.tag_of[1], 8'd44, 0), 1);
    second = source.write(2, sector_at(mix.tag_of[2], 8'd43, 0), 1);
    wait_journaled();
    cycles(200);
    want = "";
    for (int k = 0; k < 32; k++) want = {want, "0N"};
    expect_outcome(wide, want, "store wait");
    expect_outcome(first, "1N", "store wait, group 1 after its store close");
    expect_outcome(second, "0N", "store wait, group 2 with two sent epochs in the table");
    if (model.forced_group.size() - forced != 1 || model.forced_group[forced] != 1) begin
      string seen;
      seen = "";
      for (int i = forced; i < model.forced_group.size(); i++) seen = {seen, $sformatf(" %0d (%s)", model.forced_group[i], model.forced_reason[i])};
      fail($sformatf("store wait: engine closes of groups%s, group 1 alone expected", seen));
    end
    $display("store wait: %0d records of group 0 in the table, the store close took group 1 alone and group 2 stayed in epoch 0",
             bulk);
    drain();
  endtask

  // Epoch A of group 0, open with every completion held: sixteen records in set 160 and six in
  // sets 150 to 155, all six in the one way that group 2 leaves free there. Group 3's busy
  // region lies in that way of set 170, so full writes to it keep the way written back and
  // A's six scrubs wait.
  task automatic held_epoch(output logic [41:0] busy_region);
    logic [29:0] busy_tag;
    busy_tag    = mix.tag_of[3] + 30'(7 * 4099);
    busy_region = sector_at(busy_tag, 170, 0);
    media.hold  = 1'b1;
    for (int i = 0; i < 16; i++) void'(source.write(0, sector_at(mix.tag_of[0], 160, i), 1));

    // seven ways of each set for group 2, and one more record a set that takes no way, so that
    // the same way is left in every set
    for (int s = 0; s < 6; s++) begin
      for (int k = 0; k < 7; k++) void'(source.write(2, sector_at(mix.tag_of[2] + 30'(k * 4099), 8'(150 + s), 0), 1));
      void'(source.write(2, sector_at(mix.tag_of[2], 8'(150 + s), 1), 1));
    end
    for (int s = 0; s < 6; s++) void'(source.write(0, sector_at(mix.tag_of[0] + 30'd5, 8'(150 + s), 0), 4));

    // group 3 puts its busy region in that way of set 170 and leaves one way for group 0
    for (int k = 0; k < 3; k++) void'(source.write(3, sector_at(mix.tag_of[3], 8'(171 + k), 0), 1));
    for (int k = 1; k < 7; k++) void'(source.write(3, sector_at(mix.tag_of[3] + 30'(k * 4099), 170, 0), 1));
    void'(source.write(3, busy_region, 16));
  endtask

  // Run: the next epoch of a group waits for every scrub of the epoch before it.
  // Epoch A of group 0 is released while full writes to the busy region keep its way written
  // back, so A's scrubs wait there. B, the group's next epoch, has all its completions in, but
  // it may go out only once A's closing slot is freed, which needs A's scrubs done. A's place
  // is the count of epochs released since the reset, modulo seven, and the way left free in
  // sets 150 to 155 follows the count of records since the reset, modulo eight.

  task automatic test_scrub_order(int place, int way, int keep, int busy);
    int          pad;
    int          first_epoch;
    longint      hold_end;
    logic [41:0] busy_region;
    if (place < 0 || place > 6) fail($sformatf("+place=%0d is outside 0 to 6", place));
    if (way < 0 || way > 7) fail($sformatf("+way=%0d is outside 0 to 7", way));
    if (keep > 5) fail($sformatf("+keep=%0d is outside 0 to 5", keep));
    set_rates(100, 100, 3, 12);

    // A's place, then the free way
    pad = (place - int'(commits_seen % 7) + 7) % 7;
    for (int i = 0; i < pad; i++) begin
      void'(source.write(9, sector_at(mix.tag_of[9], 8'(221 + i), 0), 1));
      void'(source.close(9));
    end
    wait_journaled();
    wait_released();
    pad = (way + 1 - int'(model.journal_words % 8) + 8) % 8;
    for (int i = 0; i < pad; i++) void'(source.write(10, sector_at(mix.tag_of[10], 220, 0), 16));
    wait_journaled();
    cycles(600);
    first_epoch = model.open_epoch(0);
    held_epoch(busy_region);

    // A closes, B is closed behind it and C is open
    void'(source.close(0));
    void'(source.write(0, sector_at(mix.tag_of[0] + 30'd9, 170, 0), 1));
    void'(source.close(0));
    void'(source.write(0, sector_at(mix.tag_of[0] + 30'd10, 170, 0), 1));
    wait_journaled();
    media.hold = 1'b0;
    media.release_held(2, cycle);
    media.release_held(3, cycle);

    // A and B complete while the busy region is written back in every write cycle
    for (int i = 0; i < 10; i++) void'(source.write(3, busy_region, 16));
    cycles(4);
    watch(0, first_epoch, (first_epoch + 1) % 4);
    media.release_held(0, cycle);
    for (int i = 0; i < busy; i++) void'(source.write(3, busy_region, 16));

    // With keep, a new region of group 2 in each of the other five sets takes A's way there,
    // and its write-back drops A's queued scrub of that set
    if (keep >= 0) begin
      while (watch_commit[0] < 0 && source.items.size() > 0) @(posedge clk);
      if (source.items.size() == 0) fail("scrub order: the writes to the busy region ended before A was sent");
      for (int s = 0; s < 6; s++) begin
        if (s != keep) void'(source.write(2, sector_at(mix.tag_of[2] + 30'(7 * 4099), 8'(150 + s), 0), 1));
      end
      for (int i = 0; i < busy; i++) void'(source.write(3, busy_region, 16));
    end
    while (source.items.size() > 0) @(posedge clk);
    hold_end = cycle;

    if (watch_commit[0] < 0) fail($sformatf("scrub order: epoch A of group 0 not sent within %0d writes to the busy region", busy));
    if (watch_first[1] >= 0) begin
      fail($sformatf("scrub order: epoch B of group 0 reached the link in cycle %0d, %0d cycles after A's commit and before the writes that hold A's scrubs ended in cycle %0d",
                     watch_first[1], watch_first[1] - watch_commit[0], hold_end));
    end
    drain();
    if (watch_first[1] < 0) fail("scrub order: epoch B of group 0 never reached the link");
    $display("scrub order: place %0d, way %0d, %s, A's commit in cycle %0d, writes to the busy region until %0d, B's first word in %0d",
             place, way, keep < 0 ? "six scrubs held" : $sformatf("the scrub of set %0d held alone", 150 + keep),
             watch_commit[0], hold_end, watch_first[1]);
  endtask

  // Watchdog

  initial begin
    longint limit;
    limit = 40000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: run still going after %0d clk cycles", limit));
  end

  // Main

  initial begin
    int place;
    int way;
    int bulk;
    int keep;
    int busy;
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
    commits_seen     = 0;
    watch_group      = -1;

    test  = "store_wait";
    seed  = 1;
    place = 4;
    way   = 5;
    bulk  = 480;
    keep  = -1;
    busy  = 150;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("place=%d", place));
    void'($value$plusargs("way=%d", way));
    void'($value$plusargs("bulk=%d", bulk));
    void'($value$plusargs("keep=%d", keep));
    void'($value$plusargs("busy=%d", busy));
    rng    = new(seed);
    source = new();
    media  = new(rng);
    mix    = new(rng, NUM_GROUPS);
    model  = new(NUM_GROUPS);
    set_rates(100, 100, 2, 8);
    power_up();
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period);
    case (test)
      "store_wait":  test_store_wait(bulk);
      "scrub_order": test_scrub_order(place, way, keep, busy);
      default:       fail($sformatf("unknown test %s", test));
    endcase
    pass();
  end

endmodule
