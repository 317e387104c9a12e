// Command intake: decodes packets, checks groups and splits writes into region operations.
// A write that spans several regions is offered twice, first as a probe pass and then as the
// real pass, so that the tagger can close the epoch before any of its regions is recorded.
module ingress
  import piculet_pkg::*;
#(
  parameter int NUM_GROUPS = 48
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         gate_reset_open,
  input  logic         accept_enable,
  input  logic         cmd_valid,
  output logic         cmd_ready_q,
  input  logic [127:0] cmd_data,
  output logic         op_valid,
  output op_t          op,
  input  logic         op_take,
  output logic         error_opcode,
  output logic         error_group,
  output logic         error_range,
  output logic         clear_valid,
  output logic [7:0]   clear_mask
);

  // The increments are written as a prefix tree of the carries (Sklansky), which keeps them
  // at six levels where synthesis would otherwise chain them
  function automatic logic [37:0] next_region(input logic [37:0] value);
    logic [37:0] ones;
    logic [37:0] result;
    ones = value;
    for (int span = 1; span < 38; span = span * 2) begin
      for (int i = 0; i < 38; i++) begin
        if ((i / span) % 2 == 1) begin
          ones[i] = ones[i] & ones[(i / span) * span - 1];
        end
      end
    end
    result[0] = !value[0];
    for (int i = 1; i < 38; i++) begin
      result[i] = value[i] ^ ones[i-1];
    end
    return result;
  endfunction

  function automatic logic [31:0] next_dram(input logic [31:0] value, input logic [4:0] amount);
    logic [5:0]  low;
    logic [26:0] ones;
    logic [31:0] result;
    low = 6'(value[4:0]) + 6'(amount);
    ones = value[31:5];
    for (int span = 1; span < 27; span = span * 2) begin
      for (int i = 0; i < 27; i++) begin
        if ((i / span) % 2 == 1) begin
          ones[i] = ones[i] & ones[(i / span) * span - 1];
        end
      end
    end
    result[4:0] = low[4:0];
    result[5] = value[5] ^ low[5];
    for (int i = 1; i < 27; i++) begin
      result[5+i] = value[5+i] ^ (low[5] && ones[i-1]);
    end
    return result;
  endfunction

  logic                  command_valid_q;
  logic [127:0]          command_q;
  logic [37:0]           region_q;
  logic [3:0]            first_q;
  logic [8:0]            remaining_q;
  logic [31:0]           dram_q;
  logic                  started_q;
  logic                  probe_q;
  logic                  pass_start_q;
  logic [NUM_GROUPS-1:0] enable_q;
  logic [63:0]           enable_padded;

  // Decode
  logic [3:0] opcode;
  logic [3:0] config_function;
  logic [5:0] write_group;
  logic [5:0] config_group;
  logic       is_write;
  logic       is_setup;
  logic       is_close;
  logic       is_clear;
  logic       bad_opcode;
  logic       write_enabled;
  logic       config_group_ok;
  logic       write_group_ok;
  logic       write_ok;
  logic       packet_ok;
  logic       drop_opcode;
  logic       drop_group;
  logic       drop_range;

  assign opcode = command_q[127:124];
  assign config_function = command_q[123:120];
  assign write_group = command_q[56:51];
  assign config_group = command_q[5:0];
  assign enable_padded = 64'(enable_q);

  assign is_write = opcode == 4'd1;
  assign is_setup = opcode == 4'd2 && config_function == 4'd0;
  assign is_close = opcode == 4'd2 && config_function == 4'd1;
  assign is_clear = opcode == 4'd2 && config_function == 4'd2;
  assign bad_opcode = !is_write && !is_setup && !is_close && !is_clear;

  assign write_enabled = enable_padded[write_group];
  assign config_group_ok = 7'(config_group) < 7'(NUM_GROUPS);
  assign write_group_ok = 7'(write_group) < 7'(NUM_GROUPS);
  assign write_ok = is_write && write_enabled;
  assign packet_ok = (is_setup || is_close) && config_group_ok;

  assign drop_opcode = command_valid_q && bad_opcode;
  assign drop_group = command_valid_q && ((is_write && !write_enabled) || ((is_setup || is_close) && !config_group_ok));
  assign drop_range = command_valid_q && ((is_write && !write_group_ok) || ((is_setup || is_close) && !config_group_ok));

  assign error_opcode = drop_opcode;
  assign error_group = drop_group;
  assign error_range = drop_range;
  assign clear_valid = command_valid_q && is_clear;
  assign clear_mask = command_q[7:0];

  // Region split
  logic [9:0] span;
  logic       last_region;
  logic [3:0] last_sector;
  op_kind_t   write_kind;

  assign span = 10'(first_q) + 10'(remaining_q);
  assign last_region = span[9:4] == 6'd0;
  assign last_sector = last_region ? span[3:0] : 4'd15;

  always_comb begin
    if (started_q) begin
      write_kind = probe_q ? OP_PROBE : OP_WRITE;
    end else begin
      write_kind = last_region ? OP_WRITE : OP_PROBE;
    end
  end

  // Offered operation
  always_comb begin
    op = '0;
    op.group = config_group;
    op.limit = command_q[24:16];
    if (is_write) begin
      op.kind = write_kind;
      op.group = write_group;
      op.region = region_q;
      op.first = first_q;
      op.last = last_sector;
      op.dram = dram_q;
      op.first_op = write_kind == OP_WRITE && pass_start_q;
      op.first_probe = write_kind == OP_PROBE && pass_start_q;
      op.regions = span[9:4] + 6'd1;
      op.limit = '0;
    end else if (is_setup) begin
      op.kind = OP_SETUP;
    end else begin
      op.kind = OP_CLOSE;
    end
  end

  assign op_valid = command_valid_q && (write_ok || packet_ok);

  // Command register
  logic accept;
  logic consumed;
  logic command_valid_next;
  logic take_last;

  assign accept = cmd_valid && cmd_ready_q;
  assign take_last = op_take && (!is_write || (last_region && write_kind == OP_WRITE));
  assign consumed = drop_opcode || drop_group || clear_valid || take_last;
  assign command_valid_next = accept || (command_valid_q && !consumed);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid_q <= 1'b0;
      cmd_ready_q <= 1'b0;
    end else begin
      command_valid_q <= command_valid_next;
      cmd_ready_q <= accept_enable && !command_valid_next;
    end
  end

  // Cursor over the regions of a write. The command and the cursor load on an accepted command,
  // and the gates of both open on the port's valid and ready. The cursor steps in the cycle after
  // the take, which keeps the issue decision off its gate: nothing else moves the cursor in that
  // cycle, and the next issue comes a cycle later.
  logic take_write_q;
  logic take_setup_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      take_write_q <= 1'b0;
      take_setup_q <= 1'b0;
    end else begin
      take_write_q <= op_take && is_write;
      take_setup_q <= op_take && is_setup;
    end
  end

  // The next region and DRAM address are formed a cycle ahead, from a cursor that holds still.
  // They are used only when the write goes on past this region, which it then covers to its
  // last sector, so the DRAM step is 16 less the first sector and needs no part of the split.
  // They are clocked on the edge after the cursor moves.
  logic [37:0] region_next_q;
  logic [31:0] dram_next_q;
  logic        cursor_load;
  logic        cursor_moved_q;
  logic        command_clock;
  logic        cursor_clock;
  logic        next_clock;

  assign cursor_load = accept || take_write_q;

  always_ff @(posedge clk) begin
    cursor_moved_q <= cursor_load;
  end

  clock_gate u_command_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_mode),
    .gclk    (command_clock)
  );

  clock_gate u_cursor_gate (
    .clk     (clk),
    .en      (cursor_load),
    .test_en (test_mode),
    .gclk    (cursor_clock)
  );

  clock_gate u_next_gate (
    .clk     (clk),
    .en      (cursor_moved_q),
    .test_en (test_mode),
    .gclk    (next_clock)
  );

  always_ff @(posedge next_clock) begin
    region_next_q <= next_region(region_q);
    dram_next_q <= next_dram(dram_q, 5'd16 - 5'(first_q));
  end

  always_ff @(posedge command_clock) begin
    command_q <= cmd_data;
  end

  // The port's valid reaches only the gate. Behind it, ready alone selects the port, as it did
  // before the gate, because the late valid would not meet the cursor's data inputs.
  always_ff @(posedge cursor_clock) begin
    if (cmd_ready_q) begin
      region_q <= cmd_data[41:4];
      first_q <= cmd_data[3:0];
      remaining_q <= cmd_data[50:42];
      dram_q <= cmd_data[88:57];
      started_q <= 1'b0;
      probe_q <= 1'b0;
      pass_start_q <= 1'b1;
    end else if (take_write_q) begin
      started_q <= 1'b1;
      if (last_region) begin
        region_q <= command_q[41:4];
        first_q <= command_q[3:0];
        remaining_q <= command_q[50:42];
        dram_q <= command_q[88:57];
        probe_q <= 1'b0;
        pass_start_q <= 1'b1;
      end else begin
        region_q <= region_next_q;
        first_q <= 4'd0;
        remaining_q <= span[8:0] - 9'd16;
        dram_q <= dram_next_q;
        probe_q <= write_kind == OP_PROBE;
        pass_start_q <= 1'b0;
      end
    end
  end

  // Group enables, applied in command order, clocked in banks of 16 groups
  localparam int ENABLE_BANKS = (NUM_GROUPS + 15) / 16;

  logic [NUM_GROUPS-1:0]   enable_load;
  logic [ENABLE_BANKS-1:0] enable_bank;
  logic [ENABLE_BANKS-1:0] enable_clock;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      enable_load[g] = take_setup_q && config_group == 6'(g);
    end
    for (int b = 0; b < ENABLE_BANKS; b++) begin
      enable_bank[b] = gate_reset_open;
      for (int g = 16 * b; g < 16 * (b + 1) && g < NUM_GROUPS; g++) begin
        enable_bank[b] = enable_bank[b] || enable_load[g];
      end
    end
  end

  for (genvar b = 0; b < ENABLE_BANKS; b++) begin : g_enable_bank
    clock_gate u_gate (
      .clk     (clk),
      .en      (enable_bank[b]),
      .test_en (test_mode),
      .gclk    (enable_clock[b])
    );
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_enable
    always_ff @(posedge enable_clock[g / 16]) begin
      if (reset) begin
        enable_q[g] <= 1'b1;
      end else if (enable_load[g]) begin
        enable_q[g] <= command_q[8];
      end
    end
  end

endmodule
