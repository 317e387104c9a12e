// Overlap scoreboard: eight ways of 256 entries, read together for a lookup in cycle 1.
// Cycle 2 forwards the previous operation's write-back, compares every way and reduces the
// result to the few signals the decision needs, which are registered for cycle 3. The decided
// write-back is registered in cycle 3 and written in cycle 4. After reset every entry is cleared.
module scoreboard
  import piculet_pkg::*;
#(
  parameter int NUM_GROUPS = 48
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,
  input  logic                    gate_reset_open,
  input  logic                    mbist_hold,
  output logic                    init_done,
  input  logic                    lookup_phase,
  input  logic                    s1_read,
  input  logic [37:0]             s1_region,
  input  logic [3:0]              s1_first,
  input  logic [3:0]              s1_last,
  input  logic                    s2_valid,
  input  op_t                     s2_op,
  input  logic                    s3_valid,
  input  logic [1:0]              s2_open_epoch,
  input  logic [2*NUM_GROUPS-1:0] open_epochs,
  output logic                    s3_hit,
  output logic [2:0]              s3_hit_way,
  output logic [15:0]             s3_hit_mask,
  output logic [8:0]              s3_hit_pointer,
  output logic                    s3_covered,
  output logic                    s3_disjoint,
  output logic                    s3_free_any,
  output logic [2:0]              s3_free_way,
  output logic                    s3_free_owned,
  output logic [8:0]              s3_free_pointer,
  output logic                    s3_reuse_any,
  output logic [2:0]              s3_reuse_way,
  output logic                    s3_reuse_owned,
  output logic [8:0]              s3_reuse_pointer,
  output logic                    s3_own_full,
  output logic                    s3_own_seven,
  output logic [5:0]              s3_victim_group,
  input  logic                    write_enable,
  input  logic                    decided_hit,
  input  logic                    decided_close,
  input  logic [2:0]              write_way,
  input  logic [7:0]              write_set,
  input  entry_t                  write_entry,
  input  logic                    scrub_push,
  input  logic [2:0]              scrub_way,
  input  logic [7:0]              scrub_set,
  input  logic [TAG_BITS-1:0]     scrub_tag,
  output logic [WAYS-1:0][3:0]    scrub_fill,
  output logic [INFLIGHT:1]       scrub_pending,
  input  logic [WAYS-1:0]         bist_sel,
  input  logic [WAYS-1:0]         bist_ce,
  input  logic [WAYS-1:0]         bist_we,
  input  logic [WAYS-1:0][7:0]    bist_addr,
  input  logic [WAYS-1:0]         bist_wbit,
  output logic [WAYS-1:0][63:0]   rdata
);

  function automatic logic [2:0] lowest(input logic [WAYS-1:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (bits[w]) begin
        index = 3'(w);
      end
    end
    return index;
  endfunction

  function automatic logic at_most_one(input logic [WAYS-1:0] bits);
    logic one;
    logic more;
    one = 1'b0;
    more = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      more = more || (one && bits[w]);
      one = one || bits[w];
    end
    return !more;
  endfunction

  function automatic logic [2:0] first_from(input logic [WAYS-1:0] bits, input logic [2:0] start);
    logic [2*WAYS-1:0] doubled;
    logic [WAYS-1:0]   rotated;
    doubled = {bits, bits};
    rotated = doubled[4'(start) +: WAYS];
    return lowest(rotated) + start;
  endfunction

  // Clear after reset
  logic       init_active_q;
  logic [7:0] init_set_q;

  logic init_clock;

  clock_gate u_init_gate (
    .clk     (clk),
    .en      (gate_reset_open || init_active_q),
    .test_en (test_mode),
    .gclk    (init_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active_q <= 1'b1;
    end else if (init_active_q && init_set_q == 8'd255) begin
      init_active_q <= 1'b0;
    end
  end

  always_ff @(posedge init_clock) begin
    if (reset) begin
      init_set_q <= 8'd0;
    end else if (init_active_q) begin
      init_set_q <= init_set_q + 8'd1;
    end
  end

  assign init_done = !init_active_q;

  // Set of the looked-up region, compared in cycle 1 with the set of the operation one issue
  // ahead, whose write-back is forwarded into that way in cycle 2
  logic [7:0]      s1_set;
  logic [7:0]      s2_set_q;
  logic [7:0]      s3_set_q;
  logic [WAYS-1:0] forward_q;
  logic [WAYS-1:0] record_ways;
  logic [15:0]     s2_mask_q;

  logic s2_clock;

  assign s1_set = set_of(s1_region);

  clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s1_read),
    .test_en (test_mode),
    .gclk    (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_set_q <= s1_set;
    s2_mask_q <= sector_mask(s1_first, s1_last);
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      forward_q[w] <= write_enable && record_ways[w] && s1_set == s3_set_q;
    end
  end

  // Write-back register, written in cycle 4
  logic       write_valid_q;
  logic [2:0] write_way_q;
  logic [7:0] write_set_q;
  entry_t     write_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_enable;
    end
  end

  // The write-back register is read only in the cycle after a record, which comes from a valid
  // stage 3. Its gate opens on that stage's valid rather than on the record itself, which is the
  // late end of the cycle-3 decision.
  logic write_clock;

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (s3_valid),
    .test_en (test_mode),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_way_q <= write_way;
    write_set_q <= write_set;
    write_entry_q <= write_entry;
  end

  // Flags of the forwarded write-back, shared by the ways
  match_t forward_match;

  assign forward_match = match_entry(write_entry_q, 128'(open_epochs), 7'(NUM_GROUPS), s2_op.region[37:8], s2_op.group, s2_open_epoch, s2_mask_q);

  // Macro clocks, one gate per quad of ways
  // A quad is clocked whenever one of its chip enables can be high, whenever one of its ways'
  // scrub queues loads, and for the whole MBIST hold. The queues hold the macros' scrub
  // addresses, so they share the macros' branch.
  localparam int QUADS = WAYS / 4;

  logic [WAYS-1:0]  way_access;
  logic [QUADS-1:0] quad_enable;
  logic [QUADS-1:0] quad_clock;

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    assign quad_enable[q] = mbist_hold || |way_access[4*q +: 4];

    clock_gate u_gate (
      .clk     (clk),
      .en      (quad_enable[q]),
      .test_en (test_mode),
      .gclk    (quad_clock[q])
    );
  end

  // Ways
  entry_t              way_entry [WAYS];
  logic [WAYS-1:0]     way_own;
  logic [WAYS-1:0]     way_other;
  logic [WAYS-1:0]     way_hit;
  logic [WAYS-1:0]     way_covered;
  logic [WAYS-1:0]     way_disjoint;
  logic [INFLIGHT:1]   way_scrub_pending [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    scoreboard_way #(
      .NUM_GROUPS (NUM_GROUPS)
    ) u_way (
      .ram_clk         (quad_clock[w / 4]),
      .reset           (reset),
      .gate_reset_open (gate_reset_open),
      .lookup_phase    (lookup_phase),
      .lookup_read     (s1_read),
      .lookup_set      (s1_set),
      .compare_tag     (s2_op.region[37:8]),
      .compare_group   (s2_op.group),
      .compare_mask    (s2_mask_q),
      .compare_epoch   (s2_open_epoch),
      .open_epochs     (open_epochs),
      .forward         (forward_q[w]),
      .forward_entry   (write_entry_q),
      .forward_match   (forward_match),
      .entry           (way_entry[w]),
      .own             (way_own[w]),
      .other           (way_other[w]),
      .hit             (way_hit[w]),
      .covered         (way_covered[w]),
      .disjoint        (way_disjoint[w]),
      .write_enable    (write_valid_q && write_way_q == 3'(w)),
      .write_set       (write_set_q),
      .write_entry     (write_entry_q),
      .init_active     (init_active_q),
      .init_set        (init_set_q),
      .scrub_push      (scrub_push && scrub_way == 3'(w)),
      .scrub_set       (scrub_set),
      .scrub_tag       (scrub_tag),
      .scrub_fill      (scrub_fill[w]),
      .scrub_pending   (way_scrub_pending[w]),
      .bist_sel        (bist_sel[w]),
      .bist_ce         (bist_ce[w]),
      .bist_we         (bist_we[w]),
      .bist_addr       (bist_addr[w]),
      .bist_wbit       (bist_wbit[w]),
      .ram_access      (way_access[w]),
      .rdata           (rdata[w])
    );
  end

  always_comb begin
    scrub_pending = '0;
    for (int w = 0; w < WAYS; w++) begin
      scrub_pending = scrub_pending | way_scrub_pending[w];
    end
  end

  // Way read registers, clocked only behind a lookup. They hold the flags the decision needs,
  // reduced in cycle 2, and the per-way fields, which are selected in cycle 3 beside it.
  logic            s3_clock;
  logic [WAYS-1:0] s3_hits_q;
  logic [WAYS-1:0] s3_owns_q;
  logic [WAYS-1:0] s3_others_q;
  entry_t          s3_entry_q [WAYS];

  clock_gate u_s3_gate (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (test_mode),
    .gclk    (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_hit <= |way_hit;
    s3_covered <= |(way_hit & way_covered);
    s3_disjoint <= |(way_hit & way_disjoint);
    s3_free_any <= |(~(way_own | way_other));
    s3_reuse_any <= |(~way_other);
    s3_own_full <= &way_own;
    s3_own_seven <= at_most_one(~way_own);
    s3_hits_q <= way_hit;
    s3_owns_q <= way_own;
    s3_others_q <= way_other;
    s3_set_q <= s2_set_q;
    for (int w = 0; w < WAYS; w++) begin
      s3_entry_q[w] <= way_entry[w];
    end
  end

  // New entries take the first free way from a rotating start, which spreads the release
  // scrubs, and the switching of the write-backs, over all eight ways
  logic [2:0] way_start_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      way_start_q <= 3'd0;
    end else if (write_enable) begin
      way_start_q <= way_start_q + 3'd1;
    end
  end

  // Selection in cycle 3
  logic [WAYS-1:0] free_ways;
  logic [WAYS-1:0] reuse_ways;

  // The way of the write-back as a one-hot set, for the forwarding select
  always_comb begin
    if (decided_hit) begin
      record_ways = s3_hits_q;
    end else if (decided_close) begin
      record_ways = WAYS'(1) << s3_reuse_way;
    end else begin
      record_ways = WAYS'(1) << s3_free_way;
    end
  end

  assign free_ways = ~(s3_owns_q | s3_others_q);
  assign reuse_ways = ~s3_others_q;
  assign s3_hit_way = lowest(s3_hits_q);
  assign s3_free_way = first_from(free_ways, way_start_q);
  assign s3_reuse_way = first_from(reuse_ways, way_start_q);
  assign s3_free_owned = s3_entry_q[s3_free_way].valid;
  assign s3_free_pointer = s3_entry_q[s3_free_way].pointer;
  assign s3_reuse_owned = s3_entry_q[s3_reuse_way].valid;
  assign s3_reuse_pointer = s3_entry_q[s3_reuse_way].pointer;
  assign s3_victim_group = s3_entry_q[lowest(s3_others_q)].group;

  always_comb begin
    s3_hit_mask = '0;
    s3_hit_pointer = '0;
    for (int w = 0; w < WAYS; w++) begin
      s3_hit_mask = s3_hit_mask | (s3_hits_q[w] ? s3_entry_q[w].mask : 16'd0);
      s3_hit_pointer = s3_hit_pointer | (s3_hits_q[w] ? s3_entry_q[w].pointer : 9'd0);
    end
  end

endmodule
