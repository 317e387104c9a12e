// Port-level probes of the reset, MBIST and journal latency figures
`timescale 1fs/1fs

module probes_tb;

  localparam longint RCLK_HALF     = 640_000;
  localparam longint RCLK_PERIOD   = 2 * RCLK_HALF;
  localparam int     RESET_CYCLES  = 32;
  localparam longint PICOSECOND    = 1_000;

  // Ports

  logic         clk;
  logic         rclk;
  logic         rst_n = 1'b0;
  logic         rrst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         cpl_valid = 1'b0;
  logic         cpl_ready;
  logic [31:0]  cpl_data = '0;
  logic         jrn_valid;
  logic         jrn_ready = 1'b1;
  logic [127:0] jrn_data;
  logic         rep_valid;
  logic         rep_ready = 1'b1;
  logic [127:0] rep_data;
  logic [7:0]   err_status;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         mbist_en = 1'b0;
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

  string  test;
  string  grade;
  real    period_ns;
  longint half;
  longint period;
  longint quarter;
  longint clk_edges;
  longint rclk_edges;
  longint rclk_base = 293 * PICOSECOND;
  longint rclk_target = -1;
  int     nudges;
  bit     finished;

  // End of run

  task automatic fail(string text);
    if (!finished) begin
      finished = 1'b1;
      $display("PROBE FAIL: %s (probe %s, %s, clk edge %0d)", text, test, grade, clk_edges);
      $error("%s", text);
      $finish;
    end
  endtask

  task automatic pass(string text);
    if (!finished) begin
      finished = 1'b1;
      $display("PROBE PASS: %s", text);
      $finish;
    end
  endtask

  function automatic void figure(string name, string value, string unit);
    $display("FIGURE %s %s %s %s", test, name, value, unit);
  endfunction

  // Clocks
  // clk rises at odd multiples of its half period, so edge k lies at (2k - 1) half periods.
  // rclk runs free, and a probe can set its phase by asking for a rising edge at a given time,
  // which stretches one low phase.

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    half      = longint'(period_ns * 500_000.0);
    period    = 2 * half;
    quarter   = half / 2;
    grade     = (period == 1_000_000) ? "1 GHz" : "900 MHz";
    clk       = 1'b0;
    clk_edges = 0;
    forever begin
      #(half);
      clk_edges = clk_edges + 1;
      clk       = 1'b1;
      #(half);
      clk       = 1'b0;
    end
  end

  initial begin
    rclk       = 1'b0;
    rclk_edges = 0;
    #(293 * PICOSECOND);
    forever begin
      if (rclk_target >= 0) begin
        if (rclk_target < $time + RCLK_HALF) fail("rclk phase asked for too late");
        #(rclk_target - $time);
        rclk_target = -1;
        rclk_base   = $time;
      end else begin
        #(RCLK_HALF);
      end
      if (rclk_edges == 0) rclk_base = $time;
      rclk_edges = rclk_edges + 1;
      rclk       = 1'b1;
      #(RCLK_HALF);
      rclk       = 1'b0;
    end
  end

  function automatic longint edge_time(longint k);
    return (2 * k - 1) * half;
  endfunction

  // Index of the first clk edge after time t
  function automatic longint edge_after(longint t);
    return (t + half) / period + 1;
  endfunction

  // An input that changes at a clock edge is a race in zero-delay simulation, so such a
  // change is moved 1 ps later and counted.
  function automatic longint clear_of_edges(longint t);
    if (t % half == 0 || (t >= rclk_base && (t - rclk_base) % RCLK_HALF == 0)) begin
      nudges++;
      return t + PICOSECOND;
    end
    return t;
  endfunction

  task automatic wait_until(longint t);
    if (t < $time) fail($sformatf("event at %0d fs scheduled in the past", t));
    #(t - $time);
  endtask

  // Next rclk rising edge at the given time, and the rest of rclk from there
  task automatic set_rclk_edge(longint t);
    rclk_target = t;
  endtask

  task automatic edges(int n);
    repeat (n) @(posedge clk);
  endtask

  // Words

  function automatic logic [127:0] write_command(longint region, int first, int sectors, int group);
    logic [127:0] word;
    word          = '0;
    word[127:124] = 4'd1;
    word[41:0]    = 42'(region * 16 + first);
    word[50:42]   = 9'(sectors - 1);
    word[56:51]   = 6'(group);
    word[88:57]   = 32'(region * 16 + first);
    return word;
  endfunction

  function automatic logic [127:0] config_command(int function_code, int value);
    logic [127:0] word;
    word          = '0;
    word[127:124] = 4'd2;
    word[123:120] = 4'(function_code);
    word[24:0]    = 25'(value);
    return word;
  endfunction

  function automatic logic [31:0] completion_of(logic [127:0] journal);
    return {8'd0, 3'd0, journal[98:95], journal[85:84], journal[83:78], journal[94:86]};
  endfunction

  // Port sources and monitors
  // Every input changes a quarter period after an edge of its clock. Commands and completions
  // are offered from queues in order, and the monitors log every transfer with its edge.

  logic [127:0] cmd_queue [$];
  longint       cmd_accepted [$];
  longint       cmd_stalls [$];
  logic [31:0]  cpl_queue [$];
  longint       cpl_taken;
  logic [127:0] jrn_words [$];
  longint       jrn_edges [$];
  logic [127:0] rep_words [$];
  longint       rep_edges [$];
  bit           media_on;
  logic [31:0]  media_queue [$];
  longint       media_due [$];

  logic         cmd_valid_next;
  logic [127:0] cmd_data_next;
  logic         cpl_valid_next;
  logic [31:0]  cpl_data_next;

  always @(posedge clk) begin
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      cmd_accepted.push_back(clk_edges);
      void'(cmd_queue.pop_front());
    end else if (cmd_valid === 1'b1) begin
      cmd_stalls.push_back(clk_edges);
    end
    if (cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
      void'(cpl_queue.pop_front());
      cpl_taken++;
    end
    if (jrn_valid === 1'b1 && jrn_ready === 1'b1) begin
      jrn_words.push_back(jrn_data);
      jrn_edges.push_back(clk_edges);
      if (media_on) begin
        media_queue.push_back(completion_of(jrn_data));
        media_due.push_back(clk_edges + 3);
      end
    end
    if (media_queue.size() > 0 && media_due[0] <= clk_edges) begin
      cpl_queue.push_back(media_queue.pop_front());
      void'(media_due.pop_front());
    end
    cmd_valid_next = cmd_queue.size() > 0;
    cmd_data_next  = cmd_queue.size() > 0 ? cmd_queue[0] : '0;
    cpl_valid_next = cpl_queue.size() > 0;
    cpl_data_next  = cpl_queue.size() > 0 ? cpl_queue[0] : '0;
  end

  always @(posedge clk) begin
    #(quarter);
    cmd_valid = cmd_valid_next;
    cmd_data  = cmd_data_next;
    cpl_valid = cpl_valid_next;
    cpl_data  = cpl_data_next;
  end

  always @(posedge rclk) begin
    if (rep_valid === 1'b1 && rep_ready === 1'b1) begin
      rep_words.push_back(rep_data);
      rep_edges.push_back(rclk_edges);
    end
  end

  // Offers a command and waits for the edge that takes it
  task automatic send(logic [127:0] word, output longint accepted);
    int earlier;
    int waited;
    earlier = cmd_accepted.size() + cmd_queue.size();
    cmd_queue.push_back(word);
    waited = 0;
    while (cmd_accepted.size() <= earlier) begin
      @(posedge clk);
      #1;
      if (++waited > 400) fail($sformatf("command %h not taken in 400 cycles", word));
    end
    accepted = cmd_accepted[earlier];
  endtask

  task automatic wait_cmd_ready();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      if (++waited > 400) fail("cmd_ready not high 400 cycles after the reset");
    end while (cmd_ready !== 1'b1);
  endtask

  task automatic wait_cpl_ready();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      if (++waited > 40) fail("cpl_ready not high 40 cycles after the reset");
    end while (cpl_ready !== 1'b1);
  endtask

  // Resets
  // Both resets for 40 rclk cycles, which covers 32 cycles of either clock, then released
  // together between edges.
  task automatic reset_both();
    longint start;
    start = clear_of_edges(edge_time(edge_after($time)) + quarter);
    wait_until(start);
    rst_n  = 1'b0;
    rrst_n = 1'b0;
    wait_until(clear_of_edges(start + 40 * RCLK_PERIOD));
    rst_n  = 1'b1;
    rrst_n = 1'b1;
  endtask

  task automatic reset_clk(longint phase);
    longint fall;
    fall = clear_of_edges(edge_time(edge_after($time) + 1) + phase);
    wait_until(fall);
    rst_n = 1'b0;
    wait_until(clear_of_edges(fall + RESET_CYCLES * period));
    rst_n = 1'b1;
  endtask

  // Reset generation at the ports
  // After a clk reset no slot is outstanding, so a completion of the current generation is
  // dropped with err_status[3] and one of any other generation with err_status[2]. Each
  // candidate is tried in turn until one sets bit 3. The register is read only for the report.
  int generation_mismatches;

  task automatic read_generation(int candidates [$], output int found);
    wait_cpl_ready();
    edges(2);
    if (err_status !== 8'd0) fail($sformatf("err_status %b after the reset, expected 0", err_status));
    found = -1;
    foreach (candidates[i]) begin
      longint taken;
      taken = cpl_taken;
      cpl_queue.push_back({8'd0, 3'd0, 4'(candidates[i]), 2'd0, 6'd0, 9'd0});
      while (cpl_taken == taken) @(posedge clk);
      edges(5);
      if (err_status[3] === 1'b1) begin
        found = candidates[i];
        break;
      end
      if (err_status[2] !== 1'b1) begin
        fail($sformatf("completion of generation %0d set neither err_status[2] nor [3] (err_status %b)",
                       candidates[i], err_status));
      end
    end
    if (found < 0) begin
      fail($sformatf("the reset generation is none of the expected values (the register holds %0d)",
                     dut.u_completion.generation_q));
    end
    if (dut.u_completion.generation_q !== 4'(found)) generation_mismatches++;
  endtask

  // Probe two_pulses
  // rst_n low for 32 cycles, high for a gap, low for 32 more, from eight phases of the first
  // fall. The generation must advance by one or by two.
  localparam int GAP_FIRST = 2;
  localparam int GAP_LAST  = 60;
  localparam int PHASES    = 8;

  task automatic two_pulses();
    int     generation;
    int     twice [GAP_LAST + 1];
    int     largest_one;
    int     smallest_two;
    string  row;

    reset_both();
    read_generation('{0}, generation);
    for (int gap = GAP_FIRST; gap <= GAP_LAST; gap++) begin
      twice[gap] = 0;
      row = "";
      for (int p = 0; p < PHASES; p++) begin
        longint fall;
        longint rise;
        int     found;
        fall = clear_of_edges(edge_time(edge_after($time) + 2) + (2 * p + 1) * period / (2 * PHASES));
        rise = fall + RESET_CYCLES * period;
        wait_until(fall);
        rst_n = 1'b0;
        wait_until(clear_of_edges(rise));
        rst_n = 1'b1;
        wait_until(clear_of_edges(rise + gap * period / 10));
        rst_n = 1'b0;
        wait_until(clear_of_edges(rise + gap * period / 10 + RESET_CYCLES * period));
        rst_n = 1'b1;
        read_generation('{(generation + 2) % 16, (generation + 1) % 16}, found);
        if (found == (generation + 2) % 16) begin
          twice[gap]++;
          row = {row, "2"};
        end else begin
          row = {row, "1"};
        end
        generation = found;
      end
      $display("two_pulses gap %0d.%0d cycles: advances by phase %s", gap / 10, gap % 10, row);
    end

    largest_one = -1;
    for (int gap = GAP_FIRST; gap <= GAP_LAST && twice[gap] == 0; gap++) largest_one = gap;
    smallest_two = -1;
    for (int gap = GAP_LAST; gap >= GAP_FIRST && twice[gap] == PHASES; gap--) smallest_two = gap;
    if (largest_one < 0) fail("a gap of 0.2 cycles already gave two advances");
    if (smallest_two < 0) fail("a gap of 6 cycles did not always give two advances");
    figure("largest_gap_one_advance", $sformatf("%0d.%0d", largest_one / 10, largest_one % 10), "clk cycles");
    figure("largest_gap_one_advance_ns", $sformatf("%.3f", largest_one * period / 10 / 1.0e6), "ns");
    figure("smallest_gap_two_advances", $sformatf("%0d.%0d", smallest_two / 10, smallest_two % 10), "clk cycles");
    figure("smallest_gap_two_advances_ns", $sformatf("%.3f", smallest_two * period / 10 / 1.0e6), "ns");
    pass($sformatf("%s, one advance for every gap up to %0d.%0d clk cycles, two from %0d.%0d, %0d phases, %0d edge nudges, %0d generation register mismatches",
                   grade, largest_one / 10, largest_one % 10, smallest_two / 10, smallest_two % 10, PHASES, nudges,
                   generation_mismatches));
  endtask

  // Probe rrst_then_rst
  // rrst_n low for 32 rclk cycles and released at t0, and rst_n low for 32 clk cycles from
  // t0 + D. The phase of rclk against clk is the delay from a clk edge to the next rclk edge,
  // and t0 is also placed at several points of the rclk cycle.
  localparam int DELAY_FIRST = -20;
  localparam int DELAY_LAST  = 120;
  localparam int OFFSETS     = 4;

  task automatic rrst_then_rst();
    int    generation;
    int    zero_count [DELAY_LAST - DELAY_FIRST + 1];
    int    largest_zero;
    int    smallest_never;
    int    largest_always;
    int    cases;
    string row;

    cases = PHASES * OFFSETS;
    reset_both();
    read_generation('{0}, generation);
    for (int delay = DELAY_FIRST; delay <= DELAY_LAST; delay++) begin
      zero_count[delay - DELAY_FIRST] = 0;
      row = "";
      for (int p = 0; p < PHASES; p++) begin
        for (int o = 0; o < OFFSETS; o++) begin
          longint aligned;
          longint events [4];
          int     found;

          // 15 + 1 would read as a return to 0
          if (generation == 15) begin
            reset_clk(quarter);
            read_generation('{0}, generation);
          end

          aligned = edge_time(edge_after($time + RCLK_PERIOD + RCLK_HALF)) + (2 * p + 1) * period / (2 * PHASES);
          set_rclk_edge(aligned);
          wait (rclk_target < 0);
          events[0] = aligned + (2 * o + 1) * RCLK_PERIOD / 16;
          events[1] = events[0] + RESET_CYCLES * RCLK_PERIOD;
          events[2] = events[1] + delay * 100 * PICOSECOND;
          events[3] = events[2] + RESET_CYCLES * period;
          for (int e = 0; e < 4; e++) events[e] = clear_of_edges(events[e]);
          wait_until(events[0]);
          rrst_n = 1'b0;
          if (events[2] < events[1]) begin
            wait_until(events[2]);
            rst_n = 1'b0;
            wait_until(events[1]);
            rrst_n = 1'b1;
          end else begin
            wait_until(events[1]);
            rrst_n = 1'b1;
            wait_until(events[2]);
            rst_n = 1'b0;
          end
          wait_until(events[3]);
          rst_n = 1'b1;
          read_generation('{0, (generation + 1) % 16}, found);
          if (found == 0) begin
            zero_count[delay - DELAY_FIRST]++;
            row = {row, "0"};
          end else begin
            row = {row, "+"};
          end
          generation = found;
        end
        row = {row, " "};
      end
      $display("rrst_then_rst D %5.1f ns: by phase and t0 offset %s", delay / 10.0, row);
    end

    largest_zero = DELAY_FIRST - 1;
    for (int delay = DELAY_FIRST; delay <= DELAY_LAST; delay++) begin
      if (zero_count[delay - DELAY_FIRST] > 0) largest_zero = delay;
    end
    smallest_never = largest_zero + 1;
    largest_always = DELAY_FIRST - 1;
    for (int delay = DELAY_FIRST; delay <= DELAY_LAST && zero_count[delay - DELAY_FIRST] == cases; delay++) begin
      largest_always = delay;
    end
    if (largest_always < DELAY_FIRST) fail("at D = -2 ns the generation did not return to 0 in every case");
    if (smallest_never > DELAY_LAST) fail("at D = 12 ns the generation still returned to 0");
    figure("largest_delay_return_to_0_any_phase_ns", $sformatf("%.1f", largest_zero / 10.0), "ns");
    figure("largest_delay_return_to_0_any_phase_clk", $sformatf("%.2f", largest_zero * 1.0e5 / period), "clk cycles");
    figure("largest_delay_return_to_0_any_phase_rclk", $sformatf("%.2f", largest_zero * 1.0e5 / RCLK_PERIOD), "rclk cycles");
    figure("smallest_delay_never_return_ns", $sformatf("%.1f", smallest_never / 10.0), "ns");
    figure("smallest_delay_never_return_clk", $sformatf("%.2f", smallest_never * 1.0e5 / period), "clk cycles");
    figure("smallest_delay_never_return_rclk", $sformatf("%.2f", smallest_never * 1.0e5 / RCLK_PERIOD), "rclk cycles");
    figure("largest_delay_return_to_0_every_phase_ns", $sformatf("%.1f", largest_always / 10.0), "ns");
    pass($sformatf("%s, returned to 0 in some case up to D = %.1f ns, never from %.1f ns, in every case up to %.1f ns, %0d phases x %0d t0 offsets, %0d edge nudges, %0d generation register mismatches",
                   grade, largest_zero / 10.0, smallest_never / 10.0, largest_always / 10.0, PHASES, OFFSETS, nudges,
                   generation_mismatches));
  endtask

  // Probe flags_on_reset
  // err_status[0] is set by an unknown opcode, then rst_n falls at sixteen points of a clk
  // cycle. Edge k is the k-th clk edge after the fall, and the flag reads 0 at edge k when it
  // is sampled 0 there.
  localparam int FALLS = 16;

  task automatic set_flag();
    longint accepted;
    send({4'hF, 124'd0}, accepted);
    edges(4);
    if (err_status[0] !== 1'b1) fail($sformatf("unknown opcode did not set err_status[0] (err_status %b)", err_status));
  endtask

  task automatic flags_on_reset();
    int     first_zero [FALLS];
    int     lowest;
    int     highest;
    int     mbist_zero [4];

    reset_both();
    for (int f = 0; f < FALLS; f++) begin
      longint fall;
      longint after;
      longint ready_edge;
      int     k;

      wait_cmd_ready();
      set_flag();
      fall = clear_of_edges(edge_time(edge_after($time) + 1) + (2 * f + 1) * period / (2 * FALLS));
      wait_until(fall);
      rst_n = 1'b0;
      after = edge_after(fall);
      first_zero[f] = -1;
      k = 0;
      while (first_zero[f] < 0) begin
        @(posedge clk);
        k = int'(clk_edges - after) + 1;
        if (err_status[0] === 1'b0) first_zero[f] = k;
        else if (err_status[0] !== 1'b1) fail($sformatf("err_status[0] unknown at edge %0d after the fall", k));
        if (k > 30) fail("err_status[0] still set 30 edges after rst_n fell");
      end

      // low through the reset, until cmd_ready rises, and at the edge after
      fork
        begin
          wait_until(clear_of_edges(fall + RESET_CYCLES * period));
          rst_n = 1'b1;
        end
      join_none
      ready_edge = -1;
      while (ready_edge < 0 || clk_edges <= ready_edge + 1) begin
        @(posedge clk);
        if (err_status !== 8'd0) fail($sformatf("err_status %b at edge %0d after the fall, expected 0", err_status, clk_edges - after + 1));
        if (ready_edge < 0 && cmd_ready === 1'b1) ready_edge = clk_edges;
        if (clk_edges - after > 400) fail("cmd_ready not high 400 cycles after the fall");
      end
      $display("flags_on_reset fall at %0d/%0d of a cycle: err_status[0] read 1 up to edge %0d and 0 from edge %0d, through the reset and %0d edges until cmd_ready rose and the edge after",
               2 * f + 1, 2 * FALLS, first_zero[f] - 1, first_zero[f], ready_edge - after + 1);
    end

    // MBIST hold
    // mbist_en rises at four points of a cycle. Edge 0 samples it high.
    for (int m = 0; m < 4; m++) begin
      longint sampled;
      wait_cmd_ready();
      set_flag();
      wait_until(clear_of_edges(edge_time(edge_after($time) + 1) + (2 * m + 1) * period / 8));
      mbist_en = 1'b1;
      sampled = edge_after($time);
      mbist_zero[m] = -1;
      while (clk_edges < sampled + 40) begin
        @(posedge clk);
        if (clk_edges > sampled && mbist_zero[m] < 0 && err_status[0] === 1'b0) mbist_zero[m] = int'(clk_edges - sampled);
        if (mbist_zero[m] >= 0 && err_status !== 8'd0) fail($sformatf("err_status %b again in the MBIST hold", err_status));
      end
      if (mbist_zero[m] < 0) fail("err_status[0] still set 40 edges into the MBIST hold");
      $display("flags_on_reset MBIST, mbist_en rising at %0d/8 of a cycle: err_status[0] reads 0 from edge %0d after the edge that samples mbist_en high",
               2 * m + 1, mbist_zero[m]);
      edges(1);
      #(quarter);
      mbist_en = 1'b0;
      reset_both();
    end

    lowest = first_zero[0];
    highest = first_zero[0];
    foreach (first_zero[f]) begin
      if (first_zero[f] < lowest) lowest = first_zero[f];
      if (first_zero[f] > highest) highest = first_zero[f];
    end
    figure("rst_n_fall_first_edge_reading_0_min", $sformatf("%0d", lowest), "clk edges after the fall");
    figure("rst_n_fall_first_edge_reading_0_max", $sformatf("%0d", highest), "clk edges after the fall");
    foreach (mbist_zero[m]) begin
      if (mbist_zero[m] != mbist_zero[0]) fail("the MBIST hold cleared the flag at different edges");
    end
    figure("mbist_first_edge_reading_0", $sformatf("%0d", mbist_zero[0]), "clk edges after the edge sampling mbist_en high");
    pass($sformatf("%s, err_status[0] reads 0 from edge %0d to %0d after the rst_n fall over %0d falls, and from edge %0d after the edge that samples mbist_en high, %0d edge nudges",
                   grade, lowest, highest, FALLS, mbist_zero[0], nudges));
  endtask

  // Probe mbist_outputs
  // Edge 0 is the edge that samples mbist_en high, or low at the end of the run. The first
  // BIST access is read at the pins of scoreboard way 0 and the open list-head macro, for
  // the report only.
  longint bist_watch_from = -1;
  longint bist_first_way  = -1;
  longint bist_first_list = -1;

  always @(posedge dut.u_scoreboard.g_way[0].u_way.u_ram.u_ram.clk) begin
    if (bist_watch_from >= 0 && bist_first_way < 0 && dut.u_scoreboard.g_way[0].u_way.u_ram.bist_sel === 1'b1
        && dut.u_scoreboard.g_way[0].u_way.u_ram.u_ram.ce_in === 1'b1) begin
      bist_first_way = clk_edges - bist_watch_from;
    end
  end

  always @(posedge dut.u_list_heads.u_open.u_ram.clk) begin
    if (bist_watch_from >= 0 && bist_first_list < 0 && dut.u_list_heads.u_open.bist_sel === 1'b1
        && dut.u_list_heads.u_open.u_ram.ce_in === 1'b1) begin
      bist_first_list = clk_edges - bist_watch_from;
    end
  end

  task automatic check_idle_outputs(string when, int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (mbist_done !== 1'b0 || mbist_fail !== 14'd0) begin
        fail($sformatf("mbist_done %b, mbist_fail %b %s", mbist_done, mbist_fail, when));
      end
    end
  endtask

  task automatic mbist_outputs();
    longint       sampled;
    longint       done_edge;
    longint       low_edge;
    int           clear_done;
    int           clear_fail;
    logic [13:0]  fail_bits;
    string        planted;
    longint       accepted;

    planted = "";
    void'($value$plusargs("sram_fault=%s", planted));
    reset_both();
    media_on = 1'b1;
    wait_cpl_ready();
    check_idle_outputs("after the reset", 20);
    wait_cmd_ready();
    for (int i = 0; i < 8; i++) send(write_command(100 + i, 0, 4, i), accepted);
    send(config_command(1, 0), accepted);
    check_idle_outputs("outside a run, with traffic", 100);
    $display("mbist_outputs: mbist_done and mbist_fail read 0 at the 20 edges after the reset and 100 edges of traffic");

    edges(1);
    #(quarter);
    mbist_en = 1'b1;
    sampled = edge_after($time);
    bist_watch_from = sampled;
    done_edge = -1;
    while (done_edge < 0) begin
      @(posedge clk);
      if (clk_edges > sampled && mbist_done === 1'b1) done_edge = clk_edges - sampled;
      else if (clk_edges > sampled && mbist_done !== 1'b0) fail($sformatf("mbist_done %b in the run", mbist_done));
      if (clk_edges - sampled > 4000) fail("mbist_done not high 4,000 cycles after mbist_en");
    end
    fail_bits = mbist_fail;
    repeat (100) begin
      @(posedge clk);
      if (mbist_done !== 1'b1 || mbist_fail !== fail_bits) begin
        fail($sformatf("mbist_done %b, mbist_fail %b changed while mbist_en was held", mbist_done, mbist_fail));
      end
    end
    if (planted == "" && fail_bits != 14'd0) fail($sformatf("mbist_fail %b with no fault planted", fail_bits));
    if (planted != "" && fail_bits == 14'd0) fail($sformatf("mbist_fail 0 with a fault planted in %s", planted));
    if (bist_first_way < 0 || bist_first_list < 0) fail("no BIST access seen at the macro pins");

    #(quarter);
    mbist_en = 1'b0;
    low_edge = edge_after($time);
    clear_done = -1;
    clear_fail = -1;
    while (clear_done < 0 || clear_fail < 0) begin
      @(posedge clk);
      if (clk_edges > low_edge - 1) begin
        if (clear_done < 0 && mbist_done === 1'b0) clear_done = int'(clk_edges - low_edge);
        if (clear_fail < 0 && mbist_fail === 14'd0) clear_fail = int'(clk_edges - low_edge);
      end
      if (clk_edges - low_edge > 40) fail("mbist_done or mbist_fail not 0 40 edges after mbist_en fell");
    end
    $display("mbist_outputs: mbist_fail %b at mbist_done%s", fail_bits, planted == "" ? "" : {", fault planted in ", planted});
    $display("mbist_outputs: first BIST access at edge %0d (scoreboard way 0) and %0d (open list heads) after the edge that samples mbist_en high",
             bist_first_way, bist_first_list);
    $display("mbist_outputs: mbist_done sampled high first at edge %0d, held with mbist_fail for 100 edges",
             done_edge);
    if (fail_bits != 14'd0) begin
      $display("mbist_outputs: after the edge that samples mbist_en low, mbist_done reads 0 from edge %0d and mbist_fail from edge %0d",
               clear_done, clear_fail);
    end else begin
      $display("mbist_outputs: after the edge that samples mbist_en low, mbist_done reads 0 from edge %0d (mbist_fail had no bit set)",
               clear_done);
    end
    reset_both();
    wait_cpl_ready();
    check_idle_outputs("after the reset that follows the run", 20);
    $display("mbist_outputs: mbist_done and mbist_fail read 0 at the 20 edges after the reset that follows the run");

    figure("first_bist_access_edge", $sformatf("%0d", bist_first_way), "clk edges after the edge sampling mbist_en high");
    figure("run_cycles_to_mbist_done", $sformatf("%0d", done_edge), "clk edges after the edge sampling mbist_en high");
    figure("mbist_done_reads_0_edge", $sformatf("%0d", clear_done), "clk edges after the edge sampling mbist_en low");
    if (fail_bits != 14'd0) begin
      figure("mbist_fail_reads_0_edge", $sformatf("%0d", clear_fail), "clk edges after the edge sampling mbist_en low");
    end
    pass($sformatf("%s, first access at edge %0d, mbist_done at edge %0d, mbist_fail %b, mbist_done reads 0 from edge %0d after mbist_en is sampled low%s",
                   grade, bist_first_way, done_edge, fail_bits, clear_done,
                   fail_bits != 14'd0 ? $sformatf(", mbist_fail from edge %0d", clear_fail) : ""));
  endtask

  // Probe link_after_mbist
  // One-record epochs fill the link while rep_ready is low. mbist_en is sampled high at edge
  // S, rep_ready rises at S, and the first rclk edge after S comes at one of eight points of
  // the rclk period. rclk edge 1 is the first rclk edge after S.
  localparam int EPOCHS = 6;

  task automatic link_after_mbist();
    int     moved_min;
    int     moved_max;
    int     last_max;
    int     first_min;
    longint accepted;

    moved_min = 1000;
    moved_max = -1;
    last_max  = -1;
    first_min = 1000;
    media_on  = 1'b1;
    for (int p = 0; p < PHASES; p++) begin
      longint sampled;
      longint first_rclk;
      int     earlier;
      int     fill;
      string  cycles;
      int     moved;

      rep_ready = 1'b1;
      earlier = rep_words.size();
      reset_both();
      wait_cmd_ready();
      begin
        int waited;
        waited = 0;
        while (rep_words.size() == earlier || rep_words[earlier][127:126] != 2'd3) begin
          @(posedge clk);
          if (++waited > 200) fail("no reset marker first on the link after the reset");
        end
      end
      edges(60);
      @(posedge rclk);
      #(RCLK_HALF / 2);
      rep_ready = 1'b0;
      for (int e = 0; e < EPOCHS; e++) begin
        send(write_command(200 + 16 * p + e, 0, 2, e), accepted);
        send(config_command(1, e), accepted);
      end
      edges(200);
      if (rep_valid !== 1'b1) fail("no word waiting on the replication port before MBIST");
      fill = int'(4'(dut.u_link.wr_bin_q - dut.u_link.rd_bin_q));

      sampled = edge_after($time + 3 * RCLK_PERIOD + period) + 1;
      first_rclk = edge_time(sampled) + (2 * p + 1) * RCLK_PERIOD / (2 * PHASES);
      set_rclk_edge(first_rclk);
      wait_until(edge_time(sampled - 1) + quarter);
      mbist_en = 1'b1;
      wait_until(edge_time(sampled));
      rep_ready = 1'b1;
      earlier = rep_words.size();
      repeat (20) @(posedge rclk);
      cycles = "";
      moved = 0;
      for (int w = earlier; w < rep_words.size(); w++) begin
        int index;
        index = int'(rep_edges[w] - (rclk_edges - 20));
        cycles = {cycles, $sformatf(" %0d", index)};
        moved++;
        if (index < first_min) first_min = index;
        if (index > last_max) last_max = index;
      end
      if (moved < moved_min) moved_min = moved;
      if (moved > moved_max) moved_max = moved;
      $display("link_after_mbist rclk edge 1 at %0d/%0d rclk period after S: %0d words moved, at rclk edges%s (link FIFO held %0d words)",
               2 * p + 1, 2 * PHASES, moved, moved == 0 ? " none" : cycles, fill);
      edges(4);
      #(quarter);
      mbist_en = 1'b0;
    end
    rep_ready = 1'b1;
    reset_both();
    figure("words_moved_min", $sformatf("%0d", moved_min), "words");
    figure("words_moved_max", $sformatf("%0d", moved_max), "words");
    figure("first_rclk_edge_with_a_word", $sformatf("%0d", first_min), "rclk edges after the edge sampling mbist_en high");
    figure("last_rclk_edge_with_a_word", $sformatf("%0d", last_max), "rclk edges after the edge sampling mbist_en high");
    pass($sformatf("%s, %0d to %0d words moved after the edge that samples mbist_en high, at rclk edges %0d to %0d, over %0d phases, %0d edge nudges",
                   grade, moved_min, moved_max, first_min, last_max, PHASES, nudges));
  endtask

  // Probe link_after_rst
  // As link_after_mbist, with rst_n falling at one of eight points of a clk cycle in place of
  // mbist_en, rrst_n high and rep_ready high from the fall. Epochs of three records each keep
  // the link FIFO full, so words move until the rclk side stops; the word on the port then
  // moves too, since rep_ready is high. rclk edge 1 is the first rclk edge after the fall.
  // As link_after_mbist, with rst_n falling at one of eight points of a clk cycle in place of
  // mbist_en, rrst_n high and rep_ready high from the fall. Words move until the rclk side
  // stops; the word on the port then moves too, since rep_ready is high. rclk edge 1 is the
  // first rclk edge after the fall.
  task automatic link_after_rst();
    int     last_min;
    int     last_max;
    longint accepted;

    last_min = 1000;
    last_max = -1;
    media_on = 1'b1;
    for (int p = 0; p < PHASES; p++) begin
      longint fall;
      longint first_rclk;
      longint start_edge;
      int     earlier;
      int     fill;
      int     last;
      int     moved;

      rep_ready = 1'b1;
      earlier = rep_words.size();
      reset_both();
      wait_cmd_ready();
      begin
        int waited;
        waited = 0;
        while (rep_words.size() == earlier || rep_words[earlier][127:126] != 2'd3) begin
          @(posedge clk);
          if (++waited > 200) fail("no reset marker first on the link after the reset");
        end
      end
      edges(60);
      @(posedge rclk);
      #(RCLK_HALF / 2);
      rep_ready = 1'b0;
      for (int e = 0; e < EPOCHS; e++) begin
        for (int r = 0; r < 3; r++) begin
          send(write_command(400 + 64 * p + 8 * e + r, 0, 2, e), accepted);
        end
        send(config_command(1, e), accepted);
      end
      edges(200);
      if (rep_valid !== 1'b1) fail("no word waiting on the replication port before rst_n falls");
      fill = int'(4'(dut.u_link.wr_bin_q - dut.u_link.rd_bin_q));

      fall = clear_of_edges(edge_time(edge_after($time) + 3) + (2 * p + 1) * period / (2 * PHASES));
      wait_until(fall);
      start_edge = rclk_edges;
      rst_n = 1'b0;
      rep_ready = 1'b1;
      earlier = rep_words.size();
      repeat (30) @(posedge rclk);
      last = 0;
      moved = 0;
      for (int w = earlier; w < rep_words.size(); w++) begin
        int index;
        index = int'(rep_edges[w] - start_edge);
        if (index > last) last = index;
        moved++;
      end
      if (moved == 0) fail("no word moved after rst_n fell");
      if (last < last_min) last_min = last;
      if (last > last_max) last_max = last;
      $display("link_after_rst fall at %0d/%0d clk period: %0d words moved, the last at rclk edge %0d (link FIFO held %0d words)",
               2 * p + 1, 2 * PHASES, moved, last, fill);
      wait_until(clear_of_edges(fall + 40 * RCLK_PERIOD));
      rst_n = 1'b1;
      edges(20);
    end
    rep_ready = 1'b1;
    reset_both();
    figure("last_rclk_edge_with_a_word_min", $sformatf("%0d", last_min), "rclk edges after rst_n falls");
    figure("last_rclk_edge_with_a_word_max", $sformatf("%0d", last_max), "rclk edges after rst_n falls");
    pass($sformatf("%s, the last word moved at rclk edge %0d to %0d after rst_n fell, over %0d phases, %0d edge nudges",
                   grade, last_min, last_max, PHASES, nudges));
  endtask

  // Probe journal_latency
  // Edges from the edge that takes a single-region write to the first edge that samples its
  // journal word valid, with jrn_ready high. Idle writes come alone with gaps of 20 to 35
  // cycles. Busy writes come back to back over four groups, with a close packet after every
  // third write of a group and every journal word completed three cycles after it moves.
  localparam int IDLE_WRITES = 16;
  localparam int BUSY_WRITES = 48;

  // Every eighth busy write rewrites sectors 2 to 5 of its group's write four places earlier,
  // which overlaps it in part and closes the epoch if it is still open.
  function automatic longint busy_region(int i);
    return (i % 8 == 7) ? 2000 + i - 4 : 2000 + i;
  endfunction

  function automatic logic [127:0] busy_write(int i);
    return write_command(busy_region(i), (i % 8 == 7) ? 2 : 0, 4, i % 4);
  endfunction

  task automatic journal_latency();
    longint accepted [$];
    longint regions [$];
    bit     busy [$];
    int     idle_min;
    int     idle_max;
    int     busy_min;
    int     busy_max;
    int     first_word;
    string  idle_row;
    string  busy_row;
    longint taken;
    int     closes;
    int     last_epoch [4];

    media_on = 1'b1;
    reset_both();
    wait_cmd_ready();
    edges(20);
    first_word = jrn_words.size();
    for (int i = 0; i < IDLE_WRITES; i++) begin
      edges(20 + i);
      send(write_command(1000 + i, i % 16, 1, i % 4), taken);
      accepted.push_back(taken);
      regions.push_back(1000 + i);
      busy.push_back(1'b0);
      edges(12);
    end
    for (int i = 0; i < BUSY_WRITES; i++) begin
      cmd_queue.push_back(busy_write(i));
      if (i % 12 >= 8) cmd_queue.push_back(config_command(1, i % 4));
    end
    begin
      int waited;
      waited = 0;
      while (cmd_queue.size() > 0) begin
        @(posedge clk);
        #1;
        if (++waited > 2000) fail("busy writes not taken in 2,000 cycles");
      end
    end
    edges(40);

    // Pair every write with its journal word, in order. Close packets give no word.
    begin
      longint busy_accepts [$];
      int     command_index;
      command_index = IDLE_WRITES;
      for (int i = 0; i < BUSY_WRITES; i++) begin
        busy_accepts.push_back(cmd_accepted[command_index]);
        command_index++;
        if (i % 12 >= 8) command_index++;
        regions.push_back(busy_region(i));
        busy.push_back(1'b1);
      end
      foreach (busy_accepts[i]) accepted.push_back(busy_accepts[i]);
    end
    if (jrn_words.size() - first_word != accepted.size()) begin
      fail($sformatf("%0d journal words for %0d writes", jrn_words.size() - first_word, accepted.size()));
    end
    idle_min = 1000;
    idle_max = -1;
    busy_min = 1000;
    busy_max = -1;
    idle_row = "";
    busy_row = "";
    closes = 0;
    foreach (last_epoch[g]) last_epoch[g] = -1;
    foreach (accepted[i]) begin
      logic [127:0] word;
      int           latency;
      word = jrn_words[first_word + i];
      if (busy[i] && last_epoch[word[83:78] % 4] >= 0 && last_epoch[word[83:78] % 4] != int'(word[85:84])) closes++;
      last_epoch[word[83:78] % 4] = int'(word[85:84]);
      if (word[41:4] != 38'(regions[i])) fail($sformatf("journal word %0d names region %0d, expected %0d", i, word[41:4], regions[i]));
      latency = int'(jrn_edges[first_word + i] - accepted[i]);
      if (latency > 7) begin
        int stalled;
        stalled = 0;
        foreach (cmd_stalls[e]) begin
          if (cmd_stalls[e] > accepted[i] && cmd_stalls[e] <= jrn_edges[first_word + i]) stalled++;
        end
        $display("journal_latency %s write %0d: taken at edge %0d, journal word at edge %0d, group %0d, epoch %0d, decision %0d, cmd_ready low with a command waiting at %0d edges between",
                 busy[i] ? "busy" : "idle", busy[i] ? i - IDLE_WRITES : i, accepted[i], jrn_edges[first_word + i],
                 word[83:78], word[85:84], word[100:99], stalled);
      end
      if (busy[i]) begin
        busy_row = {busy_row, $sformatf(" %0d", latency)};
        if (latency < busy_min) busy_min = latency;
        if (latency > busy_max) busy_max = latency;
      end else begin
        idle_row = {idle_row, $sformatf(" %0d", latency)};
        if (latency < idle_min) idle_min = latency;
        if (latency > idle_max) idle_max = latency;
      end
    end
    $display("journal_latency idle, %0d writes:%s", IDLE_WRITES, idle_row);
    $display("journal_latency busy, %0d writes, %0d of them in a new epoch of their group:%s", BUSY_WRITES, closes, busy_row);
    if (cpl_queue.size() > 0 || media_queue.size() > 0) fail("completions still waiting at the end of the run");
    if (err_status !== 8'd0) fail($sformatf("err_status %b after the writes, expected 0", err_status));
    figure("idle_min", $sformatf("%0d", idle_min), "clk edges");
    figure("idle_max", $sformatf("%0d", idle_max), "clk edges");
    figure("busy_min", $sformatf("%0d", busy_min), "clk edges");
    figure("busy_max", $sformatf("%0d", busy_max), "clk edges");
    pass($sformatf("%s, idle %0d to %0d edges over %0d writes, busy %0d to %0d over %0d writes",
                   grade, idle_min, idle_max, IDLE_WRITES, busy_min, busy_max, BUSY_WRITES));
  endtask

  // Unknown control outputs after the first reset

  bit armed;

  always @(negedge clk) begin
    if (armed && rst_n === 1'b1 && $isunknown({cmd_ready, cpl_ready, jrn_valid, err_status, mbist_done, mbist_fail})) begin
      fail($sformatf("unknown control output: cmd_ready %b, cpl_ready %b, jrn_valid %b, err_status %b, mbist_done %b",
                     cmd_ready, cpl_ready, jrn_valid, err_status, mbist_done));
    end
  end

  // Run

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "";
    #(1);
    reset_both();
    edges(10);
    armed = 1'b1;
    case (test)
      "two_pulses":       two_pulses();
      "rrst_then_rst":    rrst_then_rst();
      "flags_on_reset":   flags_on_reset();
      "mbist_outputs":    mbist_outputs();
      "link_after_mbist": link_after_mbist();
      "link_after_rst":   link_after_rst();
      "journal_latency":  journal_latency();
      default:            fail($sformatf("no probe named '%s'", test));
    endcase
    fail("the probe ended without a verdict");
  end

endmodule
