// Release of closed epochs to the replication link.
// It picks a closing epoch whose completions are all in, walks its list from the tail at one
// record per cycle, sends the live records with the commit in the last record's word, marks dead
// chains, queues a scrub per record and tags each slot with the epoch's place in a table of seven
// epochs in flight. The group's closing slot is freed once the epoch has been sent and its scrubs
// are done, while its slots and its table place wait until the link has taken the commit. When
// link_up falls every epoch not yet taken is walked again, and after a clk-domain reset a reset
// marker goes out first; walks start only once the link has taken it.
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
  output logic [TAG_BITS-1:0]   tag_value,
  output logic                  free_request,
  output logic [TAG_BITS-1:0]   free_tag,
  output logic [9:0]            free_amount,
  output logic                  scrub_push,
  output logic [2:0]            scrub_way,
  output logic [7:0]            scrub_set,
  output logic [TAG_BITS-1:0]   scrub_tag,
  input  logic [WAYS-1:0][3:0]  scrub_fill,
  input  logic [INFLIGHT:1]     scrub_pending,
  output logic                  closing_free,
  output logic [5:0]            closing_free_group,
  output logic                  closing_free_held,
  output logic                  held_taken,
  output logic [5:0]            held_taken_group,
  output logic                  table_empty,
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

  typedef logic [TAG_BITS-1:0] place_t;

  function automatic place_t place(input place_t base, input place_t offset);
    logic [TAG_BITS:0] sum;
    sum = (TAG_BITS+1)'(base) + (TAG_BITS+1)'(offset);
    return (sum >= (TAG_BITS+1)'(INFLIGHT)) ? TAG_BITS'(sum - (TAG_BITS+1)'(INFLIGHT)) : TAG_BITS'(sum);
  endfunction

  // Table order of a place, 0 for the oldest epoch
  function automatic place_t offset_of(input place_t place_code, input place_t base);
    logic [TAG_BITS:0] wrapped;
    wrapped = {1'b0, place_code} + TAG_BITS'(INFLIGHT) - {1'b0, base};
    return (place_code >= base) ? place_code - base : wrapped[TAG_BITS-1:0];
  endfunction

  // Epochs in flight, oldest first
  logic [5:0]  entry_group_q [INFLIGHT];
  logic [1:0]  entry_epoch_q [INFLIGHT];
  logic [15:0] entry_sequence_q [INFLIGHT];
  list_t       entry_list_q [INFLIGHT];
  logic        entry_read_q [INFLIGHT];
  logic        entry_sent_q [INFLIGHT];
  logic        entry_closed_q [INFLIGHT];
  logic        entry_acked_q [INFLIGHT];
  place_t      oldest_q;
  place_t      count_q;

  // Reads of the table by place, as selects of constant entries so that the table stays in
  // flops. The unused code 7 reads place 6.
  function automatic logic flag_at(input logic flags [INFLIGHT], input place_t place_code);
    logic flag;
    flag = flags[INFLIGHT - 1];
    for (int k = 0; k < INFLIGHT - 1; k++) begin
      if (place_code == TAG_BITS'(k)) flag = flags[k];
    end
    return flag;
  endfunction

  function automatic list_t list_at(input list_t lists [INFLIGHT], input place_t place_code);
    list_t list;
    list = lists[INFLIGHT - 1];
    for (int k = 0; k < INFLIGHT - 1; k++) begin
      if (place_code == TAG_BITS'(k)) list = lists[k];
    end
    return list;
  endfunction

  function automatic logic [5:0] group_at(input logic [5:0] groups [INFLIGHT], input place_t place_code);
    logic [5:0] group;
    group = groups[INFLIGHT - 1];
    for (int k = 0; k < INFLIGHT - 1; k++) begin
      if (place_code == TAG_BITS'(k)) group = groups[k];
    end
    return group;
  endfunction

  function automatic logic [1:0] epoch_at(input logic [1:0] epochs [INFLIGHT], input place_t place_code);
    logic [1:0] epoch;
    epoch = epochs[INFLIGHT - 1];
    for (int k = 0; k < INFLIGHT - 1; k++) begin
      if (place_code == TAG_BITS'(k)) epoch = epochs[k];
    end
    return epoch;
  endfunction

  function automatic logic [15:0] sequence_at(input logic [15:0] sequences [INFLIGHT], input place_t place_code);
    logic [15:0] sequence_value;
    sequence_value = sequences[INFLIGHT - 1];
    for (int k = 0; k < INFLIGHT - 1; k++) begin
      if (place_code == TAG_BITS'(k)) sequence_value = sequences[k];
    end
    return sequence_value;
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
  place_t      insert_place;

  assign pick = lookup_phase_q && candidate_valid && !picking_q && count_q != TAG_BITS'(INFLIGHT);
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
  place_t     r0_place_q;
  logic [8:0] r0_next_q;
  logic       r0_chain_q;
  logic       r1_valid_q;
  logic [8:0] r1_slot_q;
  logic       r1_last_q;
  place_t     r1_place_q;
  logic       r2_valid_q;
  logic [8:0] r2_slot_q;
  logic       r2_last_q;
  place_t     r2_place_q;
  record_low_t  r2_low_q;
  record_high_t r2_high_q;
  logic       r2_live_q;
  logic       r2_owns_q;
  logic [9:0] live_count_q;

  logic [2:0] out_count_q;
  logic       start_any;
  place_t     start_place;
  logic       start_any_q;
  place_t     start_place_q;
  logic       r0_hold_q;
  logic       out_credit;
  logic       scrub_credit;
  logic       last;

  always_comb begin
    start_any = 1'b0;
    start_place = oldest_q;
    for (int k = INFLIGHT - 1; k >= 0; k--) begin
      if (k < int'(count_q) && !flag_at(entry_read_q, place(oldest_q, TAG_BITS'(k)))) begin
        start_any = 1'b1;
        start_place = place(oldest_q, TAG_BITS'(k));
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
  assign walk_read = r0_active_q && link_up && !rewind && out_credit && scrub_credit && !bank_busy[walk_slot[0]];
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

  // Walks wait for the marker's count, so that with seven commits outstanding the 3-bit count
  // of taken words never laps
  assign r0_start = start_any_q && !r0_hold_q && marker_q == MARKER_DONE;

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
  place_t       r2_tag;

  assign r2_act = r2_valid_q;
  assign live_slot = r1_slot_q;
  assign send_record = r2_act && r2_live_q;
  assign send_commit = r2_act && !r2_live_q && r2_last_q;
  assign records = live_count_q + 10'(r2_live_q);
  assign r2_tag = r2_place_q + TAG_BITS'(1);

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
  // No walk runs before the marker is counted back, so its queue is empty while it waits
  assign send_marker = marker_q == MARKER_SEND && link_up && !rewind;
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
  place_t     ack_place;

  assign ack_epoch = commit_taken && marker_q == MARKER_DONE;

  always_comb begin
    ack_place = oldest_q;
    for (int k = INFLIGHT - 1; k >= 0; k--) begin
      if (k < int'(count_q) && !flag_at(entry_acked_q, place(oldest_q, TAG_BITS'(k)))) begin
        ack_place = place(oldest_q, TAG_BITS'(k));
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

  // Closing slot free
  // An epoch that has been sent and scrubbed no longer needs its group's closing slot, its
  // sequence number or its epoch value, since a rewind reads them from the table. The free goes
  // out from a register because it fans out to every group. The scrub queues' pending flags
  // are registered with this cycle's push added, so a scrub counts from the cycle of its push.
  logic [INFLIGHT:1] pending_q;

  always_ff @(posedge clk) begin
    for (int t = 1; t <= INFLIGHT; t++) begin
      pending_q[t] <= scrub_pending[t] || (scrub_push && scrub_tag == TAG_BITS'(t));
    end
  end

  // Each group has at most one epoch waiting for this free, so the order among places does
  // not matter, and the lowest qualifying place goes first.
  logic [INFLIGHT-1:0] in_table;
  logic                oldest_scrubbed;
  logic                release_ready;
  logic                release_close;
  logic                freeing_q;
  logic [INFLIGHT-1:0] close_candidate;
  logic [INFLIGHT-1:0] close_select;
  logic [INFLIGHT-1:0] ack_target;
  logic                close_ready;
  logic       closing_q;
  logic [5:0] closing_group_q;
  logic       closing_held_q;

  always_comb begin
    for (int i = 0; i < INFLIGHT; i++) begin
      in_table[i] = offset_of(TAG_BITS'(i), oldest_q) < count_q;
      close_candidate[i] = in_table[i] && entry_sent_q[i] && !entry_closed_q[i] && !pending_q[i + 1];
      ack_target[i] = ack_place == TAG_BITS'(i);
    end
    for (int i = 0; i < INFLIGHT; i++) begin
      close_select[i] = close_candidate[i];
      for (int j = 0; j < i; j++) begin
        close_select[i] = close_select[i] && !close_candidate[j];
      end
    end
  end

  assign close_ready = |close_candidate;

  // Table free
  // The oldest epoch leaves once the link has taken its commit and its scrubs are done. If its
  // closing slot has not gone yet, the free takes it along in the same cycle, as the oldest's
  // scrubs are read here without the register's delay.
  always_comb begin
    oldest_scrubbed = !scrub_pending[INFLIGHT];
    for (int k = 0; k < INFLIGHT - 1; k++) begin
      if (oldest_q == TAG_BITS'(k)) oldest_scrubbed = !scrub_pending[k + 1];
    end
  end

  assign release_ready = count_q != '0 && flag_at(entry_acked_q, oldest_q) && (flag_at(entry_closed_q, oldest_q) || oldest_scrubbed) && !freeing_q;
  assign release_close = release_ready && !flag_at(entry_closed_q, oldest_q);

  assign closing_free = closing_q;
  assign closing_free_group = closing_group_q;
  assign closing_free_held = closing_held_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      closing_q <= 1'b0;
    end else begin
      closing_q <= close_ready || release_close;
    end
  end

  logic closing_clock;

  clock_gate u_closing_gate (
    .clk     (clk),
    .en      (close_ready || release_close),
    .test_en (test_mode),
    .gclk    (closing_clock)
  );

  // An epoch whose commit is taken in the cycle of its free does not count as held
  always_ff @(posedge closing_clock) begin
    closing_group_q <= '0;
    closing_held_q <= 1'b0;
    if (release_close) begin
      closing_group_q <= group_at(entry_group_q, oldest_q);
    end else begin
      for (int i = 0; i < INFLIGHT; i++) begin
        if (close_select[i]) begin
          closing_group_q <= entry_group_q[i];
          closing_held_q <= !entry_acked_q[i] && !(ack_epoch && ack_target[i]);
        end
      end
    end
  end

  // The commit of an epoch that has left its closing slot, for the group's count of such epochs.
  // It reaches the tagger in the cycle of the ack, since it sets the four-group rate.
  logic [INFLIGHT-1:0] closed_flags;

  always_comb begin
    for (int i = 0; i < INFLIGHT; i++) begin
      closed_flags[i] = entry_closed_q[i];
    end
  end

  assign held_taken = ack_epoch && |(ack_target & closed_flags);
  assign held_taken_group = group_at(entry_group_q, ack_place);

  place_t     free_tag_q;
  logic [9:0] free_amount_q;

  assign free_request = freeing_q;
  assign free_tag = free_tag_q;
  assign free_amount = free_amount_q;
  assign table_empty = count_q == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      freeing_q <= 1'b0;
    end else begin
      freeing_q <= release_ready;
    end
  end

  // The free's tag and amount are read only under freeing_q
  logic free_clock;

  clock_gate u_free_gate (
    .clk     (clk),
    .en      (release_ready),
    .test_en (test_mode),
    .gclk    (free_clock)
  );

  always_ff @(posedge free_clock) begin
    free_tag_q <= oldest_q + TAG_BITS'(1);
    free_amount_q <= list_at(entry_list_q, oldest_q).count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_q <= '0;
      count_q <= '0;
    end else begin
      if (freeing_q) begin
        oldest_q <= place(oldest_q, TAG_BITS'(1));
      end
      count_q <= count_q + TAG_BITS'(picking_q) - TAG_BITS'(freeing_q);
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    for (int i = 0; i < INFLIGHT; i++) begin
      if (reset) begin
        entry_read_q[i] <= 1'b0;
        entry_sent_q[i] <= 1'b0;
        entry_closed_q[i] <= 1'b0;
        entry_acked_q[i] <= 1'b0;
      end else if (picking_q && insert_place == TAG_BITS'(i)) begin
        entry_read_q[i] <= 1'b0;
        entry_sent_q[i] <= 1'b0;
        entry_closed_q[i] <= 1'b0;
        entry_acked_q[i] <= 1'b0;
      end else begin
        if (ack_epoch && ack_place == TAG_BITS'(i)) begin
          entry_acked_q[i] <= 1'b1;
        end
        // An epoch not yet taken is walked and sent again after a rewind, and its closing slot
        // is freed only after that walk
        if (rewind && !(ack_epoch && ack_place == TAG_BITS'(i)) && !entry_acked_q[i]) begin
          entry_read_q[i] <= 1'b0;
          entry_sent_q[i] <= 1'b0;
        end else begin
          if (walk_read && last && r0_place_q == TAG_BITS'(i)) begin
            entry_read_q[i] <= 1'b1;
          end
          if (r2_act && r2_last_q && r2_place_q == TAG_BITS'(i)) begin
            entry_sent_q[i] <= 1'b1;
          end
        end
        if (release_close ? oldest_q == TAG_BITS'(i) : close_select[i]) begin
          entry_closed_q[i] <= 1'b1;
        end
      end
    end
  end

  // Each entry takes the pick and the closing list read for it
  for (genvar i = 0; i < INFLIGHT; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk     (clk),
      .en      (picking_q && insert_place == TAG_BITS'(i)),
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
