// Journal output: the cycle-4 journal register and a four-word queue to the media path.
// The issue control counts the queue, so a word always finds a place.
module journal_output (
  input  logic         clk,
  input  logic         reset,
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

  always_ff @(posedge clk) begin
    stage_word_q <= push_word;
  end

  // Queue, in which jrn_ready only moves the read pointer to keep its late arrival off the data
  logic [127:0] queue_q [DEPTH];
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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    if (stage_valid_q) begin
      queue_q[write_q] <= stage_word_q;
    end
  end

endmodule
