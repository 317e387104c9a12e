// Head, tail and count of every group's open and closing epoch, in two 64x28 SRAMs.
// The open list is read in cycle 1 and written in cycle 4, so the previous operation's update is
// forwarded in cycle 2. A group whose open epoch is empty is masked by its flag in the tagger,
// which is why the open list needs no clear after reset.
module list_heads
  import piculet_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             mbist_hold,
  input  logic             s3_valid,
  input  logic             s1_read,
  input  logic [5:0]       s1_group,
  input  logic             s2_valid,
  input  logic [5:0]       s2_group,
  input  logic             s2_nonempty,
  output list_t            s2_list,
  output list_t            s3_list_q,
  output logic [9:0]       s3_count_up_q,
  input  logic             open_write,
  input  logic [5:0]       open_write_group,
  input  list_t            open_write_list,
  input  logic             closing_write,
  input  logic [5:0]       closing_write_group,
  input  list_t            closing_write_list,
  input  logic             closing_read,
  input  logic [5:0]       closing_read_group,
  output list_t            closing_list,
  input  logic [1:0]       bist_sel,
  input  logic [1:0]       bist_ce,
  input  logic [1:0]       bist_we,
  input  logic [1:0][5:0]  bist_addr,
  input  logic [1:0]       bist_wbit,
  output logic [1:0][27:0] rdata
);

  // Open list update, written in cycle 4
  logic       write_valid_q;
  logic [5:0] write_group_q;
  list_t      write_list_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= open_write;
    end
  end

  // Memory clock
  // Both memories share one gate with their registers. It opens for every chip enable source
  // (the cycle-1 read, the open list write, the closing list write and the release's read of
  // the closing list when it picks an epoch), for the MBIST hold, and for the loads of the
  // registers behind it. The open list update is taken from stage 3, where the record is
  // decided too late for a gate enable, so it loads on any operation in stage 3.
  logic list_clock;

  clock_gate u_list_gate (
    .clk     (clk),
    .en      (s1_read || write_valid_q || closing_write || closing_read || s2_valid || s3_valid || mbist_hold),
    .test_en (test_mode),
    .gclk    (list_clock)
  );

  always_ff @(posedge list_clock) begin
    write_group_q <= open_write_group;
    write_list_q <= open_write_list;
  end

  // Forwarding in cycle 2
  logic forward;

  assign forward = write_valid_q && write_group_q == s2_group;

  always_comb begin
    if (!s2_nonempty) begin
      s2_list = '0;
    end else if (forward) begin
      s2_list = write_list_q;
    end else begin
      s2_list = list_t'(rdata[0]);
    end
  end

  always_ff @(posedge list_clock) begin
    if (s2_valid) begin
      s3_list_q <= s2_list;
      s3_count_up_q <= count_up(s2_list.count);
    end
  end

  // Open list SRAM
  sram_64x28 u_open (
    .clk       (list_clock),
    .ce        (s1_read || write_valid_q),
    .we        (write_valid_q),
    .addr      (write_valid_q ? write_group_q : s1_group),
    .wdata     (write_list_q),
    .rdata     (rdata[0]),
    .bist_sel  (bist_sel[0]),
    .bist_ce   (bist_ce[0]),
    .bist_we   (bist_we[0]),
    .bist_addr (bist_addr[0]),
    .bist_wbit (bist_wbit[0])
  );

  // Closing list SRAM
  assign closing_list = list_t'(rdata[1]);

  sram_64x28 u_closing (
    .clk       (list_clock),
    .ce        (closing_write || closing_read),
    .we        (closing_write),
    .addr      (closing_write ? closing_write_group : closing_read_group),
    .wdata     (closing_write_list),
    .rdata     (rdata[1]),
    .bist_sel  (bist_sel[1]),
    .bist_ce   (bist_ce[1]),
    .bist_we   (bist_we[1]),
    .bist_addr (bist_addr[1]),
    .bist_wbit (bist_wbit[1])
  );

endmodule
