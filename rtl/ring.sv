// The 32 KB ring: two beat-interleaved banks, each four 256 x 128 macros wide. Each bank
// takes one access a cycle. A walker read wins, and an ingest write waits in the bank's
// write queue, whose oldest entry sits in the lanes' write registers. Each bank reports
// when the last write of its half of a block (row 4b+3) goes to the macros, which is the
// bank's completion of that block.
module ring #(
  parameter int QUEUE_DEPTH = 4,
  localparam int WAIT_ENTRIES = QUEUE_DEPTH - 1,
  localparam int ENTRY_BITS = (WAIT_ENTRIES > 1) ? $clog2(WAIT_ENTRIES) : 1
) (
  input  logic            clk,
  input  logic            test_enable,
  input  logic            rst,
  input  logic            clear,

  input  logic            wr_valid,
  input  logic [8:0]      wr_beat,
  input  logic            wr_bad,
  input  logic [511:0]    wr_data,
  output logic            wr_ready,
  output logic [1:0]      close_valid,
  output logic [1:0][5:0] close_block,
  output logic            close_bad,

  input  logic            rd_valid,
  input  logic [8:0]      rd_beat,
  output logic [511:0]    rd_data,
  output logic            rd_data_valid
);

  logic [1:0]                 held;
  logic [7:0]                 held_row [2];
  logic [1:0]                 held_bad;
  logic [7:0]                 queue_row [2][WAIT_ENTRIES];
  logic [WAIT_ENTRIES-1:0]    queue_bad [2];
  logic [1:0][ENTRY_BITS-1:0] queue_head;
  logic [1:0][ENTRY_BITS-1:0] queue_tail;
  logic [1:0][ENTRY_BITS:0]   queue_count;

  logic [1:0]                 push;
  logic [1:0]                 read;
  logic [1:0]                 queued;
  logic [1:0]                 next_valid;
  logic [7:0]                 next_row [2];
  logic [1:0]                 next_bad;
  logic [1:0]                 next_closes;
  logic [7:0]                 head_row [2];
  logic [1:0]                 head_bad;
  logic [1:0]                 issue;
  logic [1:0]                 queue_push;
  logic [1:0]                 queue_pop;
  logic [1:0]                 word_load;
  logic [1:0]                 port_ce_next;
  logic [1:0]                 port_we_next;
  logic [1:0][7:0]            port_addr_next;
  logic [1:0]                 room;
  logic [2:0]                 rd_pipe;

  // Oldest waiting write of each bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      head_row[bank] = '0;
      head_bad[bank] = 1'b0;
      for (int entry = 0; entry < WAIT_ENTRIES; entry++) begin
        if (queue_head[bank] == ENTRY_BITS'(entry)) begin
          head_row[bank] = queue_row[bank][entry];
          head_bad[bank] = queue_bad[bank][entry];
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      push[bank] = wr_valid && wr_beat[0] == 1'(bank);
      read[bank] = rd_valid && rd_beat[0] == 1'(bank);
      queued[bank] = queue_count[bank] != '0;
      next_valid[bank] = held[bank] || queued[bank] || push[bank];
      if (held[bank]) begin
        next_row[bank] = held_row[bank];
        next_bad[bank] = held_bad[bank];
      end else if (queued[bank]) begin
        next_row[bank] = head_row[bank];
        next_bad[bank] = head_bad[bank];
      end else begin
        next_row[bank] = wr_beat[8:1];
        next_bad[bank] = wr_bad;
      end
      next_closes[bank] = next_row[bank][1:0] == 2'b11;
    end
  end

  // The walker's read wins the bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      issue[bank] = next_valid[bank] && !read[bank];
    end
  end

  // Port and queue controls for the lanes
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      port_ce_next[bank] = read[bank] || issue[bank];
      port_we_next[bank] = issue[bank];
      port_addr_next[bank] = read[bank] ? rd_beat[8:1] : next_row[bank];
      word_load[bank] = !held[bank] && next_valid[bank];
      queue_pop[bank] = !held[bank] && queued[bank];
      queue_push[bank] = push[bank] && (held[bank] || queued[bank]);
      close_valid[bank] = issue[bank] && next_closes[bank];
      close_block[bank] = next_row[bank][7:2];
    end
  end

  // Beat 7 is the last beat of its block on the ID, so its error flag covers the block
  assign close_bad = next_bad[1];

  // Queue state
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      held <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        held[bank] <= next_valid[bank] && !issue[bank];
        if (queue_pop[bank]) begin
          queue_head[bank] <= (queue_head[bank] == ENTRY_BITS'(WAIT_ENTRIES - 1))
                              ? '0 : queue_head[bank] + 1'b1;
        end
        if (queue_push[bank]) begin
          queue_tail[bank] <= (queue_tail[bank] == ENTRY_BITS'(WAIT_ENTRIES - 1))
                              ? '0 : queue_tail[bank] + 1'b1;
        end
        queue_count[bank] <= queue_count[bank] + (ENTRY_BITS + 1)'(queue_push[bank])
                             - (ENTRY_BITS + 1)'(queue_pop[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!held[bank]) begin
        held_row[bank] <= next_row[bank];
        held_bad[bank] <= next_bad[bank];
      end
      for (int entry = 0; entry < WAIT_ENTRIES; entry++) begin
        if (queue_push[bank] && queue_tail[bank] == ENTRY_BITS'(entry)) begin
          queue_row[bank][entry] <= wr_beat[8:1];
          queue_bad[bank][entry] <= wr_bad;
        end
      end
    end
  end

  // After the beat in the R register each bank must keep two free entries, because
  // axi_rready is registered: a beat can still be taken in this cycle and in the next,
  // while it falls. Reads may take one bank in consecutive cycles, so drains are not
  // counted.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      room[bank] = 32'(held[bank]) + 32'(queue_count[bank]) + 32'(push[bank])
                   <= QUEUE_DEPTH - 2;
    end
  end

  assign wr_ready = &room;

  // Lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ring_lane #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_lane (
      .clk             (clk),
      .test_enable     (test_enable),
      .rst             (rst),
      .clear           (clear),
      .port_ce_next    (port_ce_next),
      .port_we_next    (port_we_next),
      .port_addr_next  (port_addr_next),
      .word_load       (word_load),
      .hold_from_queue (queued),
      .queue_head      (queue_head),
      .queue_push      (queue_push),
      .queue_tail      (queue_tail),
      .wr_data         (wr_data[128*lane +: 128]),
      .rd_data         (rd_data[128*lane +: 128])
    );
  end

  // Read data valid three cycles after the request
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      rd_pipe <= '0;
    end else begin
      rd_pipe <= {rd_pipe[1:0], rd_valid};
    end
  end

  assign rd_data_valid = rd_pipe[2];

  // A push never finds its bank full
  a_push_room: assert property (@(posedge clk) disable iff (rst)
    !(push[0] && held[0] && queue_count[0] == (ENTRY_BITS + 1)'(WAIT_ENTRIES))
    && !(push[1] && held[1] && queue_count[1] == (ENTRY_BITS + 1)'(WAIT_ENTRIES)));

endmodule
