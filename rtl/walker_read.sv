// Walker read side: release tracking, ring reads and the beat queue.
// Released blocks are read beat by beat in stream order into a queue. Its first three
// entries form the aligner's byte window, and the header copy reads the first four. Reads
// are throttled so that the queue and the reads in flight never hold more than
// QUEUE_DEPTH beats.
module walker_read #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst,
  input  logic         clear,
  input  logic         run,

  input  logic         rel_valid,
  input  logic         rel_bad,
  input  logic         rel_last,
  input  logic [8:0]   eos_last_m1,

  output logic         rd_valid,
  output logic [8:0]   rd_beat,
  input  logic [511:0] rd_data,
  input  logic         rd_data_valid,
  output logic         blk_read,

  input  logic         win_shift,
  output logic [511:0] win0,
  output logic [511:0] win1,
  output logic [511:0] win2,
  output logic [511:0] win3,
  output logic [2:0]   win_count,
  output logic         beat_arriving,
  output logic         beat_following,
  output logic         beat_later,

  output logic [16:0]  rel_end,
  output logic         eos_known,
  output logic [16:0]  eos_end,
  output logic         bad_known,
  output logic [16:0]  bad_pos
);

  logic [7:0]   rel_blocks;
  logic [10:0]  read_ptr;
  logic [2:0]   issued;
  logic [2:0]   in_flight;
  logic [2:0]   queue_count;
  logic [2:0]   beat_in_block;
  logic [511:0] queue [QUEUE_DEPTH];
  logic         push;

  // Release limits
  assign rel_end = {rel_blocks, 9'd0};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      rel_blocks <= '0;
      eos_known  <= 1'b0;
      bad_known  <= 1'b0;
    end else if (rel_valid) begin
      rel_blocks <= rel_blocks + 8'd1;
      if (rel_last) begin
        eos_known <= 1'b1;
      end
      if (rel_bad && !bad_known) begin
        bad_known <= 1'b1;
      end
    end
  end

  // LAST_M1 is steady from the issue of the last block, long before its release, so the
  // byte count is formed ahead and only a block carry is left for the release cycle.
  logic [9:0] eos_count;

  always_ff @(posedge clk) begin
    eos_count <= {1'b0, eos_last_m1} + 10'd1;
    if (rel_valid && rel_last) begin
      eos_end <= {rel_blocks + {7'd0, eos_count[9]}, eos_count[8:0]};
    end
    if (rel_valid && rel_bad && !bad_known) begin
      bad_pos <= {rel_blocks, 9'd0};
    end
  end

  // Read issue
  // The block being released in this cycle may be read at once, so rel_valid feeds
  // rd_valid directly. That keeps the first beat of a waited-for block on schedule.
  assign in_flight = {2'd0, issued[0]} + {2'd0, issued[1]} + {2'd0, issued[2]};

  always_comb begin
    rd_valid = 1'b0;
    if (run && ({1'b0, queue_count} + {1'b0, in_flight} < 4'(QUEUE_DEPTH))) begin
      if (read_ptr[10:3] != rel_blocks) begin
        rd_valid = 1'b1;
      end else if (rel_valid) begin
        rd_valid = 1'b1;
      end
    end
  end

  assign rd_beat = read_ptr[8:0];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_ptr <= '0;
      issued   <= '0;
    end else begin
      issued <= {issued[1:0], rd_valid};
      if (rd_valid) begin
        read_ptr <= read_ptr + 11'd1;
      end
    end
  end

  // Beat arrival
  // Read data is taken only where this walker issued the read three cycles before, so a
  // reply still in flight across a clear is dropped.
  assign push = rd_data_valid && issued[2];
  assign beat_arriving = push;
  assign beat_following = issued[1];
  assign beat_later = issued[0];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      beat_in_block <= '0;
      blk_read      <= 1'b0;
    end else begin
      blk_read <= push && (beat_in_block == 3'd7);
      if (push) begin
        beat_in_block <= beat_in_block + 3'd1;
      end
    end
  end

  // Beat queue
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {2'd0, push} - {2'd0, win_shift};
    end
  end

  // Each entry loads only when the window moves or a beat lands in it, so it has its
  // own clock gate in place of a hold mux. Its register sits in the generate block,
  // because the array, written on six clocks, would otherwise read as a memory.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic         lands;
    logic         moves;
    logic         entry_clock;
    logic [511:0] beat;

    assign lands = push && (queue_count == 3'(win_shift ? entry + 1 : entry));
    assign moves = win_shift && (entry + 1 < QUEUE_DEPTH);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (lands || moves),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      beat <= lands ? rd_data : queue[(entry + 1) % QUEUE_DEPTH];
    end

    assign queue[entry] = beat;
  end

  assign win0 = queue[0];
  assign win1 = queue[1];
  assign win2 = queue[2];
  assign win3 = queue[3];
  assign win_count = queue_count;

endmodule
