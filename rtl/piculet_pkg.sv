// Shared types of the journal core
package piculet_pkg;

  localparam int SLOTS = 512;
  localparam int WAYS = 8;
  localparam int INFLIGHT = 7;
  localparam int TAG_BITS = 3;
  localparam int SCRUB_DEPTH = 8;

  typedef enum logic [1:0] {
    OP_WRITE = 2'd0,
    OP_PROBE = 2'd1,
    OP_CLOSE = 2'd2,
    OP_SETUP = 2'd3
  } op_kind_t;

  typedef enum logic [1:0] {
    DECIDE_NEW      = 2'd0,
    DECIDE_ADD      = 2'd1,
    DECIDE_COALESCE = 2'd2
  } decision_t;

  typedef enum logic [1:0] {
    CANCEL_STORE = 2'd0,
    CANCEL_EVICT = 2'd1,
    CANCEL_ROOM  = 2'd2
  } cancel_reason_t;

  // One region operation, or a packet, as it moves down the lookup pipeline
  typedef struct packed {
    op_kind_t    kind;
    logic        injected;
    logic [5:0]  group;
    logic [37:0] region;
    logic [3:0]  first;
    logic [3:0]  last;
    logic [31:0] dram;
    logic        first_op;
    logic        first_probe;
    logic [5:0]  regions;
    logic [8:0]  limit;
  } op_t;

  // Scoreboard entry, one 64-bit word of a way
  typedef struct packed {
    logic        valid;
    logic [29:0] tag;
    logic [5:0]  group;
    logic [1:0]  epoch;
    logic [15:0] mask;
    logic [8:0]  pointer;
  } entry_t;

  // Flags of one scoreboard entry against a lookup
  typedef struct packed {
    logic own;
    logic other;
    logic hit;
    logic covered;
    logic disjoint;
  } match_t;

  // An entry is open when it carries its group's open epoch. open_epochs holds two bits for each
  // group below the count in groups.
  function automatic match_t match_entry(
    input entry_t       entry,
    input logic [127:0] open_epochs,
    input logic [6:0]   groups,
    input logic [29:0]  tag,
    input logic [5:0]   group,
    input logic [1:0]   epoch,
    input logic [15:0]  mask
  );
    logic   open_entry;
    match_t match;
    open_entry = entry.valid && 7'(entry.group) < groups && entry.epoch == open_epochs[2*entry.group +: 2];
    match.own = entry.valid && entry.group == group && entry.epoch == epoch;
    match.other = open_entry && entry.group != group;
    match.hit = match.own && entry.tag == tag;
    match.covered = (entry.mask & ~mask) == 16'd0;
    match.disjoint = (entry.mask & mask) == 16'd0;
    return match;
  endfunction

  // List head entry, one 28-bit word of a list SRAM
  typedef struct packed {
    logic [8:0] head;
    logic [8:0] tail;
    logic [9:0] count;
  } list_t;

  // Descriptor record, split over the low and high SRAM of a bank
  typedef struct packed {
    logic [33:0] lba_low;
    logic [2:0]  way;
    logic [7:0]  set;
    logic        predecessor_valid;
    logic [8:0]  predecessor;
    logic [8:0]  link;
  } record_low_t;

  typedef struct packed {
    logic [19:0] zero;
    logic [31:0] dram;
    logic [3:0]  count_m1;
    logic [7:0]  lba_high;
  } record_high_t;

  // Counts of ten bits step by one through a prefix tree of the carries
  function automatic logic [9:0] count_up(input logic [9:0] value);
    logic [9:0] ones;
    logic [9:0] result;
    ones = value;
    for (int span = 1; span < 10; span = span * 2) begin
      for (int i = 0; i < 10; i++) begin
        if ((i / span) % 2 == 1) begin
          ones[i] = ones[i] & ones[(i / span) * span - 1];
        end
      end
    end
    result[0] = !value[0];
    for (int i = 1; i < 10; i++) begin
      result[i] = value[i] ^ ones[i-1];
    end
    return result;
  endfunction

  function automatic logic [9:0] count_down(input logic [9:0] value);
    return ~count_up(~value);
  endfunction

  function automatic logic [15:0] sequence_up(input logic [15:0] value);
    logic [15:0] ones;
    logic [15:0] result;
    ones = value;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i < 16; i++) begin
        if ((i / span) % 2 == 1) begin
          ones[i] = ones[i] & ones[(i / span) * span - 1];
        end
      end
    end
    result[0] = !value[0];
    for (int i = 1; i < 16; i++) begin
      result[i] = value[i] ^ ones[i-1];
    end
    return result;
  endfunction

  function automatic logic [7:0] set_of(input logic [37:0] region);
    logic [29:0] tag;
    tag = region[37:8];
    return region[7:0] ^ tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ {2'b00, tag[29:24]};
  endfunction

  function automatic logic [15:0] sector_mask(input logic [3:0] first, input logic [3:0] last);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[i] = (4'(i) >= first) && (4'(i) <= last);
    end
    return mask;
  endfunction

endpackage
