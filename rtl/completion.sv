// Completion intake: takes one completion a cycle, checks its generation, its slot and its
// status, clears the slot's outstanding flag and counts it against the epoch it names.
// The reset generation lives here too. It is not cleared by the clk-domain reset: it advances
// once per such reset and returns to zero only when the rclk domain was reset with it.
module completion #(
  parameter int NUM_GROUPS = 48
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  gate_reset_open,
  input  logic                  both_reset,
  input  logic                  cpl_valid,
  output logic                  cpl_ready_q,
  input  logic [31:0]           cpl_data,
  output logic [3:0]            generation_q,
  output logic [5:0]            check_slot,
  input  logic [7:0]            outstanding_chunks,
  output logic                  clear_q,
  output logic [8:0]            clear_slot_q,
  output logic                  done_valid_q,
  output logic [NUM_GROUPS-1:0] done_groups_q,
  output logic [5:0]            done_group_q,
  output logic [1:0]            done_epoch_q,
  output logic                  error_stale,
  output logic                  error_slot,
  output logic                  error_status
);

  // Reset generation
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    reset_seen_q <= reset;
    if (reset) begin
      if (both_reset) begin
        generation_q <= 4'd0;
      end else if (!reset_seen_q) begin
        generation_q <= generation_q + 4'd1;
      end
    end
  end

  // Intake
  logic        taken_q;
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_ready_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      cpl_ready_q <= 1'b1;
      taken_q <= cpl_valid && cpl_ready_q;
    end
  end

  // The input register loads only on a taken completion, and each later stage on its valid
  logic data_clock;

  clock_gate u_data_gate (
    .clk     (clk),
    .en      (cpl_valid && cpl_ready_q),
    .test_en (test_mode),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= cpl_data;
  end

  // Slot lookup, over two cycles. The flag read in the first can still be cleared by the two
  // completions ahead, whose clears are compared in the second.
  logic       checked_q;
  logic       current_q;
  logic [7:0] chunks_q;
  logic       status_ok_q;
  logic [8:0] slot_q;
  logic [5:0] group_q;
  logic [1:0] epoch_q;
  logic       clear_before_q;
  logic [8:0] clear_before_slot_q;
  logic       outstanding;
  logic       good;

  assign check_slot = data_q[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      checked_q <= 1'b0;
    end else begin
      checked_q <= taken_q;
    end
  end

  logic check_clock;

  clock_gate u_check_gate (
    .clk     (clk),
    .en      (taken_q),
    .test_en (test_mode),
    .gclk    (check_clock)
  );

  always_ff @(posedge check_clock) begin
    current_q <= data_q[20:17] == generation_q;
    chunks_q <= outstanding_chunks;
    status_ok_q <= data_q[23:21] == 3'd0;
    slot_q <= data_q[8:0];
    group_q <= data_q[14:9];
    epoch_q <= data_q[16:15];
  end

  assign outstanding = chunks_q[slot_q[8:6]] && !(clear_q && clear_slot_q == slot_q) && !(clear_before_q && clear_before_slot_q == slot_q);

  // Checks
  assign error_stale = checked_q && !current_q;
  assign error_slot = checked_q && current_q && !outstanding;
  assign error_status = checked_q && current_q && outstanding && !status_ok_q;
  assign good = checked_q && current_q && outstanding && status_ok_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_q <= 1'b0;
      clear_before_q <= 1'b0;
    end else begin
      clear_q <= good;
      clear_before_q <= clear_q;
    end
  end

  // Results of a check. The slot, group and epoch are clocked behind every check rather than
  // only a good one, to keep the slot compares of the check off the gate's enable.
  logic result_clock;
  logic before_clock;
  logic done_clock;

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (checked_q),
    .test_en (test_mode),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    clear_slot_q <= slot_q;
    done_group_q <= group_q;
    done_epoch_q <= epoch_q;
  end

  clock_gate u_before_gate (
    .clk     (clk),
    .en      (clear_q),
    .test_en (test_mode),
    .gclk    (before_clock)
  );

  always_ff @(posedge before_clock) begin
    clear_before_slot_q <= clear_slot_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= good;
    end
  end

  // The group flags clear on the edge after a good completion, so they are clocked then too
  clock_gate u_done_gate (
    .clk     (clk),
    .en      (gate_reset_open || good || done_valid_q),
    .test_en (test_mode),
    .gclk    (done_clock)
  );

  always_ff @(posedge done_clock) begin
    if (reset) begin
      done_groups_q <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        done_groups_q[g] <= good && group_q == 6'(g);
      end
    end
  end

endmodule
