// Reset synchronizers for both clock domains, with the MBIST hold and the scan bypass
module reset_control (
  input  logic clk,
  input  logic rclk,
  input  logic rst_n,
  input  logic rrst_n,
  input  logic mbist_en,
  input  logic test_mode,
  output logic clk_reset,
  output logic clk_ready_gate,
  output logic clk_both_reset,
  output logic rclk_reset,
  output logic rclk_ready_gate,
  output logic mbist_reset,
  output logic mbist_quiet,
  output logic mbist_hold,
  output logic gate_reset_open
);

  logic [1:0] clk_sync_q;
  logic [1:0] rclk_sync_q;
  logic       clk_up;
  logic       rclk_up;
  logic       mbist_q;
  logic       mbist_rclk;
  logic       rclk_up_clk;
  logic       both_q;

  // Reset synchronizers
  // These are the only flops with an asynchronous clear. They stay out of the
  // scan chains, and test_mode takes the reset pins around them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_sync_q <= 2'b00;
    end else begin
      clk_sync_q <= {clk_sync_q[0], 1'b1};
    end
  end

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rclk_sync_q <= 2'b00;
    end else begin
      rclk_sync_q <= {rclk_sync_q[0], 1'b1};
    end
  end

  // Functional resets
  // The pin clears the chains above at once, and that drives only the port gates below. The
  // logic of each domain takes its reset through a synchronizer of its own chain, so that every
  // register sees the reset start and end at the same edge of its clock, two or three edges
  // after the pin falls.
  synchronizer u_clk_reset_sync (
    .clk (clk),
    .d   (clk_sync_q[1]),
    .q   (clk_up)
  );

  synchronizer u_rclk_reset_sync (
    .clk (rclk),
    .d   (rclk_sync_q[1]),
    .q   (rclk_up)
  );

  // MBIST hold on both domains
  // mbist_q is the pin's only load.
  always_ff @(posedge clk) begin
    mbist_q <= mbist_en;
  end

  synchronizer u_mbist_sync (
    .clk (rclk),
    .d   (mbist_q),
    .q   (mbist_rclk)
  );

  // Clock gates closed in MBIST
  // The functional gates stay open for the first cycles of the hold, so that every flop behind
  // them takes its reset, and are then closed until mbist_en falls. The flops keep their reset
  // values meanwhile, and the gates open in the cycle in which the hold ends. The count restarts
  // in a clk reset and in test mode, because mbist_en may already be high when either ends and
  // the count would otherwise start from its power-up or scan value.
  logic [1:0] mbist_hold_q;

  always_ff @(posedge clk) begin
    if (!mbist_q || !clk_up || test_mode) begin
      mbist_hold_q <= 2'd0;
    end else if (mbist_hold_q != 2'd3) begin
      mbist_hold_q <= mbist_hold_q + 2'd1;
    end
  end

  // The count has no asynchronous clear and can power up at 3 with mbist_q high, so the
  // synchronized reset holds the flag low for the whole rst_n reset.
  assign mbist_quiet = ~test_mode & clk_up & mbist_q & (mbist_hold_q == 2'd3);
  assign mbist_hold = mbist_q;

  // Clock gates of banks with a synchronous reset
  assign gate_reset_open = clk_reset & ~mbist_quiet;

  // Scan bypass
  // Written as an AND-OR rather than a mux: synthesis merged the mux into a
  // complex gate whose extra term let the raw reset pin reach functional
  // logic, which the crossing check rejects.
  assign clk_reset = (test_mode & ~rst_n) | (~test_mode & (~clk_up | mbist_q));
  assign clk_ready_gate = (test_mode & rst_n) | (~test_mode & clk_sync_q[1] & ~mbist_q);
  assign mbist_reset = (test_mode & ~rst_n) | (~test_mode & ~clk_up);

  assign rclk_reset = (test_mode & ~rrst_n) | (~test_mode & (~rclk_up | mbist_rclk));
  assign rclk_ready_gate = (test_mode & rrst_n) | (~test_mode & rclk_sync_q[1] & ~mbist_rclk);

  // rclk reset seen during a clk reset
  synchronizer u_rclk_state_sync (
    .clk (clk),
    .d   (rclk_sync_q[1]),
    .q   (rclk_up_clk)
  );

  always_ff @(posedge clk) begin
    if (!clk_reset) begin
      both_q <= 1'b0;
    end else if (!rclk_up_clk) begin
      both_q <= 1'b1;
    end
  end

  assign clk_both_reset = both_q | ~rclk_up_clk;

endmodule
