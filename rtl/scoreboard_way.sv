// One scoreboard way: its SRAM, the cycle-2 compare against the looked-up region, and the
// scrub queue that clears the entries of released epochs in the cycles the lookup leaves free.
// The release queues a scrub only for a record that still owns its entry, and a lookup
// write-back to the same set cancels every queued scrub of that set, so a scrub is a single
// write with no read before it. The write-back always wins.
module scoreboard_way
  import piculet_pkg::*;
#(
  parameter int NUM_GROUPS = 48
) (
  input  logic                    ram_clk,
  input  logic                    reset,
  input  logic                    gate_reset_open,
  input  logic                    lookup_phase,
  input  logic                    lookup_read,
  input  logic [7:0]              lookup_set,
  input  logic [29:0]             compare_tag,
  input  logic [5:0]              compare_group,
  input  logic [15:0]             compare_mask,
  input  logic [1:0]              compare_epoch,
  input  logic [2*NUM_GROUPS-1:0] open_epochs,
  input  logic                    forward,
  input  entry_t                  forward_entry,
  input  match_t                  forward_match,
  output entry_t                  entry,
  output logic                    own,
  output logic                    other,
  output logic                    hit,
  output logic                    covered,
  output logic                    disjoint,
  input  logic                    write_enable,
  input  logic [7:0]              write_set,
  input  entry_t                  write_entry,
  input  logic                    init_active,
  input  logic [7:0]              init_set,
  input  logic                    scrub_push,
  input  logic [7:0]              scrub_set,
  input  logic [TAG_BITS-1:0]     scrub_tag,
  output logic [3:0]              scrub_fill,
  output logic [INFLIGHT:1]       scrub_pending,
  input  logic                    bist_sel,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_wbit,
  output logic                    ram_access,
  output logic [63:0]             rdata
);

  localparam int INDEX = $clog2(SCRUB_DEPTH);

  // Compare in cycle 2. The forwarded write-back is compared once for all ways, so the
  // forward select meets only the flags at the end of the SRAM data's compare.
  entry_t ram_entry;
  match_t ram_match;
  match_t match;

  assign ram_entry = entry_t'(rdata);
  assign ram_match = match_entry(ram_entry, 128'(open_epochs), 7'(NUM_GROUPS), compare_tag, compare_group, compare_epoch, compare_mask);
  assign match = forward ? forward_match : ram_match;
  assign entry = forward ? forward_entry : ram_entry;
  assign own = match.own;
  assign other = match.other;
  assign hit = match.hit;
  assign covered = match.covered;
  assign disjoint = match.disjoint;

  // Scrub queue
  logic [7:0]       queue_set [SCRUB_DEPTH];
  logic [TAG_BITS-1:0] queue_tag [SCRUB_DEPTH];
  logic [SCRUB_DEPTH-1:0] queue_live_q;
  logic [INDEX-1:0] head_q;
  logic [INDEX-1:0] tail_q;
  logic [INDEX:0]   count_q;
  logic             busy;
  logic             scrub_write;
  logic             pop;

  assign busy = lookup_phase || write_enable || init_active;
  assign scrub_write = count_q != '0 && queue_live_q[head_q] && !busy;
  assign pop = count_q != '0 && (!queue_live_q[head_q] || !busy);

  // Queue state on the quad clock
  // The queue holds this way's scrub addresses, so it shares the macro's branch. The quad gate
  // opens on every load of the queue as well as on the macro's accesses, and each register
  // keeps its own condition.
  logic [SCRUB_DEPTH-1:0] entry_push;
  logic [SCRUB_DEPTH-1:0] entry_cancel;
  logic                   queue_load;

  always_comb begin
    for (int i = 0; i < SCRUB_DEPTH; i++) begin
      entry_push[i] = scrub_push && tail_q == INDEX'(i);
      entry_cancel[i] = (pop && head_q == INDEX'(i)) || (write_enable && write_set == queue_set[i]);
    end
  end

  assign queue_load = gate_reset_open || scrub_push || pop || |entry_cancel;

  always_ff @(posedge ram_clk) begin
    if (reset) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (scrub_push) begin
        tail_q <= tail_q + 1'b1;
      end
      if (pop) begin
        head_q <= head_q + 1'b1;
      end
      if (scrub_push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !scrub_push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  always_ff @(posedge ram_clk) begin
    for (int i = 0; i < SCRUB_DEPTH; i++) begin
      if (reset) begin
        queue_live_q[i] <= 1'b0;
      end else if (entry_push[i]) begin
        queue_live_q[i] <= !(write_enable && write_set == scrub_set);
      end else if (entry_cancel[i]) begin
        queue_live_q[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge ram_clk) begin
    for (int i = 0; i < SCRUB_DEPTH; i++) begin
      if (entry_push[i]) begin
        queue_set[i] <= scrub_set;
        queue_tag[i] <= scrub_tag;
      end
    end
  end

  assign scrub_fill = 4'(count_q);

  always_comb begin
    scrub_pending = '0;
    for (int i = 0; i < SCRUB_DEPTH; i++) begin
      for (int t = 1; t <= INFLIGHT; t++) begin
        if (queue_live_q[i] && queue_tag[i] == TAG_BITS'(t)) begin
          scrub_pending[t] = 1'b1;
        end
      end
    end
  end

  // SRAM port
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  assign ram_ce = init_active || write_enable || lookup_read || scrub_write;
  assign ram_access = ram_ce || queue_load;
  assign ram_we = init_active || write_enable || scrub_write;
  assign ram_wdata = write_enable ? 64'(write_entry) : 64'd0;

  always_comb begin
    if (init_active) begin
      ram_addr = init_set;
    end else if (write_enable) begin
      ram_addr = write_set;
    end else if (lookup_phase) begin
      ram_addr = lookup_set;
    end else begin
      ram_addr = queue_set[head_q];
    end
  end

  sram_256x64 u_ram (
    .clk       (ram_clk),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (rdata),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

endmodule
