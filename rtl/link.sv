// Replication link: an eight-word asynchronous FIFO from clk to rclk, the
// registered replication port, and a Gray count of taken commits back to clk.
// On a reset of either domain the clk side runs a four-phase handshake with
// the rclk side. Both halves stop, the rclk side clears its read pointer and
// commit count, the clk side then clears its write pointer and its own count,
// and link_up rises only after both resets have ended and the rclk side has
// resumed. No pointer or count is cleared while the other side still reads
// it, so a half-cleared Gray value is never taken for data or for commits.
module link (
  input  logic         clk,
  input  logic         clk_reset,
  input  logic         test_mode,
  input  logic         rclk,
  input  logic         rclk_reset,
  input  logic         rclk_ready_gate,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,
  output logic         link_up,
  output logic         commit_taken,
  output logic         rep_valid,
  input  logic         rep_ready,
  output logic [127:0] rep_data
);

  // clk side states; bit 0 is the stop request, bit 1 clears the write side
  localparam logic [1:0] LINK_UP     = 2'b00;
  localparam logic [1:0] LINK_HALT   = 2'b01;
  localparam logic [1:0] LINK_CLEAR  = 2'b11;
  localparam logic [1:0] LINK_RESUME = 2'b10;

  logic [1:0]         state_q;
  logic               request;
  logic               wipe;
  logic [7:0][127:0]  fifo_q;
  logic [3:0]         wr_bin_q;
  logic [3:0]         wr_bin_next;
  logic [3:0]         wr_gray_q;
  logic [3:0]         wr_gray_next;
  logic [3:0]         wr_gray_after;
  logic [3:0]         rd_gray_clk;
  logic               full_after;
  logic               ready_q;
  logic               write;
  logic [2:0]         count_gray_clk;
  logic [2:0]         count_bin_clk;
  logic [2:0]         seen_q;
  logic               ack_clk;
  logic               hold_clk;

  logic               hold_q;
  logic               halt_q;
  logic               ack_q;
  logic               request_rclk;
  logic [3:0]         wr_gray_rclk;
  logic [3:0]         rd_bin_q;
  logic [3:0]         rd_bin_next;
  logic [3:0]         rd_gray_q;
  logic               empty;
  logic               load;
  logic               take;
  logic               commit;
  logic               commit_q;
  logic               port_open_q;
  logic               counted;
  logic [2:0]         count_bin_q;
  logic [2:0]         count_bin_next;
  logic [2:0]         count_gray_q;
  logic               rep_valid_q;
  logic [127:0]       rep_data_q;

  // Crossings into clk
  synchronizer #(.WIDTH(4)) u_rd_ptr_sync (
    .clk (clk),
    .d   (rd_gray_q),
    .q   (rd_gray_clk)
  );

  synchronizer #(.WIDTH(3)) u_count_sync (
    .clk (clk),
    .d   (count_gray_q),
    .q   (count_gray_clk)
  );

  synchronizer u_ack_sync (
    .clk (clk),
    .d   (ack_q),
    .q   (ack_clk)
  );

  synchronizer u_hold_sync (
    .clk (clk),
    .d   (hold_q),
    .q   (hold_clk)
  );

  // Crossings into rclk
  synchronizer #(.WIDTH(4)) u_wr_ptr_sync (
    .clk (rclk),
    .d   (wr_gray_q),
    .q   (wr_gray_rclk)
  );

  synchronizer u_request_sync (
    .clk (rclk),
    .d   (request),
    .q   (request_rclk)
  );

  // Handshake, clk side
  // A clk reset goes straight to the stop request and does not wait for the
  // acknowledge to fall first. That is safe because nothing has been written
  // since the last clear, and it gives the state a known value under reset.
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      state_q <= ack_clk ? LINK_CLEAR : LINK_HALT;
    end else begin
      case (state_q)
        LINK_UP: begin
          if (hold_clk) begin
            state_q <= LINK_HALT;
          end
        end
        LINK_HALT: begin
          if (ack_clk) begin
            state_q <= LINK_CLEAR;
          end
        end
        LINK_CLEAR: begin
          if (ack_clk && !hold_clk) begin
            state_q <= LINK_RESUME;
          end
        end
        default: begin
          if (!ack_clk) begin
            state_q <= hold_clk ? LINK_HALT : LINK_UP;
          end
        end
      endcase
    end
  end

  assign request = state_q[0];
  assign link_up = (state_q == LINK_UP);
  assign wipe = state_q[1] | (request & ack_clk);

  // Write side
  // Ready is registered from the fill after this cycle's write, against the
  // read pointer as it is now. A stale read pointer can only make the FIFO
  // look fuller than it is, and the fanout to the FIFO enables starts at a flop.
  assign wr_ready = ready_q & ~clk_reset;
  assign write = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin_q + 4'd1;
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
  assign wr_gray_after = write ? wr_gray_next : wr_gray_q;
  assign full_after = (wr_gray_after == {~rd_gray_clk[3:2], rd_gray_clk[1:0]});

  always_ff @(posedge clk) begin
    ready_q <= link_up & ~hold_clk & ~clk_reset & ~full_after;
  end

  always_ff @(posedge clk) begin
    if (wipe) begin
      wr_bin_q <= 4'd0;
      wr_gray_q <= 4'd0;
    end else if (write) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_gray_next;
    end
  end

  // Each word is clocked only when it is written. Its gate stays closed in reset and in the
  // MBIST hold, where write is low, so that a word the rclk side may still read is kept.
  for (genvar i = 0; i < 8; i++) begin : g_word
    logic word_clock;

    clock_gate u_gate (
      .clk     (clk),
      .en      (write && wr_bin_q[2:0] == 3'(i)),
      .test_en (test_mode),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      fifo_q[i] <= wr_data;
    end
  end

  // Commit pulses
  assign count_bin_clk[2] = count_gray_clk[2];
  assign count_bin_clk[1] = count_gray_clk[2] ^ count_gray_clk[1];
  assign count_bin_clk[0] = count_gray_clk[2] ^ count_gray_clk[1] ^ count_gray_clk[0];
  assign commit_taken = link_up & (seen_q != count_bin_clk);

  always_ff @(posedge clk) begin
    if (wipe) begin
      seen_q <= 3'd0;
    end else if (commit_taken) begin
      seen_q <= seen_q + 3'd1;
    end
  end

  // Handshake, rclk side
  // The rclk state is forced from the registered reset, one cycle after
  // hold_q rises, so that clk always sees the hold before the acknowledge
  // falls. The read pointer and count are cleared only while ack_q is high,
  // which the clk side answers by ignoring both.
  always_ff @(posedge rclk) begin
    hold_q <= rclk_reset;
  end

  always_ff @(posedge rclk) begin
    if (hold_q) begin
      halt_q <= 1'b1;
      ack_q <= request_rclk;
    end else if (ack_q) begin
      if (!request_rclk) begin
        halt_q <= 1'b0;
        ack_q <= 1'b0;
      end
    end else if (halt_q) begin
      ack_q <= request_rclk & ~rep_valid_q;
    end else begin
      halt_q <= request_rclk;
    end
  end

  // Read side
  // The port's valid falls with rrst_n at once, and the logic behind it sees the reset two or
  // three edges later, so words taken in between are lost here. The link then goes down and
  // their epochs are sent again, since none of their commits is counted.
  assign rep_valid = rep_valid_q & rclk_ready_gate;
  assign take = rep_valid_q & rep_ready;
  assign empty = (rd_gray_q == wr_gray_rclk);
  assign load = ~halt_q & ~ack_q & ~empty & (~rep_valid_q | take);
  assign rd_bin_next = rd_bin_q + 4'd1;

  always_ff @(posedge rclk) begin
    if (ack_q) begin
      rd_bin_q <= 4'd0;
      rd_gray_q <= 4'd0;
    end else if (load) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge rclk) begin
    if (rclk_reset) begin
      rep_valid_q <= 1'b0;
    end else if (load) begin
      rep_valid_q <= 1'b1;
    end else if (take) begin
      rep_valid_q <= 1'b0;
    end
  end

  // The FIFO word is stable here: its slot was written before the write
  // pointer that exposed it crossed over.
  always_ff @(posedge rclk) begin
    if (load) begin
      rep_data_q <= fifo_q[rd_bin_q[2:0]];
    end
  end

  assign rep_data = rep_data_q;

  // Taken commits, kinds 1 to 3
  // A commit is counted one edge after its take, and only if the port gate was still open at
  // the falling edge between. The gate falls with rrst_n at once, and it can only rise again
  // at a rising edge, so an open gate at the falling edge means that the word was on the port
  // through the whole take edge. Half a period resolves a sample taken as the gate falls.
  assign commit = take & (rep_data_q[127:126] != 2'd0);
  assign counted = commit_q & port_open_q & ~rclk_reset;
  assign count_bin_next = count_bin_q + 3'd1;

  always_ff @(negedge rclk) begin
    port_open_q <= rclk_ready_gate;
  end

  always_ff @(posedge rclk) begin
    if (rclk_reset || ack_q) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= commit;
    end
  end

  always_ff @(posedge rclk) begin
    if (ack_q) begin
      count_bin_q <= 3'd0;
      count_gray_q <= 3'd0;
    end else if (counted) begin
      count_bin_q <= count_bin_next;
      count_gray_q <= count_bin_next ^ (count_bin_next >> 1);
    end
  end

endmodule
