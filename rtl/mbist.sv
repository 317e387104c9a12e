// March C- memory BIST over all fourteen macros in parallel, one operation a
// cycle, with all-zero and all-one backgrounds. Each macro gets its own copy of
// the control bundle and its own read data register, so that placement can put
// them beside the macro, and the compare works from the registered data. The
// 64-word macros take part only in the addresses below 64 of each element, so
// their march order stays exact while the 256-word macros run the full range.
// The controller and the bundles are clocked only around a run and in reset, and
// each read data register only behind a read of its macro.
module mbist (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_mode,
  input  logic              mbist_run,
  output logic [13:0]       bist_sel,
  output logic [13:0]       bist_ce,
  output logic [13:0]       bist_we,
  output logic [13:0][7:0]  bist_addr,
  output logic [13:0]       bist_wbit,
  input  logic [11:0][63:0] rdata_256,
  input  logic [1:0][27:0]  rdata_64,
  output logic              mbist_done,
  output logic [13:0]       mbist_fail
);

  // March elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down,
  // 4 r1 w0 down, 5 r0, then 6 to drain the compare pipeline
  logic [2:0] element_q;
  logic [7:0] count_q;
  logic       second_q;
  logic       done_q;
  logic       active;
  logic       single;
  logic       op_write;
  logic       op_bit;
  logic [7:0] op_addr;
  logic       op_small;

  // Run clock
  // mbist_run is mbist_en registered once in reset_control, which is the pin's only load, so
  // the controller and every bundle see a run start and end at the same edge. run_after_q
  // keeps the gates open for the edge that clears the results after the run ends.
  logic run_after_q;
  logic run_open;
  logic control_clock;

  always_ff @(posedge clk) begin
    run_after_q <= mbist_run;
  end

  assign run_open = mbist_run | run_after_q | reset;

  clock_gate u_control_gate (
    .clk     (clk),
    .en      (run_open),
    .test_en (test_mode),
    .gclk    (control_clock)
  );

  // Controller
  assign active = mbist_run & ~reset & ~(element_q[2] & element_q[1]);
  assign single = (element_q == 3'd0) | (element_q == 3'd5);

  always_ff @(posedge control_clock) begin
    if (reset || !mbist_run) begin
      element_q <= 3'd0;
      count_q <= 8'd0;
      second_q <= 1'b0;
      done_q <= 1'b0;
    end else if (active) begin
      if (single || second_q) begin
        second_q <= 1'b0;
        count_q <= count_q + 8'd1;
        if (count_q == 8'd255) begin
          element_q <= element_q + 3'd1;
        end
      end else begin
        second_q <= 1'b1;
      end
    end else if (!done_q) begin
      // The last read reaches its fail bit three cycles after it is issued.
      count_q <= count_q + 8'd1;
      done_q <= (count_q == 8'd2);
    end
  end

  assign mbist_done = done_q;

  // Operation of this cycle; on a read, wbit carries the expected value
  assign op_write = (element_q == 3'd0) | second_q;
  assign op_bit = op_write ? element_q[0] : ~element_q[0];
  assign op_addr = (element_q == 3'd3 || element_q == 3'd4) ? ~count_q : count_q;
  assign op_small = (op_addr[7:6] == 2'd0);

  // 256x64 macros
  for (genvar i = 0; i < 12; i++) begin : g_large
    logic        sel_q;
    logic        ce_q;
    logic        we_q;
    logic [7:0]  addr_q;
    logic        wbit_q;
    logic        read_q;
    logic        read_bit_q;
    logic        check_q;
    logic        check_bit_q;
    logic [63:0] data_q;
    logic        fail_q;
    logic        bundle_clock;
    logic        data_clock;

    // A run cut short leaves reads in the compare pipeline, so the bundle stays clocked
    // until they drain. The next run would otherwise start on a stale check.
    clock_gate u_bundle_gate (
      .clk     (clk),
      .en      (run_open | read_q | check_q),
      .test_en (test_mode),
      .gclk    (bundle_clock)
    );

    // The compare reads the data only in the cycle after a read
    clock_gate u_data_gate (
      .clk     (clk),
      .en      (read_q),
      .test_en (test_mode),
      .gclk    (data_clock)
    );

    always_ff @(posedge bundle_clock) begin
      sel_q <= mbist_run;
      ce_q <= active;
      we_q <= op_write;
      addr_q <= op_addr;
      wbit_q <= op_bit;
    end

    always_ff @(posedge bundle_clock) begin
      read_q <= ce_q & ~we_q;
      read_bit_q <= wbit_q;
      check_q <= read_q;
      check_bit_q <= read_bit_q;
    end

    always_ff @(posedge data_clock) begin
      data_q <= rdata_256[i];
    end

    always_ff @(posedge bundle_clock) begin
      if (reset || !mbist_run) begin
        fail_q <= 1'b0;
      end else if (check_q && data_q != {64{check_bit_q}}) begin
        fail_q <= 1'b1;
      end
    end

    assign bist_sel[i] = sel_q;
    assign bist_ce[i] = ce_q;
    assign bist_we[i] = we_q;
    assign bist_addr[i] = addr_q;
    assign bist_wbit[i] = wbit_q;
    assign mbist_fail[i] = fail_q;
  end

  // 64x28 macros
  for (genvar i = 0; i < 2; i++) begin : g_small
    logic        sel_q;
    logic        ce_q;
    logic        we_q;
    logic [5:0]  addr_q;
    logic        wbit_q;
    logic        read_q;
    logic        read_bit_q;
    logic        check_q;
    logic        check_bit_q;
    logic [27:0] data_q;
    logic        fail_q;
    logic        bundle_clock;
    logic        data_clock;

    // A run cut short leaves reads in the compare pipeline, so the bundle stays clocked
    // until they drain. The next run would otherwise start on a stale check.
    clock_gate u_bundle_gate (
      .clk     (clk),
      .en      (run_open | read_q | check_q),
      .test_en (test_mode),
      .gclk    (bundle_clock)
    );

    // The compare reads the data only in the cycle after a read
    clock_gate u_data_gate (
      .clk     (clk),
      .en      (read_q),
      .test_en (test_mode),
      .gclk    (data_clock)
    );

    always_ff @(posedge bundle_clock) begin
      sel_q <= mbist_run;
      ce_q <= active & op_small;
      we_q <= op_write;
      addr_q <= op_addr[5:0];
      wbit_q <= op_bit;
    end

    always_ff @(posedge bundle_clock) begin
      read_q <= ce_q & ~we_q;
      read_bit_q <= wbit_q;
      check_q <= read_q;
      check_bit_q <= read_bit_q;
    end

    always_ff @(posedge data_clock) begin
      data_q <= rdata_64[i];
    end

    always_ff @(posedge bundle_clock) begin
      if (reset || !mbist_run) begin
        fail_q <= 1'b0;
      end else if (check_q && data_q != {28{check_bit_q}}) begin
        fail_q <= 1'b1;
      end
    end

    assign bist_sel[12 + i] = sel_q;
    assign bist_ce[12 + i] = ce_q;
    assign bist_we[12 + i] = we_q;
    assign bist_addr[12 + i] = {2'b00, addr_q};
    assign bist_wbit[12 + i] = wbit_q;
    assign mbist_fail[12 + i] = fail_q;
  end

endmodule
