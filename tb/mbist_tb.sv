// Memory BIST run of a netlist: mbist_fail must end equal to +expect_fail (a bit mask, hex)
`timescale 1ns/1ps

module mbist_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real RCLK_PERIOD = 1.28;
  localparam int RESET_CYCLES = 32;
  // A run takes less than 3,000 cycles by the interface specification.
  localparam int RUN_LIMIT = 3000;
  localparam int HOLD_CYCLES = 50;

  logic         clk;
  logic         rclk;
  logic         rst_n;
  logic         rrst_n;
  logic         cmd_valid;
  logic [127:0] cmd_data;
  logic         cmd_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic         cpl_ready;
  logic         jrn_valid;
  logic         jrn_ready;
  logic [127:0] jrn_data;
  logic         rep_valid;
  logic         rep_ready;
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
    .rclk       (rclk),
    .rst_n      (rst_n),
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

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    rclk = 1'b0;
    #(RCLK_PERIOD / 3.0);
    forever #(RCLK_PERIOD / 2.0) rclk = ~rclk;
  end

  // One run from power-on; message says how it ended
  task automatic run(output bit passed, output string message);
    logic [13:0] expected;
    logic [13:0] result;
    int          cycles;

    passed = 1'b0;
    if (!$value$plusargs("expect_fail=%h", expected)) begin
      message = "no +expect_fail given";
      return;
    end

    rst_n = 1'b0;
    rrst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    jrn_ready = 1'b1;
    rep_ready = 1'b1;

    // Power-on reset of both domains, then a few idle cycles
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge rclk);
        #(RCLK_PERIOD / 4.0);
        rrst_n = 1'b1;
      end
    join
    repeat (10) @(negedge clk);
    if (mbist_done !== 1'b0) begin
      message = $sformatf("mbist_done is %b before the run", mbist_done);
      return;
    end

    // The run
    mbist_en = 1'b1;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < RUN_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (mbist_done !== 1'b1) begin
      message = $sformatf("mbist_done not high within %0d cycles", RUN_LIMIT);
      return;
    end
    result = mbist_fail;

    // mbist_done and mbist_fail hold while mbist_en stays high
    repeat (HOLD_CYCLES) begin
      @(negedge clk);
      if (mbist_done !== 1'b1 || mbist_fail !== result) begin
        message = $sformatf("mbist_done %b, mbist_fail %b changed from %b after the run ended", mbist_done, mbist_fail,
                            result);
        return;
      end
    end

    mbist_en = 1'b0;
    repeat (4) @(negedge clk);
    if (mbist_done !== 1'b0) begin
      message = "mbist_done still high 4 cycles after mbist_en fell";
      return;
    end

    passed = result === expected;
    message = $sformatf("done after %0d cycles, mbist_fail %b, expected %b", cycles, result, expected);
  endtask

  initial begin
    bit    passed;
    string message;
    run(passed, message);
    if (passed) begin
      $display("MBIST PASS: %s", message);
    end else begin
      $display("MBIST FAIL: %s", message);
      $error("MBIST run failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * (RUN_LIMIT + 500));
    $display("MBIST FAIL: watchdog after %0d cycles", RUN_LIMIT + 500);
    $fatal(1);
  end

endmodule
