// Piculet-CGJ consistency-group journal engine
module piculet_cgj
  import piculet_pkg::*;
#(
  parameter int NUM_GROUPS = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rclk,
  input  logic         rrst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [31:0]  cpl_data,
  output logic         jrn_valid,
  input  logic         jrn_ready,
  output logic [127:0] jrn_data,
  output logic         rep_valid,
  input  logic         rep_ready,
  output logic [127:0] rep_data,
  output logic [7:0]   err_status,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic [13:0]  mbist_fail
);

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // Resets
  logic clk_reset;
  logic clk_ready_gate;
  logic clk_both_reset;
  logic rclk_reset;
  logic rclk_ready_gate;
  logic mbist_reset;
  logic mbist_quiet;
  logic mbist_hold;
  logic gate_reset_open;

  reset_control u_reset_control (
    .clk             (clk),
    .rclk            (rclk),
    .rst_n           (rst_n),
    .rrst_n          (rrst_n),
    .mbist_en        (mbist_en),
    .test_mode       (test_mode),
    .clk_reset       (clk_reset),
    .clk_ready_gate  (clk_ready_gate),
    .clk_both_reset  (clk_both_reset),
    .rclk_reset      (rclk_reset),
    .rclk_ready_gate (rclk_ready_gate),
    .mbist_reset     (mbist_reset),
    .mbist_quiet     (mbist_quiet),
    .mbist_hold      (mbist_hold),
    .gate_reset_open (gate_reset_open)
  );

  // Memory BIST
  logic [13:0]       bist_sel;
  logic [13:0]       bist_ce;
  logic [13:0]       bist_we;
  logic [13:0][7:0]  bist_addr;
  logic [13:0]       bist_wbit;
  logic [7:0][63:0]  way_rdata;
  logic [3:0][63:0]  store_rdata;
  logic [1:0][27:0]  list_rdata;

  mbist u_mbist (
    .clk        (clk),
    .reset      (mbist_reset),
    .test_mode  (test_mode),
    .mbist_run  (mbist_hold),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .rdata_256  ({store_rdata, way_rdata}),
    .rdata_64   (list_rdata),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // Ingress
  logic       cmd_ready_q;
  logic       ingress_valid;
  op_t        ingress_op;
  logic       ingress_take;
  logic       error_opcode;
  logic       error_group;
  logic       error_range;
  logic       clear_valid;
  logic [7:0] clear_mask;
  logic       init_done;

  ingress #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_ingress (
    .clk           (clk),
    .reset         (clk_reset),
    .test_mode     (test_mode),
    .gate_reset_open (gate_reset_open),
    .accept_enable   (init_done),
    .cmd_valid     (cmd_valid),
    .cmd_ready_q   (cmd_ready_q),
    .cmd_data      (cmd_data),
    .op_valid      (ingress_valid),
    .op            (ingress_op),
    .op_take       (ingress_take),
    .error_opcode  (error_opcode),
    .error_group   (error_group),
    .error_range   (error_range),
    .clear_valid   (clear_valid),
    .clear_mask    (clear_mask)
  );

  assign cmd_ready = cmd_ready_q && clk_ready_gate;

  // Issue slot and stage registers
  logic [2:0]            journal_count;
  logic [9:0]            free_count;
  logic                  slot_ready;
  logic [NUM_GROUPS-1:0] room;
  logic                  release_idle;
  logic                  tagger_idle;
  logic                  table_empty;
  logic                  rotation_valid;
  logic [5:0]            rotation_group;
  logic                  rotation_take;
  logic                  s3_cancel;
  cancel_reason_t        s3_reason;
  logic [5:0]            s3_victim;
  logic                  lookup_phase;
  logic                  s1_issue;
  op_t                   s1_op;
  logic                  s2_valid;
  op_t                   s2_op;
  logic                  s3_valid;
  op_t                   s3_op;

  issue_control #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_issue (
    .clk            (clk),
    .reset          (clk_reset),
    .test_mode      (test_mode),
    .init_done      (init_done),
    .ingress_valid  (ingress_valid),
    .ingress_op     (ingress_op),
    .ingress_take   (ingress_take),
    .journal_count  (journal_count),
    .free_count     (free_count),
    .slot_ready     (slot_ready),
    .room           (room),
    .release_idle   (release_idle),
    .rotation_valid (rotation_valid),
    .rotation_group (rotation_group),
    .rotation_take  (rotation_take),
    .s3_cancel      (s3_cancel),
    .s3_reason      (s3_reason),
    .s3_victim      (s3_victim),
    .lookup_phase_q (lookup_phase),
    .s1_issue       (s1_issue),
    .s1_op          (s1_op),
    .s2_valid_q     (s2_valid),
    .s2_op_q        (s2_op),
    .s3_valid_q     (s3_valid),
    .s3_op_q        (s3_op)
  );

  // Scoreboard
  logic                    decided_hit;
  logic                    decided_close;
  logic                    s1_lookup;
  logic [2*NUM_GROUPS-1:0] open_epochs;
  logic [1:0]              s2_open_epoch;
  logic                    s3_hit;
  logic [2:0]              s3_hit_way;
  logic [15:0]             s3_hit_mask;
  logic [8:0]              s3_hit_pointer;
  logic                    s3_covered;
  logic                    s3_disjoint;
  logic                    s3_free_any;
  logic [2:0]              s3_free_way;
  logic                    s3_reuse_any;
  logic [2:0]              s3_reuse_way;
  logic                    s3_own_full;
  logic                    s3_own_seven;
  logic [5:0]              s3_victim_group;
  logic                    record;
  logic [2:0]              record_way;
  logic [7:0]              record_set;
  entry_t                  record_entry;
  logic                    scrub_push;
  logic [2:0]              scrub_way;
  logic [7:0]              scrub_set;
  logic [TAG_BITS-1:0]     scrub_tag;
  logic [WAYS-1:0][3:0]    scrub_fill;
  logic                    s3_free_owned;
  logic [8:0]              s3_free_pointer;
  logic                    s3_reuse_owned;
  logic [8:0]              s3_reuse_pointer;
  logic [INFLIGHT:1]       scrub_pending;

  assign s1_lookup = s1_issue && (s1_op.kind == OP_WRITE || s1_op.kind == OP_PROBE);

  scoreboard #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_scoreboard (
    .clk             (clk),
    .reset           (clk_reset),
    .test_mode       (test_mode),
    .gate_reset_open (gate_reset_open),
    .mbist_hold      (mbist_hold),
    .init_done       (init_done),
    .lookup_phase    (lookup_phase),
    .s1_read         (s1_lookup),
    .s1_region       (s1_op.region),
    .s1_first        (s1_op.first),
    .s1_last         (s1_op.last),
    .s2_valid        (s2_valid),
    .s2_op           (s2_op),
    .s3_valid        (s3_valid),
    .s2_open_epoch   (s2_open_epoch),
    .open_epochs     (open_epochs),
    .s3_hit          (s3_hit),
    .s3_hit_way      (s3_hit_way),
    .s3_hit_mask     (s3_hit_mask),
    .s3_hit_pointer  (s3_hit_pointer),
    .s3_covered        (s3_covered),
    .s3_disjoint     (s3_disjoint),
    .s3_free_any     (s3_free_any),
    .s3_free_way     (s3_free_way),
    .s3_free_owned   (s3_free_owned),
    .s3_free_pointer (s3_free_pointer),
    .s3_reuse_any    (s3_reuse_any),
    .s3_reuse_way    (s3_reuse_way),
    .s3_reuse_owned  (s3_reuse_owned),
    .s3_reuse_pointer(s3_reuse_pointer),
    .s3_own_full     (s3_own_full),
    .s3_own_seven    (s3_own_seven),
    .s3_victim_group (s3_victim_group),
    .write_enable    (record),
    .decided_hit     (decided_hit),
    .decided_close   (decided_close),
    .write_way       (record_way),
    .write_set       (record_set),
    .write_entry     (record_entry),
    .scrub_push      (scrub_push),
    .scrub_way       (scrub_way),
    .scrub_set       (scrub_set),
    .scrub_tag       (scrub_tag),
    .scrub_fill      (scrub_fill),
    .scrub_pending   (scrub_pending),
    .bist_sel        (bist_sel[7:0]),
    .bist_ce         (bist_ce[7:0]),
    .bist_we         (bist_we[7:0]),
    .bist_addr       (bist_addr[7:0]),
    .bist_wbit       (bist_wbit[7:0]),
    .rdata           (way_rdata)
  );

  // List heads
  logic       s1_list_read;
  logic       s2_nonempty;
  list_t      s2_list;
  list_t      s3_list;
  logic [9:0] s3_count_up;
  logic [5:0] record_group;
  list_t      record_list;
  logic       closing_write;
  logic [5:0] closing_write_group;
  list_t      closing_write_list;
  logic       closing_read;
  logic [5:0] closing_read_group;
  list_t      closing_list;

  assign s1_list_read = s1_issue && (s1_op.kind == OP_WRITE || s1_op.kind == OP_CLOSE);

  list_heads u_list_heads (
    .clk                 (clk),
    .reset               (clk_reset),
    .test_mode           (test_mode),
    .mbist_hold          (mbist_hold),
    .s3_valid            (s3_valid),
    .s1_read             (s1_list_read),
    .s1_group            (s1_op.group),
    .s2_valid            (s2_valid),
    .s2_group            (s2_op.group),
    .s2_nonempty         (s2_nonempty),
    .s2_list             (s2_list),
    .s3_list_q           (s3_list),
    .s3_count_up_q       (s3_count_up),
    .open_write          (record),
    .open_write_group    (record_group),
    .open_write_list     (record_list),
    .closing_write       (closing_write),
    .closing_write_group (closing_write_group),
    .closing_write_list  (closing_write_list),
    .closing_read        (closing_read),
    .closing_read_group  (closing_read_group),
    .closing_list        (closing_list),
    .bist_sel            (bist_sel[13:12]),
    .bist_ce             (bist_ce[13:12]),
    .bist_we             (bist_we[13:12]),
    .bist_addr           ({bist_addr[13][5:0], bist_addr[12][5:0]}),
    .bist_wbit           (bist_wbit[13:12]),
    .rdata               (list_rdata)
  );

  // Epoch tagger
  logic [8:0]     slot;
  logic [3:0]     generation;
  record_low_t    record_low;
  record_high_t   record_high;
  logic           reserve;
  logic [5:0]     reserve_amount;
  logic           kill;
  logic [8:0]     kill_slot;
  logic [127:0]   journal_word;
  logic           done_valid;
  logic [NUM_GROUPS-1:0] done_groups;
  logic [5:0]     done_group;
  logic [1:0]     done_epoch;
  logic           candidate_valid;
  logic [5:0]     candidate_group;
  logic [1:0]     candidate_epoch;
  logic [15:0]    candidate_sequence;
  logic           pick;
  logic           closing_free;
  logic [5:0]     closing_free_group;
  logic           closing_free_held;
  logic           held_taken;
  logic [5:0]     held_taken_group;

  // The release has nothing in hand only with its table empty as well, since an epoch in the
  // table may have given up its closing slot while its records still hold their slots
  assign release_idle = tagger_idle && table_empty;

  epoch_tagger #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_tagger (
    .clk                 (clk),
    .reset               (clk_reset),
    .test_mode           (test_mode),
    .mbist_quiet         (mbist_quiet),
    .gate_reset_open     (gate_reset_open),
    .lookup_phase_q      (lookup_phase),
    .s1_issue            (s1_issue),
    .s1_group            (s1_op.group),
    .s2_valid            (s2_valid),
    .s2_op               (s2_op),
    .s3_valid            (s3_valid),
    .s3_op               (s3_op),
    .s2_list             (s2_list),
    .s2_nonempty         (s2_nonempty),
    .s2_open_epoch       (s2_open_epoch),
    .free_count          (free_count),
    .slot_ready          (slot_ready),
    .s3_hit              (s3_hit),
    .s3_hit_way          (s3_hit_way),
    .s3_hit_mask         (s3_hit_mask),
    .s3_hit_pointer      (s3_hit_pointer),
    .s3_covered            (s3_covered),
    .s3_disjoint         (s3_disjoint),
    .s3_free_any         (s3_free_any),
    .s3_free_way         (s3_free_way),
    .s3_reuse_any        (s3_reuse_any),
    .s3_reuse_way        (s3_reuse_way),
    .s3_own_full         (s3_own_full),
    .s3_own_seven        (s3_own_seven),
    .s3_victim_group     (s3_victim_group),
    .s3_list             (s3_list),
    .s3_count_up         (s3_count_up),
    .slot                (slot),
    .generation          (generation),
    .s3_cancel           (s3_cancel),
    .s3_reason           (s3_reason),
    .s3_victim           (s3_victim),
    .record              (record),
    .record_way          (record_way),
    .record_set          (record_set),
    .record_entry        (record_entry),
    .record_group        (record_group),
    .record_list         (record_list),
    .record_low          (record_low),
    .record_high         (record_high),
    .reserve             (reserve),
    .reserve_amount      (reserve_amount),
    .kill                (kill),
    .kill_slot           (kill_slot),
    .decided_hit         (decided_hit),
    .decided_close       (decided_close),
    .journal_word        (journal_word),
    .closing_write       (closing_write),
    .closing_write_group (closing_write_group),
    .closing_write_list  (closing_write_list),
    .open_epochs         (open_epochs),
    .room                (room),
    .release_idle        (tagger_idle),
    .rotation_valid      (rotation_valid),
    .rotation_group      (rotation_group),
    .rotation_take       (rotation_take),
    .completion_valid    (done_valid),
    .completion_groups   (done_groups),
    .completion_group    (done_group),
    .completion_epoch    (done_epoch),
    .candidate_valid_q   (candidate_valid),
    .candidate_group_q   (candidate_group),
    .candidate_epoch     (candidate_epoch),
    .candidate_sequence  (candidate_sequence),
    .pick                (pick),
    .closing_free        (closing_free),
    .closing_free_group  (closing_free_group),
    .closing_free_held   (closing_free_held),
    .held_taken          (held_taken),
    .held_taken_group    (held_taken_group)
  );

  // Descriptor store
  logic         walk_active;
  logic         walk_read;
  logic [8:0]   walk_slot;
  logic [1:0]   bank_busy;
  record_low_t  walk_low;
  record_high_t walk_high;
  logic [8:0]   live_slot;
  logic         live;
  logic         owns;
  logic         walk_kill;
  logic [8:0]   walk_kill_slot;
  logic         tag_set;
  logic [8:0]   tag_slot;
  logic [TAG_BITS-1:0] tag_value;
  logic         free_request;
  logic [TAG_BITS-1:0] free_tag;
  logic [9:0]   free_amount;
  logic         jrn_moved;
  logic [8:0]   jrn_moved_slot;
  logic         completion_clear;
  logic [8:0]   completion_clear_slot;
  logic [5:0]   check_slot;
  logic [7:0]   outstanding_chunks;

  descriptor_store u_store (
    .clk                    (clk),
    .reset                  (clk_reset),
    .test_mode              (test_mode),
    .gate_reset_open        (gate_reset_open),
    .mbist_hold             (mbist_hold),
    .s3_valid               (s3_valid),
    .walk_active            (walk_active),
    .slot                   (slot),
    .slot_ready             (slot_ready),
    .free_count             (free_count),
    .record                 (record),
    .reserve                (reserve),
    .reserve_amount         (reserve_amount),
    .record_low             (record_low),
    .record_high            (record_high),
    .kill                   (kill),
    .kill_slot              (kill_slot),
    .decided_hit            (decided_hit),
    .decided_close          (decided_close),
    .hit_pointer            (s3_hit_pointer),
    .free_owned             (s3_free_owned),
    .free_pointer           (s3_free_pointer),
    .reuse_owned            (s3_reuse_owned),
    .reuse_pointer          (s3_reuse_pointer),
    .walk_read              (walk_read),
    .walk_slot              (walk_slot),
    .bank_busy              (bank_busy),
    .walk_low               (walk_low),
    .walk_high              (walk_high),
    .live_slot              (live_slot),
    .live                   (live),
    .owns                   (owns),
    .walk_kill              (walk_kill),
    .walk_kill_slot         (walk_kill_slot),
    .tag_set                (tag_set),
    .tag_slot               (tag_slot),
    .tag_value              (tag_value),
    .free_request           (free_request),
    .free_tag               (free_tag),
    .free_amount            (free_amount),
    .outstanding_set        (jrn_moved),
    .outstanding_set_slot   (jrn_moved_slot),
    .outstanding_clear      (completion_clear),
    .outstanding_clear_slot (completion_clear_slot),
    .outstanding_slot       (check_slot),
    .outstanding_chunks     (outstanding_chunks),
    .bist_sel               (bist_sel[11:8]),
    .bist_ce                (bist_ce[11:8]),
    .bist_we                (bist_we[11:8]),
    .bist_addr              (bist_addr[11:8]),
    .bist_wbit              (bist_wbit[11:8]),
    .rdata                  (store_rdata)
  );

  // Journal output
  logic jrn_valid_q;

  journal_output u_journal (
    .clk         (clk),
    .reset       (clk_reset),
    .test_mode   (test_mode),
    .s3_valid    (s3_valid),
    .push        (record),
    .push_word   (journal_word),
    .jrn_valid_q (jrn_valid_q),
    .jrn_ready   (jrn_ready),
    .jrn_data    (jrn_data),
    .count       (journal_count),
    .moved       (jrn_moved),
    .moved_slot  (jrn_moved_slot)
  );

  assign jrn_valid = jrn_valid_q && clk_ready_gate;

  // Completions
  logic cpl_ready_q;
  logic error_stale;
  logic error_slot;
  logic error_status;

  completion #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_completion (
    .clk          (clk),
    .reset        (clk_reset),
    .test_mode    (test_mode),
    .gate_reset_open (gate_reset_open),
    .both_reset   (clk_both_reset),
    .cpl_valid    (cpl_valid),
    .cpl_ready_q  (cpl_ready_q),
    .cpl_data     (cpl_data),
    .generation_q (generation),
    .check_slot         (check_slot),
    .outstanding_chunks (outstanding_chunks),
    .clear_q       (completion_clear),
    .clear_slot_q  (completion_clear_slot),
    .done_valid_q  (done_valid),
    .done_groups_q (done_groups),
    .done_group_q (done_group),
    .done_epoch_q (done_epoch),
    .error_stale  (error_stale),
    .error_slot   (error_slot),
    .error_status (error_status)
  );

  assign cpl_ready = cpl_ready_q && clk_ready_gate;

  // Release and link
  logic         wr_valid;
  logic         wr_ready;
  logic [127:0] wr_data;
  logic         link_up;
  logic         commit_taken;

  epoch_release u_release (
    .clk                (clk),
    .reset              (clk_reset),
    .test_mode          (test_mode),
    .gate_reset_open    (gate_reset_open),
    .lookup_phase_q     (lookup_phase),
    .candidate_valid    (candidate_valid),
    .candidate_group    (candidate_group),
    .candidate_epoch    (candidate_epoch),
    .candidate_sequence (candidate_sequence),
    .pick               (pick),
    .closing_read       (closing_read),
    .closing_read_group (closing_read_group),
    .closing_list       (closing_list),
    .walk_active        (walk_active),
    .walk_read          (walk_read),
    .walk_slot          (walk_slot),
    .bank_busy          (bank_busy),
    .walk_low           (walk_low),
    .walk_high          (walk_high),
    .live_slot          (live_slot),
    .live               (live),
    .owns               (owns),
    .walk_kill          (walk_kill),
    .walk_kill_slot     (walk_kill_slot),
    .tag_set            (tag_set),
    .tag_slot           (tag_slot),
    .tag_value          (tag_value),
    .free_request       (free_request),
    .free_tag           (free_tag),
    .free_amount        (free_amount),
    .scrub_push         (scrub_push),
    .scrub_way          (scrub_way),
    .scrub_set          (scrub_set),
    .scrub_tag          (scrub_tag),
    .scrub_fill         (scrub_fill),
    .scrub_pending      (scrub_pending),
    .closing_free       (closing_free),
    .closing_free_group (closing_free_group),
    .closing_free_held  (closing_free_held),
    .held_taken         (held_taken),
    .held_taken_group   (held_taken_group),
    .table_empty        (table_empty),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_data            (wr_data),
    .link_up            (link_up),
    .commit_taken       (commit_taken)
  );

  link u_link (
    .clk             (clk),
    .clk_reset       (clk_reset),
    .test_mode       (test_mode),
    .rclk            (rclk),
    .rclk_reset      (rclk_reset),
    .rclk_ready_gate (rclk_ready_gate),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_data         (wr_data),
    .link_up         (link_up),
    .commit_taken    (commit_taken),
    .rep_valid       (rep_valid),
    .rep_ready       (rep_ready),
    .rep_data        (rep_data)
  );

  // Error flags
  logic [5:0] error_q;
  logic [5:0] error_set;

  assign error_set = {error_range, error_status, error_slot, error_stale, error_group, error_opcode};

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      error_q <= 6'd0;
    end else begin
      error_q <= (error_q & ~(clear_valid ? clear_mask[5:0] : 6'd0)) | error_set;
    end
  end

  // The flags read 0 from the fall of rst_n, like the ports' valid and ready, because the logic
  // runs on for two edges and can still set a flag from a command that the port refused.
  assign err_status = {2'b00, error_q & {6{clk_ready_gate}}};

endmodule
