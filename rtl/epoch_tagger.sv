// Epoch tagger: the group contexts in flops and the cycle-3 decision of the lookup pipeline.
// Each region operation is decided as new, add or coalesce in its group's open epoch, or closes
// that epoch first and goes to the next one as new. A closed epoch takes its group's closing slot
// or a place in the shared pending queue, and the release picks closing epochs whose completions
// are all in. Where the decision needs a resource that is not there (a slot, a way, room for the
// closed epoch) it cancels the operation, and the issue control replays it.
module epoch_tagger
  import piculet_pkg::*;
#(
  parameter int NUM_GROUPS = 48
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,
  input  logic                    mbist_quiet,
  input  logic                    gate_reset_open,
  input  logic                    lookup_phase_q,
  input  logic                    s1_issue,
  input  logic [5:0]              s1_group,
  input  logic                    s2_valid,
  input  op_t                     s2_op,
  input  logic                    s3_valid,
  input  op_t                     s3_op,
  input  list_t                   s2_list,
  output logic                    s2_nonempty,
  output logic [1:0]              s2_open_epoch,
  input  logic [9:0]              free_count,
  input  logic                    slot_ready,
  input  logic                    s3_hit,
  input  logic [2:0]              s3_hit_way,
  input  logic [15:0]             s3_hit_mask,
  input  logic [8:0]              s3_hit_pointer,
  input  logic                    s3_covered,
  input  logic                    s3_disjoint,
  input  logic                    s3_free_any,
  input  logic [2:0]              s3_free_way,
  input  logic                    s3_reuse_any,
  input  logic [2:0]              s3_reuse_way,
  input  logic                    s3_own_full,
  input  logic                    s3_own_seven,
  input  logic [5:0]              s3_victim_group,
  input  list_t                   s3_list,
  input  logic [9:0]              s3_count_up,
  input  logic [8:0]              slot,
  input  logic [3:0]              generation,
  output logic                    s3_cancel,
  output cancel_reason_t          s3_reason,
  output logic [5:0]              s3_victim,
  output logic                    record,
  output logic [2:0]              record_way,
  output logic [7:0]              record_set,
  output entry_t                  record_entry,
  output logic [5:0]              record_group,
  output list_t                   record_list,
  output record_low_t             record_low,
  output record_high_t            record_high,
  output logic                    reserve,
  output logic [5:0]              reserve_amount,
  output logic                    kill,
  output logic [8:0]              kill_slot,
  output logic                    decided_hit,
  output logic                    decided_close,
  output logic [127:0]            journal_word,
  output logic                    closing_write,
  output logic [5:0]              closing_write_group,
  output list_t                   closing_write_list,
  output logic [2*NUM_GROUPS-1:0] open_epochs,
  output logic [NUM_GROUPS-1:0]   room,
  output logic                    release_idle,
  output logic                    rotation_valid,
  output logic [5:0]              rotation_group,
  input  logic                    rotation_take,
  input  logic                    completion_valid,
  input  logic [NUM_GROUPS-1:0]   completion_groups,
  input  logic [5:0]              completion_group,
  input  logic [1:0]              completion_epoch,
  output logic                    candidate_valid_q,
  output logic [5:0]              candidate_group_q,
  output logic [1:0]              candidate_epoch,
  output logic [15:0]             candidate_sequence,
  input  logic                    pick,
  input  logic                    closing_free,
  input  logic [5:0]              closing_free_group,
  input  logic                    closing_free_held,
  input  logic                    held_taken,
  input  logic [5:0]              held_taken_group
);

  localparam int POOL = 8;
  localparam int GROUPS_PER_BANK = 8;
  localparam int BANKS = (NUM_GROUPS + GROUPS_PER_BANK - 1) / GROUPS_PER_BANK;

  // Round-robin searches run in two levels. The first finds, in each bank of eight groups, the
  // first flagged group after the pointer and the first flagged group at all, and is registered.
  // The second takes the first bank with a group after the pointer, else the first with any.
  function automatic logic [3:0] first_of_bank(input logic [7:0] bits);
    logic [3:0] found;
    found = 4'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        found = {1'b1, 3'(i)};
      end
    end
    return found;
  endfunction

  function automatic logic [63:0] groups_after(input logic [5:0] pointer);
    logic [63:0] after;
    for (int g = 0; g < 64; g++) begin
      after[g] = 6'(g) > pointer;
    end
    return after;
  endfunction

  function automatic logic [6:0] first_of_banks(input logic [BANKS-1:0][3:0] after, input logic [BANKS-1:0][3:0] any);
    logic [6:0] found;
    found = 7'd0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (any[b][3]) begin
        found = {1'b1, 3'(b), any[b][2:0]};
      end
    end
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (after[b][3]) begin
        found = {1'b1, 3'(b), after[b][2:0]};
      end
    end
    return found;
  endfunction

  // Group contexts, seen through arrays of all 64 group numbers. Numbers at and above
  // NUM_GROUPS read as idle constants, so no read by a 6-bit group passes the end.
  logic [1:0]  open_epoch [64];
  logic [9:0]  open_count [64];
  logic        nonempty [64];
  logic        closing_valid [64];
  logic        closing_walk [64];
  logic [1:0]  closing_epoch [64];
  logic [9:0]  closing_count [64];
  logic        pending [64];
  logic [8:0]  limit [64];
  logic [15:0] sequence_number [64];
  logic [1:0]  held [64];

  // Pending queue
  logic        pool_valid_q [POOL];
  logic [5:0]  pool_group_q [POOL];
  logic [1:0]  pool_epoch_q [POOL];
  list_t       pool_list_q [POOL];
  logic [9:0]  pool_count_q [POOL];
  logic        pool_full;

  always_comb begin
    pool_full = 1'b1;
    for (int p = 0; p < POOL; p++) begin
      pool_full = pool_full && pool_valid_q[p];
    end
  end

  // Groups with two closed epochs whose commits the link has not taken. Each such group held a
  // place in the pending queue before the closing slot was freed early, and the count of them
  // is still bounded by the queue's eight places. The count is taken from registered bank
  // counts, one cycle old, with the closes of this and the last cycle added, because only a
  // close adds to it and the next operation's room is read in the following cycle.
  logic [NUM_GROUPS-1:0] doubled;
  logic [NUM_GROUPS-1:0] needs_double;
  logic [5:0]            doubled_count;
  logic                  doubled_full_q;
  logic                  close_doubles;
  logic                  close_doubles_q;
  logic [63:0]           needs_double_padded;

  // Views for the other units
  logic [63:0] room_padded;

  assign room_padded = 64'(room);

  logic [63:0] nonempty_padded;
  logic [63:0] closing_padded;

  always_comb begin
    release_idle = 1'b1;
    nonempty_padded = '0;
    closing_padded = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      open_epochs[2*g +: 2] = open_epoch[g];
      // A group holds at most two closed epochs whose commits are not yet taken
      room[g] = !pending[g] && ((held[g] == 2'd0 && (!closing_valid[g] || !pool_full)) || (held[g] == 2'd1 && !closing_valid[g]))
                && (!needs_double[g] || !doubled_full_q);
      nonempty_padded[g] = nonempty[g];
      closing_padded[g] = closing_valid[g] && !closing_walk[g] && closing_count[g] == 10'd0;
      release_idle = release_idle && !closing_valid[g];
    end
    for (int p = 0; p < POOL; p++) begin
      release_idle = release_idle && !pool_valid_q[p];
    end
  end

  // Outcome of the cycle-3 decision
  logic commit;
  logic closes;

  // Cycle 2: the operation's group state, registered for cycle 3
  logic        s3_nonempty_q;
  logic [1:0]  s3_open_epoch_q;
  logic        s3_limit_hit_q;
  logic        s3_room_q;
  logic        s3_store_q;
  logic [10:0] s2_headroom;

  // Cycle 2 reads, clocked on an issue like the stage register beside them
  logic s2_clock;

  clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s1_issue),
    .test_en (test_mode),
    .gclk    (s2_clock)
  );

  // The operation's open epoch is read in cycle 1, and a close by the operation ahead of it,
  // decided in the same cycle, is added in cycle 2
  logic [1:0] s2_epoch_read_q;
  logic       s2_epoch_bump_q;

  always_ff @(posedge s2_clock) begin
    s2_epoch_read_q <= open_epoch[s1_group];
    s2_epoch_bump_q <= closes && s3_op.group == s1_group;
  end

  // The limit is read in cycle 1 as well, beside the limit of a set-up in cycle 3, which takes
  // effect too late for that read. A set-up is never cancelled, so its valid flag is enough.
  logic [8:0] s2_limit_read_q;
  logic       s2_limit_set_q;
  logic [8:0] s2_limit_new_q;
  logic [8:0] s2_limit;

  always_ff @(posedge s2_clock) begin
    s2_limit_read_q <= limit[s1_group];
    s2_limit_set_q <= s3_valid && s3_op.kind == OP_SETUP && s3_op.group == s1_group;
    s2_limit_new_q <= s3_op.limit;
  end

  assign s2_limit = s2_limit_set_q ? s2_limit_new_q : s2_limit_read_q;

  assign s2_nonempty = nonempty[s2_op.group];
  assign s2_open_epoch = s2_epoch_read_q + 2'(s2_epoch_bump_q);

  // The list count arrives late from the SRAM, so it is compared with the limit less the
  // operation's regions, which is formed from registers, rather than added to the regions
  assign s2_headroom = 11'(s2_limit) - 11'(s2_op.regions);

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_nonempty_q <= s2_nonempty;
      s3_open_epoch_q <= s2_open_epoch;
      s3_limit_hit_q <= s2_op.first_op && s2_limit != 9'd0 && s2_list.count != 10'd0 && (s2_headroom[10] || s2_list.count > s2_headroom[9:0]);
      s3_room_q <= room_padded[s2_op.group];
      s3_store_q <= slot_ready && (!s2_op.first_op || free_count >= 10'(s2_op.regions));
    end
  end

  // Cycle 3 decision
  logic probe_close_q;
  logic is_write;
  logic is_probe;
  logic is_close;
  logic is_setup;
  logic partial;
  logic own_full_miss;
  logic close_first;
  logic close_write;
  logic close_own;
  logic use_hit;
  logic way_found;
  logic cancel_store;
  logic cancel_evict;
  logic cancel_room;
  logic add;

  assign is_write = s3_op.kind == OP_WRITE;
  assign is_probe = s3_op.kind == OP_PROBE;
  assign is_close = s3_op.kind == OP_CLOSE;
  assign is_setup = s3_op.kind == OP_SETUP;

  assign partial = s3_hit && !s3_covered && !s3_disjoint;
  assign own_full_miss = s3_own_full && !s3_hit;
  assign close_first = s3_op.first_op && s3_op.regions != 6'd1 && probe_close_q;
  assign close_write = s3_nonempty_q && (partial || own_full_miss || s3_limit_hit_q || close_first);
  assign close_own = is_write ? close_write : (is_close && s3_nonempty_q);
  assign use_hit = s3_hit && !close_own;
  assign way_found = use_hit || (close_own ? s3_reuse_any : s3_free_any);
  assign add = use_hit && s3_disjoint;

  assign cancel_store = is_write && !s3_store_q;
  assign cancel_evict = is_write && !way_found;
  assign cancel_room = close_own && !s3_room_q;
  assign s3_cancel = cancel_store || cancel_evict || cancel_room;
  assign s3_victim = s3_victim_group;

  always_comb begin
    if (cancel_store) begin
      s3_reason = CANCEL_STORE;
    end else if (cancel_evict) begin
      s3_reason = CANCEL_EVICT;
    end else begin
      s3_reason = CANCEL_ROOM;
    end
  end

  assign commit = s3_valid && !s3_cancel;
  assign record = commit && is_write;
  assign closes = commit && close_own;

  logic [BANKS-1:0][3:0] doubled_bank;
  logic [BANKS-1:0][3:0] doubled_bank_q;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      doubled[g] = 3'(held[g]) + 3'(closing_valid[g]) + 3'(pending[g]) == 3'd2;
      needs_double[g] = held[g] != 2'd0 || closing_valid[g];
    end
    for (int b = 0; b < BANKS; b++) begin
      doubled_bank[b] = '0;
      for (int g = b * GROUPS_PER_BANK; g < (b + 1) * GROUPS_PER_BANK && g < NUM_GROUPS; g++) begin
        doubled_bank[b] = doubled_bank[b] + 4'(doubled[g]);
      end
    end
    doubled_count = 6'(close_doubles_q);
    for (int b = 0; b < BANKS; b++) begin
      doubled_count = doubled_count + 6'(doubled_bank_q[b]);
    end
  end

  assign needs_double_padded = 64'(needs_double);
  assign close_doubles = closes && needs_double_padded[s3_op.group];

  always_ff @(posedge clk) begin
    if (reset) begin
      doubled_bank_q <= '0;
      close_doubles_q <= 1'b0;
      doubled_full_q <= 1'b0;
    end else begin
      doubled_bank_q <= doubled_bank;
      close_doubles_q <= close_doubles;
      doubled_full_q <= doubled_count >= 6'(POOL) || (doubled_count == 6'(POOL - 1) && close_doubles);
    end
  end

  // Earlier regions of the write in the probed set
  // Two regions of one write share a set only where the write crosses into the next tag. The
  // earlier one is then the region of the first tag whose low byte is the set XOR that tag's
  // fold, and it counts as one more own entry if its probe found no entry. A write spans at
  // most 33 regions, so the first tag's regions that it covers differ in their low five bits,
  // which index the flags.
  logic [7:0]  probe_first_low_q;
  logic [7:0]  probe_first_fold_q;
  logic [15:0] probe_new_q [2];
  logic        probe_next_tag;
  logic [7:0]  probe_partner;
  logic        probe_partner_new;
  logic        probe_set_full;

  assign probe_next_tag = !s3_op.first_probe && s3_op.region[7:0] < probe_first_low_q;
  assign probe_partner = record_set ^ probe_first_fold_q;
  assign probe_partner_new = probe_next_tag && probe_partner >= probe_first_low_q && probe_new_q[probe_partner[4]][probe_partner[3:0]];
  assign probe_set_full = !s3_hit && (s3_own_full || (s3_own_seven && probe_partner_new));

  // Probe registers
  // The commit comes late in cycle 3, so the gates open on any probe in the stage and the
  // registers keep their own loads.
  logic       probe_valid;
  logic       probe_first_clock;
  logic [1:0] probe_new_clock;

  assign probe_valid = s3_valid && is_probe;

  clock_gate u_probe_first_gate (
    .clk     (clk),
    .en      (probe_valid && s3_op.first_probe),
    .test_en (test_mode),
    .gclk    (probe_first_clock)
  );

  always_ff @(posedge probe_first_clock) begin
    if (commit && is_probe && s3_op.first_probe) begin
      probe_first_low_q <= s3_op.region[7:0];
      probe_first_fold_q <= record_set ^ s3_op.region[7:0];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_probe_bank
    logic [15:0] new_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (probe_valid && s3_op.region[4] == 1'(k)),
      .test_en (test_mode),
      .gclk    (probe_new_clock[k])
    );

    always_ff @(posedge probe_new_clock[k]) begin
      if (commit && is_probe && !probe_next_tag && s3_op.region[4] == 1'(k)) begin
        new_q[s3_op.region[3:0]] <= !s3_hit;
      end
    end

    assign probe_new_q[k] = new_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_close_q <= 1'b0;
    end else if (commit && is_probe) begin
      probe_close_q <= (probe_close_q && !s3_op.first_probe) || partial || probe_set_full;
    end
  end

  // What a recorded operation writes
  logic [1:0]  record_epoch;
  logic [15:0] op_mask;
  logic [41:0] op_lba;
  logic [3:0]  op_count_m1;
  decision_t   decision;

  assign record_epoch = close_own ? s3_open_epoch_q + 2'd1 : s3_open_epoch_q;
  assign op_mask = sector_mask(s3_op.first, s3_op.last);
  assign op_lba = {s3_op.region, s3_op.first};
  assign op_count_m1 = s3_op.last - s3_op.first;

  always_comb begin
    if (!use_hit) begin
      decision = DECIDE_NEW;
    end else if (s3_disjoint) begin
      decision = DECIDE_ADD;
    end else begin
      decision = DECIDE_COALESCE;
    end
  end

  always_comb begin
    if (use_hit) begin
      record_way = s3_hit_way;
    end else if (close_own) begin
      record_way = s3_reuse_way;
    end else begin
      record_way = s3_free_way;
    end
  end

  assign record_set = set_of(s3_op.region);
  assign record_group = s3_op.group;

  always_comb begin
    record_entry.valid = 1'b1;
    record_entry.tag = s3_op.region[37:8];
    record_entry.group = s3_op.group;
    record_entry.epoch = record_epoch;
    record_entry.mask = add ? (s3_hit_mask | op_mask) : op_mask;
    record_entry.pointer = slot;
  end

  always_comb begin
    if (close_own || !s3_nonempty_q) begin
      record_list.head = slot;
      record_list.count = 10'd1;
    end else begin
      record_list.head = s3_list.head;
      record_list.count = s3_count_up;
    end
    record_list.tail = slot;
  end

  always_comb begin
    record_low.lba_low = op_lba[33:0];
    record_low.way = record_way;
    record_low.set = record_set;
    record_low.predecessor_valid = add;
    record_low.predecessor = s3_hit_pointer;
    record_low.link = s3_list.tail;
    record_high.zero = '0;
    record_high.dram = s3_op.dram;
    record_high.count_m1 = op_count_m1;
    record_high.lba_high = op_lba[41:34];
  end

  assign reserve = record && s3_op.first_op;
  assign reserve_amount = s3_op.regions;
  assign kill = record && use_hit && !s3_disjoint;
  assign kill_slot = s3_hit_pointer;
  assign decided_hit = use_hit;
  assign decided_close = close_own;

  always_comb begin
    journal_word = '0;
    journal_word[41:0] = op_lba;
    journal_word[45:42] = op_count_m1;
    journal_word[77:46] = s3_op.dram;
    journal_word[83:78] = s3_op.group;
    journal_word[85:84] = record_epoch;
    journal_word[94:86] = slot;
    journal_word[98:95] = generation;
    journal_word[100:99] = decision;
  end

  // Where a closed epoch goes, from the current state of its group
  logic        s3_to_closing;
  logic [9:0]  s3_open_count;
  logic        s3_done_open;
  logic [9:0]  s3_open_count_less;
  logic [2:0]  pool_slot;
  logic [9:0]  open_count_less [64];
  logic        done_open_any [64];

  assign s3_to_closing = !closing_valid[s3_op.group] && !pending[s3_op.group];
  assign s3_open_count = open_count[s3_op.group];
  assign s3_done_open = done_open_any[s3_op.group];
  assign s3_open_count_less = s3_done_open ? count_down(s3_open_count) : s3_open_count;

  always_comb begin
    pool_slot = 3'd0;
    for (int p = POOL - 1; p >= 0; p--) begin
      if (!pool_valid_q[p]) begin
        pool_slot = 3'(p);
      end
    end
  end

  // Closing list write of a close in cycle 4
  logic       close_write_q;
  logic [5:0] close_group_q;
  list_t      close_list_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      close_write_q <= 1'b0;
    end else begin
      close_write_q <= closes && s3_to_closing;
    end
  end

  // Read only behind close_write_q, whose close needs a valid operation at the same edge,
  // so these load on a valid operation alone.
  logic close_clock;

  clock_gate u_close_gate (
    .clk     (clk),
    .en      (s3_valid),
    .test_en (test_mode),
    .gclk    (close_clock)
  );

  always_ff @(posedge close_clock) begin
    close_group_q <= s3_op.group;
    close_list_q <= s3_list;
  end

  // Promotion from the pending queue, on the write phase when the list port is free
  logic [POOL-1:0] promotable;
  logic [2:0]      promote_slot;
  logic            promote_ready_q;
  logic            promote;
  logic [5:0]      promote_group;

  // The choice is made on the lookup phase and registered. Nothing in that cycle takes the
  // chosen entry's group out of the running: its own closes go to the queue behind it.
  always_comb begin
    for (int p = 0; p < POOL; p++) begin
      promotable[p] = pool_valid_q[p] && !closing_valid[pool_group_q[p]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      promote_ready_q <= 1'b0;
    end else begin
      promote_ready_q <= |promotable;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = POOL - 1; p >= 0; p--) begin
      if (promotable[p]) begin
        promote_slot <= 3'(p);
      end
    end
  end

  assign promote = !lookup_phase_q && !close_write_q && promote_ready_q;
  assign promote_group = pool_group_q[promote_slot];

  assign closing_write = close_write_q || promote;
  assign closing_write_group = close_write_q ? close_group_q : promote_group;
  assign closing_write_list = close_write_q ? close_list_q : pool_list_q[promote_slot];

  // Completions against the pending queue
  logic [POOL-1:0] pool_done;
  logic [9:0]      pool_count_less [POOL];

  always_comb begin
    for (int p = 0; p < POOL; p++) begin
      pool_done[p] = completion_valid && pool_valid_q[p] && pool_group_q[p] == completion_group && pool_epoch_q[p] == completion_epoch;
      pool_count_less[p] = pool_done[p] ? count_down(pool_count_q[p]) : pool_count_q[p];
    end
  end

  // Pending queue clocks
  // A close is known only late in cycle 3, so the gates open on any valid operation (for the
  // entry that a close would take) and every flop keeps its own load.
  logic            pool_valid_clock;
  logic [POOL-1:0] pool_entry_clock;

  clock_gate u_pool_valid_gate (
    .clk     (clk),
    .en      (s3_valid || promote || gate_reset_open),
    .test_en (test_mode),
    .gclk    (pool_valid_clock)
  );

  always_ff @(posedge pool_valid_clock) begin
    for (int p = 0; p < POOL; p++) begin
      if (reset) begin
        pool_valid_q[p] <= 1'b0;
      end else if (closes && !s3_to_closing && pool_slot == 3'(p)) begin
        pool_valid_q[p] <= 1'b1;
      end else if (promote && promote_slot == 3'(p)) begin
        pool_valid_q[p] <= 1'b0;
      end
    end
  end

  for (genvar p = 0; p < POOL; p++) begin : g_pool_entry
    logic [5:0] group_q;
    logic [1:0] epoch_q;
    list_t      list_q;
    logic [9:0] count_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      ((s3_valid && pool_slot == 3'(p)) || pool_done[p]),
      .test_en (test_mode),
      .gclk    (pool_entry_clock[p])
    );

    always_ff @(posedge pool_entry_clock[p]) begin
      if (closes && !s3_to_closing && pool_slot == 3'(p)) begin
        group_q <= s3_op.group;
        epoch_q <= s3_open_epoch_q;
        list_q <= s3_list;
        count_q <= s3_open_count_less;
      end else begin
        count_q <= pool_count_less[p];
      end
    end

    assign pool_group_q[p] = group_q;
    assign pool_epoch_q[p] = epoch_q;
    assign pool_list_q[p] = list_q;
    assign pool_count_q[p] = count_q;
  end

  // Group context updates, clocked per bank of eight groups
  logic [NUM_GROUPS-1:0] touch;
  logic [BANKS-1:0]      bank_enable;
  logic [BANKS-1:0]      bank_clock;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      touch[g] = (s3_valid && s3_op.group == 6'(g)) || completion_groups[g] || (promote && promote_group == 6'(g)) || (pick && candidate_group_q == 6'(g))
                 || (closing_free && closing_free_group == 6'(g)) || (held_taken && held_taken_group == 6'(g));
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = reset;
      for (int g = b * GROUPS_PER_BANK; g < (b + 1) * GROUPS_PER_BANK && g < NUM_GROUPS; g++) begin
        bank_enable[b] = bank_enable[b] || touch[g];
      end
      bank_enable[b] = bank_enable[b] && !mbist_quiet;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    clock_gate u_gate (
      .clk     (clk),
      .en      (bank_enable[b]),
      .test_en (test_mode),
      .gclk    (bank_clock[b])
    );
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    logic [1:0] open_epoch_q;
    logic [9:0] open_count_q;
    logic nonempty_q;
    logic closing_valid_q;
    logic closing_walk_q;
    logic [1:0] closing_epoch_q;
    logic [9:0] closing_count_q;
    logic pending_q;
    logic [8:0] limit_q;
    logic [15:0] sequence_number_q;
    logic [1:0] held_q;

    logic selected;
    logic recorded;
    logic closed;
    logic to_closing;
    logic done_open;
    logic done_closing;
    logic promoted;
    logic picked;
    logic freed;
    logic held_in;
    logic held_out;

    assign selected = s3_valid && s3_op.group == 6'(g);
    assign recorded = selected && record;
    assign closed = selected && closes;
    assign to_closing = !closing_valid[g] && !pending[g];
    assign done_open = completion_groups[g] && completion_epoch == open_epoch[g];
    assign done_closing = completion_groups[g] && closing_valid[g] && completion_epoch == closing_epoch[g];
    assign promoted = promote && promote_group == 6'(g);
    assign picked = pick && candidate_group_q == 6'(g);
    assign freed = closing_free && closing_free_group == 6'(g);
    assign held_in = freed && closing_free_held;
    assign held_out = held_taken && held_taken_group == 6'(g);
    // Both steps of a count are formed from the register and selected late
    logic [9:0] open_count_up;
    logic [9:0] open_count_down;
    logic [9:0] closing_count_down;

    assign open_count_up = count_up(open_count_q);
    assign open_count_down = count_down(open_count_q);
    assign closing_count_down = count_down(closing_count_q);
    assign open_count_less[g] = done_open ? open_count_down : open_count_q;
    assign done_open_any[g] = done_open;

    always_ff @(posedge bank_clock[g / GROUPS_PER_BANK]) begin
      if (reset) begin
        open_epoch_q <= 2'd0;
        open_count_q <= 10'd0;
        nonempty_q <= 1'b0;
        closing_valid_q <= 1'b0;
        closing_walk_q <= 1'b0;
        closing_epoch_q <= 2'd0;
        closing_count_q <= 10'd0;
        pending_q <= 1'b0;
        limit_q <= 9'd0;
        sequence_number_q <= 16'd0;
        held_q <= 2'd0;
      end else begin
        if (closed) begin
          open_epoch_q <= open_epoch[g] + 2'd1;
          open_count_q <= 10'(recorded);
          nonempty_q <= recorded;
        end else begin
          if (recorded && !done_open) begin
            open_count_q <= open_count_up;
          end else if (done_open && !recorded) begin
            open_count_q <= open_count_down;
          end
          nonempty_q <= nonempty[g] || recorded;
        end

        if (freed) begin
          closing_valid_q <= 1'b0;
          closing_walk_q <= 1'b0;
        end else if (closed && to_closing) begin
          closing_valid_q <= 1'b1;
          closing_walk_q <= 1'b0;
          closing_epoch_q <= open_epoch[g];
          closing_count_q <= open_count_less[g];
        end else if (promoted) begin
          closing_valid_q <= 1'b1;
          closing_walk_q <= 1'b0;
          closing_epoch_q <= pool_epoch_q[promote_slot];
          closing_count_q <= pool_count_less[promote_slot];
        end else begin
          if (done_closing) begin
            closing_count_q <= closing_count_down;
          end
          if (picked) begin
            closing_walk_q <= 1'b1;
          end
        end

        if (closed && !to_closing) begin
          pending_q <= 1'b1;
        end else if (promoted) begin
          pending_q <= 1'b0;
        end

        if (selected && commit && is_setup) begin
          limit_q <= s3_op.limit;
        end

        // An epoch's sequence number counts the epochs of its group released before it.
        // Epochs of a group pass its closing slot one at a time, so it steps at the free.
        if (freed) begin
          sequence_number_q <= sequence_up(sequence_number_q);
        end

        // Epochs that left the closing slot before their commit was taken
        if (held_in && !held_out) begin
          held_q <= held_q + 2'd1;
        end else if (held_out && !held_in) begin
          held_q <= held_q - 2'd1;
        end
      end
    end

    assign open_epoch[g] = open_epoch_q;
    assign open_count[g] = open_count_q;
    assign nonempty[g] = nonempty_q;
    assign closing_valid[g] = closing_valid_q;
    assign closing_walk[g] = closing_walk_q;
    assign closing_epoch[g] = closing_epoch_q;
    assign closing_count[g] = closing_count_q;
    assign pending[g] = pending_q;
    assign limit[g] = limit_q;
    assign sequence_number[g] = sequence_number_q;
    assign held[g] = held_q;
  end

  for (genvar g = NUM_GROUPS; g < 64; g++) begin : g_absent
    assign open_epoch[g] = 2'd0;
    assign open_count[g] = 10'd0;
    assign nonempty[g] = 1'b0;
    assign closing_valid[g] = 1'b0;
    assign closing_walk[g] = 1'b0;
    assign closing_epoch[g] = 2'd0;
    assign closing_count[g] = 10'd0;
    assign pending[g] = 1'b0;
    assign limit[g] = 9'd0;
    assign sequence_number[g] = 16'd0;
    assign held[g] = 2'd0;
    assign open_count_less[g] = 10'd0;
    assign done_open_any[g] = 1'b0;
  end

  // Search registers of the round-robin choices
  // A bank's first-level result depends only on that bank's contexts and on a pointer, and the
  // contexts change only at an edge that their gate passes. Each bank therefore reloads at the
  // edge after its contexts were clocked, or when its pointer moves, and otherwise holds.
  // test_mode clocks the contexts as well, so it counts as a touch.
  logic [BANKS-1:0] bank_touched_q;

  always_ff @(posedge clk) begin
    bank_touched_q <= bank_enable | {BANKS{test_mode}};
  end

  // Next group for an engine close on a full store. A take moves the pointer, which the first
  // level sees a cycle later, so the choice is held invalid for that cycle.
  logic [5:0]            rotation_pointer_q;
  logic                  rotation_taken_q;
  logic [BANKS-1:0][3:0] rotation_after_q;
  logic [BANKS-1:0][3:0] rotation_any_q;
  logic [63:0]           rotation_after;
  logic [6:0]            rotation_next;

  assign rotation_after = nonempty_padded & groups_after(rotation_pointer_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      rotation_pointer_q <= 6'(NUM_GROUPS - 1);
      rotation_taken_q <= 1'b0;
    end else begin
      if (rotation_take) begin
        rotation_pointer_q <= rotation_group;
      end
      rotation_taken_q <= rotation_take;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_rotation_bank
    logic       rotation_clock;
    logic [3:0] after_q;
    logic [3:0] any_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (gate_reset_open || bank_touched_q[b] || rotation_taken_q),
      .test_en (test_mode),
      .gclk    (rotation_clock)
    );

    always_ff @(posedge rotation_clock) begin
      if (reset) begin
        after_q <= 4'd0;
        any_q <= 4'd0;
      end else begin
        after_q <= first_of_bank(rotation_after[8*b +: 8]);
        any_q <= first_of_bank(nonempty_padded[8*b +: 8]);
      end
    end

    assign rotation_after_q[b] = after_q;
    assign rotation_any_q[b] = any_q;
  end

  assign rotation_next = first_of_banks(rotation_after_q, rotation_any_q);
  assign rotation_valid = rotation_next[6] && !rotation_taken_q;
  assign rotation_group = rotation_next[5:0];

  // Next closing epoch for the release. The first level works on this cycle's pointer, and a
  // group just picked is taken out of it at once, since its walk flag is one cycle late.
  logic [5:0]            candidate_pointer_q;
  logic [5:0]            candidate_pointer;
  logic [63:0]           ready;
  logic [63:0]           ready_after;
  logic [BANKS-1:0][3:0] ready_after_q;
  logic [BANKS-1:0][3:0] ready_any_q;
  logic [6:0]            candidate_next;

  assign candidate_pointer = pick ? candidate_group_q : candidate_pointer_q;
  assign ready = closing_padded & ~(pick ? 64'd1 << candidate_group_q : 64'd0);
  assign ready_after = ready & groups_after(candidate_pointer);

  // A pick already moves this cycle's pointer and hides the picked group, so the edge after it
  // sees no change outside the picked group's bank
  for (genvar b = 0; b < BANKS; b++) begin : g_ready_bank
    logic       ready_clock;
    logic [3:0] after_q;
    logic [3:0] any_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (gate_reset_open || bank_touched_q[b] || pick),
      .test_en (test_mode),
      .gclk    (ready_clock)
    );

    always_ff @(posedge ready_clock) begin
      if (reset) begin
        after_q <= 4'd0;
        any_q <= 4'd0;
      end else begin
        after_q <= first_of_bank(ready_after[8*b +: 8]);
        any_q <= first_of_bank(ready[8*b +: 8]);
      end
    end

    assign ready_after_q[b] = after_q;
    assign ready_any_q[b] = any_q;
  end

  assign candidate_next = first_of_banks(ready_after_q, ready_any_q);
  assign candidate_epoch = closing_epoch[candidate_group_q];
  assign candidate_sequence = sequence_number[candidate_group_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_pointer_q <= 6'(NUM_GROUPS - 1);
      candidate_valid_q <= 1'b0;
      candidate_group_q <= 6'd0;
    end else begin
      candidate_pointer_q <= candidate_pointer;
      candidate_valid_q <= candidate_next[6] && !pick;
      candidate_group_q <= candidate_next[5:0];
    end
  end

endmodule
