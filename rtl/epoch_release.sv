// Release of closed epochs to the replication link.
// It picks a closing epoch whose completions are all in, walks its list from the tail at one
// record per cycle, sends the live records with the commit in the last record's word, marks dead
// chains, queues a scrub per record and tags each slot with the epoch's place in a table of three
// epochs in flight. Slots and the closing slot are freed only once the link has taken the commit
// and the scrubs are done. When link_up falls every epoch not yet taken is walked again, and after
// a clk-domain reset a reset marker goes out first and is held until the link has taken it.
module epoch_release
  import piculet_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  gate_reset_open,
  input  logic                  lookup_phase_q,
  input  logic                  candidate_valid,
  input  logic [5:0]            candidate_group,
  input  logic [1:0]            candidate_epoch,
  input  logic [15:0]           candidate_sequence,
  output logic                  pick,
  output logic                  closing_read,
  output logic [5:0]            closing_read_group,
  input  list_t                 closing_list,
  output logic                  walk_active,
  output logic                  walk_read,
  output logic [8:0]            walk_slot,
  input  logic [1:0]            bank_busy,
  input  record_low_t           walk_low,
  input  record_high_t          walk_high,
  output logic [8:0]            live_slot,
  input  logic                  live,
  input  logic                  owns,
  output logic                  walk_kill,
  output logic [8:0]            walk_kill_slot,
  output logic                  tag_set,
  output logic [8:0]            tag_slot,
  output logic [1:0]            tag_value,
  output logic                  free_request,
  output logic [1:0]            free_tag,
  output logic [9:0]            free_amount,
  output logic                  scrub_push,
  output logic [2:0]            scrub_way,
  output logic [7:0]            scrub_set,
  output logic [1:0]            scrub_tag,
  input  logic [WAYS-1:0][3:0]  scrub_fill,
  input  logic [INFLIGHT:1]     scrub_pending,
  output logic                  closing_free,
  output logic [5:0]            closing_free_group,
  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [127:0]          wr_data,
  input  logic                  link_up,
  input  logic                  commit_taken
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    MARKER_SEND = 2'd0,
    MARKER_SENT = 2'd1,
    MARKER_DONE = 2'd2
  } marker_t;

  function automatic logic [1:0] place(input logic [1:0] base, input logic [1:0] offset);
    logic [2:0] sum;
    sum = 3'(base) + 3'(offset);
    return (sum >= 3'(INFLIGHT)) ? 2'(sum - 3'(INFLIGHT)) : 2'(sum);
  endfunction

  // Epochs in flight, oldest first
  logic [5:0]  entry_group_q [INFLIGHT];
  logic [1:0]  entry_epoch_q [INFLIGHT];
  logic [15:0] entry_sequence_q [INFLIGHT];
  list_t       entry_list_q [INFLIGHT];
  logic        entry_read_q [INFLIGHT];
  logic        entry_acked_q [INFLIGHT];
  logic [1:0]  oldest_q;
  logic [1:0]  count_q;

  // Reads of the table by place. Places run 0 to 2, and the unused code 3 reads place 2.
  function automatic logic flag_at(input logic flags [INFLIGHT], input logic [1:0] place_code);
    case (place_code)
      2'd0: return flags[0];
      2'd1: return flags[1];
      default: return flags[2];
    endcase
  endfunction

  function automatic list_t list_at(input list_t lists [INFLIGHT], input logic [1:0] place_code);
    case (place_code)
      2'd0: return lists[0];
      2'd1: return lists[1];
      default: return lists[2];
    endcase
  endfunction

  function automatic logic [5:0] group_at(input logic [5:0] groups [INFLIGHT], input logic [1:0] place_code);
    case (place_code)
      2'd0: return groups[0];
      2'd1: return groups[1];
      default: return groups[2];
    endcase
  endfunction

  function automatic logic [1:0] epoch_at(input logic [1:0] epochs [INFLIGHT], input logic [1:0] place_code);
    case (place_code)
      2'd0: return epochs[0];
      2'd1: return epochs[1];
      default: return epochs[2];
    endcase
  endfunction

  function automatic logic [15:0] sequence_at(input logic [15:0] sequences [INFLIGHT], input logic [1:0] place_code);
    case (place_code)
      2'd0: return sequences[0];
      2'd1: return sequences[1];
      default: return sequences[2];
    endcase
  endfunction

  function automatic logic pending_at(input logic [INFLIGHT:1] pending, input logic [1:0] place_code);
    case (place_code)
      2'd0: return pending[1];
      2'd1: return pending[2];
      default: return pending[3];
    endcase
  endfunction

  // A fall of link_up is acted on one cycle later. Nothing new is read or sent while link_up is
  // low, and what the walk does in between is either repeated on the resend or thrown away.
  logic    rewind;
  logic    link_up_q;
  logic    link_up_before_q;
  marker_t marker_q;

  assign rewind = link_up_before_q && !link_up_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_up_q <= 1'b0;
      link_up_before_q <= 1'b0;
    end else begin
      link_up_q <= link_up;
      link_up_before_q <= link_up_q;
    end
  end

  // Pick and closing list read
  logic        picking_q;
  logic [5:0]  pick_group_q;
  logic [1:0]  pick_epoch_q;
  logic [15:0] pick_sequence_q;
  logic [1:0]  insert_place;

  assign pick = lookup_phase_q && candidate_valid && !picking_q && count_q != 2'(INFLIGHT);
  assign closing_read = pick;
  assign closing_read_group = candidate_group;
  assign insert_place = place(oldest_q, count_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      picking_q <= 1'b0;
    end else begin
      picking_q <= pick;
    end
  end

  logic pick_clock;

  clock_gate u_pick_gate (
    .clk     (clk),
    .en      (pick),
    .test_en (test_mode),
    .gclk    (pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    pick_group_q <= candidate_group;
    pick_epoch_q <= candidate_epoch;
    pick_sequence_q <= candidate_sequence;
  end

  // Walk, cycle 0: read the next record
  logic       r0_active_q;
  logic [1:0] r0_place_q;
  logic [8:0] r0_next_q;
  logic       r0_chain_q;
  logic       r1_valid_q;
  logic [8:0] r1_slot_q;
  logic       r1_last_q;
  logic [1:0] r1_place_q;
  logic       r2_valid_q;
  logic [8:0] r2_slot_q;
  logic       r2_last_q;
  logic [1:0] r2_place_q;
  record_low_t  r2_low_q;
  record_high_t r2_high_q;
  logic       r2_live_q;
  logic       r2_owns_q;
  logic [9:0] live_count_q;

  logic [2:0] out_count_q;
  logic       start_any;
  logic [1:0] start_place;
  logic       start_any_q;
  logic [1:0] start_place_q;
  logic       r0_hold_q;
  logic       out_credit;
  logic       scrub_credit;
  logic       last;

  always_comb begin
    start_any = 1'b0;
    start_place = oldest_q;
    for (int k = INFLIGHT - 1; k >= 0; k--) begin
      if (k < int'(count_q) && !flag_at(entry_read_q, place(oldest_q, 2'(k)))) begin
        start_any = 1'b1;
        start_place = place(oldest_q, 2'(k));
      end
    end
  end

  assign out_credit = 4'(out_count_q) + 4'(r1_valid_q) + 4'(r2_valid_q) < 4'(DEPTH);
  // A scrub queue must hold the records still on their way to it and the one read now, whose
  // way is not known yet
  always_comb begin
    scrub_credit = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      if (5'(scrub_fill[w]) + 5'(r1_valid_q && walk_low.way == 3'(w)) + 5'(r2_valid_q && r2_low_q.way == 3'(w)) >= 5'(SCRUB_DEPTH)) begin
        scrub_credit = 1'b0;
      end
    end
  end
  assign walk_slot = r0_chain_q ? walk_low.link : r0_next_q;
  assign last = walk_slot == list_at(entry_list_q, r0_place_q).head;
  assign walk_read = r0_active_q && link_up && !rewind && marker_q != MARKER_SEND && out_credit && scrub_credit && !bank_busy[walk_slot[0]];
  assign walk_active = r0_active_q;

  // The next epoch to walk is chosen a cycle ahead. After a walk ends or rewinds, one cycle
  // passes before the next starts, so that the choice sees the read flags that changed.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_any_q <= 1'b0;
      r0_hold_q <= 1'b1;
    end else begin
      start_any_q <= start_any;
      r0_hold_q <= (walk_read && last) || rewind;
    end
  end

  always_ff @(posedge clk) begin
    start_place_q <= start_place;
  end

  logic r0_start;

  assign r0_start = start_any_q && !r0_hold_q && marker_q != MARKER_SEND;

  always_ff @(posedge clk) begin
    if (reset || rewind) begin
      r0_active_q <= 1'b0;
      r0_chain_q <= 1'b0;
    end else if (!r0_active_q) begin
      if (r0_start) begin
        r0_active_q <= 1'b1;
        r0_chain_q <= 1'b0;
      end
    end else if (walk_read) begin
      r0_active_q <= !last;
      r0_chain_q <= !last;
    end else begin
      r0_chain_q <= 1'b0;
    end
  end

  // The walk registers keep their own load terms, because walk_read comes late from the
  // store's read data. Their gates open for the whole walk.
  logic r0_clock;
  logic r1_clock;

  clock_gate u_r0_gate (
    .clk     (clk),
    .en      (r0_active_q || r0_start),
    .test_en (test_mode),
    .gclk    (r0_clock)
  );

  clock_gate u_r1_gate (
    .clk     (clk),
    .en      (r0_active_q),
    .test_en (test_mode),
    .gclk    (r1_clock)
  );

  always_ff @(posedge r0_clock) begin
    if (!reset && !rewind) begin
      if (!r0_active_q) begin
        if (r0_start) begin
          r0_place_q <= start_place_q;
          r0_next_q <= list_at(entry_list_q, start_place_q).tail;
        end
      end else if (!walk_read) begin
        r0_next_q <= walk_slot;
      end
    end
  end

  // Cycle 1: the record arrives
  always_ff @(posedge clk) begin
    if (reset || rewind) begin
      r1_valid_q <= 1'b0;
      r2_valid_q <= 1'b0;
    end else begin
      r1_valid_q <= walk_read;
      r2_valid_q <= r1_valid_q;
    end
  end

  always_ff @(posedge r1_clock) begin
    if (walk_read) begin
      r1_slot_q <= walk_slot;
      r1_last_q <= last;
      r1_place_q <= r0_place_q;
    end
  end

  // Cycle 2 registers are read only under r2_valid_q
  logic r2_clock;

  clock_gate u_r2_gate (
    .clk     (clk),
    .en      (r1_valid_q),
    .test_en (test_mode),
    .gclk    (r2_clock)
  );

  always_ff @(posedge r2_clock) begin
    r2_slot_q <= r1_slot_q;
    r2_last_q <= r1_last_q;
    r2_place_q <= r1_place_q;
    r2_low_q <= walk_low;
    r2_high_q <= walk_high;
    r2_live_q <= live;
    r2_owns_q <= owns;
  end

  // Cycle 2: send, kill, tag and scrub
  logic         r2_act;
  logic         send_record;
  logic         send_commit;
  logic [9:0]   records;
  logic [127:0] word;
  logic [1:0]   r2_tag;

  assign r2_act = r2_valid_q;
  assign live_slot = r1_slot_q;
  assign send_record = r2_act && r2_live_q;
  assign send_commit = r2_act && !r2_live_q && r2_last_q;
  assign records = live_count_q + 10'(r2_live_q);
  assign r2_tag = r2_place_q + 2'd1;

  assign walk_kill = r2_act && !r2_live_q && r2_low_q.predecessor_valid;
  assign walk_kill_slot = r2_low_q.predecessor;
  assign tag_set = r2_act;
  assign tag_slot = r2_slot_q;
  assign tag_value = r2_tag;
  assign scrub_push = r2_act && r2_owns_q;
  assign scrub_way = r2_low_q.way;
  assign scrub_set = r2_low_q.set;
  assign scrub_tag = r2_tag;

  always_comb begin
    word = '0;
    if (r2_live_q) begin
      word[41:0] = {r2_high_q.lba_high, r2_low_q.lba_low};
      word[45:42] = r2_high_q.count_m1;
      word[77:46] = r2_high_q.dram;
      word[94:86] = r2_slot_q;
    end
    word[83:78] = group_at(entry_group_q, r2_place_q);
    word[85:84] = epoch_at(entry_epoch_q, r2_place_q);
    if (r2_last_q) begin
      word[110:95] = sequence_at(entry_sequence_q, r2_place_q);
      word[120:111] = records;
      word[127:126] = r2_live_q ? 2'd1 : 2'd2;
    end
  end

  logic live_count_clock;

  clock_gate u_live_count_gate (
    .clk     (clk),
    .en      (r2_act || rewind || gate_reset_open),
    .test_en (test_mode),
    .gclk    (live_count_clock)
  );

  always_ff @(posedge live_count_clock) begin
    if (reset || rewind) begin
      live_count_q <= 10'd0;
    end else if (r2_act) begin
      live_count_q <= r2_last_q ? 10'd0 : records;
    end
  end

  // Output queue to the link
  logic [DEPTH-1:0][127:0] out_q;
  logic [1:0]   out_read_q;
  logic [1:0]   out_write_q;
  logic         push;
  logic [127:0] push_word;
  logic         pop;
  logic         send_marker;
  logic [127:0] marker_word;

  assign marker_word = {2'd3, 126'd0};
  assign send_marker = marker_q == MARKER_SEND && link_up && !rewind && out_count_q == 3'd0 && !r1_valid_q && !r2_valid_q;
  assign push = send_record || send_commit || send_marker;
  assign push_word = send_marker ? marker_word : word;
  assign pop = wr_valid && wr_ready;
  assign wr_valid = out_count_q != 3'd0;
  assign wr_data = out_q[out_read_q];

  always_ff @(posedge clk) begin
    if (reset || rewind) begin
      out_count_q <= 3'd0;
      out_read_q <= 2'd0;
      out_write_q <= 2'd0;
    end else begin
      out_count_q <= out_count_q + 3'(push) - 3'(pop);
      if (pop) begin
        out_read_q <= out_read_q + 2'd1;
      end
      if (push) begin
        out_write_q <= out_write_q + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_out
    logic out_clock;

    clock_gate u_gate (
      .clk     (clk),
      .en      (push && out_write_q == 2'(i)),
      .test_en (test_mode),
      .gclk    (out_clock)
    );

    always_ff @(posedge out_clock) begin
      out_q[i] <= push_word;
    end
  end

  // Marker and commit acknowledgements
  logic       ack_epoch;
  logic [1:0] ack_place;
  logic       release_ready;
  logic       freeing_q;
  logic [1:0] free_tag_q;
  logic [9:0] free_amount_q;
  logic [5:0] free_group_q;

  assign ack_epoch = commit_taken && marker_q != MARKER_SENT;

  always_comb begin
    ack_place = oldest_q;
    for (int k = INFLIGHT - 1; k >= 0; k--) begin
      if (k < int'(count_q) && !flag_at(entry_acked_q, place(oldest_q, 2'(k)))) begin
        ack_place = place(oldest_q, 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      marker_q <= MARKER_SEND;
    end else if (commit_taken && marker_q == MARKER_SENT) begin
      marker_q <= MARKER_DONE;
    end else if (rewind && marker_q == MARKER_SENT) begin
      marker_q <= MARKER_SEND;
    end else if (send_marker) begin
      marker_q <= MARKER_SENT;
    end
  end

  // Free the oldest epoch once taken and scrubbed, from a register because the free fans out
  // to every slot and group
  assign release_ready = count_q != 2'd0 && flag_at(entry_acked_q, oldest_q) && !pending_at(scrub_pending, oldest_q) && !freeing_q;
  assign free_request = freeing_q;
  assign free_tag = free_tag_q;
  assign free_amount = free_amount_q;
  assign closing_free = freeing_q;
  assign closing_free_group = free_group_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      freeing_q <= 1'b0;
    end else begin
      freeing_q <= release_ready;
    end
  end

  // The free's tag, amount and group are read only under freeing_q
  logic free_clock;

  clock_gate u_free_gate (
    .clk     (clk),
    .en      (release_ready),
    .test_en (test_mode),
    .gclk    (free_clock)
  );

  always_ff @(posedge free_clock) begin
    free_tag_q <= oldest_q + 2'd1;
    free_amount_q <= list_at(entry_list_q, oldest_q).count;
    free_group_q <= group_at(entry_group_q, oldest_q);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_q <= 2'd0;
      count_q <= 2'd0;
    end else begin
      if (freeing_q) begin
        oldest_q <= place(oldest_q, 2'd1);
      end
      count_q <= count_q + 2'(picking_q) - 2'(freeing_q);
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    for (int i = 0; i < INFLIGHT; i++) begin
      if (reset) begin
        entry_read_q[i] <= 1'b0;
        entry_acked_q[i] <= 1'b0;
      end else if (picking_q && insert_place == 2'(i)) begin
        entry_read_q[i] <= 1'b0;
        entry_acked_q[i] <= 1'b0;
      end else begin
        if (ack_epoch && ack_place == 2'(i)) begin
          entry_acked_q[i] <= 1'b1;
        end
        if (rewind && !(ack_epoch && ack_place == 2'(i)) && !entry_acked_q[i]) begin
          entry_read_q[i] <= 1'b0;
        end else if (walk_read && last && r0_place_q == 2'(i)) begin
          entry_read_q[i] <= 1'b1;
        end
      end
    end
  end

  // Each entry takes the pick and the closing list read for it
  for (genvar i = 0; i < INFLIGHT; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk     (clk),
      .en      (picking_q && insert_place == 2'(i)),
      .test_en (test_mode),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_group_q[i] <= pick_group_q;
      entry_epoch_q[i] <= pick_epoch_q;
      entry_sequence_q[i] <= pick_sequence_q;
      entry_list_q[i] <= closing_list;
    end
  end

endmodule
