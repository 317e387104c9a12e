// Taps of the release unit for the release 1.2 testbench's state checks and figures
`timescale 1ns/1ps

module release12_probe
  import piculet_pkg::*;
(
  input logic        clk,
  input logic        reset,
  input logic [3:0]  count,
  input logic        picking,
  input logic [5:0]  pick_group,
  input logic [3:0]  insert_place,
  input logic        freeing,
  input logic        walk_busy,
  input logic        walk_start,
  input logic        walk_blocked,
  input logic        table_blocked,
  input logic [31:0] scrub_fill
);

  // The testbench keeps every count, and this module only hands it the sampled signals
  initial release12_tb.probes_bound = 1'b1;

  always @(posedge clk) begin
    release12_tb.release_sample(reset, int'(count), INFLIGHT, picking, int'(pick_group), int'(insert_place), freeing,
                                walk_busy, walk_start, walk_blocked, table_blocked, scrub_fill);
  end

endmodule

bind epoch_release release12_probe u_release12_probe (
  .clk           (clk),
  .reset         (reset),
  .count         (count_q),
  .picking       (picking_q),
  .pick_group    (pick_group_q),
  .insert_place  (insert_place),
  .freeing       (freeing_q),
  .walk_busy     (r0_start || r0_active_q || r0_hold_q),
  .walk_start    (r0_start && !r0_active_q),
  .walk_blocked  (r0_active_q && !walk_read && bank_busy[walk_slot[0]]),
  .table_blocked (candidate_valid && count_q == INFLIGHT),
  .scrub_fill    (scrub_fill)
);
