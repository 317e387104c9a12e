// Port-level testbench of the clock gating: quiet closes, resets and MBIST behind a stalled link
`timescale 1ns/1ps

module gating_tb;

  import journal_model::*;
  import bench_traffic::*;

  localparam int  NUM_GROUPS  = 48;
  localparam real RCLK_PERIOD = 1.28;
  localparam int  FIFO_WORDS  = 8;
  localparam int  MBIST_LIMIT = 3000;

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
  int unsigned  seed;
  JournalModel  model;
  Rng           rng;
  CommandSource source;
  MediaPath     media;
  TrafficMix    mix;
  bit           armed;
  bit           functional;
  bit           finished;
  bit           passed;
  bit           traffic_on;

  bit           cmd_offer;
  bit           cpl_offer;
  logic [31:0]  cpl_current;
  bit           cpl_drop;
  int           jrn_ready_pct;
  int           rep_ready_pct;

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
  bit           held_valid;
  logic [127:0] held_word;
  logic [127:0] last_journal;

  // Quiet ports and the wake-up probe. The gate census of the own checks reads these, and
  // hold_finish lets it print its verdict after the bench has ended.
  longint       quiet_since;
  int           idle_after;
  bit           idle_window;
  int           idle_windows;
  bit           probe_pending;
  bit           probe_waiting;
  longint       probe_accept;
  int           probe_latency;
  int           worst_latency;
  int           probes;
  bit           hold_finish;

  // End of run

  task automatic fail(string text);
    if (!finished) begin
      finished = 1'b1;
      passed   = 1'b0;
      $display("BENCH FAIL: %s (test %s, clk cycle %0d)", text, test, cycle);
      $error("%s", text);
      if (!hold_finish) $finish;
    end
  endtask

  task automatic pass();
    if (model.error_count > 0) fail(model.first_error);
    if (!finished) begin
      $display("clk cycles %0d, journal words %0d, link words %0d, epochs applied %0d, repeats dropped %0d, partial epochs dropped %0d, markers %0d",
               cycle, model.journal_words, model.link_words, model.remote.applied, model.remote.repeats,
               model.remote.dropped_partials, model.markers);
      finished = 1'b1;
      passed   = 1'b1;
      $display("BENCH PASS");
      if (!hold_finish) $finish;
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
    rclk_edge_time = -1.0;
    #0.411;
    forever begin
      #(RCLK_PERIOD / 2.0);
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
      if (mbist_en) mbist_edges++;
      else mbist_edges = 0;
      if (mbist_edges == 1) mbist_sample_time = $realtime;

      if (clk_reset_edges > 0 && (cmd_ready !== 1'b0 || cpl_ready !== 1'b0 || jrn_valid !== 1'b0)) begin
        fail("a clk-domain ready or valid output is not low while rst_n is asserted");
      end
      if (armed && mbist_edges > 1 && ((cmd_valid && cmd_ready) || (cpl_valid && cpl_ready) || (jrn_valid && jrn_ready))) begin
        fail("a clk-domain word moved after mbist_en was sampled high");
      end

      if (cmd_valid || cpl_valid || jrn_valid || rep_valid || !rst_n || !rrst_n || mbist_en) quiet_since = cycle;

      // command port
      if (cmd_valid && cmd_ready && rst_n) begin
        model.command_accepted(cmd_data);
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
        last_journal = jrn_data;
        model.journal_word(jrn_data, cycle);
        media.journal_taken(jrn_data, cycle);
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

      // outputs after reset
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

  // rclk side: the link and the remote site

  always @(posedge rclk) begin
    if (model != null && !finished) begin
      if (!rrst_n) rclk_reset_edges++;
      else rclk_reset_edges = 0;
      if (mbist_en && mbist_edges > 0 && $realtime > mbist_sample_time) rclk_mbist_edges++;
      else if (!mbist_en) rclk_mbist_edges = 0;

      if (rclk_reset_edges > 0 && rep_valid !== 1'b0) fail("rep_valid not low while rrst_n is asserted");
      if (armed && rclk_mbist_edges > 3 && rep_valid && rep_ready) fail("link word moved more than three rclk cycles into MBIST");

      // The word on the port when rst_n fell is held until it moves, since the source of a
      // stream never withdraws a word, so it may move after the reset and before the marker.
      if (rep_valid && rep_ready && rrst_n && functional) begin
        model.link_word(rep_data, cycle, !rst_n || mbist_en || (held_valid && model.need_marker && rep_data == held_word));
        held_valid = 1'b0;
      end else if (armed && rep_stalled && rrst_n && rst_n && !mbist_en && (!rep_valid || rep_data != rep_stalled_data)) begin
        fail($sformatf("link word %h withdrawn or changed before it moved", rep_stalled_data));
      end
      rep_stalled      = rep_valid && !rep_ready && rrst_n && rst_n && !mbist_en;
      rep_stalled_data = rep_data;
      if (armed && rrst_n && !mbist_en && functional && $isunknown(rep_valid)) fail("unknown value on rep_valid after reset");
      rep_ready_next = functional && (rep_ready_pct >= 100 || rng.chance(rep_ready_pct));
      if (model.error_count > 0) fail(model.first_error);
    end
  end

  // Control outputs and the data of valid words are never unknown once the first reset has
  // acted (test_mode low)
  always @(negedge clk) begin
    if (armed && !finished && !test_mode) begin
      if ($isunknown({cmd_ready, cpl_ready, jrn_valid, err_status, mbist_done, mbist_fail})) begin
        fail($sformatf("unknown control output: cmd_ready %b, cpl_ready %b, jrn_valid %b, err_status %b, mbist_done %b, mbist_fail %b",
                       cmd_ready, cpl_ready, jrn_valid, err_status, mbist_done, mbist_fail));
      end
      if (jrn_valid === 1'b1 && $isunknown(jrn_data)) fail($sformatf("journal word %h with unknown bits", jrn_data));
    end
  end

  always @(negedge rclk) begin
    if (armed && !finished && !test_mode && rrst_n) begin
      if ($isunknown(rep_valid)) fail("unknown value on rep_valid");
      if (rep_valid === 1'b1 && $isunknown(rep_data)) fail($sformatf("link word %h with unknown bits", rep_data));
    end
  end

  // Waits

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

  function automatic int completions_due();
    int count;
    count = 0;
    foreach (media.items[i]) begin
      if (!media.items[i].held) count++;
    end
    return count;
  endfunction

  // Every completion not held back has been taken
  task automatic wait_completed(int limit = 2000);
    longint start;
    start = cycle;
    while (cpl_valid || completions_due() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("completions not taken within %0d cycles", limit));
    end
  endtask

  // No word offered or moving on any port for the given number of cycles
  task automatic wait_quiet(int quiet, int limit = 20000);
    longint start;
    start = cycle;
    while (cycle - quiet_since < quiet) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("ports not quiet for %0d cycles within %0d cycles", quiet, limit));
    end
  endtask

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
    cycles(24);
    if (err_status !== model.err_expected) fail($sformatf("err_status %b, expected %b", err_status, model.err_expected));
    model.err_recent_clear = '0;
  endtask

  task automatic traffic();
    while (traffic_on && !finished) begin
      @(posedge clk);
      if (traffic_on && source.items.size() < 3) mix.next(source);
    end
  endtask

  task automatic run_traffic(int length);
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    cycles(length);
    traffic_on = 1'b0;
  endtask

  // Idle engine: after idle_after quiet cycles, a window in which the census of the own
  // checks expects every gate closed
  task automatic idle_census(int length);
    wait_quiet(idle_after);
    idle_window = 1'b1;
    idle_windows++;
    repeat (length) begin
      @(posedge clk);
      if (cycle - quiet_since < idle_after + 1) fail("a port moved in the idle window");
    end
    idle_window = 1'b0;
  endtask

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

  task automatic pulse_reset(bit clk_side, bit link_side);
    off_edge();
    if (clk_side) begin
      rst_n = 1'b0;
      held_valid = rep_valid === 1'b1 && !link_side;
      held_word  = rep_data;
      model.clk_reset(link_side);
      if (link_side) cpl_drop = 1'b1;
    end
    if (link_side) begin
      rrst_n = 1'b0;
      model.link_reset();
    end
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
        armed = !test_mode;
      end
    join
    if (!mbist_en && !test_mode) wait_ready();
  endtask

  // MBIST run from the current state, then both resets with mbist_en falling inside them.
  // With a phase given, the link restarts lead cycles before the edge that samples mbist_en,
  // and that edge follows the last rclk edge by phase to phase + 0.17 ns. Successive clk edges
  // step back by 0.169 ns against rclk, so one edge in eight falls in that range.
  task automatic run_mbist(string what, real phase = -1.0, int lead = 0);
    real    since;
    if (phase < 0.0) begin
      @(posedge clk);
      #(0.2 * clk_period);
    end else begin
      for (int tries = 0; tries <= 40; tries++) begin
        @(posedge clk);
        #(0.2 * clk_period);
        since = clk_edge_time + (lead + 1) * clk_period - rclk_edge_time;
        since = since - RCLK_PERIOD * $floor(since / RCLK_PERIOD);
        if (since >= phase && since < phase + 0.17) break;
        if (tries == 40) fail($sformatf("%s: no clk edge %0.2f ns after an rclk edge", what, phase));
      end
      $display("%s: mbist_en sampled %0.3f ns after an rclk edge, link restarted %0d cycles before", what, since, lead);
      rep_ready_pct = 100;
      repeat (lead) @(posedge clk);
      #(0.2 * clk_period);
    end
    mbist_en = 1'b1;
    finish_mbist(what);
  endtask

  // The rest of an MBIST run: mbist_done, the fail bits, and both resets, with mbist_en falling
  // inside them or, with reset_in_hold, only after they have ended
  task automatic finish_mbist(string what, bit reset_in_hold = 1'b0);
    longint start;
    start = cycle;
    while (mbist_done !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > MBIST_LIMIT) fail($sformatf("%s: mbist_done not high within %0d cycles", what, MBIST_LIMIT));
    end
    $display("%s: mbist_done after %0d cycles, mbist_fail %b", what, cycle - start, mbist_fail);
    repeat (50) begin
      @(posedge clk);
      if (mbist_done !== 1'b1) fail($sformatf("%s: mbist_done fell while mbist_en was high", what));
      if (mbist_fail !== 14'h0) fail($sformatf("%s: mbist_fail %b with no fault planted", what, mbist_fail));
    end

    if (reset_in_hold) begin
      pulse_reset(1'b1, 1'b1);
      cycles(20);
      off_edge();
      mbist_en = 1'b0;
    end else begin
      functional = 1'b0;
      off_edge();
      rst_n  = 1'b0;
      rrst_n = 1'b0;
      model.clk_reset(1'b1);
      model.link_reset();
      cpl_drop = 1'b1;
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
    end
    cycles(10);
    if (mbist_done !== 1'b0) fail($sformatf("%s: mbist_done still high after mbist_en fell", what));
    wait_ready();
  endtask

  // An epoch of more live records than the link FIFO holds, completed behind a link held
  // off, so that the FIFO is full and the release waits with words still to send
  task automatic stall_link(int g, int step, int extra);
    int records;
    longint start;
    rep_ready_pct = 0;
    records = FIFO_WORDS + extra;
    for (int i = 0; i < records; i++) begin
      void'(source.write(g, sector_at(mix.tag_of[g], 8'(3 * i + step), i % 16), 1 + i % 3));
    end
    void'(source.close(g));
    void'(source.write((g + 5) % NUM_GROUPS, sector_at(mix.tag_of[(g + 5) % NUM_GROUPS], 8'(step), 0), 4));
    void'(source.close((g + 5) % NUM_GROUPS));
    wait_journaled();
    wait_completed();
    cycles(80);
    start = cycle;
    while (rep_valid !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 200) fail("no link word on offer behind the stalled link");
    end
    if (model.released()) fail("the stalled epochs are already replicated");
  endtask

  // Run: a close whose last completion comes after a quiet spell

  task automatic test_close_quiet();
    int applied;
    int quiet;
    int g;
    int other;
    set_rates(100, 100, 2, 8, 1'b0);
    mix.profile(8, 16, 0, 0, 0, 0);

    for (int round = 0; round < 16; round++) begin
      int records;
      g       = (round * 13 + 4) % NUM_GROUPS;
      other   = (g + 11) % NUM_GROUPS;
      records = 2 + round % 7;
      quiet   = 60 + 40 * (round % 6);
      applied = model.remote.applied;

      // an epoch of another group is picked and freed first, so that a stale closing-list
      // read would name its chain
      for (int i = 0; i < 3; i++) void'(source.write(other, sector_at(mix.tag_of[other], 8'(40 + round), 4 * i), 4));
      void'(source.close(other));
      wait_journaled();

      // the epoch under test: new, added and coalesced records, the last completion held
      for (int i = 0; i < records; i++) begin
        void'(source.write(g, sector_at(mix.tag_of[g], 8'(round + 16 * i), i % 4), 2 + i % 3));
      end
      if (round % 3 == 1) void'(source.write(g, sector_at(mix.tag_of[g], 8'(round), 0), 16));
      wait_journaled();
      wait_completed();
      media.hold = 1'b1;
      void'(source.write(g, sector_at(mix.tag_of[g], 8'(round + 200), 5), 3));
      wait_journaled();
      media.hold = 1'b0;
      if (round % 4 == 2) begin
        // closed by a partly overlapping write instead of a packet
        void'(source.write(g, sector_at(mix.tag_of[g], 8'(round + 200), 6), 4));
      end else begin
        void'(source.close(g));
      end
      wait_journaled();
      wait_completed();
      wait_quiet(quiet);
      if (model.group_released(g)) fail($sformatf("round %0d: group %0d released before its last completion", round, g));

      media.release_held(g, cycle);
      wait_released(3000);
      if (model.remote.applied < applied + 2) begin
        fail($sformatf("round %0d: %0d epochs applied, at least 2 expected", round, model.remote.applied - applied));
      end
      $display("quiet close %0d: group %0d, %0d records, last completion after %0d quiet cycles, %0d epochs applied",
               round, g, records + 1 + (round % 3 == 1), quiet, model.remote.applied - applied);
      if (round % 4 == 2) drain();
    end
    drain();
  endtask

  // Run: rst_n with a full link FIFO and a stalled link; the link restarts at a swept offset

  task automatic test_reset_stall();
    int offsets[10] = '{0, 1, 2, 3, 4, 5, 6, 8, 12, 60};
    set_rates(100, 100, 2, 8, 1'b0);
    for (int step = 0; step < 20; step++) begin
      int g;
      int dropped;
      g       = (step * 17 + 2) % NUM_GROUPS;
      dropped = model.remote.dropped_partials;
      stall_link(g, step, 1 + step % 9);
      #(0.09 * (step % 10) * clk_period);
      fork
        pulse_reset(1'b1, 1'b0);
        begin
          wait (rst_n === 1'b0);
          repeat (offsets[step % 10]) @(posedge rclk);
          #(0.05 * step);
          rep_ready_pct = 100;
        end
      join
      wait_ready();
      void'(source.write(g, sector_at(mix.tag_of[g], 8'(step + 100), 0), 2));
      void'(source.close(g));
      drain();
      $display("reset with a stalled link, step %0d: link restarted %0d rclk cycles into the reset, %0d partial epochs dropped at the marker",
               step, offsets[step % 10], model.remote.dropped_partials - dropped);
    end
  endtask

  // Run: the MBIST hold with a full link FIFO and a stalled link. In most steps the link
  // restarts just before the hold, at a swept rclk phase, so that the first rclk cycles of the
  // hold may still read FIFO words. With one record more than the FIFO holds, the word that
  // waits at the FIFO is the epoch's last record with its commit.
  task automatic test_mbist_stall();
    real phases[10] = '{0.0, 0.04, 0.08, 0.12, 0.0, 0.3, 0.6, 0.9, -1.0, -1.0};
    int  leads[10]  = '{3, 3, 3, 2, 2, 3, 3, 3, 2, 40};
    int  extras[10] = '{1, 1, 1, 1, 4, 1, 1, 1, 1, 3};
    set_rates(100, 100, 2, 8, 1'b0);
    for (int step = 0; step < 10; step++) begin
      int    g;
      int    dropped;
      string what;
      g       = (step * 19 + 7) % NUM_GROUPS;
      dropped = model.remote.dropped_partials;
      what    = $sformatf("MBIST with a stalled link, step %0d", step);
      stall_link(g, step, extras[step]);
      if (phases[step] >= 0.0) begin
        run_mbist(what, phases[step], leads[step]);
      end else begin
        // the link restarts only after the edge that samples mbist_en
        fork
          run_mbist(what);
          begin
            wait (mbist_en === 1'b1);
            repeat (leads[step]) @(posedge rclk);
            rep_ready_pct = 100;
          end
        join
      end
      void'(source.write(g, sector_at(mix.tag_of[g], 8'(step + 100), 0), 2));
      void'(source.close(g));
      drain();
      $display("%s: %0d partial epochs dropped at the marker", what, model.remote.dropped_partials - dropped);
    end
  endtask

  // Run: traffic, MBIST, reset, traffic

  task automatic test_mbist_cycle();
    longint words;
    int applied;
    set_rates(80, 70, 2, 40, 1'b1);
    mix.profile(8, 40, 8, 2, 1, 2);
    for (int turn = 0; turn < 2; turn++) begin
      run_traffic(1500);
      if (turn == 1) drain();
      run_mbist($sformatf("MBIST %0s", turn == 0 ? "in traffic" : "from idle"));
      words   = model.journal_words;
      applied = model.remote.applied;
      set_rates(80, 70, 2, 40, 1'b1);
      run_traffic(1500);
      drain();
      if (model.journal_words - words < 50 || model.remote.applied - applied < 5) begin
        fail($sformatf("after MBIST: %0d journal words and %0d epochs applied", model.journal_words - words,
                       model.remote.applied - applied));
      end
      $display("after MBIST %0d: %0d journal words, %0d epochs applied", turn, model.journal_words - words,
               model.remote.applied - applied);
    end
  endtask

  // Traffic over many groups, a full store with the closes that it forces, and a drain
  task automatic workload();
    set_rates(70, 60, 1, 80, 1'b1);
    mix.profile(12, 64, 6, 3, 1, 2);
    run_traffic(1500);
    set_rates(90, 80, 1, 30, 1'b1);
    mix.profile(8, 16, 0, 0, 0, 0);
    foreach (mix.pool[i]) void'(source.setup(mix.pool[i], 1'b1, 0));
    media.hold = 1'b1;
    mix.fill   = 1'b1;
    run_traffic(2500);
    mix.fill   = 1'b0;
    media.hold = 1'b0;
    media.release_held(-1, cycle);
    drain();
  endtask

  // Run: start from power-up (+start=plain), with mbist_en high from power-up (+start=mbist),
  // or with mbist_en high while test_mode falls after a reset in scan mode (+start=scan)
  task automatic test_start(string start_kind);
    longint applied;
    if (start_kind == "scan") begin
      cycles(50);
      off_edge();
      test_mode  = 1'b0;
      armed      = 1'b1;
      functional = 1'b1;
    end
    if (start_kind != "plain") finish_mbist($sformatf("MBIST from %s", start_kind == "scan" ? "scan mode" : "power-up"), 1'b1);
    applied = model.remote.applied;
    workload();
    $display("start %s: %0d journal words, %0d epochs applied, %0d closes forced", start_kind, model.journal_words,
             model.remote.applied - applied, model.forced_group.size());
    if (model.remote.applied - applied < 20) fail($sformatf("only %0d epochs applied after the start", model.remote.applied - applied));
  endtask

  // Records of two other groups in new regions, one set each, until the last journal word
  // names slot last. Slots are taken lowest first and none is freed meanwhile.
  task automatic fill_slots(int current, int last, int first_group);
    for (int i = 0; i < last - current; i++) begin
      int f;
      f = first_group + i / 255;
      void'(source.write(f, sector_at(mix.tag_of[f], 8'(1 + i % 255), 0), 1));
    end
    wait_journaled();
    if (int'(last_journal[94:86]) != last) fail($sformatf("filled up to slot %0d, not %0d", last_journal[94:86], last));
  endtask

  // Run: a record stops owning its scoreboard entry while no other slot of its bank of 16
  // changes, and its owns flag must clear. Record A (slot target) is added to by B of the same
  // epoch, which takes over the entry. The epoch closes and waits for B's completion while C,
  // of another group, takes the entry's way, the only one left in the set. If A still owned the
  // entry when the epoch is released, the release would scrub C's entry, and D, which adds to
  // C's region, would be journaled as new.
  task automatic test_displace(int target);
    int g;
    int h;
    int id;
    int bank_end;
    int displacing;
    g        = 9;
    h        = 10;
    bank_end = (target / 16) * 16 + 15;
    set_rates(100, 100, 2, 8, 1'b0);
    if (target < 8) fail($sformatf("slot %0d leaves no room for the seven entries before it", target));

    // seven ways of set 0 taken by open epochs of other groups, then A
    fill_slots(-1, target - 8, 16);
    for (int i = 0; i < 7; i++) void'(source.write(30 + i, sector_at(mix.tag_of[30 + i], 8'd0, 0), 1));
    void'(source.write(g, sector_at(mix.tag_of[g], 8'd0, 0), 4));
    wait_journaled();
    if (int'(last_journal[94:86]) != target) fail($sformatf("record A went to slot %0d, not %0d", last_journal[94:86], target));
    if (bank_end > target) fill_slots(target, bank_end, 24);

    // B adds to A's entry, from outside A's bank, and its epoch closes with B's completion held
    media.hold = 1'b1;
    void'(source.write(g, sector_at(mix.tag_of[g], 8'd0, 8), 4));
    wait_journaled();
    media.hold = 1'b0;
    displacing = int'(last_journal[94:86]);
    if (displacing / 16 == target / 16) fail($sformatf("record B went to slot %0d, in the bank of slot %0d", displacing, target));
    void'(source.close(g));
    wait_journaled();

    // C takes the closed epoch's way, then the epoch is released
    void'(source.write(h, sector_at(mix.tag_of[h], 8'd0, 0), 4));
    wait_journaled();
    wait_completed();
    media.release_held(g, cycle);
    wait_released();
    cycles(100);

    id = source.write(h, sector_at(mix.tag_of[h], 8'd0, 8), 2);
    wait_journaled();
    if (model.outcome[id] != "0A") fail($sformatf("D was recorded as \"%s\", expected \"0A\"", model.outcome[id]));
    $display("displace: record A in slot %0d gave up its entry to B in slot %0d with its bank quiet, and D added to C's entry",
             target, displacing);
    drain();
  endtask

  // Run: a write-back to the set of a scrub still queued in way 4 must cancel that scrub, at
  // every place of the queue. Ways are taken from a start that steps with every write-back, so
  // the fifth record of every eight lands in way 4. Records A of group 9 are placed in way 4 of
  // eight sets whose other ways hold open epochs of other groups. Their epoch is released while
  // coalescing writes to a region whose entry also lies in way 4 keep that way written in every
  // cycle that a scrub could use, so the eight scrubs fill the queue and wait. Writes B of the
  // group's next epoch then take the same eight entries, the only free way of each set. A scrub
  // that still went ahead would clear B's entry, and the full write C that follows would be
  // journaled as new instead of coalescing B.
  task automatic test_scrub_cancel(int first_set, int stream_set, int length);
    int g;
    int h;
    int first_b;
    int c_ids[8];
    int applied;
    longint start;
    longint applied_at;
    longint journaled_at;
    g = 9;
    h = 11;
    set_rates(100, 100, 2, 8, 1'b0);

    // per set: ways 0 to 3 and 5 to 7 for groups 30 to 36, A in way 4, every completion held
    media.hold = 1'b1;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 4; i++) void'(source.write(30 + i, sector_at(mix.tag_of[30 + i], 8'(first_set + k), 0), 1));
      void'(source.write(g, sector_at(mix.tag_of[g], 8'(first_set + k), 0), 4));
      for (int i = 4; i < 7; i++) void'(source.write(30 + i, sector_at(mix.tag_of[30 + i], 8'(first_set + k), 0), 1));
    end

    // the stream's region in way 4 of another set
    for (int i = 0; i < 4; i++) void'(source.write(37 + i, sector_at(mix.tag_of[37 + i], 8'(stream_set), 0), 1));
    void'(source.write(h, sector_at(mix.tag_of[h], 8'(stream_set), 0), 16));
    void'(source.close(g));
    wait_journaled();
    media.hold = 1'b0;
    for (int f = 30; f < 41; f++) media.release_held(f, cycle);
    media.release_held(h, cycle);
    wait_completed();

    // A's completions go back once the stream has started. The eight B come in the middle of
    // the stream, and A's epoch must reach the link before the first B is journaled.
    applied = model.remote.applied;
    for (int i = 0; i < length; i++) void'(source.write(h, sector_at(mix.tag_of[h], 8'(stream_set), 0), 16));
    first_b = source.count;
    for (int k = 0; k < 8; k++) void'(source.write(g, sector_at(mix.tag_of[g], 8'(first_set + k), 0), 4));
    for (int i = 0; i < length / 2; i++) void'(source.write(h, sector_at(mix.tag_of[h], 8'(stream_set), 0), 16));
    while (cmd_valid !== 1'b1) @(posedge clk);
    media.release_held(g, cycle);
    start        = cycle;
    applied_at   = -1;
    journaled_at = -1;
    while (source.items.size() > 0 || !model.journaled()) begin
      @(posedge clk);
      if (applied_at < 0 && model.remote.applied > applied) applied_at = cycle;
      if (journaled_at < 0 && model.outcome.exists(first_b) && model.outcome[first_b] != "") journaled_at = cycle;
      if (cycle - start > 2000) fail("stream not journaled within 2000 cycles");
    end
    if (applied_at < 0 || applied_at >= journaled_at) begin
      fail($sformatf("A's epoch applied at clk cycle %0d, the first B journaled at %0d", applied_at, journaled_at));
    end
    cycles(40);

    // each C covers its B and must coalesce it
    for (int k = 0; k < 8; k++) c_ids[k] = source.write(g, sector_at(mix.tag_of[g], 8'(first_set + k), 0), 16);
    wait_journaled();
    foreach (c_ids[k]) begin
      if (model.outcome[c_ids[k]] != "1C") begin
        fail($sformatf("C of set %0d was recorded as \"%s\", expected \"1C\"", first_set + k, model.outcome[c_ids[k]]));
      end
    end
    $display("scrub cancel: 8 scrubs of way 4 held by a stream of %0d writes, A's epoch applied %0d cycles before the first B, every C coalesced",
             length * 3 / 2, journaled_at - applied_at);
    drain();
  endtask

  // Run: a scrub pushed in the cycle of a write-back to another set of its way must stay live,
  // at each of the eight places of way 4's queue. Four sets S have every way but way 4 held by
  // open epochs of other groups, and way 4 of each set S + 64, which differs from S in bit 6
  // only, holds a region of group 11. Each round writes record A of group 9 to the set S of the
  // group's open epoch value and record Y to the set 64 above, then releases the epoch while a
  // stream of full writes to group 11's region keeps that set written. A is the round's only
  // record in way 4, so round r pushes its scrub at place r mod 8. The walk reads Y first, and
  // A's scrub meets a write-back only if A is read in the next cycle, when its bank of the store
  // must not be taking a stream record. The stream's records alternate banks, so every place is
  // run twice, the second time with A's completions released one stream write later. A scrub
  // taken as cancelled at its push leaves A's entry behind, and A of the round four epochs
  // later would coalesce it.
  task automatic test_scrub_push(int first_set, int length);
    int     g;
    int     h;
    int     epoch;
    int     record_set;
    int     id;
    int     stream_last;
    int     applied;
    int     margin;
    longint start;
    longint applied_at;
    longint journaled_at;
    g      = 9;
    h      = 11;
    margin = -1;
    set_rates(100, 100, 2, 8, 1'b0);

    // ways 0 to 3 and 5 to 7 of each set S for groups 30 to 36. Group 33's second write takes
    // no way but steps the rotating start past way 4.
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) void'(source.write(30 + i, sector_at(mix.tag_of[30 + i], 8'(first_set + k), 0), 1));
      void'(source.write(33, sector_at(mix.tag_of[33], 8'(first_set + k), 0), 1));
      for (int i = 4; i < 7; i++) void'(source.write(30 + i, sector_at(mix.tag_of[30 + i], 8'(first_set + k), 0), 1));
    end

    // ways 0 to 3 of each set S + 64 for groups 37 to 40 and group 11 in way 4
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) void'(source.write(37 + i, sector_at(mix.tag_of[37 + i], 8'(first_set + 64 + k), 0), 1));
      void'(source.write(h, sector_at(mix.tag_of[h], 8'(first_set + 64 + k), 0), 16));
      for (int i = 0; i < 3; i++) void'(source.write(40, sector_at(mix.tag_of[40], 8'(first_set + 64 + k), 0), 1));
    end
    wait_journaled();

    // two rounds at each place, then four that only write A
    for (int round = 0; round < 20; round++) begin
      epoch      = model.open_epoch(g);
      record_set = first_set + epoch;
      media.hold = 1'b1;
      id = source.write(g, sector_at(mix.tag_of[g], 8'(record_set), 0), 4);
      if (round < 16) void'(source.write(g, sector_at(mix.tag_of[g], 8'(record_set + 64), 0), 4));
      void'(source.close(g));
      wait_journaled();
      media.hold = 1'b0;
      if (model.outcome[id] != $sformatf("%0dN", epoch)) begin
        fail($sformatf("round %0d: A of set %0d was recorded as \"%s\", expected \"%0dN\"", round, record_set,
                       model.outcome[id], epoch));
      end

      // the walk must come while the stream still writes
      if (round < 16) begin
        applied = model.remote.applied;
        for (int i = 0; i < length; i++) stream_last = source.write(h, sector_at(mix.tag_of[h], 8'(record_set + 64), 0), 16);
        while (cmd_valid !== 1'b1) @(posedge clk);
        if (round >= 8) cycles(2);
        media.release_held(g, cycle);
        start        = cycle;
        applied_at   = -1;
        journaled_at = -1;
        while (journaled_at < 0) begin
          @(posedge clk);
          if (applied_at < 0 && model.remote.applied > applied) applied_at = cycle;
          if (model.outcome.exists(stream_last) && model.outcome[stream_last] != "") journaled_at = cycle;
          if (cycle - start > 400) fail("stream not journaled within 400 cycles");
        end
        if (applied_at < 0) fail($sformatf("round %0d: A's epoch not applied before the stream's last write was journaled", round));
        if (margin < 0 || journaled_at - applied_at < margin) margin = int'(journaled_at - applied_at);
      end else begin
        media.release_held(g, cycle);
      end
      wait_released();
    end
    $display("scrub push: two rounds at each place of way 4's queue, each A's epoch applied %0d or more cycles before its stream ended, every A new",
             margin);
    drain();
  endtask

  // Run: a dead record's live flag must stay clear while the slot 16 above it is written, as
  // the two slots differ only in bit 4 of the slot number. Record A (slot target) is killed by
  // C, a full write to its region in the same epoch, and records of other groups then fill the
  // store up to slot target + 16. If A's flag came back, the release would send A on the link.
  task automatic test_store_written(int target);
    int g;
    int id;
    g = 9;
    set_rates(100, 100, 2, 8, 1'b0);
    if (target > 495) fail($sformatf("slot %0d leaves no slot 16 above it", target));

    // A, then C over the whole region
    if (target > 0) fill_slots(-1, target - 1, 16);
    void'(source.write(g, sector_at(mix.tag_of[g], 8'd0, 0), 4));
    wait_journaled();
    if (int'(last_journal[94:86]) != target) fail($sformatf("record A went to slot %0d, not %0d", last_journal[94:86], target));
    id = source.write(g, sector_at(mix.tag_of[g], 8'd0, 0), 16);
    wait_journaled();
    if (model.outcome[id] != "0C") fail($sformatf("C was recorded as \"%s\", expected \"0C\"", model.outcome[id]));
    cycles(10);

    // the slots above, then the release of A's epoch
    fill_slots(target + 1, target + 16, 24);
    void'(source.close(g));
    wait_journaled();
    wait_released();
    $display("store written: record A in slot %0d stayed dead while slot %0d was written, and its epoch went out with C alone",
             target, target + 16);
    drain();
  endtask

  // Run: a record that no write-back displaced still owns its entry at release, so the entry is
  // scrubbed before the group's epoch comes round to the same value. Record A takes sectors 4
  // to 11 of its region in slot target, which by default is slot 0, the pointer of every empty
  // entry. B then writes the whole region below and sectors 0 to 7 of A's region. B's probe
  // pass hits A's entry, so the hit pointer names A with no write-back behind it, and the
  // partial overlap closes epoch 0 first, so that both of B's regions are new in epoch 1 and A
  // keeps its entry. Epochs 0 to 3 are released in turn, and C then writes sectors 0 to 3 of
  // A's region in the reopened epoch 0. If A's owns flag had cleared early, its entry would
  // still be there and C would be journaled as added to A.
  task automatic test_epoch_wrap(int target);
    int g;
    int id;
    logic [41:0] a_lba;
    g     = 9;
    a_lba = sector_at(mix.tag_of[g], 8'd0, 4);
    set_rates(100, 100, 2, 8, 1'b0);

    // A alone in epoch 0
    if (target > 0) fill_slots(-1, target - 1, 16);
    void'(source.write(g, a_lba, 8));
    wait_journaled();
    if (int'(last_journal[94:86]) != target || int'(last_journal[85:84]) != 0) begin
      fail($sformatf("record A went to slot %0d in epoch %0d, not slot %0d in epoch 0", last_journal[94:86],
                     last_journal[85:84], target));
    end

    // B starts 16 sectors below A's region, so its probe meets A's entry
    id = source.write(g, a_lba - 42'd20, 24);
    wait_journaled();
    if (model.outcome[id] != "1N1N") fail($sformatf("B was recorded as \"%s\", expected \"1N1N\"", model.outcome[id]));
    wait_released();

    // epoch 1 holds B, epochs 2 and 3 one record each
    void'(source.close(g));
    wait_journaled();
    wait_released();
    for (int epoch = 2; epoch < 4; epoch++) begin
      void'(source.write(g, sector_at(mix.tag_of[g], 8'(epoch), 0), 4));
      void'(source.close(g));
      wait_journaled();
      wait_released();
    end
    cycles(20);

    id = source.write(g, sector_at(mix.tag_of[g], 8'd0, 0), 4);
    wait_journaled();
    if (model.outcome[id] != "0N") fail($sformatf("C was recorded as \"%s\", expected \"0N\"", model.outcome[id]));
    $display("epoch wrap: record A in slot %0d kept its entry through the probe that hit it, was scrubbed at its release, and C in the same region four epochs on was journaled as new",
             target);
    drain();
  endtask

  // Run: a set-up packet loads the enable of its own group only. Each group in turn is
  // disabled, with a write to it that must be dropped and a write to the next group that must
  // be journaled, and is then enabled again and written. Every write opens its own set.
  task automatic test_group_enable();
    int dropped;
    int journaled;
    dropped   = 0;
    journaled = 0;
    set_rates(100, 100, 2, 8, 1'b0);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      int next;
      next = (g + 1) % NUM_GROUPS;
      void'(source.setup(g, 1'b0, 0));
      void'(source.write(g, sector_at(mix.tag_of[g], 8'(3 * g), 0), 1));
      void'(source.write(next, sector_at(mix.tag_of[next], 8'(3 * g + 1), 0), 1));
      void'(source.setup(g, 1'b1, 0));
      void'(source.write(g, sector_at(mix.tag_of[g], 8'(3 * g + 2), 0), 1));
    end
    wait_journaled();
    foreach (model.outcome[id]) begin
      if (model.outcome[id] == "dropped") dropped++;
      else if (model.outcome[id] != "") journaled++;
    end
    if (dropped != NUM_GROUPS || journaled != 2 * NUM_GROUPS) begin
      fail($sformatf("%0d writes dropped and %0d journaled, expected %0d and %0d", dropped, journaled, NUM_GROUPS,
                     2 * NUM_GROUPS));
    end
    if (err_status !== 8'h02) fail($sformatf("err_status %b after the writes to disabled groups, expected 00000010", err_status));
    void'(source.clear(8'h02));
    $display("group enable: %0d groups disabled and enabled again, %0d writes dropped and %0d journaled", NUM_GROUPS,
             dropped, journaled);
    drain();
  endtask

  // Run: busy and idle phases for the gate census of the own checks

  task automatic test_intent();
    set_rates(70, 60, 1, 80, 1'b1);
    mix.profile(12, 64, 6, 3, 1, 2);
    run_traffic(3000);
    drain();
    idle_census(400);

    // a full store, closes forced by it, and a burst at full rate
    set_rates(90, 80, 1, 30, 1'b1);
    mix.profile(8, 16, 0, 0, 0, 0);
    foreach (mix.pool[i]) void'(source.setup(mix.pool[i], 1'b1, 0));
    media.hold = 1'b1;
    mix.fill   = 1'b1;
    run_traffic(2500);
    mix.fill   = 1'b0;
    media.hold = 1'b0;
    media.release_held(-1, cycle);
    set_rates(100, 100, 1, 6, 1'b1);
    mix.profile(NUM_GROUPS, 1, 0, 0, 0, 0);
    run_traffic(1500);
    drain();
    idle_census(200);

    // MBIST in traffic, then resets of either domain and of both in traffic
    set_rates(70, 60, 1, 80, 1'b1);
    mix.profile(12, 64, 6, 3, 1, 2);
    run_traffic(800);
    run_mbist("MBIST in traffic");
    run_traffic(800);
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    pulse_reset(1'b1, 1'b0);
    cycles(700);
    pulse_reset(1'b0, 1'b1);
    cycles(700);
    pulse_reset(1'b1, 1'b1);
    cycles(700);
    traffic_on = 1'b0;
    drain();
    idle_census(400);
  endtask

  // Run: single-region writes to an idle engine, latency from acceptance to jrn_valid

  task automatic test_wakeup();
    int sectors[4][2] = '{'{0, 4}, '{4, 4}, '{0, 16}, '{2, 4}};
    set_rates(100, 100, 2, 6, 1'b0);
    mix.profile(4, 1, 0, 0, 0, 0);
    worst_latency = 0;
    for (int i = 0; i < 12; i++) begin
      int g;
      int step;
      g    = mix.pool[i % 4];
      step = (i / 4) % 4;
      wait_released();
      idle_census(48);
      probe_latency = -1;
      probe_pending = 1'b1;
      void'(source.write(g, sector_at(mix.tag_of[g], 8'(i / 8), sectors[step][0]), sectors[step][1]));
      wait_journaled();
      if (probe_latency < 0) fail("probe write journaled without jrn_valid seen");
      $display("probe %0d: group %0d, accepted at clk cycle %0d, jrn_valid %0d cycles later", i, g, probe_accept,
               probe_latency);
      probes++;
      if (probe_latency > worst_latency) worst_latency = probe_latency;
      if (i % 4 == 3) drain();
    end
    drain();
    $display("FIGURE journal_latency_cycles %0d", worst_latency);
    if (worst_latency > 7) fail($sformatf("journal latency %0d cycles, at most 7 allowed", worst_latency));
  endtask

  // Watchdog

  initial begin
    longint limit;
    limit = 60000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: run still going after %0d clk cycles", limit));
  end

  // Main

  initial begin
    string start_kind;
    int    displace_slot;
    int    written_slot;
    int    wrap_slot;
    rst_n            = 1'b1;
    rrst_n           = 1'b1;
    mbist_en         = 1'b0;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    armed            = 1'b0;
    functional       = 1'b1;
    finished         = 1'b0;
    passed           = 1'b0;
    traffic_on       = 1'b0;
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
    mbist_edges      = 0;
    mbist_sample_time = 0.0;
    rclk_mbist_edges = 0;
    since_release    = 0;
    ready_seen       = 1'b0;
    jrn_stalled      = 1'b0;
    rep_stalled      = 1'b0;
    held_valid       = 1'b0;
    last_journal     = '0;
    quiet_since      = 0;
    idle_window      = 1'b0;
    idle_windows     = 0;
    probe_pending    = 1'b0;
    probe_waiting    = 1'b0;
    probe_accept     = -1;
    probe_latency    = 0;
    worst_latency    = 0;
    probes           = 0;

    test = "close_quiet";
    seed = 1;
    idle_after = 16;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("idle_after=%d", idle_after));
    displace_slot = 452;
    void'($value$plusargs("slot=%d", displace_slot));
    written_slot = 451;
    void'($value$plusargs("slot=%d", written_slot));
    wrap_slot = 0;
    void'($value$plusargs("slot=%d", wrap_slot));
    rng    = new(seed);
    source = new();
    media  = new(rng);
    mix    = new(rng, NUM_GROUPS);
    set_rates(100, 100, 2, 8, 1'b0);
    model  = new(NUM_GROUPS);
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period);

    if (test == "start") begin
      start_kind = "plain";
      void'($value$plusargs("start=%s", start_kind));
      if (start_kind != "plain" && start_kind != "mbist" && start_kind != "scan") fail($sformatf("unknown start %s", start_kind));
      // the ports carry no words of meaning in scan mode
      mbist_en   = start_kind != "plain";
      test_mode  = start_kind == "scan";
      functional = start_kind != "scan";
    end
    power_up();
    case (test)
      "close_quiet":  test_close_quiet();
      "reset_stall":  test_reset_stall();
      "mbist_stall":  test_mbist_stall();
      "mbist_cycle":  test_mbist_cycle();
      "intent":       test_intent();
      "wakeup":       test_wakeup();
      "start":        test_start(start_kind);
      "displace":     test_displace(displace_slot);
      "scrub_cancel": test_scrub_cancel(17, 40, 24);
      "scrub_push":   test_scrub_push(17, 12);
      "store_written": test_store_written(written_slot);
      "epoch_wrap":   test_epoch_wrap(wrap_slot);
      "group_enable": test_group_enable();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    pass();
  end

endmodule
