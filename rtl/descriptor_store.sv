// Descriptor store: 512 records of 128 bits in two banks, each a low and a high 256x64 SRAM,
// with slot s in bank s[0] at word s[8:1]. Per slot it keeps the free, live, outstanding and
// entry-owner flags and the tag of the in-flight release that walked it, so that a whole epoch is
// freed in one cycle once the link has taken its commit. A free slot is found ahead of need by a
// search that alternates between a per-chunk scan and the pick, one slot every two cycles.
module descriptor_store
  import piculet_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_mode,
  input  logic              gate_reset_open,
  input  logic              mbist_hold,
  input  logic              s3_valid,
  input  logic              walk_active,
  output logic [8:0]        slot,
  output logic              slot_ready,
  output logic [9:0]        free_count,
  input  logic              record,
  input  logic              reserve,
  input  logic [5:0]        reserve_amount,
  input  record_low_t       record_low,
  input  record_high_t      record_high,
  input  logic              kill,
  input  logic [8:0]        kill_slot,
  input  logic              decided_hit,
  input  logic              decided_close,
  input  logic [8:0]        hit_pointer,
  input  logic              free_owned,
  input  logic [8:0]        free_pointer,
  input  logic              reuse_owned,
  input  logic [8:0]        reuse_pointer,
  input  logic              walk_read,
  input  logic [8:0]        walk_slot,
  output logic [1:0]        bank_busy,
  output record_low_t       walk_low,
  output record_high_t      walk_high,
  input  logic [8:0]        live_slot,
  output logic              live,
  output logic              owns,
  input  logic              walk_kill,
  input  logic [8:0]        walk_kill_slot,
  input  logic              tag_set,
  input  logic [8:0]        tag_slot,
  input  logic [TAG_BITS-1:0] tag_value,
  input  logic              free_request,
  input  logic [TAG_BITS-1:0] free_tag,
  input  logic [9:0]        free_amount,
  input  logic              outstanding_set,
  input  logic [8:0]        outstanding_set_slot,
  input  logic              outstanding_clear,
  input  logic [8:0]        outstanding_clear_slot,
  input  logic [5:0]        outstanding_slot,
  output logic [7:0]        outstanding_chunks,
  input  logic [3:0]        bist_sel,
  input  logic [3:0]        bist_ce,
  input  logic [3:0]        bist_we,
  input  logic [3:0][7:0]   bist_addr,
  input  logic [3:0]        bist_wbit,
  output logic [3:0][63:0]  rdata
);

  logic [SLOTS-1:0] free_q;
  logic [SLOTS-1:0] live_q;
  logic [SLOTS-1:0] outstanding_q;
  logic [SLOTS-1:0] owns_q;
  logic [SLOTS-1:0][TAG_BITS-1:0] tag_q;

  // Free slot search, over chunks of 16 slots. The scan registers each chunk's first free slot,
  // and the pick takes the lowest chunk that has one.
  localparam int CHUNK = 16;
  localparam int CHUNKS = SLOTS / CHUNK;

  logic              search_phase_q;
  logic [CHUNKS-1:0] chunk_any_q;
  logic [CHUNKS-1:0][3:0] chunk_first_q;
  logic [8:0]        found_slot;
  logic              found;
  logic [8:0]        prefetch_q [2];
  logic [1:0]        prefetch_count_q;
  logic              push;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_phase_q <= 1'b0;
    end else begin
      search_phase_q <= !search_phase_q;
    end
  end

  // The scan registers reload on the scan phase only after a free flag may have changed, so
  // they rest with the engine idle. A change on a scan edge itself is taken on the next one.
  // Every free request frees at least one slot and every push takes one, so the requests mark
  // the scan stale without waiting for the 512 tag compares.
  logic       scan_stale_q;
  logic [1:0] scan_clock;

  always_ff @(posedge clk) begin
    scan_stale_q <= free_request || push || gate_reset_open || (scan_stale_q && search_phase_q);
  end

  for (genvar h = 0; h < 2; h++) begin : g_scan_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (!search_phase_q && scan_stale_q),
      .test_en (test_mode),
      .gclk    (scan_clock[h])
    );
  end

  for (genvar c = 0; c < CHUNKS; c++) begin : g_scan
    always_ff @(posedge scan_clock[c / (CHUNKS / 2)]) begin
      chunk_any_q[c] <= |free_q[CHUNK*c +: CHUNK];
      chunk_first_q[c] <= 4'd0;
      for (int i = CHUNK - 1; i >= 0; i--) begin
        if (free_q[CHUNK*c + i]) begin
          chunk_first_q[c] <= 4'(i);
        end
      end
    end
  end

  // The lowest chunk with a free slot, as a one-hot set, so that each slot flag compares only
  // its own chunk's first free slot. It is found in two levels over rows of eight chunks, and
  // the slot number is an OR of the picked chunk's fields.
  localparam int ROWS = CHUNKS / 8;

  logic [ROWS-1:0]   row_any;
  logic [CHUNKS-1:0] chunk_pick;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_any[r] = |chunk_any_q[8*r +: 8];
    end
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_pick[c] = chunk_any_q[c];
      for (int i = 8 * (c / 8); i < c; i++) begin
        chunk_pick[c] = chunk_pick[c] && !chunk_any_q[i];
      end
      for (int r = 0; r < c / 8; r++) begin
        chunk_pick[c] = chunk_pick[c] && !row_any[r];
      end
    end
    found = |row_any;
    found_slot = 9'd0;
    for (int c = 0; c < CHUNKS; c++) begin
      found_slot = found_slot | (chunk_pick[c] ? {5'(c), chunk_first_q[c]} : 9'd0);
    end
  end

  assign push = search_phase_q && found && prefetch_count_q != 2'd2;
  assign slot = prefetch_q[0];
  assign slot_ready = prefetch_count_q != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_count_q <= 2'd0;
    end else begin
      prefetch_count_q <= prefetch_count_q + 2'(push) - 2'(record);
    end
  end

  // Prefetch and free count
  // A record is decided late in cycle 3, too late for a gate enable, so both gates open on
  // any operation in stage 3 and the registers keep their own load terms.
  logic prefetch_clock;
  logic count_clock;

  clock_gate u_prefetch_gate (
    .clk     (clk),
    .en      (s3_valid || push),
    .test_en (test_mode),
    .gclk    (prefetch_clock)
  );

  clock_gate u_count_gate (
    .clk     (clk),
    .en      (s3_valid || free_request || gate_reset_open),
    .test_en (test_mode),
    .gclk    (count_clock)
  );

  always_ff @(posedge prefetch_clock) begin
    if (record) begin
      prefetch_q[0] <= (prefetch_count_q == 2'd1) ? found_slot : prefetch_q[1];
      prefetch_q[1] <= found_slot;
    end else if (push && prefetch_count_q == 2'd0) begin
      prefetch_q[0] <= found_slot;
    end else if (push) begin
      prefetch_q[1] <= found_slot;
    end
  end

  always_ff @(posedge count_clock) begin
    if (reset) begin
      free_count <= 10'(SLOTS);
    end else begin
      free_count <= free_count - (reserve ? 10'(reserve_amount) : 10'd0) + (free_request ? free_amount : 10'd0);
    end
  end

  // Record write in cycle 4
  logic         write_valid_q;
  logic [8:0]   write_slot_q;
  record_low_t  write_low_q;
  record_high_t write_high_q;
  logic         kill_valid_q;
  logic [8:0]   kill_slot_q;
  logic         decided_hit_q;
  logic         decided_close_q;
  logic [8:0]   hit_pointer_q;
  logic         free_owned_q;
  logic [8:0]   free_pointer_q;
  logic         reuse_owned_q;
  logic [8:0]   reuse_pointer_q;
  logic         displace_valid;
  logic [8:0]   displace_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
      kill_valid_q <= 1'b0;
    end else begin
      write_valid_q <= record;
      kill_valid_q <= kill;
    end
  end

  // The write and its pointers are taken from stage 3 and read in cycle 4 only under
  // write_valid_q or kill_valid_q, so they load on any operation in stage 3
  logic pointer_clock;

  clock_gate u_pointer_gate (
    .clk     (clk),
    .en      (s3_valid),
    .test_en (test_mode),
    .gclk    (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    kill_slot_q <= kill_slot;
    decided_hit_q <= decided_hit;
    decided_close_q <= decided_close;
    hit_pointer_q <= hit_pointer;
    free_owned_q <= free_owned;
    free_pointer_q <= free_pointer;
    reuse_owned_q <= reuse_owned;
    reuse_pointer_q <= reuse_pointer;
  end

  // Bank clock
  // The four macros and their write registers share one gate. It opens for every chip enable
  // source of the macros (a record write, the release walk and the MBIST hold) and for the
  // write registers' load in stage 3. The walk's read enable comes late in the cycle from the
  // banks' own read data, so the gate opens for the whole walk instead.
  logic store_clock;

  clock_gate u_store_gate (
    .clk     (clk),
    .en      (write_valid_q || walk_active || s3_valid || mbist_hold),
    .test_en (test_mode),
    .gclk    (store_clock)
  );

  always_ff @(posedge store_clock) begin
    write_slot_q <= slot;
    write_low_q <= record_low;
    write_high_q <= record_high;
  end

  // The record whose entry the write-back replaces no longer owns it
  always_comb begin
    if (decided_hit_q) begin
      displace_valid = write_valid_q;
      displace_slot = hit_pointer_q;
    end else if (decided_close_q) begin
      displace_valid = write_valid_q && reuse_owned_q;
      displace_slot = reuse_pointer_q;
    end else begin
      displace_valid = write_valid_q && free_owned_q;
      displace_slot = free_pointer_q;
    end
  end

  assign bank_busy[0] = write_valid_q && !write_slot_q[0];
  assign bank_busy[1] = write_valid_q && write_slot_q[0];

  // Slot flags
  // Each array is clocked in banks of 16 slots. A bank's gate opens when any of its slots
  // loads, and for the whole reset.
  localparam int BANK = 16;
  localparam int BANKS = SLOTS / BANK;

  logic [SLOTS-1:0] freed;
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] tag_written;
  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0] killed;
  logic [SLOTS-1:0] displaced;
  logic [SLOTS-1:0] moved;
  logic [SLOTS-1:0] completed;
  logic [SLOTS-1:0] live_load;
  logic [SLOTS-1:0] owns_load;
  logic [SLOTS-1:0] outstanding_load;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      freed[s] = free_request && tag_q[s] == free_tag;
      taken[s] = push && chunk_pick[s / CHUNK] && chunk_first_q[s / CHUNK] == 4'(s % CHUNK);
      tag_written[s] = tag_set && tag_slot == 9'(s);
      written[s] = write_valid_q && write_slot_q == 9'(s);
      killed[s] = (kill_valid_q && kill_slot_q == 9'(s)) || (walk_kill && walk_kill_slot == 9'(s));
      // A record owns its scoreboard entry until a write-back replaces it or its scrub is queued
      displaced[s] = (displace_valid && displace_slot == 9'(s)) || tag_written[s];
      moved[s] = outstanding_set && outstanding_set_slot == 9'(s);
      completed[s] = outstanding_clear && outstanding_clear_slot == 9'(s);

      live_load[s] = written[s] || killed[s];
      owns_load[s] = written[s] || displaced[s];
      outstanding_load[s] = moved[s] || completed[s];
    end
  end

  logic [BANKS-1:0] free_enable;
  logic [BANKS-1:0] free_clock;
  logic [BANKS-1:0] tag_clock;
  logic [BANKS-1:0] live_clock;
  logic [BANKS-1:0] owns_clock;
  logic [BANKS-1:0] outstanding_clock;

  for (genvar b = 0; b < BANKS; b++) begin : g_flag_gate
    // The free and tag banks open on any free request, because the tag compares of all 512
    // slots come too late for the gates' enables; the flops keep their own load terms
    assign free_enable[b] = free_request || |taken[BANK*b +: BANK] || gate_reset_open;

    clock_gate u_free_gate (
      .clk     (clk),
      .en      (free_enable[b]),
      .test_en (test_mode),
      .gclk    (free_clock[b])
    );

    clock_gate u_tag_gate (
      .clk     (clk),
      .en      (free_request || |tag_written[BANK*b +: BANK] || gate_reset_open),
      .test_en (test_mode),
      .gclk    (tag_clock[b])
    );

    clock_gate u_live_gate (
      .clk     (clk),
      .en      (|live_load[BANK*b +: BANK] || gate_reset_open),
      .test_en (test_mode),
      .gclk    (live_clock[b])
    );

    clock_gate u_owns_gate (
      .clk     (clk),
      .en      (|owns_load[BANK*b +: BANK] || gate_reset_open),
      .test_en (test_mode),
      .gclk    (owns_clock[b])
    );

    clock_gate u_outstanding_gate (
      .clk     (clk),
      .en      (|outstanding_load[BANK*b +: BANK] || gate_reset_open),
      .test_en (test_mode),
      .gclk    (outstanding_clock[b])
    );
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_flag
    always_ff @(posedge free_clock[s / BANK]) begin
      if (reset) begin
        free_q[s] <= 1'b1;
      end else if (freed[s]) begin
        free_q[s] <= 1'b1;
      end else if (taken[s]) begin
        free_q[s] <= 1'b0;
      end
    end

    always_ff @(posedge tag_clock[s / BANK]) begin
      if (reset) begin
        tag_q[s] <= '0;
      end else if (freed[s]) begin
        tag_q[s] <= '0;
      end else if (!taken[s] && tag_written[s]) begin
        tag_q[s] <= tag_value;
      end
    end

    always_ff @(posedge live_clock[s / BANK]) begin
      if (reset) begin
        live_q[s] <= 1'b0;
      end else if (written[s]) begin
        live_q[s] <= 1'b1;
      end else if (killed[s]) begin
        live_q[s] <= 1'b0;
      end
    end

    always_ff @(posedge owns_clock[s / BANK]) begin
      if (reset) begin
        owns_q[s] <= 1'b0;
      end else if (written[s]) begin
        owns_q[s] <= 1'b1;
      end else if (displaced[s]) begin
        owns_q[s] <= 1'b0;
      end
    end

    always_ff @(posedge outstanding_clock[s / BANK]) begin
      if (reset) begin
        outstanding_q[s] <= 1'b0;
      end else if (moved[s]) begin
        outstanding_q[s] <= 1'b1;
      end else if (completed[s]) begin
        outstanding_q[s] <= 1'b0;
      end
    end
  end

  // Flags of the slot the release reads, with this cycle's updates applied
  logic live_set;
  logic live_clear;
  logic owns_set;
  logic owns_clear;

  assign live_set = write_valid_q && write_slot_q == live_slot;
  assign live_clear = (kill_valid_q && kill_slot_q == live_slot) || (walk_kill && walk_kill_slot == live_slot);
  assign owns_set = write_valid_q && write_slot_q == live_slot;
  assign owns_clear = (displace_valid && displace_slot == live_slot) || (tag_set && tag_slot == live_slot);
  assign live = live_set || (live_q[live_slot] && !live_clear);
  assign owns = owns_set || (owns_q[live_slot] && !owns_clear);
  // The completion check picks the slot's flag in each chunk of 64 here and the chunk a
  // cycle later
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      outstanding_chunks[c] = outstanding_q[64*c + int'(outstanding_slot)];
    end
  end

  // Banks
  logic walk_bank_q;

  always_ff @(posedge clk) begin
    if (walk_read) begin
      walk_bank_q <= walk_slot[0];
    end
  end

  assign walk_low = record_low_t'(rdata[2*walk_bank_q]);
  assign walk_high = record_high_t'(rdata[2*walk_bank_q+1]);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_addr;

    assign bank_write = write_valid_q && write_slot_q[0] == 1'(b);
    assign bank_read = walk_read && walk_slot[0] == 1'(b);
    assign bank_addr = bank_write ? write_slot_q[8:1] : walk_slot[8:1];

    sram_256x64 u_low (
      .clk       (store_clock),
      .ce        (bank_write || bank_read),
      .we        (bank_write),
      .addr      (bank_addr),
      .wdata     (write_low_q),
      .rdata     (rdata[2*b]),
      .bist_sel  (bist_sel[2*b]),
      .bist_ce   (bist_ce[2*b]),
      .bist_we   (bist_we[2*b]),
      .bist_addr (bist_addr[2*b]),
      .bist_wbit (bist_wbit[2*b])
    );

    sram_256x64 u_high (
      .clk       (store_clock),
      .ce        (bank_write || bank_read),
      .we        (bank_write),
      .addr      (bank_addr),
      .wdata     (write_high_q),
      .rdata     (rdata[2*b+1]),
      .bist_sel  (bist_sel[2*b+1]),
      .bist_ce   (bist_ce[2*b+1]),
      .bist_we   (bist_we[2*b+1]),
      .bist_addr (bist_addr[2*b+1]),
      .bist_wbit (bist_wbit[2*b+1])
    );
  end

endmodule
