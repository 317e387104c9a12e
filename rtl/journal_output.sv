// Journal output: the cycle-4 journal register and a four-word queue to the media path.
// The issue control counts the queue, so a word always finds a place.
module journal_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         s3_valid,
  input  logic         push,
  input  logic [127:0] push_word,
  output logic         jrn_valid_q,
  input  logic         jrn_ready,
  output logic [127:0] jrn_data,
  output logic [2:0]   count,
  output logic         moved,
  output logic [8:0]   moved_slot
);

  localparam int DEPTH = 4;

  // Journal register, loaded in cycle 3 and queued in cycle 4
  logic         stage_valid_q;
  logic [127:0] stage_word_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= push;
    end
  end

  // The push is the record decided late in cycle 3, too late for a gate enable, so the word
  // loads on any operation in stage 3. It is read only under stage_valid_q.
  logic stage_clock;

  clock_gate u_stage_gate (
    .clk     (clk),
    .en      (s3_valid),
    .test_en (test_mode),
    .gclk    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_word_q <= push_word;
  end

  // Queue, in which jrn_ready only moves the read pointer to keep its late arrival off the data
  logic [DEPTH-1:0][127:0] queue_q;
  logic [1:0]   read_q;
  logic [1:0]   write_q;
  logic [2:0]   count_q;
  logic [2:0]   count_next;
  logic         pop;

  assign pop = jrn_valid_q && jrn_ready;
  assign count_next = count_q + 3'(stage_valid_q) - 3'(pop);
  assign count = count_q + 3'(stage_valid_q);
  assign jrn_data = queue_q[read_q];
  // A completion can come no sooner than two cycles after its word moved, so the outstanding
  // flag is set one cycle late, off the jrn_ready input path
  always_ff @(posedge clk) begin
    if (reset) begin
      moved <= 1'b0;
    end else begin
      moved <= pop;
    end
  end

  // The slot is read only under moved, and a pop needs jrn_valid_q. The gate leaves the
  // late jrn_ready out of its enable.
  logic moved_clock;

  clock_gate u_moved_gate (
    .clk     (clk),
    .en      (jrn_valid_q),
    .test_en (test_mode),
    .gclk    (moved_clock)
  );

  always_ff @(posedge moved_clock) begin
    moved_slot <= queue_q[read_q][94:86];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 2'd0;
      write_q <= 2'd0;
      count_q <= 3'd0;
      jrn_valid_q <= 1'b0;
    end else begin
      if (pop) begin
        read_q <= read_q + 2'd1;
      end
      if (stage_valid_q) begin
        write_q <= write_q + 2'd1;
      end
      count_q <= count_next;
      jrn_valid_q <= count_next != 3'd0;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic queue_clock;

    clock_gate u_gate (
      .clk     (clk),
      .en      (stage_valid_q && write_q == 2'(i)),
      .test_en (test_mode),
      .gclk    (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      queue_q[i] <= stage_word_q;
    end
  end

endmodule
