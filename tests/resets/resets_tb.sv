// Port-level testbench of reset and mbist_en races, on two copies of the block
`timescale 1ns/1ps

// Both copies get the same stimulus from time 0. The pin under test changes 20 ps before a clock
// edge E in copy A and 20 ps after it in copy B, so that at E copy B's registers take their next
// state as if the pin had not yet changed. Right after E every register on the late list takes
// copy B's value in copy A: those registers saw the change at E + 1, the others at E. From then
// on only copy A counts, and its ports are checked against the reference model.
module resets_tb;

  import journal_model::*;
  import bench_traffic::*;

  import "DPI-C" context function int transplant_item(input string from_root, input string to_root, input string item,
                                                      input int apply);
  import "DPI-C" context function string register_text(input string root, input string path);

  localparam int    NUM_GROUPS  = 48;
  localparam real   RCLK_PERIOD = 1.28;
  localparam real   SKEW        = 0.020;
  localparam int    MBIST_LIMIT = 3000;
  localparam string COPY_A      = "resets_tb.dut_a";
  localparam string COPY_B      = "resets_tb.dut_b";

  // Ports. The two copies share every input but the pins under test, and only copy A's outputs
  // are read.

  logic         clk;
  logic         rclk;
  logic         rst_n;
  logic         rrst_n;
  logic         mbist_en;
  logic         rst_n_late;
  logic         rrst_n_late;
  logic         mbist_en_late;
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
  logic         mbist_done;
  logic [13:0]  mbist_fail;

  piculet_cgj dut_a (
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

  piculet_cgj dut_b (
    .clk        (clk),
    .rst_n      (rst_n_late),
    .rclk       (rclk),
    .rrst_n     (rrst_n_late),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (),
    .cmd_data   (cmd_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (),
    .cpl_data   (cpl_data),
    .jrn_valid  (),
    .jrn_ready  (jrn_ready),
    .jrn_data   (),
    .rep_valid  (),
    .rep_ready  (rep_ready),
    .rep_data   (),
    .err_status (),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (),
    .mbist_en   (mbist_en_late),
    .mbist_done (),
    .mbist_fail ()
  );

  // Run state

  real          clk_period;
  longint       cycle;
  longint       rclk_cycle;
  realtime      clk_edge_time;
  realtime      clk_last_period;
  realtime      rclk_edge_time;
  string        test;
  string        late;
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
  bit           cpl_drop;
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
  bit           held_valid;
  logic [127:0] held_word;

  // One-record writes of each group so far
  int           written [NUM_GROUPS];

  // Words seen at copy A's ports
  logic [127:0] journal_log [$];
  logic [127:0] link_log [$];
  longint       link_rclk_log [$];
  bit           link_moved [logic [127:0]];

  // MBIST: edges with mbist_en high, the edge that sampled it, mbist_done and the last clk-domain
  // transfer
  int           mbist_edges;
  longint       mbist_sample_cycle;
  realtime      mbist_sample_time;
  int           rclk_mbist_edges;
  longint       mbist_done_cycle;
  longint       last_transfer_cycle;
  bit           offered_after_sample;

  // The race: the edge E, the registers that differed there and those transplanted. On rclk the
  // race can be at the falling edge that follows a rising one.
  bit           race_falling;
  longint       race_cycle;
  longint       race_rclk_cycle;
  int           race_differ;
  int           race_moved;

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

  // clk side: commands, journal words, completions and port checks

  always @(posedge clk) begin
    if (model != null && !finished) begin
      bit moved;
      if (!rst_n) clk_reset_edges++;
      else clk_reset_edges = 0;
      if (mbist_en) mbist_edges++;
      else mbist_edges = 0;
      if (mbist_edges == 1) begin
        mbist_sample_cycle = cycle;
        mbist_sample_time  = $realtime;
      end
      if (mbist_edges > 0 && mbist_done === 1'b1 && mbist_done_cycle < 0) mbist_done_cycle = cycle;

      if (clk_reset_edges > 0 && (cmd_ready !== 1'b0 || cpl_ready !== 1'b0 || jrn_valid !== 1'b0)) begin
        fail("a clk-domain ready or valid output is not low while rst_n is asserted");
      end

      // Once mbist_en has been sampled, a word may still move at that edge only; the edge at which
      // the engine sampled it is judged from mbist_done
      moved = (cmd_valid && cmd_ready) || (cpl_valid && cpl_ready) || (jrn_valid && jrn_ready);
      if (armed && moved) last_transfer_cycle = cycle;
      if (mbist_edges == 2 && (cmd_valid || cpl_valid || jrn_valid)) offered_after_sample = 1'b1;

      // command port
      if (cmd_valid && cmd_ready && rst_n && mbist_edges < 2) begin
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
      if (jrn_valid && jrn_ready && rst_n && functional && mbist_edges < 2) begin
        model.journal_word(jrn_data, cycle);
        media.journal_taken(jrn_data, cycle);
        journal_log.push_back(jrn_data);
      end else if (armed && jrn_stalled && rst_n && mbist_edges < 2 && (!jrn_valid || jrn_data != jrn_stalled_data)) begin
        fail($sformatf("journal word %h withdrawn or changed before it moved", jrn_stalled_data));
      end
      jrn_stalled      = jrn_valid && !jrn_ready && rst_n && mbist_edges == 0;
      jrn_stalled_data = jrn_data;
      jrn_ready_next   = functional && (jrn_ready_pct >= 100 || rng.chance(jrn_ready_pct));

      // completion port
      if (cpl_valid && cpl_ready && rst_n && mbist_edges < 2) begin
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
        link_log.push_back(rep_data);
        link_rclk_log.push_back(rclk_cycle);

        // Record words carry the write's own DRAM address, and the stimulus never repeats one, so
        // a word can move twice only when a link reset sends its epoch again.
        if (rep_data[127:126] != 2'd3) begin
          if (link_moved.exists(rep_data)) begin
            fail($sformatf("link word %h moved a second time with no link reset in between", rep_data));
          end
          link_moved[rep_data] = 1'b1;
        end
        if (rep_allow > 0) rep_allow--;
      end else if (armed && rep_stalled && rrst_n && rst_n && !mbist_en && (!rep_valid || rep_data != rep_stalled_data)) begin
        fail($sformatf("link word %h withdrawn or changed before it moved", rep_stalled_data));
      end
      rep_stalled      = rep_valid && !rep_ready && rrst_n && rst_n && !mbist_en;
      rep_stalled_data = rep_data;
      if (armed && rrst_n && !mbist_en && functional && $isunknown(rep_valid)) fail("unknown value on rep_valid after reset");
      if (rep_allow >= 0) begin
        rep_ready_next = functional && rep_allow > 0;
      end else begin
        rep_ready_next = functional && (rep_ready_pct >= 100 || rng.chance(rep_ready_pct));
      end
      if (model.error_count > 0) fail(model.first_error);
    end
  end

  always @(negedge clk) begin
    if (armed && !finished && !test_mode) begin
      if ($isunknown({cmd_ready, cpl_ready, jrn_valid, err_status, mbist_done})) begin
        fail($sformatf("unknown control output: cmd_ready %b, cpl_ready %b, jrn_valid %b, err_status %b, mbist_done %b",
                       cmd_ready, cpl_ready, jrn_valid, err_status, mbist_done));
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

  // Pins of both copies, and the model's view of them. Pins change at least 20 ps away from
  // every clock edge, except in a race.

  function automatic bit near_edge();
    realtime now;
    now = $realtime;
    return now - clk_edge_time < SKEW || clk_edge_time + clk_last_period - now < SKEW ||
           now - rclk_edge_time < SKEW || rclk_edge_time + RCLK_PERIOD - now < SKEW;
  endfunction

  task automatic off_edge();
    while (near_edge()) #0.007;
  endtask

  function automatic void clk_reset_in_a(bit together);
    rst_n      = 1'b0;
    held_valid = rep_valid === 1'b1 && !together;
    held_word  = rep_data;
    model.clk_reset(together);
    if (together) cpl_drop = 1'b1;
  endfunction

  function automatic void link_reset_in_a();
    rrst_n = 1'b0;
    model.link_reset();
    link_moved.delete();
  endfunction

  task automatic assert_resets(bit clk_side, bit link_side);
    off_edge();
    if (clk_side) begin
      clk_reset_in_a(link_side);
      rst_n_late = 1'b0;
    end
    if (link_side) begin
      link_reset_in_a();
      rrst_n_late = 1'b0;
    end
  endtask

  // The end of a clk reset starts a new journal, whose record words may repeat earlier fields
  task automatic release_resets(bit clk_side, bit link_side);
    off_edge();
    if (clk_side) begin
      rst_n      = 1'b1;
      rst_n_late = 1'b1;
      link_moved.delete();
    end
    if (link_side) begin
      rrst_n      = 1'b1;
      rrst_n_late = 1'b1;
    end
  endtask

  // Both pins are held for the specified minimum, counted from copy A's
  task automatic hold_resets(bit clk_side, bit link_side);
    fork
      begin
        if (clk_side) begin
          #(32.0 * clk_period + 0.05);
          release_resets(1'b1, 1'b0);
        end
      end
      begin
        if (link_side) begin
          #(32.0 * RCLK_PERIOD + 0.05);
          release_resets(1'b0, 1'b1);
        end
      end
    join
  endtask

  task automatic pulse_reset(bit clk_side, bit link_side);
    assert_resets(clk_side, link_side);
    hold_resets(clk_side, link_side);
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

  // The race

  // Returns SKEW before the next edge of the clock, with both copies checked to be equal
  task automatic race_start(bit on_rclk);
    int differ;
    if (on_rclk && race_falling) begin
      @(posedge rclk);
      @(posedge rclk);
      #(RCLK_PERIOD / 2.0 - SKEW);
    end else if (on_rclk) begin
      @(posedge rclk);
      #(RCLK_PERIOD - SKEW);
    end else begin
      @(posedge clk);
      #(clk_last_period - SKEW);
    end
    differ = transplant_item(COPY_B, COPY_A, "*", 0);
    if (differ < 0) fail("race: the registers of the two copies could not be compared");
    if (differ > 0) fail($sformatf("race: %0d registers differ between the copies before edge E", differ));
  endtask

  // Called once copy A's pin has changed. At E + 1 ps every register on the late list takes copy
  // B's value; the caller then changes copy B's pin at E + SKEW.
  task automatic race_finish(bit on_rclk);
    realtime changed;
    realtime lead;
    string   items [$];
    int      first;
    int      differ;
    changed = $realtime;
    if (on_rclk && race_falling) @(negedge rclk);
    else if (on_rclk) @(posedge rclk);
    else @(posedge clk);
    lead            = $realtime - changed;
    race_cycle      = cycle;
    race_rclk_cycle = rclk_cycle;
    if (lead < SKEW - 0.0005 || lead > SKEW + 0.0005) begin
      fail($sformatf("race: edge E came %0.4f ns after copy A's pin, not %0.3f ns", lead, SKEW));
    end
    #0.001;

    race_differ = transplant_item(COPY_B, COPY_A, "*", 0);
    if (race_differ < 0) fail("race: the registers of the two copies could not be compared");
    first = 0;
    for (int i = 0; i <= late.len(); i++) begin
      if (i == late.len() || late[i] == ",") begin
        if (i > first) items.push_back(late.substr(first, i - 1));
        first = i + 1;
      end
    end
    race_moved = 0;
    foreach (items[i]) begin
      if (items[i] == "none") continue;
      differ = transplant_item(COPY_B, COPY_A, items[i], 1);
      if (differ < 0) fail($sformatf("race: %s names no register of the block", items[i]));
      race_moved += differ;
    end
    $display("race: pin %0.3f ns before %s edge E in copy A and %0.3f ns after it in copy B; %0d registers differed after E, %0d taken late from copy B (late %s)",
             SKEW, !on_rclk ? "clk" : race_falling ? "falling rclk" : "rclk", SKEW, race_differ, race_moved, late);
    #(SKEW - 0.001);
  endtask

  // Stimulus

  // Each group's one-record region, in a set of its own
  function automatic logic [41:0] record_lba(int g, int sector);
    return sector_at(mix.tag_of[g], 8'(5 * g + 3), sector);
  endfunction

  function automatic int spread(int index);
    return (index * 37 + 5) % NUM_GROUPS;
  endfunction

  // One-record epoch: two sectors that partly overlap the group's previous write
  function automatic void one_record(int g);
    void'(source.write(g, record_lba(g, written[g] % 2), 2));
    written[g]++;
  endfunction

  function automatic void closed_epoch(int g, int records = 1);
    for (int i = 0; i < records; i++) void'(source.write(g, sector_at(mix.tag_of[g], 8'(5 * g + 3 + 7 * i), 4 + i), 1));
    void'(source.close(g));
  endfunction

  function automatic void release_generation(int generation);
    foreach (media.items[i]) begin
      if (media.items[i].held && int'(media.items[i].data[20:17]) == generation) begin
        media.items[i].held = 1'b0;
        media.items[i].due  = cycle;
      end
    end
  endfunction

  function automatic string journal_slots(int first, int count, output bit ok, input int g, input int generation);
    string text;
    text = "";
    ok   = journal_log.size() >= first + count;
    for (int i = 0; i < count && ok; i++) begin
      logic [127:0] w;
      w    = journal_log[first + i];
      text = {text, $sformatf("%s%0d", i == 0 ? "" : " ", w[94:86])};
      if (int'(w[94:86]) != i || int'(w[83:78]) != g || int'(w[98:95]) != generation) ok = 1'b0;
    end
    return text;
  endfunction

  function automatic int link_words_of(int g, int from);
    int count;
    count = 0;
    for (int i = from; i < link_log.size(); i++) begin
      if (link_log[i][127:126] != 2'd3 && int'(link_log[i][83:78]) == g) count++;
    end
    return count;
  endfunction

  // Run: the reset generation across a clk reset whose assertion reaches the generation and its
  // reset flag at different edges. Group 2 has four journal words out in slots 0 to 3 with their
  // completions held; after the reset the same slots are written again, and the four held
  // completions must be dropped as stale.

  task automatic test_generation(int resets);
    int   old_generation;
    int   new_generation;
    int   first;
    int   links;
    bit   ok;
    string slots;
    set_rates(100, 100, 2, 8);
    for (int i = 0; i < resets; i++) begin
      pulse_reset(1'b1, 1'b0);
      wait_ready();
    end
    old_generation = model.generation;
    new_generation = (old_generation + 1) % 16;
    if (old_generation != resets % 16) fail($sformatf("generation: the model holds generation %0d after %0d resets", old_generation, resets));

    // four journal words of group 2, their completions held
    media.hold = 1'b1;
    first      = journal_log.size();
    for (int i = 0; i < 4; i++) void'(source.write(2, sector_at(mix.tag_of[2], 8'(20 + i), 0), 1));
    wait_journaled();
    cycles(20);
    slots = journal_slots(first, 4, ok, 2, old_generation);
    $display("generation: before the reset, group 2's journal words in slots %s carry generation %0d, %0d completions held",
             slots, old_generation, media.items.size());
    if (!ok) fail($sformatf("generation: group 2's journal words took slots %s, not 0 to 3 of generation %0d", slots, old_generation));

    // the race
    race_start(1'b0);
    clk_reset_in_a(1'b0);
    race_finish(1'b0);
    rst_n_late = 1'b0;
    hold_resets(1'b1, 1'b0);
    wait_ready();

    // the same slots again, then a close; completions still held
    first = journal_log.size();
    links = link_log.size();
    for (int i = 0; i < 4; i++) void'(source.write(2, sector_at(mix.tag_of[2], 8'(40 + i), 0), 1));
    void'(source.close(2));
    wait_journaled();
    cycles(10);
    slots = journal_slots(first, 4, ok, 2, new_generation);
    $display("generation: after the reset, group 2's journal words in slots %s carry generation %0d",
             slots, journal_log.size() > first ? journal_log[first][98:95] : 4'hx);
    if (!ok) fail($sformatf("generation: after the reset group 2's journal words took slots %s, not 0 to 3 of generation %0d",
                            slots, new_generation));

    // the held completions of the old generation
    release_generation(old_generation);
    wait_completed();
    cycles(200);
    if (model.stale_completions != 4) fail($sformatf("generation: %0d stale completions, 4 expected", model.stale_completions));
    if (err_status[2] !== 1'b1) fail($sformatf("generation: err_status %b after the four held completions of generation %0d", err_status, old_generation));
    if (link_words_of(2, links) != 0) fail("generation: group 2's epoch went to the link before its own completions");
    $display("generation: the four completions of generation %0d dropped, err_status %b, group 2's epoch held back", old_generation, err_status);

    // its own completions release the epoch
    media.release_held(2, cycle);
    drain();
    if (link_words_of(2, links) != 4) fail($sformatf("generation: group 2's epoch sent as %0d link words, 4 expected", link_words_of(2, links)));
    $display("generation: group 2's epoch applied after its own four completions, generation %0d", model.generation);
  endtask

  // Run: a write into the link FIFO at the clk edge at which rst_n asserts. The words in the
  // FIFO still move for a few rclk cycles, and each must be one that was written, whole and in
  // order.

  task automatic test_link_write();
    string  pointer_before;
    string  pointer_after;
    string  word;
    int     tries;
    int     links;
    int     moved;
    longint rclk_at;
    set_rates(100, 100, 2, 6);
    for (int k = 0; k < 160; k++) one_record(spread(k % 16));
    cycles(300);

    // an edge with a word going into the link FIFO
    tries = 0;
    forever begin
      race_start(1'b0);
      if (register_text(COPY_A, "u_link.wr_valid") == "1" && register_text(COPY_A, "u_link.wr_ready") == "1") break;
      tries++;
      if (tries > 400) fail("link write: no clk edge with a link FIFO write within 400 cycles");
    end
    pointer_before = register_text(COPY_B, "u_link.wr_bin_q");
    word           = register_text(COPY_A, "u_link.wr_data");
    links          = link_log.size();
    rclk_at        = rclk_cycle;
    clk_reset_in_a(1'b0);
    race_finish(1'b0);
    rst_n_late    = 1'b0;
    pointer_after = register_text(COPY_B, "u_link.wr_bin_q");
    $display("link write: copy B's write pointer stepped from %s to %s at edge E, writing %s", pointer_before, pointer_after, word);
    if (pointer_before == "none" || pointer_before == pointer_after) fail("link write: no write into the link FIFO at edge E");
    hold_resets(1'b1, 1'b0);
    wait_ready();
    moved = 0;
    for (int i = links; i < link_log.size(); i++) begin
      if (link_rclk_log[i] > rclk_at + 8) break;
      $display("link write: link word %h moved %0d rclk cycles after rst_n fell", link_log[i], link_rclk_log[i] - rclk_at);
      moved++;
    end
    if (moved == 0) fail("link write: no link word moved after rst_n fell, so the rclk side was not reading");
    for (int k = 0; k < 16; k++) one_record(spread(k));
    drain();
  endtask

  // Run: the commit of group 2's epoch 4 (or the reset marker) on the replication port with
  // rep_ready high, and rrst_n falling just before the rclk edge at which it would move. The port
  // drops it in copy A, so it must be sent again once the link is up.

  task automatic test_commit_count(string word, int records, bit falling);
    int     g;
    longint applied;
    longint markers;
    logic [127:0] target;
    g = 2;
    set_rates(100, 100, 2, 8);

    if (word == "marker") begin
      // a clk reset whose marker waits on the port, with two epochs behind it
      rep_allow = 0;
      pulse_reset(1'b1, 1'b0);
      wait_ready();
      closed_epoch(g, records);
      closed_epoch(g, records);
    end else begin
      // sequences 0 to 3 applied, then 4 and 5 behind a stalled port
      for (int i = 0; i < 4; i++) closed_epoch(g, records);
      wait_journaled();
      wait_released();
      rep_allow = 0;
      closed_epoch(g, records);
      closed_epoch(g, records);
    end
    wait_journaled();
    wait_completed();
    cycles(60);
    if (word != "marker") begin
      rep_allow = records - 1;
      cycles(20);
    end

    // the word on the port
    target = rep_data;
    if (rep_valid !== 1'b1) fail($sformatf("commit count: no word on the replication port"));
    if (word == "marker" && target[127:126] != 2'd3) fail($sformatf("commit count: link word %h waits on the port, not the reset marker", target));
    if (word != "marker" && (target[127:126] == 2'd0 || target[127:126] == 2'd3 || int'(target[83:78]) != g || int'(target[110:95]) != 4)) begin
      fail($sformatf("commit count: link word %h waits on the port, not the commit of group %0d sequence 4", target, g));
    end
    applied = model.remote.applied;
    markers = model.markers;

    // rep_ready rises a quarter period after the edge before the word moves. With falling, the
    // word moves at that rising edge and the race is at the falling edge after it.
    @(posedge rclk);
    #0.1;
    rep_allow    = 1;
    race_falling = falling;
    race_start(1'b1);
    if (falling) begin
      if (link_log.size() == 0 || link_log[$] !== target || link_rclk_log[$] != rclk_cycle) begin
        fail("commit count: the word did not move at the rising edge before the falling edge E");
      end
    end else if (rep_valid !== 1'b1 || rep_ready !== 1'b1 || rep_data !== target) begin
      fail("commit count: the word is not on the port with rep_ready high before edge E");
    end
    link_reset_in_a();
    race_finish(1'b1);
    rrst_n_late = 1'b0;
    $display("commit count: %s %h %s, rrst_n fell %0.3f ns before %s edge E",
             word == "marker" ? "reset marker" : $sformatf("commit (kind %0d, %0d records) of group %0d sequence 4", target[127:126], records, g),
             target, falling ? "moved at the rising rclk edge" : "was on the port with rep_ready high", SKEW,
             falling ? "the falling rclk edge after it as" : "rclk");
    rep_allow = -1;
    hold_resets(1'b0, 1'b1);
    wait_released();
    drain();

    if (word == "marker") begin
      if (model.markers != markers + 1) fail($sformatf("commit count: %0d markers applied after the link reset, 1 expected", model.markers - markers));
      if (model.remote.applied - applied != 2) fail($sformatf("commit count: %0d epochs applied after the link reset, 2 expected", model.remote.applied - applied));
      $display("commit count: the marker and group %0d's sequences 0 and 1 applied after the link came up", g);
    end else begin
      if (model.remote.wanted[g] != 6) fail($sformatf("commit count: group %0d expects sequence %0d after the link reset, 6 expected", g, model.remote.wanted[g]));
      $display("commit count: group %0d's sequences 4 and 5 applied after the link came up, %0d repeats dropped", g, model.remote.repeats);
    end
  endtask

  // Run: mbist_en rising just before a clk edge N. A reference run first gives the number of
  // cycles from the edge that samples mbist_en to mbist_done, so that the edge at which the
  // engine sampled it in the raced run can be read from mbist_done.

  // Word 0 of the 256x64 macro behind a fail bit
  function automatic string macro_of(int bundle);
    case (bundle)
      8:       return "u_store.g_bank[0].u_low.u_ram.mem[0]";
      9:       return "u_store.g_bank[0].u_high.u_ram.mem[0]";
      10:      return "u_store.g_bank[1].u_low.u_ram.mem[0]";
      11:      return "u_store.g_bank[1].u_high.u_ram.mem[0]";
      default: return $sformatf("u_scoreboard.g_way[%0d].u_way.u_ram.u_ram.mem[0]", bundle);
    endcase
  endfunction

  task automatic mbist_reset();
    functional = 1'b0;
    assert_resets(1'b1, 1'b1);
    cycles(4);
    off_edge();
    mbist_en      = 1'b0;
    mbist_en_late = 1'b0;
    functional    = 1'b1;
    hold_resets(1'b1, 1'b1);
    cycles(10);
    if (mbist_done !== 1'b0) fail("mbist start: mbist_done still high after mbist_en fell");
    wait_ready();
  endtask

  task automatic wait_mbist(string what);
    longint start;
    start = cycle;
    while (mbist_done_cycle < 0) begin
      @(posedge clk);
      if (cycle - start > MBIST_LIMIT) fail($sformatf("%s: mbist_done not high within %0d cycles", what, MBIST_LIMIT));
    end
    repeat (50) begin
      @(posedge clk);
      if (mbist_done !== 1'b1) fail($sformatf("%s: mbist_done fell while mbist_en was high", what));
      if (mbist_fail !== 14'h0) fail($sformatf("%s: mbist_fail %b with good memories", what, mbist_fail));
    end
  endtask

  task automatic test_mbist_start(int bundle);
    int     length;
    longint start;
    string  word;
    set_rates(100, 100, 2, 8);
    if (bundle < 0 || bundle > 11) fail($sformatf("mbist start: bundle %0d is not one of the 256x64 macros", bundle));

    // reference run, mbist_en rising a quarter period after an edge
    @(posedge clk);
    #(clk_period / 4.0);
    mbist_done_cycle = -1;
    mbist_en         = 1'b1;
    mbist_en_late    = 1'b1;
    wait_mbist("mbist reference");
    length = int'(mbist_done_cycle - mbist_sample_cycle);
    $display("mbist start: reference run, mbist_done %0d cycles after the edge that sampled mbist_en", length);
    mbist_reset();

    // functional use leaves records in the store's first slots
    for (int i = 0; i < 4; i++) void'(source.write(1, sector_at(mix.tag_of[1], 8'(30 + i), i), 3));
    void'(source.close(1));
    wait_journaled();
    wait_released();
    word = register_text(COPY_A, macro_of(bundle));
    $display("mbist start: word 0 of the macro behind mbist_fail[%0d] holds %s from functional use", bundle, word);
    if (word == "none" || word == "0000000000000000" || word.len() == 0) fail("mbist start: the macro's word 0 holds nothing that a missed write would show");
    for (int i = 0; i < word.len(); i++) begin
      if (word[i] == "x") fail("mbist start: the macro's word 0 is unknown");
    end

    // traffic at the ports around edge N: completions due in a row and commands waiting
    media.hold = 1'b1;
    for (int i = 0; i < 12; i++) void'(source.write(3, sector_at(mix.tag_of[3], 8'(60 + i), 0), 1));
    wait_journaled();
    for (int i = 0; i < 12; i++) void'(source.write(4, sector_at(mix.tag_of[4], 8'(90 + i), 0), 1));
    media.release_held(-1, cycle);
    cycles(2);

    // the race
    last_transfer_cycle  = -1;
    offered_after_sample = 1'b0;
    mbist_done_cycle     = -1;
    race_start(1'b0);
    mbist_en = 1'b1;
    race_finish(1'b0);
    mbist_en_late = 1'b1;
    start = race_cycle;
    wait_mbist("mbist start");
    $display("mbist start: mbist_en rose %0.3f ns before clk edge N, mbist_done %0d cycles after N, a word offered at N + 1: %s, last clk-domain word moved at N %s %0d",
             SKEW, mbist_done_cycle - start, offered_after_sample ? "yes" : "no", last_transfer_cycle >= start ? "+" : "-",
             last_transfer_cycle >= start ? last_transfer_cycle - start : start - last_transfer_cycle);
    if (!offered_after_sample) fail("mbist start: no word offered at a clk-domain port at edge N + 1");

    // the engine's own sampling edge, from mbist_done
    if (mbist_done_cycle - length != start && mbist_done_cycle - length != start + 1) begin
      fail($sformatf("mbist start: mbist_done %0d cycles after N, so the run started at neither N nor N + 1", mbist_done_cycle - start));
    end
    if (last_transfer_cycle > mbist_done_cycle - length) begin
      fail($sformatf("mbist start: a clk-domain word moved at edge N + %0d, after the run had started at edge N + %0d",
                     last_transfer_cycle - start, mbist_done_cycle - length - start));
    end
    $display("mbist start: the run started at edge N + %0d, mbist_fail %b", mbist_done_cycle - length - start, mbist_fail);
    mbist_reset();
    drain();
  endtask

  // Run: a command with an unknown opcode and a completion for a slot that is not outstanding,
  // both first offered at the edge E at which rst_n asserts. The ports are low at E, so neither
  // moves, and neither may set a flag while the reset lasts. Both move once it has ended, the
  // completion then with a stale generation.

  task automatic test_refused();
    logic [127:0] command;
    logic [31:0]  completion;
    int           tries;
    command          = '0;
    command[127:124] = 4'd7;
    completion       = '0;
    completion[8:0]  = 9'd100;
    completion[20:17] = 4'(model.generation);
    cycles(20);
    #0.1;
    void'(source.push(command, 3));
    media.inject(completion);
    media.items[0].due = cycle + 4;

    tries = 0;
    forever begin
      race_start(1'b0);
      if (cmd_valid === 1'b1 && cmd_data === command && cpl_valid === 1'b1 && cpl_data === completion) break;
      tries++;
      if (tries > 8) fail("refused: the command and the completion were not offered together");
    end
    if (cmd_ready !== 1'b1 || cpl_ready !== 1'b1) fail("refused: a port was not ready before rst_n fell");
    clk_reset_in_a(1'b0);
    race_finish(1'b0);
    rst_n_late = 1'b0;
    $display("refused: a command with opcode 7 and a completion for slot 100 offered at edge E, ports ready until rst_n fell %0.3f ns before E",
             SKEW);
    fork
      hold_resets(1'b1, 1'b0);
      begin
        int edges;
        edges = 0;
        while (rst_n !== 1'b1) begin
          @(negedge clk);
          if (err_status !== 8'h00) fail($sformatf("refused: err_status %b after edge E + %0d of the reset", err_status, edges));
          edges++;
        end
        $display("refused: err_status 0 at each of the %0d edges of the reset", edges);
      end
    join
    wait_ready();
    drain();
    if (model.err_expected[0] !== 1'b1 || model.err_expected[2] !== 1'b1) fail("refused: the command and the completion did not move after the reset");
    $display("refused: both moved after the reset, err_status %b", err_status);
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
    int    resets;
    int    records;
    int    bundle;
    string word;
    string edge_name;
    rst_n            = 1'b1;
    rrst_n           = 1'b1;
    mbist_en         = 1'b0;
    rst_n_late       = 1'b1;
    rrst_n_late      = 1'b1;
    mbist_en_late    = 1'b0;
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
    mbist_edges      = 0;
    rclk_mbist_edges = 0;
    mbist_done_cycle = -1;
    race_falling     = 1'b0;
    mbist_sample_cycle  = -1;
    last_transfer_cycle = -1;
    foreach (written[g]) written[g] = 0;

    test    = "generation";
    late    = "none";
    seed    = 1;
    resets  = 6;
    records = 1;
    bundle  = 8;
    word    = "commit";
    edge_name = "rising";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("late=%s", late));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("records=%d", records));
    void'($value$plusargs("bundle=%d", bundle));
    void'($value$plusargs("word=%s", word));
    void'($value$plusargs("edge=%s", edge_name));
    if (edge_name != "rising" && edge_name != "falling") fail($sformatf("unknown edge %s", edge_name));
    rng    = new(seed);
    source = new();
    media  = new(rng);
    mix    = new(rng, NUM_GROUPS);
    model  = new(NUM_GROUPS);
    set_rates(100, 100, 2, 8);
    power_up();
    $display("test %s, late %s, clk period %0.3f ns", test, late, clk_period);
    case (test)
      "generation":   test_generation(resets);
      "link_write":   test_link_write();
      "commit_count": test_commit_count(word, records, edge_name == "falling");
      "mbist_start":  test_mbist_start(bundle);
      "refused":      test_refused();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    pass();
  end

endmodule
