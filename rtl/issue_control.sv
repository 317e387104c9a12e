// Issue slot of the lookup pipeline and its stage registers.
// An operation issues only on the lookup phase of a free-running toggle, so every macro is read
// on one phase and written on the other. When the tagger cancels the operation in cycle 3, it and
// the one issued behind it are held in a replay buffer and issued again, after an engine close
// (eviction or full store) or once the missing resource is back, so stalls are always even.
module issue_control
  import piculet_pkg::*;
#(
  parameter int NUM_GROUPS = 48
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  init_done,
  input  logic                  ingress_valid,
  input  op_t                   ingress_op,
  output logic                  ingress_take,
  input  logic [2:0]            journal_count,
  input  logic [9:0]            free_count,
  input  logic                  slot_ready,
  input  logic [NUM_GROUPS-1:0] room,
  input  logic                  release_idle,
  input  logic                  rotation_valid,
  input  logic [5:0]            rotation_group,
  output logic                  rotation_take,
  input  logic                  s3_cancel,
  input  cancel_reason_t        s3_reason,
  input  logic [5:0]            s3_victim,
  output logic                  lookup_phase_q,
  output logic                  s1_issue,
  output op_t                   s1_op,
  output logic                  s2_valid_q,
  output op_t                   s2_op_q,
  output logic                  s3_valid_q,
  output op_t                   s3_op_q
);

  logic s4_valid_q;
  op_t  s4_op_q;

  logic           cancel_q;
  cancel_reason_t reason_q;
  logic [5:0]     victim_q;

  logic           inject_valid_q;
  logic           inject_issued_q;
  logic [5:0]     inject_group_q;

  logic [1:0]     replay_valid_q;
  op_t [1:0]      replay_op_q;

  logic           wait_store_q;
  logic [5:0]     wait_need_q;
  logic           wait_room_q;
  logic [5:0]     wait_group_q;

  // Issue condition
  logic        next_inject;
  logic        source_valid;
  logic        store_short;
  logic        store_now;
  logic        room_now;
  logic        wait_ok;
  logic        s3_write;
  logic        journal_ok;
  logic [63:0] room_padded;
  op_t         inject_op;

  // A write that waits for room reissues in the cycle in which the tagger shows it. A copy in
  // a register would add a cycle to every group's loop through the link's commit count.
  assign room_padded = 64'(room);
  assign next_inject = inject_valid_q && !inject_issued_q;
  assign source_valid = next_inject || replay_valid_q[0] || ingress_valid;
  assign store_short = free_count < 10'(wait_need_q);
  assign store_now = slot_ready && !store_short;
  assign room_now = room_padded[wait_group_q];
  assign wait_ok = (!wait_room_q || room_now) && (next_inject || !wait_store_q || store_now);
  assign s3_write = s3_valid_q && s3_op_q.kind == OP_WRITE;
  assign journal_ok = 4'(journal_count) + 4'(s3_write) < 4'd4;
  assign s1_issue = lookup_phase_q && init_done && source_valid && wait_ok && journal_ok;
  assign ingress_take = s1_issue && !next_inject && !replay_valid_q[0];

  always_comb begin
    inject_op = '0;
    inject_op.kind = OP_CLOSE;
    inject_op.injected = 1'b1;
    inject_op.group = inject_group_q;
  end

  always_comb begin
    if (next_inject) begin
      s1_op = inject_op;
    end else if (replay_valid_q[0]) begin
      s1_op = replay_op_q[0];
    end else begin
      s1_op = ingress_op;
    end
  end

  // Stage valids and cancel
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_phase_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      cancel_q <= 1'b0;
    end else begin
      lookup_phase_q <= !lookup_phase_q;
      s2_valid_q <= s1_issue;
      s3_valid_q <= s2_valid_q && !cancel_q;
      s4_valid_q <= s3_valid_q && !s3_cancel;
      cancel_q <= s3_valid_q && s3_cancel;
    end
  end

  // The cancel's reason and victim are read only behind cancel_q, which follows a valid stage 3.
  // Their gate opens on that valid, because the cancel itself is the late cycle-3 decision.
  logic cancel_clock;

  clock_gate u_cancel_gate (
    .clk     (clk),
    .en      (s3_valid_q),
    .test_en (test_mode),
    .gclk    (cancel_clock)
  );

  always_ff @(posedge cancel_clock) begin
    reason_q <= s3_reason;
    victim_q <= s3_victim;
  end

  // Stage registers, clocked only when they load
  logic s2_clock;
  logic s3_clock;
  logic s4_clock;

  clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s1_issue),
    .test_en (test_mode),
    .gclk    (s2_clock)
  );

  clock_gate u_s3_gate (
    .clk     (clk),
    .en      (s2_valid_q),
    .test_en (test_mode),
    .gclk    (s3_clock)
  );

  clock_gate u_s4_gate (
    .clk     (clk),
    .en      (s3_valid_q),
    .test_en (test_mode),
    .gclk    (s4_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_op_q <= s1_op;
  end

  always_ff @(posedge s3_clock) begin
    s3_op_q <= s2_op_q;
  end

  always_ff @(posedge s4_clock) begin
    s4_op_q <= s3_op_q;
  end

  // Replay buffer. The cancelled operation sits in stage 4, the one behind it in stage 2.
  logic       replay_cancelled;
  logic       replay_behind;
  logic       replay_pop;
  logic       replay_push;
  logic       replay_shift;
  logic [1:0] replay_load;
  logic [1:0] replay_clock;

  assign replay_cancelled = !s4_op_q.injected;
  assign replay_behind = s2_valid_q;
  assign replay_pop = s1_issue && !next_inject && replay_valid_q[0];
  assign replay_push = cancel_q && (replay_cancelled || replay_behind);
  assign replay_shift = !cancel_q && replay_pop;
  assign replay_load = {replay_push, replay_push || replay_shift};

  for (genvar i = 0; i < 2; i++) begin : g_replay_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (replay_load[i]),
      .test_en (test_mode),
      .gclk    (replay_clock[i])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid_q <= 2'b00;
    end else if (cancel_q) begin
      if (replay_cancelled && replay_behind) begin
        replay_valid_q <= 2'b11;
      end else if (replay_cancelled || replay_behind) begin
        replay_valid_q <= {replay_valid_q[0], 1'b1};
      end
    end else if (replay_pop) begin
      replay_valid_q <= {1'b0, replay_valid_q[1]};
    end
  end

  // Behind their gates a cancel alone selects the pushed operation, so the wide data select
  // comes straight from cancel_q
  always_ff @(posedge replay_clock[0]) begin
    replay_op_q[0] <= cancel_q ? (replay_cancelled ? s4_op_q : s2_op_q) : replay_op_q[1];
  end

  always_ff @(posedge replay_clock[1]) begin
    replay_op_q[1] <= replay_cancelled && replay_behind ? s2_op_q : replay_op_q[0];
  end

  // Engine closes. A full store closes the next non-empty group in rotation once per wait. A
  // write that needs more slots than are free closes further groups whenever the release has
  // nothing left in hand, because it could otherwise wait for ever.
  logic store_cancel;
  logic evict_cancel;
  logic room_cancel;
  logic starved;
  logic rotate;

  assign store_cancel = cancel_q && reason_q == CANCEL_STORE;
  assign evict_cancel = cancel_q && reason_q == CANCEL_EVICT;
  assign room_cancel = cancel_q && reason_q == CANCEL_ROOM;
  assign starved = wait_store_q && store_short && !inject_valid_q && release_idle && !lookup_phase_q && !s2_valid_q && !s3_valid_q && !cancel_q;
  assign rotate = rotation_valid && (store_cancel || starved);
  assign rotation_take = rotate;

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_valid_q <= 1'b0;
      inject_issued_q <= 1'b0;
    end else if (evict_cancel || rotate) begin
      inject_valid_q <= 1'b1;
      inject_issued_q <= 1'b0;
    end else if (room_cancel && s4_op_q.injected) begin
      inject_issued_q <= 1'b0;
    end else if (s4_valid_q && s4_op_q.injected) begin
      inject_valid_q <= 1'b0;
    end else if (s1_issue && next_inject) begin
      inject_issued_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_cancel) begin
      inject_group_q <= victim_q;
    end else if (rotate) begin
      inject_group_q <= rotation_group;
    end
  end

  // Waits
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_store_q <= 1'b0;
      wait_room_q <= 1'b0;
    end else begin
      if (store_cancel) begin
        wait_store_q <= 1'b1;
      end else if (s1_issue && !next_inject) begin
        wait_store_q <= 1'b0;
      end
      if (room_cancel) begin
        wait_room_q <= 1'b1;
      end else if (s1_issue) begin
        wait_room_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_cancel) begin
      wait_need_q <= s4_op_q.first_op ? s4_op_q.regions : 6'd0;
    end
    if (room_cancel) begin
      wait_group_q <= s4_op_q.group;
    end
  end

endmodule
