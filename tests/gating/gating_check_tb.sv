// Gate census and macro clock checks around the port-level gating testbench
`timescale 1ns/1ps

module gating_check_tb;

  localparam int GATE_MAX   = 512;
  localparam int MACRO_MAX  = 32;
  localparam int HISTORY    = 64;
  localparam int SHOW_LIMIT = 8;

  gating_tb bench ();

  // Gates and macros, filled in by the bound monitors at time 0

  int                  gate_count;
  string               gate_name [GATE_MAX];
  bit                  gate_rclk [GATE_MAX];
  bit                  gate_excused [GATE_MAX];
  bit                  gate_wakes [GATE_MAX];
  logic [GATE_MAX-1:0] gate_test = '0;
  longint              busy_edges [GATE_MAX];
  longint              idle_edges [GATE_MAX];
  longint              last_edge [GATE_MAX];
  bit                  edge_now [GATE_MAX];
  bit [HISTORY-1:0]    history [GATE_MAX];

  int                  macro_count;
  string               macro_name [MACRO_MAX];
  longint              macro_accesses [MACRO_MAX];
  longint              macro_misses [MACRO_MAX];
  longint              macro_idle_edges [MACRO_MAX];

  longint              busy_cycles;
  longint              busy_rclk_cycles;
  longint              idle_cycles;
  longint              idle_rclk_cycles;
  int                  errors;
  string               first_error;
  int                  probes_shown;
  bit                  dumping;
  int                  latest_open;
  string               latest_gate;

  gate_waves #(.GATE_MAX(GATE_MAX)) waves ();

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic string short_name(string path);
    string name;
    int    start;
    name  = path;
    start = 0;
    for (int i = 0; i + 4 <= name.len(); i++) begin
      if (name.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    end
    name = name.substr(start, name.len() - 1);
    for (int i = name.len() - 1; i > 0; i--) begin
      if (name[i] == ".") return name.substr(0, i - 1);
    end
    return name;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= SHOW_LIMIT) $display("gating error: %s (clk cycle %0d)", text, bench.cycle);
  endfunction

  function automatic int add_gate(string path);
    if (gate_count == GATE_MAX) begin
      error($sformatf("more than %0d clock gates", GATE_MAX));
      return GATE_MAX - 1;
    end
    gate_name[gate_count] = short_name(path);
    gate_count++;
    return gate_count - 1;
  endfunction

  function automatic int add_macro(string path);
    if (macro_count == MACRO_MAX) begin
      error($sformatf("more than %0d SRAM wrappers", MACRO_MAX));
      return MACRO_MAX - 1;
    end
    macro_name[macro_count] = short_name(path);
    macro_count++;
    return macro_count - 1;
  endfunction

  // A gate that opens in an idle window is an error unless it is excused by name
  function automatic void gate_edge(int index);
    edge_now[index]  = 1'b1;
    last_edge[index] = bench.cycle;
    if (bench.idle_window) begin
      idle_edges[index]++;
      if (gate_test[index] !== 1'b1 && !gate_excused[index] && idle_edges[index] == 1) begin
        error($sformatf("clock gate %s opened in an idle window, %0d cycles after the ports went quiet", gate_name[index],
                        bench.cycle - bench.quiet_since));
      end
    end else begin
      busy_edges[index]++;
    end
  endfunction

  // With +macro_clocks_gated, an SRAM clock edge in an idle window is an error too
  bit macro_clocks_gated = $test$plusargs("macro_clocks_gated");

  function automatic void macro_edge(int index);
    if (bench.idle_window) begin
      macro_idle_edges[index]++;
      if (macro_clocks_gated && macro_idle_edges[index] == 1) begin
        error($sformatf("SRAM %s clocked in an idle window, %0d cycles after the ports went quiet", macro_name[index],
                        bench.cycle - bench.quiet_since));
      end
    end
  endfunction

  function automatic void macro_access(int index, bit clocked);
    macro_accesses[index]++;
    if (!clocked) begin
      macro_misses[index]++;
      if (macro_misses[index] <= 2) error($sformatf("SRAM %s has its chip enable high at an edge that its clock does not see", macro_name[index]));
    end
  endfunction

  // Gates excused by name, one line each: 'idle' for a gate that may open in an idle window or
  // 'accept' for one that may open at the edge that accepts the probe, then the gate's path
  // below dut and the reason
  initial begin
    string file;
    string line;
    string kind;
    string name;
    int    handle;
    if ($value$plusargs("gate_exceptions=%s", file)) begin
      handle = $fopen(file, "r");
      if (handle == 0) begin
        error($sformatf("cannot read %s", file));
      end else begin
        #0.001;
        while ($fgets(line, handle) > 0) begin
          if (line.len() > 1 && line[0] != "#" && $sscanf(line, "%s %s", kind, name) == 2) begin
            bit found;
            found = 1'b0;
            for (int i = 0; i < gate_count; i++) begin
              if (gate_name[i] == name && kind == "idle") gate_excused[i] = 1'b1;
              if (gate_name[i] == name && kind == "accept") gate_wakes[i] = 1'b1;
              if (gate_name[i] == name) found = 1'b1;
            end
            if (!found || (kind != "idle" && kind != "accept")) error($sformatf("%s: no clock gate %s %s", file, kind, name));
            else $display("excused: %s", line.substr(0, line.len() - 2));
          end
        end
        $fclose(handle);
      end
    end
  end

  // Cycle counts and edge history

  always @(posedge bench.clk) begin
    if (bench.idle_window) idle_cycles++;
    else busy_cycles++;
  end

  always @(posedge bench.rclk) begin
    if (bench.idle_window) idle_rclk_cycles++;
    else busy_rclk_cycles++;
  end

  // Start of each idle window: how long after the ports went quiet each gate last opened
  always @(posedge bench.idle_window) begin
    int after;
    after       = -1;
    latest_gate = "none";
    for (int i = 0; i < gate_count; i++) begin
      if (gate_test[i] !== 1'b1 && last_edge[i] >= bench.quiet_since && int'(last_edge[i] - bench.quiet_since) > after) begin
        after       = int'(last_edge[i] - bench.quiet_since);
        latest_gate = gate_name[i];
      end
    end
    if (after > latest_open) latest_open = after;
    $display("idle window %0d at clk cycle %0d, ports quiet since cycle %0d: last gate edge %0d cycles after that (%s)",
             bench.idle_windows, bench.cycle, bench.quiet_since, after, latest_gate);
  end

  // Wake-up probe: no gate opens in the cycles before the accepting edge, nor at that edge
  // unless it is listed as a gate of the port's input register. The first two probes are
  // shown as a row of edges for each gate that opens ('|' an edge, '.' none).
  always @(negedge bench.clk) begin
    for (int i = 0; i < gate_count; i++) begin
      if (!gate_rclk[i]) begin
        history[i]  = {history[i][HISTORY-2:0], edge_now[i]};
        edge_now[i] = 1'b0;
      end
    end

    if (bench.probe_accept >= 0 && bench.cycle == bench.probe_accept + 8) begin
      string row;
      string opened;
      int    shut;
      opened = "";
      for (int i = 0; i < gate_count; i++) begin
        if (!gate_rclk[i] && gate_test[i] !== 1'b1) begin
          if (history[i][16:9] != '0) begin
            error($sformatf("clock gate %s opened in the 8 cycles before the probe was accepted", gate_name[i]));
          end
          if (history[i][8]) opened = {opened, " ", gate_name[i]};
          if (history[i][8] && !gate_wakes[i]) begin
            error($sformatf("clock gate %s opened at the edge that accepted the probe", gate_name[i]));
          end
        end
      end
      if (probes_shown < 2) begin
        $display("probe accepted at clk cycle %0d, jrn_valid high %0d cycles later; gate edges from cycle %0d to %0d, accepting edge marked ^",
                 bench.probe_accept, bench.probe_latency, bench.probe_accept - 4, bench.probe_accept + 8);
        row = "";
        for (int k = 12; k >= 0; k--) row = {row, k == 8 ? "^" : " "};
        $display("  %s %s", pad("", 48), row);
        shut = 0;
        for (int i = 0; i < gate_count; i++) begin
          if (!gate_rclk[i] && history[i][12:0] != '0) begin
            row = "";
            for (int k = 12; k >= 0; k--) row = {row, history[i][k] ? "|" : "."};
            $display("  %s %s", pad(gate_name[i], 48), row);
          end else if (!gate_rclk[i]) begin
            shut++;
          end
        end
        $display("  %0d other clk gates closed in all these cycles", shut);
      end
      $display("probe at clk cycle %0d: gates open at the accepting edge:%s", bench.probe_accept,
               opened == "" ? " none" : opened);
      probes_shown++;
      if (probes_shown == 1 && dumping) $dumpoff;
    end
  end

  initial begin
    string file;
    if ($value$plusargs("vcd=%s", file)) begin
      $dumpfile(file);
      wait (bench.test == "wakeup" && bench.idle_window === 1'b1);
      $dumpvars(1, waves);
      dumping = 1'b1;
    end
  end

  // Bad cases: one named gate forced open in the second idle window (+bad=open_in_idle), or
  // just after the idle window before each probe (+bad=open_before_probe)
  initial begin
    string bad;
    if ($value$plusargs("bad=%s", bad)) begin
      $display("bad case %s: u_issue.u_s2_gate forced open", bad);
      if (bad == "open_in_idle") begin
        wait (bench.idle_windows == 2 && bench.idle_window === 1'b1);
        repeat (10) @(posedge bench.clk);
        #0.2;
        force bench.dut.u_issue.u_s2_gate.en = 1'b1;
        repeat (2) @(posedge bench.clk);
        #0.2;
        release bench.dut.u_issue.u_s2_gate.en;
      end else if (bad == "open_before_probe") begin
        forever begin
          @(negedge bench.idle_window);
          #0.2;
          force bench.dut.u_issue.u_s2_gate.en = 1'b1;
          @(posedge bench.clk);
          #0.2;
          release bench.dut.u_issue.u_s2_gate.en;
        end
      end else begin
        error($sformatf("unknown bad case %s", bad));
      end
    end
  end

  // Verdict, once the bench has ended

  initial begin
    bench.hold_finish = 1'b1;
    wait (bench.finished);
    $display("gate census: %0d clock gates, %0d SRAM wrappers; %0d busy and %0d idle clk cycles", gate_count, macro_count,
             busy_cycles, idle_cycles);
    $display("  %s %s %s %s %s %s", pad("index", 6), pad("gate", 48), pad("clock", 6), pad("test_en", 8), pad("busy open", 10),
             "idle open");
    for (int i = 0; i < gate_count; i++) begin
      real busy;
      real idle;
      busy = 100.0 * busy_edges[i] / (gate_rclk[i] ? (busy_rclk_cycles > 0 ? busy_rclk_cycles : 1) : (busy_cycles > 0 ? busy_cycles : 1));
      idle = 100.0 * idle_edges[i] / (gate_rclk[i] ? (idle_rclk_cycles > 0 ? idle_rclk_cycles : 1) : (idle_cycles > 0 ? idle_cycles : 1));
      $display("  %s %s %s %s %s %s%s", pad($sformatf("%0d", i), 6), pad(gate_name[i], 48), pad(gate_rclk[i] ? "rclk" : "clk", 6),
               pad($sformatf("%b", gate_test[i]), 8), pad($sformatf("%0.2f%%", busy), 10), $sformatf("%0.2f%%", idle),
               gate_excused[i] ? " (excused)" : "");
    end
    $display("  %s %s %s %s", pad("SRAM", 48), pad("accesses", 10), pad("missed", 8), "idle clock edges");
    for (int i = 0; i < macro_count; i++) begin
      $display("  %s %s %s %0d", pad(macro_name[i], 48), pad($sformatf("%0d", macro_accesses[i]), 10),
               pad($sformatf("%0d", macro_misses[i]), 8), macro_idle_edges[i]);
    end
    if (bench.idle_windows > 0) $display("latest gate edge after the ports went quiet: %0d cycles", latest_open);

    if (errors > 0) begin
      $display("GATING FAIL: %s: %0d errors, first: %s%s", bench.test, errors, first_error,
               bench.passed ? "" : "; the testbench failed too");
      $error("gating errors");
    end else if (!bench.passed) begin
      $display("GATING FAIL: %s: the testbench failed", bench.test);
    end else if (gate_count == 0 || macro_count == 0) begin
      $display("GATING FAIL: %s: no clock gate or SRAM wrapper found", bench.test);
      $error("nothing bound");
    end else if (bench.test == "intent" && bench.idle_windows == 0) begin
      $display("GATING FAIL: intent: no idle window");
      $error("no idle window");
    end else if (bench.test == "wakeup" && probes_shown == 0) begin
      $display("GATING FAIL: wakeup: no probe");
      $error("no probe");
    end else begin
      $display("GATING PASS: %s: %0d clock gates closed in %0d idle cycles (from %0d quiet cycles on), %0d SRAM wrappers clocked at every access",
               bench.test, gate_count, idle_cycles, bench.idle_after, macro_count);
    end
    $finish;
  end

endmodule

// Enables and clocks of every gate, by the index of the census table, for the waveform of the
// wake-up probe
module gate_waves #(
  parameter int GATE_MAX = 512
);

  logic [GATE_MAX-1:0] enable = '0;
  logic [GATE_MAX-1:0] clock = '0;
  wire                 clk = gating_check_tb.bench.clk;
  wire                 cmd_valid = gating_check_tb.bench.cmd_valid;
  wire                 cmd_ready = gating_check_tb.bench.cmd_ready;
  wire                 jrn_valid = gating_check_tb.bench.jrn_valid;
  wire                 jrn_ready = gating_check_tb.bench.jrn_ready;

endmodule

// Clock gate monitor
module gate_watch (
  input logic clk,
  input logic en,
  input logic test_en,
  input logic gclk
);

  int      index;
  bit      rclk_domain;
  realtime clock_edge;

  initial index = gating_check_tb.add_gate($sformatf("%m"));

  always @(posedge clk) begin
    rclk_domain = $realtime != gating_check_tb.bench.clk_edge_time;
    gating_check_tb.gate_rclk[index] = rclk_domain;
    gating_check_tb.gate_test[index] = test_en;
    clock_edge = $realtime;
  end

  always @(en) gating_check_tb.waves.enable[index] = en;
  always @(gclk) gating_check_tb.waves.clock[index] = gclk;

  always @(posedge gclk) begin
    #0;
    if ($realtime != clock_edge) begin
      gating_check_tb.error($sformatf("clock gate %s gave a clock edge between edges of its input clock", gating_check_tb.gate_name[index]));
    end
    gating_check_tb.gate_edge(index);
  end

endmodule

// SRAM wrapper monitor: the chip enable that reaches the macro is never high at an edge of clk
// at which the wrapper's own (gated) clock does not rise
module macro_watch (
  input logic clk,
  input logic ce,
  input logic bist_sel,
  input logic bist_ce
);

  int      index;
  logic    effective;
  logic    wanted;
  realtime root_edge;
  realtime macro_rise;

  assign effective = bist_sel ? bist_ce : ce;

  initial begin
    index      = gating_check_tb.add_macro($sformatf("%m"));
    macro_rise = -1.0;
    root_edge  = -2.0;
  end

  always @(posedge clk) begin
    macro_rise = $realtime;
    gating_check_tb.macro_edge(index);
  end

  always @(posedge gating_check_tb.bench.clk) begin
    wanted    = effective;
    root_edge = $realtime;
  end

  always @(negedge gating_check_tb.bench.clk) begin
    if (wanted === 1'b1) gating_check_tb.macro_access(index, macro_rise == root_edge);
  end

endmodule

bind clock_gate gate_watch watch (.clk(clk), .en(en), .test_en(test_en), .gclk(gclk));
bind sram_256x64 macro_watch watch (.clk(clk), .ce(ce), .bist_sel(bist_sel), .bist_ce(bist_ce));
bind sram_64x28 macro_watch watch (.clk(clk), .ce(ce), .bist_sel(bist_sel), .bist_ce(bist_ce));
