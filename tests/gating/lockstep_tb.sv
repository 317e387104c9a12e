// Lockstep run of the current RTL against release 1.0.1 (module names prefixed r101_)
`timescale 1ns/1ps

module lockstep_tb;

  import journal_model::*;
  import bench_traffic::*;

  localparam int  NUM_GROUPS  = 48;
  localparam real CLK_PERIOD  = 1.111;
  localparam real RCLK_PERIOD = 1.28;
  localparam int  SHOW_LIMIT  = 5;
  localparam int  CURRENT     = 0;
  localparam int  RELEASE     = 1;
  localparam int  OLD_PLACES  = 3;

  // Below LOW_STORE free slots writes wait, and below CLOSE_STORE the stimulus closes its fullest
  // group instead of writing, so that the engine never has to close an epoch for room. A set
  // never holds more than SET_LIMIT open entries, so that no write evicts one.
  localparam int  LOW_STORE   = 64;
  localparam int  CLOSE_STORE = 160;
  localparam int  SET_LIMIT   = 7;

  // Inputs shared by both designs

  logic         clk = 1'b0;
  logic         rclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         rrst_n = 1'b1;
  logic         jrn_ready = 1'b0;
  logic         rep_ready = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         mbist_en = 1'b0;

  // Command and completion inputs, one lane per design. Both lanes carry the same words in the
  // same order, each at its own design's handshake, so they are equal in every cycle for as long
  // as the designs' outputs are.
  logic         cmd_valid [2];
  logic [127:0] cmd_data [2];
  logic         cpl_valid [2];
  logic [31:0]  cpl_data [2];

  // Outputs of each design

  typedef struct packed {
    logic         cmd_ready;
    logic         cpl_ready;
    logic         jrn_valid;
    logic [127:0] jrn_data;
    logic [7:0]   err_status;
    logic [15:0]  scan_out;
    logic         mbist_done;
    logic [13:0]  mbist_fail;
  } clk_outputs_t;

  typedef struct packed {
    logic         rep_valid;
    logic [127:0] rep_data;
  } rclk_outputs_t;

  clk_outputs_t  current_clk;
  clk_outputs_t  release_clk;
  rclk_outputs_t current_rclk;
  rclk_outputs_t release_rclk;

  // Reset pins of release 1.0.1
  // The current logic takes each reset through two more flops of its own clock, so it enters
  // and leaves reset two edges later than release 1.0.1. The release gets its pins through two
  // flops of the same clock, so that both reset their logic at the same edges.
  logic [1:0] release_rst_q = 2'b11;
  logic [1:0] release_rrst_q = 2'b11;
  logic       release_rst_n;
  logic       release_rrst_n;

  always @(posedge clk) release_rst_q <= {release_rst_q[0], rst_n};
  always @(posedge rclk) release_rrst_q <= {release_rrst_q[0], rrst_n};
  assign release_rst_n  = release_rst_q[1];
  assign release_rrst_n = release_rrst_q[1];

  // Port gates of the pins
  // cmd_ready, cpl_ready, jrn_valid and rep_valid of the current RTL are forced low by the pin's
  // own chain from the moment the pin falls, before the delayed reset reaches the release, and
  // err_status is forced low by the same gate and by the sampled mbist_en. These chains model
  // that gate, and the release's outputs are read through it. Everywhere else
  // the chain is high or the release's own gate is already low, so the view is the release's
  // output itself.
  logic [1:0] pin_chain_clk = 2'b00;
  logic [1:0] pin_chain_rclk = 2'b00;
  // mbist_en sampled at the last clk edge, as the current RTL's mbist_q
  logic       mbist_sampled = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) pin_chain_clk <= 2'b00;
    else pin_chain_clk <= {pin_chain_clk[0], 1'b1};
  end

  always @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) pin_chain_rclk <= 2'b00;
    else pin_chain_rclk <= {pin_chain_rclk[0], 1'b1};
  end

  // Range error flag
  // err_status[5] came after release 1.0.1, which keeps bit 5 at zero. It is set with bit 1 by a
  // write, set-up or close for a group at or above NUM_GROUPS, and cleared by a clear-errors
  // packet with mask bit 5 and by a clk-domain reset. This flag follows that rule on the
  // release's own command register, and stands in for the release's bit 5.
  logic range_flag = 1'b0;

  always @(posedge clk) begin
    bit range;
    range = reference.u_ingress.command_valid_q &&
            ((reference.u_ingress.is_write && int'(reference.u_ingress.write_group) >= NUM_GROUPS) ||
             ((reference.u_ingress.is_setup || reference.u_ingress.is_close) && int'(reference.u_ingress.config_group) >= NUM_GROUPS));
    if (reference.clk_reset) begin
      range_flag <= 1'b0;
    end else begin
      range_flag <= (range_flag && !(reference.u_ingress.clear_valid && reference.u_ingress.clear_mask[5])) || range;
    end
  end

  clk_outputs_t  release_clk_port;
  rclk_outputs_t release_rclk_port;

  always_comb begin
    release_clk_port               = release_clk;
    release_clk_port.cmd_ready     = release_clk.cmd_ready & pin_chain_clk[1];
    release_clk_port.cpl_ready     = release_clk.cpl_ready & pin_chain_clk[1];
    release_clk_port.jrn_valid     = release_clk.jrn_valid & pin_chain_clk[1];
    release_clk_port.err_status[5] = range_flag;
    release_clk_port.err_status    = release_clk_port.err_status & {8{pin_chain_clk[1] & ~mbist_sampled}};
    release_rclk_port              = release_rclk;
    release_rclk_port.rep_valid    = release_rclk.rep_valid & pin_chain_rclk[1];
  end

  piculet_cgj dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .cmd_valid  (cmd_valid[CURRENT]),
    .cmd_ready  (current_clk.cmd_ready),
    .cmd_data   (cmd_data[CURRENT]),
    .cpl_valid  (cpl_valid[CURRENT]),
    .cpl_ready  (current_clk.cpl_ready),
    .cpl_data   (cpl_data[CURRENT]),
    .jrn_valid  (current_clk.jrn_valid),
    .jrn_ready  (jrn_ready),
    .jrn_data   (current_clk.jrn_data),
    .rep_valid  (current_rclk.rep_valid),
    .rep_ready  (rep_ready),
    .rep_data   (current_rclk.rep_data),
    .err_status (current_clk.err_status),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (current_clk.scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (current_clk.mbist_done),
    .mbist_fail (current_clk.mbist_fail)
  );

  r101_piculet_cgj reference (
    .clk        (clk),
    .rst_n      (release_rst_n),
    .rclk       (rclk),
    .rrst_n     (release_rrst_n),
    .cmd_valid  (cmd_valid[RELEASE]),
    .cmd_ready  (release_clk.cmd_ready),
    .cmd_data   (cmd_data[RELEASE]),
    .cpl_valid  (cpl_valid[RELEASE]),
    .cpl_ready  (release_clk.cpl_ready),
    .cpl_data   (cpl_data[RELEASE]),
    .jrn_valid  (release_clk.jrn_valid),
    .jrn_ready  (jrn_ready),
    .jrn_data   (release_clk.jrn_data),
    .rep_valid  (release_rclk.rep_valid),
    .rep_ready  (rep_ready),
    .rep_data   (release_rclk.rep_data),
    .err_status (release_clk.err_status),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (release_clk.scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (release_clk.mbist_done),
    .mbist_fail (release_clk.mbist_fail)
  );

  // Commit count of release 1.0.1
  // The current link counts a taken commit one rclk edge after its take, and only if the port
  // gate of rrst_n was still open at the falling edge between. The release's count register is
  // held to that count, kept here from the release's own takes, so that its slots and table
  // places come free at the same clk edges as the current RTL's.
  logic       release_commit_q = 1'b0;
  logic       release_port_open_q = 1'b0;
  logic [2:0] release_count_q = 3'd0;

  always @(negedge rclk) release_port_open_q <= pin_chain_rclk[1] & reference.u_link.rclk_ready_gate;

  always @(posedge rclk) begin
    if (reference.u_link.ack_q) begin
      release_count_q <= 3'd0;
    end else if (release_commit_q && release_port_open_q && !reference.u_link.rclk_reset) begin
      release_count_q <= release_count_q + 3'd1;
    end
    release_commit_q <= !reference.u_link.rclk_reset && !reference.u_link.ack_q && reference.u_link.commit;
  end

  initial force reference.u_link.count_gray_q = release_count_q ^ (release_count_q >> 1);

  // BIST start of release 1.0.1
  // The current BIST controller reads mbist_en through mbist_q, so a run that starts at the edge
  // that samples mbist_en high, and its results, come one clk edge after the release's. A run
  // that starts as a reset ends with mbist_en already high starts at the same edge in both, and
  // a reset clears both at the same edge. mbist_late marks the runs of the first kind, whose
  // mbist_done and mbist_fail are compared with the release's of one cycle earlier.
  logic mbist_late = 1'b0;

  always @(posedge clk) begin
    if (reference.u_mbist.reset) begin
      mbist_late <= 1'b0;
    end else if (mbist_en && !mbist_sampled) begin
      mbist_late <= 1'b1;
    end
    mbist_sampled <= mbist_en;
  end

  // Clocks

  longint  cycle = 0;
  longint  rclk_cycle = 0;
  realtime clk_edge_time = -1.0;
  realtime rclk_edge_time = -1.0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      cycle++;
      clk_edge_time = $realtime;
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #0.377;
    forever begin
      #(RCLK_PERIOD / 2.0);
      rclk_cycle++;
      rclk_edge_time = $realtime;
      rclk = 1'b1;
      #(RCLK_PERIOD / 2.0);
      rclk = 1'b0;
    end
  end

  // Run state

  bit          transfers;
  int unsigned rng_seed;
  int     mismatches;
  string  first_mismatch;
  longint first_mismatch_cycle = -1;
  string  bad;

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches == 1) begin
      first_mismatch       = text;
      first_mismatch_cycle = cycle;
    end
    if (mismatches <= SHOW_LIMIT) $display("mismatch: %s", text);
  endfunction

  // Where release 1.2 may leave release 1.0.1's timing
  // Each case below is a cycle in which a rule of release 1.2 gives another result than release
  // 1.0.1's on the state that both designs share, so the designs are equal in every cycle until
  // one holds. They are evaluated on release 1.0.1, with release 1.2's own closing free, held
  // counts and room replayed on its table. The first three follow from the three changes, and
  // the cycle-exact class is the traffic in which none of them holds. The others come from how
  // the RTL makes the changes.

  localparam int KINDS       = 7;
  localparam int CLASS_KINDS = 3;
  localparam int NEW_PLACES  = 7;
  localparam int POOL        = 8;

  string  kind_name [KINDS] = '{"a pick with three epochs in flight",
                                "a group's closing state read while release 1.2 has freed it early",
                                "a walk start before the marker is counted back",
                                "a table free that waits for release 1.2's registered closing free",
                                "a commit counted while the marker waits",
                                "a marker sent behind queued words",
                                "a group's room read while the count of groups with two closed epochs lags"};
  longint kind_count [KINDS];
  longint first_trigger = -1;
  string  first_trigger_text;
  longint class_exit = -1;
  string  class_exit_text;

  // Release 1.2's view of release 1.0.1's table, by place of release 1.0.1
  bit     sent_seen [OLD_PLACES];
  bit     closed_seen [OLD_PLACES];
  bit     scrubs_seen [OLD_PLACES];
  int     new_place [OLD_PLACES];
  int     new_oldest;

  // Release 1.2's closing free and what the tagger makes of it
  bit     closing_seen;
  int     closing_group_seen;
  bit     closing_held_seen;
  bit     held_taken_seen;
  int     held_taken_group_seen;
  int     held_seen [NUM_GROUPS];
  longint early_from [NUM_GROUPS];
  longint old_free_at [NUM_GROUPS];
  int     doubled_banks_seen;
  bit     close_doubles_seen;
  bit     doubled_full_seen;
  bit     room_differed [NUM_GROUPS];

  function automatic void trigger(int kind, string text);
    kind_count[kind]++;
    if (first_trigger < 0) begin
      first_trigger      = cycle;
      first_trigger_text = $sformatf("%s at clk cycle %0d (%s)", kind_name[kind], cycle, text);
    end
    if (kind < CLASS_KINDS && class_exit < 0) begin
      class_exit      = cycle;
      class_exit_text = $sformatf("%s at clk cycle %0d (%s)", kind_name[kind], cycle, text);
    end
  endfunction

  function automatic void clear_release_12();
    foreach (sent_seen[p]) begin
      sent_seen[p]   = 1'b0;
      closed_seen[p] = 1'b0;
      scrubs_seen[p] = 1'b0;
      new_place[p]   = 0;
    end
    new_oldest         = 0;
    closing_seen       = 1'b0;
    held_taken_seen    = 1'b0;
    doubled_banks_seen = 0;
    close_doubles_seen = 1'b0;
    doubled_full_seen  = 1'b0;
    foreach (early_from[g]) begin
      held_seen[g]     = 0;
      early_from[g]    = -1;
      old_free_at[g]   = -1;
      room_differed[g] = 1'b0;
    end
  endfunction

  // Release 1.2 has freed the group's closing slot while release 1.0.1 still holds it
  function automatic bit freed_early(int g);
    return early_from[g] >= 0 && early_from[g] <= cycle && (old_free_at[g] < 0 || cycle <= old_free_at[g]);
  endfunction

  // Sampled at the falling edge, where every register holds the state of this cycle
  always @(negedge clk) begin
    int  count;
    int  oldest;
    bit  close_ready;
    int  close_place;
    bit  release_ready;
    int  pick_place;
    bit  closing_new [NUM_GROUPS];
    bit  needs_double [NUM_GROUPS];
    int  doubled;
    int  doubled_count;
    bit  close_doubles;
    bit  room_new;
    bit  room_now [NUM_GROUPS];
    int  s3_group;
    if (reference.u_release.reset) begin
      clear_release_12();
    end else begin
      count    = int'(reference.u_release.count_q);
      oldest   = int'(reference.u_release.oldest_q);
      s3_group = int'(reference.u_tagger.s3_op.group);

      // a pick that only the larger table allows
      if (reference.u_release.lookup_phase_q && reference.u_release.candidate_valid && !reference.u_release.picking_q &&
          count == OLD_PLACES) begin
        trigger(0, $sformatf("group %0d ready", reference.u_release.candidate_group));
      end

      // the closing free: an epoch that is sent and had no scrub queued or pushed in the last
      // cycle, the lowest of release 1.2's places first
      close_ready = 1'b0;
      close_place = oldest;
      for (int k = 0; k < count; k++) begin
        int p;
        p = (oldest + k) % OLD_PLACES;
        if (sent_seen[p] && !closed_seen[p] && !scrubs_seen[p] && (!close_ready || new_place[p] < new_place[close_place])) begin
          close_ready = 1'b1;
          close_place = p;
        end
      end

      // the group's closing slot, pending epoch and room as release 1.2 holds them
      doubled = 0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (old_free_at[g] >= 0 && cycle > old_free_at[g]) begin
          early_from[g]  = -1;
          old_free_at[g] = -1;
        end
        closing_new[g]  = reference.u_tagger.closing_valid[g] && !freed_early(g);
        needs_double[g] = held_seen[g] != 0 || closing_new[g];
        if (held_seen[g] + int'(closing_new[g]) + int'(reference.u_tagger.pending[g]) == 2) doubled++;
        room_new = !reference.u_tagger.pending[g] &&
                   ((held_seen[g] == 0 && (!closing_new[g] || !reference.u_tagger.pool_full)) || (held_seen[g] == 1 && !closing_new[g])) &&
                   (!needs_double[g] || !doubled_full_seen);
        room_now[g] = room_new != reference.u_tagger.room[g];
        if (freed_early(g)) begin
          if (reference.u_tagger.pending[g]) trigger(1, $sformatf("group %0d has a pending epoch", g));
          if (reference.u_tagger.s3_valid && reference.u_tagger.close_own && s3_group == g) trigger(1, $sformatf("group %0d closes again", g));
        end
      end

      // room, registered for cycle 3 and for the wait of a cancelled close
      if (reference.u_tagger.s3_valid && reference.u_tagger.close_own && s3_group < NUM_GROUPS && room_differed[s3_group]) begin
        trigger(held_seen[s3_group] != 0 || freed_early(s3_group) ? 1 : 6, $sformatf("a close of group %0d", s3_group));
      end
      if (reference.u_issue.wait_room_q && int'(reference.u_issue.wait_group_q) < NUM_GROUPS &&
          (room_now[reference.u_issue.wait_group_q] || room_differed[reference.u_issue.wait_group_q])) begin
        trigger(held_seen[reference.u_issue.wait_group_q] != 0 || freed_early(reference.u_issue.wait_group_q) ? 1 : 6,
                $sformatf("an operation of group %0d waits for room", reference.u_issue.wait_group_q));
      end

      // a walk that release 1.0.1 starts on the sent marker
      if (!reference.u_release.rewind && !reference.u_release.r0_active_q && reference.u_release.start_any_q &&
          !reference.u_release.r0_hold_q && int'(reference.u_release.marker_q) == 1) begin
        trigger(2, $sformatf("group %0d", reference.u_release.entry_group_q[reference.u_release.start_place_q]));
      end

      // the table free, which release 1.2 makes only after its closing free has been registered
      release_ready = count != 0 && reference.u_release.entry_acked_q[oldest] && closed_seen[oldest] && !reference.u_release.freeing_q;
      if (release_ready != reference.u_release.release_ready) begin
        trigger(3, $sformatf("group %0d, scrubs done %s", reference.u_release.entry_group_q[oldest],
                             closed_seen[oldest] ? "earlier" : "at or after the acknowledge"));
      end
      if (reference.u_store.free_request) begin
        bit frees;
        frees = 1'b0;
        for (int slot = 0; slot < 512; slot++) frees = frees || reference.u_store.tag_q[slot] == reference.u_store.free_tag;
        if (!frees) trigger(3, "a free request that frees no slot");
      end

      if (reference.u_release.commit_taken && int'(reference.u_release.marker_q) == 0) trigger(4, "marker not yet sent");
      if (int'(reference.u_release.marker_q) == 0 && reference.u_release.link_up && !reference.u_release.rewind &&
          (reference.u_release.out_count_q != 0 || reference.u_release.r1_valid_q || reference.u_release.r2_valid_q)) begin
        trigger(5, "walk words in the queue");
      end

      // next cycle
      doubled_count      = doubled_banks_seen + int'(close_doubles_seen);
      close_doubles      = reference.u_tagger.closes && s3_group < NUM_GROUPS && needs_double[s3_group];
      doubled_full_seen  = doubled_count >= POOL || (doubled_count == POOL - 1 && close_doubles);
      doubled_banks_seen = doubled;
      close_doubles_seen = close_doubles;
      foreach (room_differed[g]) room_differed[g] = room_now[g];

      if (closing_seen && closing_held_seen && !(held_taken_seen && held_taken_group_seen == closing_group_seen)) begin
        held_seen[closing_group_seen]++;
      end
      if (held_taken_seen && !(closing_seen && closing_held_seen && held_taken_group_seen == closing_group_seen)) begin
        held_seen[held_taken_group_seen]--;
      end
      closing_seen = close_ready;
      if (close_ready) begin
        closing_group_seen = int'(reference.u_release.entry_group_q[close_place]);
        closing_held_seen  = !reference.u_release.entry_acked_q[close_place] &&
                             !(reference.u_release.ack_epoch && int'(reference.u_release.ack_place) == close_place);
        early_from[closing_group_seen]  = cycle + 2;
        old_free_at[closing_group_seen] = -1;
      end
      held_taken_seen       = reference.u_release.ack_epoch && closed_seen[reference.u_release.ack_place];
      held_taken_group_seen = int'(reference.u_release.entry_group_q[reference.u_release.ack_place]);
      if (reference.u_release.freeing_q && early_from[reference.u_release.free_group_q] >= 0) begin
        old_free_at[reference.u_release.free_group_q] = cycle;
      end

      pick_place = (oldest + count) % OLD_PLACES;
      for (int p = 0; p < OLD_PLACES; p++) begin
        scrubs_seen[p] = reference.u_release.scrub_pending[p + 1] ||
                         (reference.u_release.scrub_push && int'(reference.u_release.scrub_tag) == p + 1);
        if (reference.u_release.picking_q && pick_place == p) begin
          sent_seen[p]   = 1'b0;
          closed_seen[p] = 1'b0;
          new_place[p]   = (new_oldest + count) % NEW_PLACES;
        end else begin
          if (reference.u_release.rewind && !reference.u_release.entry_acked_q[p] &&
              !(reference.u_release.ack_epoch && int'(reference.u_release.ack_place) == p)) begin
            sent_seen[p] = 1'b0;
          end else if (reference.u_release.r2_valid_q && reference.u_release.r2_last_q && int'(reference.u_release.r2_place_q) == p) begin
            sent_seen[p] = 1'b1;
          end
          if (close_ready && close_place == p) closed_seen[p] = 1'b1;
        end
      end
      if (reference.u_release.freeing_q) new_oldest = (new_oldest + 1) % NEW_PLACES;
    end
  end

  // Cycle comparison at every falling edge, from the end of the first reset of each domain. In
  // the transfer comparison it stops at the first cycle at which release 1.2 may differ, and
  // only the MBIST and scan outputs are compared after it.

  bit     comparing_clk;
  bit     comparing_rclk;
  longint compared_clk;
  longint compared_rclk;
  longint masked_cycles;
  longint cycle_exact_until = -1;
  longint first_difference = -1;

  function automatic bit cycle_exact();
    return !transfers || first_trigger < 0 || cycle <= first_trigger;
  endfunction

  // A data word under a low valid carries no meaning, so there a bit that is unknown in either
  // design is not compared. Every other bit of every output is compared in every cycle.
  function automatic logic [127:0] unknown_bits(logic [127:0] one, logic [127:0] other);
    logic [127:0] mask;
    for (int i = 0; i < 128; i++) mask[i] = $isunknown(one[i]) || $isunknown(other[i]);
    return mask;
  endfunction

  logic [14:0] release_bist_before = '0;

  always @(negedge clk) begin
    clk_outputs_t current;
    clk_outputs_t previous;
    logic [14:0]  release_bist;
    release_bist        = {release_clk.mbist_done, release_clk.mbist_fail};
    previous            = release_clk_port;
    if (mbist_late) {previous.mbist_done, previous.mbist_fail} = release_bist_before;
    release_bist_before = release_bist;
    if (comparing_clk) begin
      compared_clk++;
      current  = current_clk;
      if (current.jrn_valid === 1'b0 && previous.jrn_valid === 1'b0) begin
        logic [127:0] mask;
        mask = unknown_bits(current.jrn_data, previous.jrn_data);
        if (mask != '0) masked_cycles++;
        current.jrn_data  = current.jrn_data & ~mask;
        previous.jrn_data = previous.jrn_data & ~mask;
      end
      if (cycle_exact()) begin
        cycle_exact_until = cycle;
        if (current !== previous) begin
          mismatch($sformatf("clk cycle %0d: current cmd_ready %b cpl_ready %b jrn_valid %b jrn_data %h err_status %b mbist_done %b mbist_fail %b scan_out %h, release %b %b %b %h %b %b %b %h",
                             cycle, current.cmd_ready, current.cpl_ready, current.jrn_valid, current.jrn_data,
                             current.err_status, current.mbist_done, current.mbist_fail, current.scan_out,
                             previous.cmd_ready, previous.cpl_ready, previous.jrn_valid, previous.jrn_data,
                             previous.err_status, previous.mbist_done, previous.mbist_fail, previous.scan_out));
        end
      end else if (current !== previous && first_difference < 0) begin
        first_difference = cycle;
      end
      if (!cycle_exact() && {current.mbist_done, current.mbist_fail, current.scan_out} !== {previous.mbist_done, previous.mbist_fail, previous.scan_out}) begin
        mismatch($sformatf("clk cycle %0d: current mbist_done %b mbist_fail %b scan_out %h, release %b %b %h", cycle,
                           current.mbist_done, current.mbist_fail, current.scan_out, previous.mbist_done, previous.mbist_fail,
                           previous.scan_out));
      end
    end
  end

  // rep_data after a reset of the rclk logic
  // The current link takes a word on rep_valid_q and rep_ready alone, without the port gate, so
  // at the first edge of an rclk-domain reset (rrst_n or the MBIST hold) it can take the word that
  // the gate hides and load the next one, where release 1.0.1 keeps it. From that edge until the
  // two rep_data are equal again, rep_data under a low rep_valid in both designs is not compared.
  bit     link_data_free;
  longint data_free_cycles;

  always @(posedge rclk) begin
    if (reference.u_link.rclk_reset) link_data_free = 1'b1;
    else if (current_rclk.rep_data === release_rclk.rep_data) link_data_free = 1'b0;
  end

  always @(negedge rclk) begin
    rclk_outputs_t current;
    rclk_outputs_t previous;
    if (comparing_rclk) begin
      compared_rclk++;
      current  = current_rclk;
      previous = release_rclk_port;
      if (current.rep_valid === 1'b0 && previous.rep_valid === 1'b0) begin
        logic [127:0] mask;
        mask = unknown_bits(current.rep_data, previous.rep_data);
        if (mask != '0) masked_cycles++;
        if (link_data_free) begin
          if ((current.rep_data & ~mask) !== (previous.rep_data & ~mask)) data_free_cycles++;
          mask = '1;
        end
        current.rep_data  = current.rep_data & ~mask;
        previous.rep_data = previous.rep_data & ~mask;
      end
      if (current !== previous && !cycle_exact()) begin
        if (first_difference < 0) first_difference = cycle;
      end else if (current !== previous) begin
        mismatch($sformatf("rclk cycle %0d (clk cycle %0d): current rep_valid %b rep_data %h, release %b %h", rclk_cycle, cycle,
                           current.rep_valid, current.rep_data, previous.rep_valid, previous.rep_data));
      end
    end
  end

  // Transfers of each design
  // Journal words go out in command order, so they are compared in order, all bits but the slot.
  // The slot is the store's choice, and it depends on when earlier epochs' slots came free, so a
  // slot is read as the journal word that took it. Link words are compared as the remote site
  // applies them: each group's epochs in order, each with its records in walk order, and repeats
  // after a rewind left out. Groups interleave in pick order, which release 1.2 changes. Accepted
  // completions, named by the journal word that they echo, and the error flags set by
  // completions are compared as sets at quiet points, since the testbench offers completions at
  // each design's own pace. The command flags (bits 1 and 0) follow the commands, so their
  // values are compared in order.

  localparam logic [127:0] SLOT_BITS = 128'h1ff << 86;

  class Lane;
    string         name;
    logic [127:0]  journal[$];
    longint        journal_count;
    longint        slot_journal [512];
    logic [127:0]  slot_word [512];
    longint        commands;
    longint        link_words;
    int            markers;
    int            repeats;
    int            wanted [64];
    int            partial_group;
    int            partial_epoch;
    longint        partial[$];
    string         applied [64][$];
    longint        applied_count;
    logic [1:0]    command_flags[$];
    logic [1:0]    last_command_flags;
    int            accepted [string];

    function new(string name);
      this.name = name;
      foreach (slot_journal[i]) slot_journal[i] = -1;
      last_command_flags = 2'b00;
    endfunction

    function void link_reset();
      partial.delete();
    endfunction

    function void journal_word(logic [127:0] w);
      journal.push_back(w);
      slot_journal[int'(w[94:86])] = journal_count;
      slot_word[int'(w[94:86])]    = w;
      journal_count++;
    endfunction

    // Returns a fault of the word itself, or an empty string
    function string link_word(logic [127:0] w);
      int kind;
      int g;
      kind = int'(w[127:126]);
      link_words++;
      if (kind == 3) begin
        markers++;
        partial.delete();
        foreach (wanted[h]) wanted[h] = 0;
        return "";
      end
      g = int'(w[83:78]);
      if (partial.size() > 0 && (partial_group != g || partial_epoch != int'(w[85:84]))) begin
        return $sformatf("%s link word %h inside epoch %0d of group %0d", name, w, partial_epoch, partial_group);
      end
      partial_group = g;
      partial_epoch = int'(w[85:84]);
      if (kind <= 1) begin
        longint index;
        index = slot_journal[int'(w[94:86])];
        if (index < 0) return $sformatf("%s link word %h names slot %0d, which no journal word took", name, w, w[94:86]);
        if (w[85:0] !== slot_word[int'(w[94:86])][85:0]) begin
          return $sformatf("%s link word %h differs from journal word %0d (%h)", name, w, index, slot_word[int'(w[94:86])]);
        end
        partial.push_back(index);
      end
      if (kind >= 1) begin
        int    sequence_number;
        string text;
        sequence_number = int'(w[110:95]);
        text = $sformatf("marker %0d, sequence %0d, epoch %0d, %0d records counted, commit %s, journal words", markers,
                         sequence_number, w[85:84], w[120:111], kind == 1 ? "in the last record" : "alone");
        foreach (partial[i]) text = {text, $sformatf(" %0d", partial[i])};
        if (sequence_number == wanted[g]) begin
          applied[g].push_back(text);
          applied_count++;
          wanted[g] = (wanted[g] + 1) % 65536;
        end else if (((wanted[g] - sequence_number + 65536) % 65536) < 32768) begin
          repeats++;
        end else begin
          partial.delete();
          return $sformatf("%s sent sequence %0d of group %0d while %0d was due", name, sequence_number, g, wanted[g]);
        end
        partial.delete();
      end
      return "";
    endfunction

    function void flags(logic [7:0] value);
      if (value[1:0] !== last_command_flags) command_flags.push_back(value[1:0]);
      last_command_flags = value[1:0];
    endfunction
  endclass

  Lane    lanes [2];
  longint journal_compared;

  // The oldest journal word of each design whose partner has arrived, and likewise for epochs
  // and command flags
  task automatic compare_streams();
    while (lanes[CURRENT].journal.size() > 0 && lanes[RELEASE].journal.size() > 0) begin
      logic [127:0] current;
      logic [127:0] previous;
      longint       index;
      current  = lanes[CURRENT].journal.pop_front();
      previous = lanes[RELEASE].journal.pop_front();
      index    = journal_compared++;
      if ((current & ~SLOT_BITS) !== (previous & ~SLOT_BITS)) begin
        mismatch($sformatf("journal word %0d: current %h, release %h", index, current, previous));
      end
    end
    for (int g = 0; g < 64; g++) begin
      while (lanes[CURRENT].applied[g].size() > 0 && lanes[RELEASE].applied[g].size() > 0) begin
        string current;
        string previous;
        current  = lanes[CURRENT].applied[g].pop_front();
        previous = lanes[RELEASE].applied[g].pop_front();
        if (current != previous) mismatch($sformatf("epoch of group %0d: current %s; release %s", g, current, previous));
      end
    end
    while (lanes[CURRENT].command_flags.size() > 0 && lanes[RELEASE].command_flags.size() > 0) begin
      logic [1:0] current;
      logic [1:0] previous;
      current  = lanes[CURRENT].command_flags.pop_front();
      previous = lanes[RELEASE].command_flags.pop_front();
      if (current !== previous) mismatch($sformatf("err_status[1:0] took %b in the current RTL where the release took %b", current, previous));
    end
  endtask

  // Everything that must be equal once both designs have nothing left in hand
  task automatic compare_quiet(string where);
    compare_streams();
    if (lanes[CURRENT].commands != lanes[RELEASE].commands || lanes[CURRENT].journal_count != lanes[RELEASE].journal_count) begin
      mismatch($sformatf("%s: current took %0d commands and sent %0d journal words, release %0d and %0d", where,
                         lanes[CURRENT].commands, lanes[CURRENT].journal_count, lanes[RELEASE].commands, lanes[RELEASE].journal_count));
    end
    for (int g = 0; g < 64; g++) begin
      if (lanes[CURRENT].applied[g].size() != lanes[RELEASE].applied[g].size()) begin
        mismatch($sformatf("%s: group %0d applied %0d more epochs in the current RTL than in the release", where, g,
                           lanes[CURRENT].applied[g].size() - lanes[RELEASE].applied[g].size()));
      end
    end
    if (lanes[CURRENT].markers != lanes[RELEASE].markers) begin
      mismatch($sformatf("%s: %0d reset markers in the current RTL, %0d in the release", where, lanes[CURRENT].markers,
                         lanes[RELEASE].markers));
    end
    if (current_clk.err_status !== release_clk_port.err_status) begin
      mismatch($sformatf("%s: err_status %b in the current RTL, %b in the release", where, current_clk.err_status,
                         release_clk_port.err_status));
    end
    foreach (lanes[CURRENT].accepted[key]) begin
      if (!lanes[RELEASE].accepted.exists(key) || lanes[RELEASE].accepted[key] != lanes[CURRENT].accepted[key]) begin
        mismatch($sformatf("%s: completion %s accepted %0d times by the current RTL, %0d by the release", where, key,
                           lanes[CURRENT].accepted[key], lanes[RELEASE].accepted.exists(key) ? lanes[RELEASE].accepted[key] : 0));
      end
    end
    foreach (lanes[RELEASE].accepted[key]) begin
      if (!lanes[CURRENT].accepted.exists(key)) mismatch($sformatf("%s: completion %s accepted by the release only", where, key));
    end
  endtask

  // Stimulus
  // Commands from a random mix, completions echoing each design's journal words, random readies
  // with stalls, resets of either domain and MBIST runs. Inputs change a quarter period after the
  // edge of their clock.

  Rng           rng;
  CommandSource source;
  TrafficMix    mix;
  int           jrn_ready_pct;
  int           rep_ready_pct;
  int           cpl_delay_max;
  int           traffic_mode;
  bit           cycle_guard;
  longint       link_words;
  longint       journal_words;
  int           table_most;

  // Commands, in the order both designs take them, with the group each closes (-1 for none)
  logic [127:0] commands[$];
  int           command_gap[$];
  int           command_closes[$];
  longint       command_base;
  longint       lane_next [2];
  int           lane_gap [2];

  // Open epochs as the command stream leaves them. Without engine closes they follow from the
  // commands alone.
  class ShadowGroup;
    bit          enabled;
    int          limit;
    int          records;
    logic [15:0] masks [logic [37:0]];
  endclass

  ShadowGroup shadow [NUM_GROUPS];
  int         set_open [256];

  function automatic void shadow_clear();
    foreach (shadow[g]) begin
      shadow[g] = new();
      shadow[g].enabled = 1'b1;
      shadow[g].limit   = 0;
      shadow[g].records = 0;
    end
    foreach (set_open[s]) set_open[s] = 0;
  endfunction

  function automatic void shadow_close(int g);
    foreach (shadow[g].masks[region]) set_open[set_of(region)]--;
    shadow[g].masks.delete();
    shadow[g].records = 0;
  endfunction

  // The group that the command closes, or -1; -2 for a command that would fill a set
  function automatic int shadow_take(logic [127:0] w, bit apply);
    int          g;
    logic [37:0] regions[$];
    logic [15:0] region_masks[$];
    bit          closes;
    int          added [int];
    if (w[127:124] == 4'd2) begin
      g = int'(w[5:0]);
      if (g >= NUM_GROUPS) return -1;
      if (w[123:120] == 4'd0 && apply) begin
        shadow[g].enabled = w[8];
        shadow[g].limit   = int'(w[24:16]);
      end
      if (w[123:120] == 4'd1 && shadow[g].records > 0) begin
        if (apply) shadow_close(g);
        return g;
      end
      return -1;
    end
    if (w[127:124] != 4'd1) return -1;
    g = int'(w[56:51]);
    if (g >= NUM_GROUPS || !shadow[g].enabled) return -1;
    begin
      longint first;
      longint last;
      first = longint'(w[41:0]);
      last  = first + longint'(w[50:42]);
      for (longint r = first >> 4; r <= last >> 4; r++) begin
        longint low;
        longint high;
        low  = (r == first >> 4) ? first : r << 4;
        high = (r == last >> 4) ? last : (r << 4) + 15;
        regions.push_back(38'(r));
        region_masks.push_back(16'(((32'h1 << (high - low + 1)) - 1) << low[3:0]));
      end
    end
    closes = shadow[g].limit != 0 && shadow[g].records > 0 && shadow[g].records + regions.size() > shadow[g].limit;
    foreach (regions[i]) begin
      if (shadow[g].masks.exists(regions[i])) begin
        logic [15:0] mask;
        mask = shadow[g].masks[regions[i]];
        if ((mask & region_masks[i]) != 0 && (region_masks[i] & mask) != mask) closes = 1'b1;
      end
    end
    closes = closes && shadow[g].records > 0;
    foreach (regions[i]) begin
      int s;
      s = int'(set_of(regions[i]));
      if (closes || !shadow[g].masks.exists(regions[i])) begin
        added[s] = added.exists(s) ? added[s] + 1 : 1;
      end
    end
    foreach (added[s]) begin
      int kept;
      kept = set_open[s];
      if (closes) begin
        foreach (shadow[g].masks[region]) if (int'(set_of(region)) == s) kept--;
      end
      if (kept + added[s] > SET_LIMIT) return -2;
    end
    if (apply) begin
      if (closes) shadow_close(g);
      foreach (regions[i]) begin
        if (shadow[g].masks.exists(regions[i])) begin
          if ((shadow[g].masks[regions[i]] & region_masks[i]) == 0) begin
            shadow[g].masks[regions[i]] = shadow[g].masks[regions[i]] | region_masks[i];
          end else begin
            shadow[g].masks[regions[i]] = region_masks[i];
          end
        end else begin
          shadow[g].masks[regions[i]] = region_masks[i];
          set_open[set_of(regions[i])]++;
        end
      end
      shadow[g].records += regions.size();
    end
    return closes ? g : -1;
  endfunction

  function automatic int free_slots();
    int current;
    int previous;
    current  = int'(dut.free_count);
    previous = int'(reference.free_count);
    return current < previous ? current : previous;
  endfunction

  function automatic bit push_command(logic [127:0] w, int gap);
    int closes;
    closes = shadow_take(w, 1'b0);
    if (closes == -2) return 1'b0;
    void'(shadow_take(w, 1'b1));
    commands.push_back(w);
    command_gap.push_back(gap);
    command_closes.push_back(closes);
    return 1'b1;
  endfunction

  function automatic void next_command();
    if (free_slots() < CLOSE_STORE) begin
      int fullest;
      fullest = -1;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (shadow[g].records > 0 && (fullest < 0 || shadow[g].records > shadow[fullest].records)) fullest = g;
      end
      if (fullest >= 0) void'(push_command(close_word(fullest), 0));
    end else if (rng.chance(2)) begin
      void'(push_command({4'(rng.range(0, 15)), 124'(rng.next())}, rng.range(0, 3)));
    end else begin
      mix.next(source);
      void'(push_command(source.items[0].data, source.items[0].gap));
      source.items.delete();
    end
  endfunction

  function automatic void close_all();
    for (int g = 0; g < NUM_GROUPS; g++) void'(push_command(close_word(g), 0));
  endfunction

  // After a clk-domain reset every epoch is empty again, and the commands not yet taken are
  // read afresh
  function automatic void restart_shadow();
    longint first;
    shadow_clear();
    first = lane_next[CURRENT] < lane_next[RELEASE] ? lane_next[CURRENT] : lane_next[RELEASE];
    for (longint i = first; i < command_base + commands.size(); i++) begin
      void'(shadow_take(commands[i - command_base], 1'b1));
      command_closes[i - command_base] = shadow_take(commands[i - command_base], 1'b0);
    end
  endfunction

  // Closes in the cycle-exact class. A group closes only while release 1.0.1 holds no closed
  // epoch of it, at most three groups hold one, and the marker has been counted back. A group is
  // busy from the command that closes it until release 1.0.1 frees its closing slot.
  int busy_state [NUM_GROUPS];

  function automatic int busy_groups();
    int n;
    n = 0;
    foreach (busy_state[g]) if (busy_state[g] != 0) n++;
    return n;
  endfunction

  always @(negedge clk) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (reference.u_release.reset) begin
        busy_state[g] = 0;
      end else if (busy_state[g] == 1 && reference.u_tagger.closing_valid[g]) begin
        busy_state[g] = 2;
      end else if (busy_state[g] == 2 && !reference.u_tagger.closing_valid[g]) begin
        busy_state[g] = 0;
      end
    end
  end

  function automatic bit may_present(int lane, longint index);
    logic [127:0] w;
    int           closes;
    w      = commands[index - command_base];
    closes = command_closes[index - command_base];
    if (w[127:124] == 4'd1 && int'(lane == CURRENT ? dut.free_count : reference.free_count) < LOW_STORE) return 1'b0;
    if (cycle_guard && closes >= 0) begin
      return busy_state[closes] == 0 && !reference.u_tagger.closing_valid[closes] && !reference.u_tagger.pending[closes] &&
             busy_groups() < OLD_PLACES && int'(reference.u_release.marker_q) == 2 && !reference.u_release.reset;
    end
    return 1'b1;
  endfunction

  // Command lanes

  longint bad_index = -1;

  always @(posedge clk) begin
    bit moved [2];
    for (int lane = 0; lane < 2; lane++) begin
      moved[lane] = cmd_valid[lane] && (lane == CURRENT ? current_clk.cmd_ready : release_clk_port.cmd_ready) === 1'b1;
      if (moved[lane]) begin
        if (lane == CURRENT && cycle_guard && command_closes[lane_next[lane] - command_base] >= 0) begin
          busy_state[command_closes[lane_next[lane] - command_base]] = 1;
        end
        lanes[lane].commands++;
        lane_next[lane]++;
        lane_gap[lane] = lane_next[lane] < command_base + commands.size() ? command_gap[lane_next[lane] - command_base] : 0;
      end
    end
    while (lane_next[CURRENT] > command_base && lane_next[RELEASE] > command_base) begin
      void'(commands.pop_front());
      void'(command_gap.pop_front());
      void'(command_closes.pop_front());
      command_base++;
    end
    if (traffic_mode > 0 && command_base + commands.size() - (lane_next[CURRENT] > lane_next[RELEASE] ? lane_next[CURRENT] : lane_next[RELEASE]) < 1) begin
      longint first_new;
      first_new = command_base + commands.size();
      next_command();
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_next[lane] == first_new && lane_next[lane] < command_base + commands.size()) begin
          lane_gap[lane] = command_gap[lane_next[lane] - command_base];
        end
      end
    end
    #(CLK_PERIOD / 4.0);
    begin
      logic [127:0] filler;
      filler = 128'(rng.next());
      for (int lane = 0; lane < 2; lane++) begin
        if (moved[lane] || !cmd_valid[lane]) begin
          cmd_valid[lane] = 1'b0;
          if (lane_next[lane] < command_base + commands.size()) begin
            if (lane_gap[lane] > 0) begin
              lane_gap[lane]--;
            end else if (may_present(lane, lane_next[lane])) begin
              cmd_valid[lane] = 1'b1;
            end
          end
          cmd_data[lane] = cmd_valid[lane] ? commands[lane_next[lane] - command_base] : filler;
          // bad case: one bit of one write's address differs at the release's input
          if (lane == RELEASE && cmd_valid[lane] && bad == "input_bit") begin
            if (bad_index < 0 && cycle >= 3000 && cmd_data[lane][127:124] == 4'd1) bad_index = lane_next[lane];
            if (lane_next[lane] == bad_index) cmd_data[lane] = cmd_data[lane] ^ (128'd1 << 2);
          end
        end
      end
    end
  end

  // Completions
  // Each journal word gives one completion, after a delay drawn for that word alone, and now and
  // then first a failing status, a stale generation or a duplicate. A duplicate is followed at
  // once by its original, so that it always finds its slot still held.

  typedef struct {
    longint      journal;
    int          part;
    longint      due;
    logic [31:0] data;
    string       kind;
    bit          follows;
  } completion_t;

  completion_t pending_completions [2][$];
  completion_t offered [2];
  longint      cpl_follow [2];

  function automatic void completions_of(int lane, logic [127:0] w, longint index);
    Rng          draw;
    completion_t item;
    completion_t extra;
    item.journal = index;
    item.part    = 1;
    item.data    = completion_of(w, 0);
    item.kind    = "";
    item.follows = 1'b0;
    draw         = new(32'(rng_seed * 7919 + index));
    item.due     = cycle + draw.range(1, cpl_delay_max);
    if (draw.chance(4)) begin
      extra         = item;
      extra.part    = 0;
      extra.due     = cycle + draw.range(1, cpl_delay_max);
      if (draw.chance(50)) begin
        extra.data[23:21] = 3'(draw.range(1, 7));
        extra.kind        = " with a failing status";
        if (item.due <= extra.due) item.due = extra.due + 1;
      end else if (draw.chance(50)) begin
        extra.data[20:17] = extra.data[20:17] + 4'd1;
        extra.kind        = " with a stale generation";
      end else begin
        extra.kind        = " duplicated";
        extra.due         = item.due;
        item.follows      = 1'b1;
      end
      pending_completions[lane].push_back(extra);
    end
    pending_completions[lane].push_back(item);
  endfunction

  function automatic void forget();
    for (int lane = 0; lane < 2; lane++) begin
      pending_completions[lane].delete();
      cpl_follow[lane] = -1;
    end
  endfunction

  always @(posedge clk) begin
    bit jrn_moved [2];
    bit cpl_moved [2];
    for (int lane = 0; lane < 2; lane++) begin
      clk_outputs_t outputs;
      outputs         = lane == CURRENT ? current_clk : release_clk_port;
      jrn_moved[lane] = outputs.jrn_valid === 1'b1 && jrn_ready;
      cpl_moved[lane] = cpl_valid[lane] && outputs.cpl_ready === 1'b1;
      if (jrn_moved[lane]) begin
        completions_of(lane, outputs.jrn_data, lanes[lane].journal_count);
        lanes[lane].journal_word(outputs.jrn_data);
        if (lane == CURRENT) journal_words++;
      end
      if (cpl_moved[lane]) begin
        completion_t item;
        string       key;
        item = offered[lane];
        key  = $sformatf("of journal word %0d%s", item.journal, item.kind);
        lanes[lane].accepted[key] = lanes[lane].accepted.exists(key) ? lanes[lane].accepted[key] + 1 : 1;
        cpl_follow[lane] = item.part == 0 && item.kind == " duplicated" ? item.journal : -1;
      end
      if (!$isunknown(outputs.err_status)) lanes[lane].flags(outputs.err_status);
    end
    compare_streams();
    if (int'(dut.u_release.count_q) > table_most) table_most = int'(dut.u_release.count_q);
    #(CLK_PERIOD / 4.0);
    for (int lane = 0; lane < 2; lane++) begin
      if (cpl_moved[lane] || !cpl_valid[lane]) begin
        cpl_valid[lane] = 1'b0;
        cpl_data[lane]  = 32'(rng.next());
        begin
          int chosen;
          chosen = -1;
          for (int i = 0; i < pending_completions[lane].size(); i++) begin
            if (cpl_follow[lane] >= 0) begin
              if (pending_completions[lane][i].journal == cpl_follow[lane] && pending_completions[lane][i].follows) chosen = i;
            end else if (pending_completions[lane][i].due <= cycle && !pending_completions[lane][i].follows) begin
              if (chosen < 0 || pending_completions[lane][i].due < pending_completions[lane][chosen].due) chosen = i;
            end
          end
          cpl_follow[lane] = -1;
          if (chosen >= 0) begin
            offered[lane] = pending_completions[lane][chosen];
            pending_completions[lane].delete(chosen);
            cpl_valid[lane] = 1'b1;
            cpl_data[lane]  = offered[lane].data;
          end
        end
      end
    end
    jrn_ready = rng.chance(jrn_ready_pct);
  end

  // Link words. A reset of the link side drops a partial epoch at the remote site.

  longint bad_link = -1;

  always @(posedge rclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      rclk_outputs_t outputs;
      outputs = lane == CURRENT ? current_rclk : release_rclk_port;
      if (outputs.rep_valid === 1'b1 && rep_ready) begin
        logic [127:0] w;
        string        fault;
        w = outputs.rep_data;
        if (lane == CURRENT) link_words++;
        // bad case: the record count of one commit of the release read one lower
        if (lane == RELEASE && bad == "link_word" && bad_link < 0 && cycle >= 3000 && w[127:126] inside {2'd1, 2'd2}) begin
          bad_link = cycle;
          w[120:111] = w[120:111] - 10'd1;
        end
        fault = lanes[lane].link_word(w);
        if (fault != "") mismatch(fault);
      end
    end
    #(RCLK_PERIOD / 4.0);
    rep_ready = rng.chance(rep_ready_pct);
  end

  always @(negedge rrst_n) begin
    lanes[CURRENT].link_reset();
    lanes[RELEASE].link_reset();
  end

  // Resets and MBIST, at least 20 ps away from every clock edge

  task automatic off_edge();
    while ($realtime - clk_edge_time < 0.02 || clk_edge_time + CLK_PERIOD - $realtime < 0.02 ||
           $realtime - rclk_edge_time < 0.02 || rclk_edge_time + RCLK_PERIOD - $realtime < 0.02) #0.007;
  endtask

  task automatic reset(bit clk_side, bit link_side, int length, int link_extra = 0);
    off_edge();
    if (clk_side) rst_n = 1'b0;
    if (link_side) rrst_n = 1'b0;
    if (clk_side && link_side) forget();
    if (clk_side) restart_shadow();
    #(length * RCLK_PERIOD);
    off_edge();
    rst_n = 1'b1;
    if (link_extra > 0) begin
      repeat (link_extra) @(posedge clk);
      off_edge();
    end
    rrst_n = 1'b1;
  endtask

  task automatic mbist_run(bit reset_in_hold);
    longint start;
    @(posedge clk);
    #(CLK_PERIOD * (0.1 + 0.6 * rng.range(0, 99) / 100.0));
    mbist_en = 1'b1;
    forget();
    restart_shadow();
    start = cycle;
    wait (current_clk.mbist_done === 1'b1 || cycle - start > 3500);
    repeat (rng.range(5, 60)) @(posedge clk);
    if (reset_in_hold) begin
      reset(1'b1, 1'b1, 32);
      repeat (rng.range(1, 20)) @(posedge clk);
      off_edge();
      mbist_en = 1'b0;
    end else begin
      off_edge();
      rst_n  = 1'b0;
      rrst_n = 1'b0;
      repeat (4) @(posedge clk);
      off_edge();
      mbist_en = 1'b0;
      #(32 * RCLK_PERIOD);
      off_edge();
      rst_n  = 1'b1;
      rrst_n = 1'b1;
    end
  endtask

  // Transfer comparison only: before a clk-domain reset or MBIST both designs are brought to rest,
  // with every epoch closed and sent, so that the reset drops the same state in both

  task automatic quiesce(string why);
    longint start;
    int     still;
    traffic_mode  = 0;
    jrn_ready_pct = 100;
    rep_ready_pct = 100;
    start         = cycle;
    while (lane_next[CURRENT] < command_base + commands.size() || lane_next[RELEASE] < command_base + commands.size()) begin
      @(posedge clk);
      if (cycle - start > 20000) break;
    end
    close_all();
    still = 0;
    while (still < 64 && cycle - start <= 20000) begin
      @(posedge clk);
      if (lane_next[CURRENT] == command_base + commands.size() && lane_next[RELEASE] == command_base + commands.size() &&
          pending_completions[CURRENT].size() == 0 && pending_completions[RELEASE].size() == 0 && !cpl_valid[CURRENT] && !cpl_valid[RELEASE] &&
          current_clk.jrn_valid === 1'b0 && release_clk.jrn_valid === 1'b0 && current_rclk.rep_valid === 1'b0 &&
          release_rclk.rep_valid === 1'b0 && dut.release_idle === 1'b1 && reference.release_idle === 1'b1) begin
        still++;
      end else begin
        still = 0;
      end
    end
    if (still < 64) mismatch($sformatf("the designs did not come to rest before %s within 20000 cycles", why));
    compare_quiet($sformatf("at rest before %s at clk cycle %0d", why, cycle));
  endtask

  // Main

  initial begin
    string  compare;
    longint length;
    int     mbist_runs;
    int     resets;
    int     link_late;
    int     rewinds_full;
    rng_seed = 1;
    length   = 40000;
    compare  = "cycles";
    bad      = "";
    void'($value$plusargs("seed=%d", rng_seed));
    void'($value$plusargs("cycles=%d", length));
    void'($value$plusargs("compare=%s", compare));
    void'($value$plusargs("bad=%s", bad));
    if (compare != "cycles" && compare != "transfers") begin
      $display("LOCKSTEP FAIL: unknown comparison %s", compare);
      $fatal(1);
    end
    transfers   = compare == "transfers";
    cycle_guard = !transfers && bad != "unguarded";
    if (!(bad inside {"", "input_bit", "unguarded", "link_word"}) || (bad == "unguarded" && transfers) || (bad == "link_word" && !transfers)) begin
      $display("LOCKSTEP FAIL: unknown bad case %s for the %s comparison", bad, compare);
      $fatal(1);
    end
    rng    = new(rng_seed);
    source = new();
    mix    = new(rng, NUM_GROUPS);
    lanes[CURRENT] = new("current");
    lanes[RELEASE] = new("release");
    for (int lane = 0; lane < 2; lane++) begin
      cmd_valid[lane] = 1'b0;
      cmd_data[lane]  = '0;
      cpl_valid[lane] = 1'b0;
      cpl_data[lane]  = '0;
    end
    shadow_clear();
    clear_release_12();
    forget();
    jrn_ready_pct = 100;
    rep_ready_pct = 100;
    cpl_delay_max = 20;
    traffic_mode  = 0;
    mbist_runs    = 0;
    resets        = 0;
    link_late     = 0;
    rewinds_full  = 0;
    $display("lockstep run, seed %0d, %0d clk cycles, %s compared", rng_seed, length,
             transfers ? "transfers" : "every output in every cycle");

    #0.1;
    reset(1'b1, 1'b1, 32);
    @(negedge clk);
    comparing_clk = 1'b1;
    @(negedge rclk);
    comparing_rclk = 1'b1;

    while (cycle < length) begin
      int pick;
      pick = rng.range(0, 99);
      if (pick < 50) begin
        // traffic at random rates and sizes; the transfer comparison favours small epochs over
        // many groups
        if (transfers && rng.chance(60)) begin
          mix.profile(rng.range(4, 24), rng.range(1, 16), rng.range(15, 45), 0, rng.range(0, 2), rng.range(0, 2));
        end else begin
          mix.profile(rng.range(2, 24), rng.range(1, 64), rng.range(0, 20), rng.range(0, 4), rng.range(0, 2), rng.range(0, 4));
        end
        if (rng.chance(30)) mix.random_pool(rng.range(2, 12), NUM_GROUPS);
        mix.fill      = rng.chance(15);
        jrn_ready_pct = rng.chance(50) ? 100 : rng.range(20, 100);
        rep_ready_pct = rng.chance(50) ? 100 : rng.range(10, 100);
        cpl_delay_max = rng.chance(20) ? 400 : rng.range(1, 40);
        traffic_mode  = 1;
        repeat (rng.range(300, 2500)) @(posedge clk);
        traffic_mode  = 0;
        mix.fill      = 1'b0;
      end else if (pick < 62) begin
        // stalled link or journal port
        rep_ready_pct = rng.chance(70) ? 0 : 100;
        jrn_ready_pct = rep_ready_pct == 0 ? 100 : 0;
        traffic_mode  = 1;
        repeat (rng.range(100, 800)) @(posedge clk);
        traffic_mode  = 0;
        jrn_ready_pct = 100;
        rep_ready_pct = 100;
      end else if (pick < 72) begin
        // quiet, then every epoch closed
        traffic_mode  = 0;
        jrn_ready_pct = 100;
        rep_ready_pct = 100;
        cpl_delay_max = 8;
        repeat (rng.range(50, 600)) @(posedge clk);
        close_all();
        repeat (rng.range(200, 800)) @(posedge clk);
      end else if (pick < 90) begin
        // a reset of one domain or both; for the transfer comparison a clk-domain reset comes at
        // rest, and the link may stay in reset after it or stall with traffic waiting
        int kind;
        int extra;
        kind  = rng.range(0, 2);
        extra = 0;
        if (transfers && kind == 1 && rng.chance(50)) begin
          // epochs pile up behind a stalled link, then the link side resets
          mix.profile(rng.range(8, 24), rng.range(1, 16), rng.range(20, 45), 0, 0, 0);
          rep_ready_pct = 0;
          traffic_mode  = 1;
          repeat (rng.range(150, 500)) @(posedge clk);
          rewinds_full += int'(dut.u_release.count_q) > OLD_PLACES;
        end
        if (transfers && kind != 1) begin
          quiesce("a reset");
          if (kind == 2 && rng.chance(50)) extra = rng.range(300, 900);
        end
        traffic_mode = transfers && kind != 1 ? 1 : rng.range(0, 1);
        #(rng.range(0, 999) / 1000.0 * CLK_PERIOD);
        reset(kind != 1, kind != 0, rng.range(32, 48), extra);
        rep_ready_pct = 100;
        resets++;
        if (extra > 0) link_late++;
        if (transfers && kind != 1 && extra == 0 && rng.chance(50)) begin
          rep_ready_pct = 0;
          repeat (rng.range(300, 700)) @(posedge clk);
          rep_ready_pct = 100;
        end
        repeat (rng.range(50, 400)) @(posedge clk);
        traffic_mode = 0;
      end else begin
        if (transfers) quiesce("MBIST");
        traffic_mode = 1;
        mbist_run(rng.chance(50));
        traffic_mode = 0;
        mbist_runs++;
        repeat (rng.range(50, 300)) @(posedge clk);
      end
    end

    if (transfers) quiesce("the end");
    compare_streams();

    $display("%0d commands, %0d journal words, %0d link words, %0d resets (%0d with the link held after the clk domain), %0d MBIST runs",
             lanes[CURRENT].commands, journal_words, link_words, resets, link_late, mbist_runs);
    $display("epochs applied %0d, repeats after a rewind %0d in the current RTL and %0d in the release, most epochs in flight %0d, link resets with more than three %0d",
             lanes[CURRENT].applied_count, lanes[CURRENT].repeats, lanes[RELEASE].repeats, table_most, rewinds_full);
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("release 1.2 condition, %s: %0d cycles on release 1.0.1%s", kind_name[kind], kind_count[kind],
               transfers && first_trigger >= 0 ? " (after the first, the states differ)" : "");
    end
    if (first_trigger >= 0) $display("first condition: %s", first_trigger_text);
    if (transfers && first_difference >= 0) begin
      $display("outputs first differ at clk cycle %0d, %0d cycles after the first condition", first_difference,
               first_difference - first_trigger);
    end
    if (bad == "input_bit") $display("bad case: lba bit 2 of command %0d flipped at the release's input", bad_index);
    if (bad == "link_word") $display("bad case: the record count of a commit of the release read one lower at clk cycle %0d", bad_link);
    if (bad == "unguarded") $display("bad case: closes not held back for the cycle-exact class");

    if (!transfers && class_exit >= 0 && (mismatches == 0 || first_mismatch_cycle > class_exit)) begin
      $display("LOCKSTEP FAIL: the traffic left the cycle-exact class with %s (%0d mismatches after it)", class_exit_text,
               mismatches);
      $error("traffic outside its class");
    end else if (mismatches > 0) begin
      if (transfers) begin
        $display("LOCKSTEP FAIL: %0d transfers differ (every output equal up to clk cycle %0d), first at %s", mismatches,
                 cycle_exact_until, first_mismatch);
      end else begin
        $display("LOCKSTEP FAIL: %0d mismatches in %0d clk and %0d rclk cycles, first at %s", mismatches, compared_clk,
                 compared_rclk, first_mismatch);
      end
      $error("outputs differ");
    end else if (journal_words < 1000 || link_words < 300 || mbist_runs == 0 || resets == 0) begin
      $display("LOCKSTEP FAIL: too little happened (%0d journal words, %0d link words, %0d MBIST runs, %0d resets)",
               journal_words, link_words, mbist_runs, resets);
      $error("weak run");
    end else if (transfers && (first_trigger < 0 || table_most <= OLD_PLACES)) begin
      $display("LOCKSTEP FAIL: release 1.2's timing was not reached (first condition at %0d, most epochs in flight %0d)",
               first_trigger, table_most);
      $error("weak run");
    end else if (transfers) begin
      $display("LOCKSTEP PASS: every transfer equal (%0d journal words, %0d epochs applied, %0d link words, %0d resets, %0d MBIST runs), every output equal up to clk cycle %0d",
               journal_words, lanes[CURRENT].applied_count, link_words, resets, mbist_runs, cycle_exact_until);
    end else begin
      $display("LOCKSTEP PASS: every output equal in %0d clk and %0d rclk cycles (%0d journal words, %0d link words, %0d resets, %0d MBIST runs; unknown data under a low valid in %0d cycles, rep_data after an rclk reset differed in %0d)",
               compared_clk, compared_rclk, journal_words, link_words, resets, mbist_runs, masked_cycles, data_free_cycles);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * 400000);
    $display("LOCKSTEP FAIL: watchdog");
    $fatal(1);
  end

endmodule
